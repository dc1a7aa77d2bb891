// Peak search over the 64 channels.
// The crossings are masked with the claims of the previous decision while the
// first stage loads, in the cycle in which the dispatch presents them, and three
// stages of four-way maxima then pick the largest restored sample. The lowest
// channel wins a tie.
module evp_peak_search
    import evp_pkg::*;
(
    input  logic                                 clk,
    input  logic                                 rst,
    input  logic                                 scan_en,
    input  logic                                 adc_strobe,
    input  logic                                 candidate_enable,
    input  logic [N_CHANNELS-1:0]                crossing,
    input  logic [N_CHANNELS-1:0][SAMPLE_W-1:0]  peak_value,
    input  logic [N_CHANNELS-1:0]                claimed,
    input  logic                                 claim_valid,
    input  logic [N_CHANNELS-1:0]                claim_own,
    input  logic [N_CHANNELS-1:0]                claim_block,
    output logic                                 winner_valid,
    output logic [5:0]                           winner_channel,
    output logic [N_CHANNELS-1:0]                winner_window,
    output logic [N_CHANNELS-1:0]                candidates
);

    localparam int FIRST_GROUPS  = N_CHANNELS / 4;
    localparam int SECOND_GROUPS = FIRST_GROUPS / 4;

    typedef struct packed {
        logic                valid;
        logic [1:0]          index;
        logic [SAMPLE_W-1:0] value;
    } best_t;

    // All six pairs are compared side by side, so the valid bits, which arrive
    // last in the first stage, only steer the selection.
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
        best.index = {wins[3] | wins[2], wins[3] | wins[1]};
        best.value = '0;
        for (int i = 0; i < 4; i++) begin
            best.value = best.value | (wins[i] ? value[i] : '0);
        end
        return best;
    endfunction

    // tubes within two rows and columns of a channel
    function automatic logic [N_CHANNELS-1:0] window_of(input logic [5:0] channel);
        logic [N_CHANNELS-1:0] tubes;
        int                    row;
        int                    column;
        row    = int'(channel[5:3]);
        column = int'(channel[2:0]);
        for (int c = 0; c < N_CHANNELS; c++) begin
            tubes[c] = (c / N_COLUMNS <= row + 2) && (c / N_COLUMNS + 2 >= row)
                       && (c % N_COLUMNS <= column + 2) && (c % N_COLUMNS + 2 >= column);
        end
        return tubes;
    endfunction

    // The peak search has no use for the strobe itself: its first stage runs
    // on claim_valid, which the dispatch raises in cycle 4 of every strobe.
    logic unused_strobe;
    assign unused_strobe = adc_strobe;

    // stage 1, cycle 4: mask and sixteen groups of four
    logic [N_CHANNELS-1:0] masked;
    best_t [FIRST_GROUPS-1:0] first_best;

    assign masked = crossing & ~claimed & ~claim_own & ~claim_block & {N_CHANNELS{candidate_enable}};

    for (genvar g = 0; g < FIRST_GROUPS; g++) begin : g_first
        assign first_best[g] = best_of_four(masked[4*g +: 4], peak_value[4*g +: 4]);
    end

    logic                                 first_valid_clk;
    logic                                 first_data_clk;
    logic [FIRST_GROUPS-1:0]              first_valid;
    logic [FIRST_GROUPS-1:0][1:0]         first_index;
    logic [FIRST_GROUPS-1:0][SAMPLE_W-1:0] first_value;

    evp_clock_gate u_first_valid_gate (
        .clk         (clk),
        .enable      (claim_valid | rst),
        .test_enable (scan_en),
        .gated_clk   (first_valid_clk)
    );

    // the maxima load only when some channel crossed
    evp_clock_gate u_first_data_gate (
        .clk         (clk),
        .enable      (claim_valid & (|crossing)),
        .test_enable (scan_en),
        .gated_clk   (first_data_clk)
    );

    // The candidates load at every strobe, so that they are all 0 when there
    // is no winner and the dispatch need not qualify them.
    always_ff @(posedge first_valid_clk) begin
        if (rst) begin
            first_valid <= '0;
            candidates  <= '0;
        end else begin
            for (int g = 0; g < FIRST_GROUPS; g++) begin
                first_valid[g] <= first_best[g].valid;
            end
            candidates <= masked;
        end
    end

    always_ff @(posedge first_data_clk) begin
        for (int g = 0; g < FIRST_GROUPS; g++) begin
            first_index[g] <= first_best[g].index;
            first_value[g] <= first_best[g].value;
        end
    end

    // stage timing
    logic second_due;
    logic third_due;

    always_ff @(posedge clk) begin
        if (rst) begin
            second_due <= 1'b0;
            third_due  <= 1'b0;
        end else begin
            second_due <= claim_valid;
            third_due  <= second_due;
        end
    end

    // stage 2, cycle 5: four groups of four
    best_t [SECOND_GROUPS-1:0] second_best;

    for (genvar g = 0; g < SECOND_GROUPS; g++) begin : g_second
        assign second_best[g] = best_of_four(first_valid[4*g +: 4], first_value[4*g +: 4]);
    end

    logic                                   second_valid_clk;
    logic                                   second_data_clk;
    logic [SECOND_GROUPS-1:0]               second_valid;
    logic [SECOND_GROUPS-1:0][3:0]          second_index;
    logic [SECOND_GROUPS-1:0][SAMPLE_W-1:0] second_value;

    evp_clock_gate u_second_valid_gate (
        .clk         (clk),
        .enable      (second_due | rst),
        .test_enable (scan_en),
        .gated_clk   (second_valid_clk)
    );

    evp_clock_gate u_second_data_gate (
        .clk         (clk),
        .enable      (second_due & (|first_valid)),
        .test_enable (scan_en),
        .gated_clk   (second_data_clk)
    );

    always_ff @(posedge second_valid_clk) begin
        for (int g = 0; g < SECOND_GROUPS; g++) begin
            if (rst) begin
                second_valid[g] <= 1'b0;
            end else begin
                second_valid[g] <= second_best[g].valid;
            end
        end
    end

    always_ff @(posedge second_data_clk) begin
        for (int g = 0; g < SECOND_GROUPS; g++) begin
            second_index[g] <= {second_best[g].index, first_index[4*g + 32'(second_best[g].index)]};
            second_value[g] <= second_best[g].value;
        end
    end

    // stage 3, cycle 6: the winner
    best_t third_best;

    assign third_best = best_of_four(second_valid, second_value);

    logic third_valid_clk;
    logic third_data_clk;

    evp_clock_gate u_third_valid_gate (
        .clk         (clk),
        .enable      (third_due | rst),
        .test_enable (scan_en),
        .gated_clk   (third_valid_clk)
    );

    evp_clock_gate u_third_data_gate (
        .clk         (clk),
        .enable      (third_due & (|second_valid)),
        .test_enable (scan_en),
        .gated_clk   (third_data_clk)
    );

    always_ff @(posedge third_valid_clk) begin
        if (rst) begin
            winner_valid <= 1'b0;
        end else begin
            winner_valid <= third_best.valid;
        end
    end

    // The window is decoded here, where the stage has time to spare, to shorten
    // the decision path in the dispatch.
    logic [5:0] third_channel;

    assign third_channel = {third_best.index, second_index[third_best.index]};

    always_ff @(posedge third_data_clk) begin
        winner_channel <= third_channel;
        winner_window  <= window_of(third_channel);
    end

endmodule
