// Peak search over the 64 channels.
// In cycle 3 each tube row compares the restored samples within each half of
// the row, and in cycle 4 it masks its crossings with the claims of the previous
// decision and keeps its best channel. Only the eight row winners cross the
// band, to the best of each half of the array in cycle 5 and to the winner and
// its window in cycle 6. The lowest channel wins a tie.
module evp_peak_search
    import evp_pkg::*;
(
    input  logic                                 clk,
    input  logic                                 rst,
    input  logic                                 scan_en,
    input  logic [6:3]                           strobe_stage,
    input  logic                                 candidate_enable,
    input  logic [N_CHANNELS-1:0]                crossing,
    input  logic [N_CHANNELS-1:0][SAMPLE_W-1:0]  peak_value,
    input  logic [N_CHANNELS-1:0]                claimed,
    input  logic [N_CHANNELS-1:0]                claim_own,
    input  logic [N_CHANNELS-1:0]                claim_block,
    output logic                                 winner_valid,
    output logic [5:0]                           winner_channel,
    output logic [N_CHANNELS-1:0]                winner_window,
    output logic [N_CHANNELS-1:0]                candidates,
    output logic                                 any_crossing
);

    localparam int HALVES = 2;
    localparam int HALF_ROWS = N_ROWS / HALVES;

    typedef struct packed {
        logic                valid;
        logic [2:0]          index;
        logic [SAMPLE_W-1:0] value;
    } best_t;

    // All six pairs are compared side by side, so the valid bits only steer
    // the selection.
    function automatic best_t best_of_four(
        input logic [3:0]               valid,
        input logic [3:0][SAMPLE_W-1:0] value
    );
        logic [3:0] wins;
        best_t      best;
        for (int i = 0; i < 4; i++) begin
            wins[i] = valid[i];
            for (int j = 0; j < 4; j++) begin
                if (j < i) begin
                    wins[i] = wins[i] & (~valid[j] | (value[i] > value[j]));
                end else if (j > i) begin
                    wins[i] = wins[i] & (~valid[j] | (value[i] >= value[j]));
                end
            end
        end
        best.valid = |valid;
        best.index = {1'b0, wins[3] | wins[2], wins[3] | wins[1]};
        best.value = '0;
        for (int i = 0; i < 4; i++) begin
            best.value = best.value | (wins[i] ? value[i] : '0);
        end
        return best;
    endfunction

    // pairs of four channels, in the order of the stored comparisons
    localparam int PAIRS = 6;
    localparam int PAIR_FIRST  [PAIRS] = '{0, 0, 0, 1, 1, 2};
    localparam int PAIR_SECOND [PAIRS] = '{1, 2, 3, 2, 3, 3};

    // later[k] holds whether the second channel of pair k is strictly larger
    function automatic logic [PAIRS-1:0] compare_four(input logic [3:0][SAMPLE_W-1:0] value);
        logic [PAIRS-1:0] later;
        for (int k = 0; k < PAIRS; k++) begin
            later[k] = value[PAIR_SECOND[k]] > value[PAIR_FIRST[k]];
        end
        return later;
    endfunction

    function automatic best_t best_of_four_stored(
        input logic [3:0]               valid,
        input logic [3:0][SAMPLE_W-1:0] value,
        input logic [PAIRS-1:0]         later
    );
        logic [3:0] wins;
        best_t      best;
        wins = valid;
        for (int k = 0; k < PAIRS; k++) begin
            wins[PAIR_FIRST[k]]  = wins[PAIR_FIRST[k]] & (~valid[PAIR_SECOND[k]] | ~later[k]);
            wins[PAIR_SECOND[k]] = wins[PAIR_SECOND[k]] & (~valid[PAIR_FIRST[k]] | later[k]);
        end
        best.valid = |valid;
        best.index = {1'b0, wins[3] | wins[2], wins[3] | wins[1]};
        best.value = '0;
        for (int i = 0; i < 4; i++) begin
            best.value = best.value | (wins[i] ? value[i] : '0);
        end
        return best;
    endfunction

    // stage timing, from the dispatch
    logic compare_due;
    logic claim_valid;
    logic half_due;
    logic final_due;

    assign compare_due = strobe_stage[3];
    assign claim_valid = strobe_stage[4];
    assign half_due    = strobe_stage[5];
    assign final_due   = strobe_stage[6];

    // strobe clocks of the rows
    // Each row's own gates hang below these two, so that the clock of the
    // whole band runs only once a strobe.
    logic compare_clk;
    logic claim_clk;

    evp_clock_gate u_compare_gate (
        .clk         (clk),
        .enable      (compare_due),
        .test_enable (scan_en),
        .gated_clk   (compare_clk)
    );

    evp_clock_gate u_claim_gate (
        .clk         (clk),
        .enable      (claim_valid | rst),
        .test_enable (scan_en),
        .gated_clk   (claim_clk)
    );

    // row maxima, cycle 4
    logic [N_ROWS-1:0]               row_found;
    logic [N_ROWS-1:0]               row_crossing;
    logic [N_ROWS-1:0]               row_valid;
    logic [N_ROWS-1:0][2:0]          row_column;
    logic [N_ROWS-1:0][SAMPLE_W-1:0] row_value;

    assign any_crossing = |row_crossing;

    for (genvar r = 0; r < N_ROWS; r++) begin : g_row
        logic [N_COLUMNS-1:0]               row_masked;
        logic [N_COLUMNS-1:0][SAMPLE_W-1:0] row_samples;
        logic                               later_clk;
        logic                               row_enable;
        logic [1:0][PAIRS-1:0]              later;
        best_t                              lower;
        best_t                              upper;
        best_t                              row_best;
        logic                               row_clk;
        logic                               valid;
        logic [N_COLUMNS-1:0]               row_candidates;
        logic [2:0]                         column;
        logic [SAMPLE_W-1:0]                value;

        assign row_samples = peak_value[N_COLUMNS*r +: N_COLUMNS];

        // The samples hold from cycle 3 to the next restore, so the comparisons
        // are taken a cycle before the claims and the crossings arrive. Each
        // row keeps its own copy of the candidate enable, which the dispatch
        // holds from strobe to strobe. A channel that does not cross shows 0,
        // and all-zero samples give all-zero comparisons, so a row takes the
        // clock only while one of its channels shows a value and once after.
        evp_clock_gate u_later_gate (
            .clk         (compare_clk),
            .enable      ((|row_samples) | (|later) | (row_enable ^ candidate_enable)),
            .test_enable (scan_en),
            .gated_clk   (later_clk)
        );

        always_ff @(posedge later_clk) begin
            later[0]   <= compare_four(row_samples[3:0]);
            later[1]   <= compare_four(row_samples[7:4]);
            row_enable <= candidate_enable;
        end

        assign row_masked = crossing[N_COLUMNS*r +: N_COLUMNS] & ~claimed[N_COLUMNS*r +: N_COLUMNS]
                            & ~claim_own[N_COLUMNS*r +: N_COLUMNS] & ~claim_block[N_COLUMNS*r +: N_COLUMNS]
                            & {N_COLUMNS{row_enable}};

        // the upper half wins only when strictly larger
        assign lower = best_of_four_stored(row_masked[3:0], row_samples[3:0], later[0]);
        assign upper = best_of_four_stored(row_masked[7:4], row_samples[7:4], later[1]);

        always_comb begin
            if (upper.valid && (!lower.valid || upper.value > lower.value)) begin
                row_best       = upper;
                row_best.index = {1'b1, upper.index[1:0]};
            end else begin
                row_best = lower;
            end
        end

        assign row_found[r]    = row_best.valid;
        assign row_crossing[r] = |crossing[N_COLUMNS*r +: N_COLUMNS];

        // A row without a crossing has no candidate, so its candidates and
        // maxima load only when a channel of the row crossed, and once after
        // to clear the candidates. The candidates are all 0 when there is no
        // winner, so the dispatch need not qualify them. The maxima of a row
        // are read only while it is valid.
        evp_clock_gate u_row_gate (
            .clk         (claim_clk),
            .enable      (row_crossing[r] | row_valid[r] | rst),
            .test_enable (scan_en),
            .gated_clk   (row_clk)
        );

        always_ff @(posedge row_clk) begin
            if (rst) begin
                valid          <= 1'b0;
                row_candidates <= '0;
            end else begin
                valid          <= row_found[r];
                row_candidates <= row_masked;
            end
            column <= row_best.index;
            value  <= row_best.value;
        end

        assign row_valid[r]                         = valid;
        assign candidates[N_COLUMNS*r +: N_COLUMNS] = row_candidates;

        assign row_column[r] = column;
        assign row_value[r]  = value;
    end

    // best row of each half, cycle 5
    logic [HALVES-1:0]               half_valid;
    logic [HALVES-1:0][1:0]          half_row;
    logic [HALVES-1:0][2:0]          half_column;
    logic [HALVES-1:0][SAMPLE_W-1:0] half_value;
    logic                            half_valid_clk;
    logic                            half_data_clk;
    best_t [HALVES-1:0]              half_best;

    for (genvar h = 0; h < HALVES; h++) begin : g_half
        assign half_best[h] = best_of_four(row_valid[HALF_ROWS*h +: HALF_ROWS], row_value[HALF_ROWS*h +: HALF_ROWS]);
    end

    evp_clock_gate u_half_valid_gate (
        .clk         (clk),
        .enable      (half_due | rst),
        .test_enable (scan_en),
        .gated_clk   (half_valid_clk)
    );

    evp_clock_gate u_half_data_gate (
        .clk         (clk),
        .enable      (half_due & (|row_valid)),
        .test_enable (scan_en),
        .gated_clk   (half_data_clk)
    );

    always_ff @(posedge half_valid_clk) begin
        for (int h = 0; h < HALVES; h++) begin
            if (rst) begin
                half_valid[h] <= 1'b0;
            end else begin
                half_valid[h] <= half_best[h].valid;
            end
        end
    end

    always_ff @(posedge half_data_clk) begin
        for (int h = 0; h < HALVES; h++) begin
            half_row[h]    <= half_best[h].index[1:0];
            half_column[h] <= row_column[HALF_ROWS*h + 32'(half_best[h].index[1:0])];
            half_value[h]  <= half_best[h].value;
        end
    end

    // winner and its window, cycle 6
    logic                 upper_wins;
    logic [2:0]           winner_row;
    logic [2:0]           winner_column;
    logic [N_ROWS-1:0]    window_rows;
    logic [N_COLUMNS-1:0] window_columns;

    assign upper_wins    = half_valid[1] & (~half_valid[0] | (half_value[1] > half_value[0]));
    assign winner_row    = {upper_wins, half_row[upper_wins]};
    assign winner_column = half_column[upper_wins];

    always_comb begin
        for (int r = 0; r < N_ROWS; r++) begin
            window_rows[r] = (r <= int'(winner_row) + 2) && (r + 2 >= int'(winner_row));
        end
        for (int c = 0; c < N_COLUMNS; c++) begin
            window_columns[c] = (c <= int'(winner_column) + 2) && (c + 2 >= int'(winner_column));
        end
    end

    logic final_valid_clk;
    logic final_data_clk;

    evp_clock_gate u_final_valid_gate (
        .clk         (clk),
        .enable      (final_due | rst),
        .test_enable (scan_en),
        .gated_clk   (final_valid_clk)
    );

    evp_clock_gate u_final_data_gate (
        .clk         (clk),
        .enable      (final_due & (|half_valid)),
        .test_enable (scan_en),
        .gated_clk   (final_data_clk)
    );

    always_ff @(posedge final_valid_clk) begin
        if (rst) begin
            winner_valid <= 1'b0;
        end else begin
            winner_valid <= |half_valid;
        end
    end

    always_ff @(posedge final_data_clk) begin
        winner_channel <= {winner_row, winner_column};
        for (int c = 0; c < N_CHANNELS; c++) begin
            winner_window[c] <= window_rows[c / N_COLUMNS] & window_columns[c % N_COLUMNS];
        end
    end

endmodule
