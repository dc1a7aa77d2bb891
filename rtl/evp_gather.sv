// The gather collects the 5x5 window of an event in three cycles. Each tube row
// shifts its eight results by the centre column, keeps the window's five columns
// (zero outside the array) and reduces them to a partial energy and column moment
// next to its slices. The eight row partials then cross to the engine side, where
// the window's five rows are selected and added to the energy and both moments.
// One gather serves every engine, because integrations end at different strobes.
module evp_gather
    import evp_pkg::*;
#(
    parameter int N_ENGINES = 3
) (
    input  logic                                 clk,
    input  logic                                 rst,
    input  logic                                 scan_en,
    input  logic [N_ENGINES-1:0]                 assign_valid,
    input  logic [2:0]                           assign_row,
    input  logic [2:0]                           assign_column,
    input  logic [N_ENGINES-1:0]                 integration_done,
    input  logic                                 flush,
    input  logic [N_CHANNELS-1:0][RESULT_W-1:0]  result,
    output logic [2:0]                           centre_row,
    output logic [2:0]                           centre_column,
    output logic [N_ENGINES-1:0]                 sum_valid,
    output logic [ENERGY_W-1:0]                  energy,
    output logic signed [MOMENT_W-1:0]           moment_x,
    output logic signed [MOMENT_W-1:0]           moment_y,
    output logic                                 busy
);

    // A row holds five results of 17 bits, so its energy needs 20 bits and its
    // moment (weights -2 to 2) 20 bits with the sign. The window moments reach at
    // most 15 results, 22 bits with the sign.
    localparam int ROW_ENERGY_W    = RESULT_W + 3;
    localparam int ROW_MOMENT_W    = RESULT_W + 3;
    localparam int WINDOW_MOMENT_W = RESULT_W + 5;
    localparam int COUNT_W         = $clog2(N_ENGINES + 1);

    logic done;

    assign done = |integration_done;

    // pipeline valids, one bit per engine
    logic [N_ENGINES-1:0] row_valid;
    logic [N_ENGINES-1:0] select_valid;

    always_ff @(posedge clk) begin
        if (rst) begin
            row_valid    <= '0;
            select_valid <= '0;
            sum_valid    <= '0;
        end else begin
            row_valid    <= integration_done;
            select_valid <= row_valid;
            sum_valid    <= select_valid;
        end
    end

    // Integrations all last 32 samples and at most one starts per strobe, so they
    // end in the order of assignment and never in the same cycle. The centres wait
    // in that order, and the head is the window of the next integration_done.
    one_done: assert property (@(posedge clk) disable iff (rst) $onehot0(integration_done));

    // The engine's busy covers the whole event, from its assignment until the
    // arbiter takes the result, and so the gather's queue and pipeline as well.
    assign busy = 1'b0;

    // centres in the order of assignment
    logic                   push;
    logic [COUNT_W-1:0]     waiting;
    logic [COUNT_W-1:0]     write_index;
    logic [2:0]             queue_row [N_ENGINES];
    logic [2:0]             queue_column [N_ENGINES];
    logic [2:0]             next_row [N_ENGINES];
    logic [2:0]             next_column [N_ENGINES];
    logic                   queue_clk;

    assign push        = (|assign_valid) & ~flush;
    assign write_index = waiting - COUNT_W'(done);

    head_present: assert property (@(posedge clk) disable iff (rst) done |-> waiting != '0);

    always_comb begin
        for (int i = 0; i < N_ENGINES; i++) begin
            next_row[i]    = queue_row[i];
            next_column[i] = queue_column[i];
            if (done && i + 1 < N_ENGINES) begin
                next_row[i]    = queue_row[i + 1];
                next_column[i] = queue_column[i + 1];
            end
            if (push && write_index == COUNT_W'(i)) begin
                next_row[i]    = assign_row;
                next_column[i] = assign_column;
            end
        end
    end

    evp_clock_gate u_queue_gate (
        .clk         (clk),
        .enable      (push | done | flush | rst),
        .test_enable (scan_en),
        .gated_clk   (queue_clk)
    );

    always_ff @(posedge queue_clk) begin
        if (rst || flush) begin
            waiting <= '0;
        end else begin
            waiting <= write_index + COUNT_W'(push);
        end
    end

    // Every row keeps its own copy of the head's column, so that the column
    // select is driven from next to the row and not across the whole band.
    logic [N_ROWS-1:0][2:0] row_column;

    always_ff @(posedge queue_clk) begin
        queue_row    <= next_row;
        queue_column <= next_column;
        row_column   <= {N_ROWS{next_column[0]}};
    end

    // per-row selection and partial sums
    logic [ROW_ENERGY_W-1:0]        row_energy [N_ROWS];
    logic signed [ROW_MOMENT_W-1:0] row_moment [N_ROWS];

    for (genvar r = 0; r < N_ROWS; r++) begin : g_row
        logic [RESULT_W-1:0]            padded [12];
        logic [RESULT_W-1:0]            by_four [8];
        logic [RESULT_W-1:0]            by_two [6];
        logic [RESULT_W-1:0]            tube [5];
        logic [ROW_ENERGY_W-1:0]        partial_energy;
        logic signed [ROW_MOMENT_W-1:0] partial_moment;
        logic                           row_clk;

        // Two empty tubes pad each end of the row, and a shift by the centre
        // column leaves tube k at column offset k - 2.
        always_comb begin
            for (int i = 0; i < 12; i++) begin
                padded[i] = (i >= 2 && i < 10) ? result[r * N_COLUMNS + i - 2] : '0;
            end
            for (int i = 0; i < 8; i++) begin
                by_four[i] = row_column[r][2] ? padded[i + 4] : padded[i];
            end
            for (int i = 0; i < 6; i++) begin
                by_two[i] = row_column[r][1] ? by_four[i + 2] : by_four[i];
            end
            for (int k = 0; k < 5; k++) begin
                tube[k] = row_column[r][0] ? by_two[k + 1] : by_two[k];
            end
        end

        evp_clock_gate u_row_gate (
            .clk         (clk),
            .enable      (done),
            .test_enable (scan_en),
            .gated_clk   (row_clk)
        );

        always_ff @(posedge row_clk) begin
            partial_energy <= ROW_ENERGY_W'(tube[0]) + ROW_ENERGY_W'(tube[1])
                              + ROW_ENERGY_W'(tube[2]) + ROW_ENERGY_W'(tube[3])
                              + ROW_ENERGY_W'(tube[4]);
            partial_moment <= (ROW_MOMENT_W'(tube[4]) << 1) + ROW_MOMENT_W'(tube[3])
                              - ROW_MOMENT_W'(tube[1]) - (ROW_MOMENT_W'(tube[0]) << 1);
        end

        assign row_energy[r] = partial_energy;
        assign row_moment[r] = partial_moment;
    end

    // centre of the event in the row stage
    logic       centre_clk;
    logic [2:0] row_stage_row;
    logic [2:0] row_stage_column;

    evp_clock_gate u_centre_gate (
        .clk         (clk),
        .enable      (done),
        .test_enable (scan_en),
        .gated_clk   (centre_clk)
    );

    always_ff @(posedge centre_clk) begin
        row_stage_row    <= queue_row[0];
        row_stage_column <= queue_column[0];
    end

    // row selection on the engine side, the same shift as in the rows
    logic [ROW_ENERGY_W-1:0]        padded_energy [12];
    logic signed [ROW_MOMENT_W-1:0] padded_moment [12];
    logic [ROW_ENERGY_W-1:0]        energy_by_four [8];
    logic signed [ROW_MOMENT_W-1:0] moment_by_four [8];
    logic [ROW_ENERGY_W-1:0]        energy_by_two [6];
    logic signed [ROW_MOMENT_W-1:0] moment_by_two [6];
    logic [ROW_ENERGY_W-1:0]        select_energy [5];
    logic signed [ROW_MOMENT_W-1:0] select_moment [5];
    logic [2:0]                     select_row;
    logic [2:0]                     select_column;
    logic                           select_clk;

    always_comb begin
        for (int i = 0; i < 12; i++) begin
            padded_energy[i] = (i >= 2 && i < 10) ? row_energy[i - 2] : '0;
            padded_moment[i] = (i >= 2 && i < 10) ? row_moment[i - 2] : '0;
        end
        for (int i = 0; i < 8; i++) begin
            energy_by_four[i] = row_stage_row[2] ? padded_energy[i + 4] : padded_energy[i];
            moment_by_four[i] = row_stage_row[2] ? padded_moment[i + 4] : padded_moment[i];
        end
        for (int i = 0; i < 6; i++) begin
            energy_by_two[i] = row_stage_row[1] ? energy_by_four[i + 2] : energy_by_four[i];
            moment_by_two[i] = row_stage_row[1] ? moment_by_four[i + 2] : moment_by_four[i];
        end
    end

    evp_clock_gate u_select_gate (
        .clk         (clk),
        .enable      (|row_valid),
        .test_enable (scan_en),
        .gated_clk   (select_clk)
    );

    always_ff @(posedge select_clk) begin
        for (int k = 0; k < 5; k++) begin
            select_energy[k] <= row_stage_row[0] ? energy_by_two[k + 1] : energy_by_two[k];
            select_moment[k] <= row_stage_row[0] ? moment_by_two[k + 1] : moment_by_two[k];
        end
        select_row    <= row_stage_row;
        select_column <= row_stage_column;
    end

    // window totals
    logic                              sum_clk;
    logic signed [WINDOW_MOMENT_W-1:0] window_moment_x;
    logic signed [WINDOW_MOMENT_W-1:0] window_moment_y;

    evp_clock_gate u_sum_gate (
        .clk         (clk),
        .enable      (|select_valid),
        .test_enable (scan_en),
        .gated_clk   (sum_clk)
    );

    always_ff @(posedge sum_clk) begin
        energy <= ENERGY_W'(select_energy[0]) + ENERGY_W'(select_energy[1])
                  + ENERGY_W'(select_energy[2]) + ENERGY_W'(select_energy[3])
                  + ENERGY_W'(select_energy[4]);
        window_moment_x <= WINDOW_MOMENT_W'(select_moment[0]) + WINDOW_MOMENT_W'(select_moment[1])
                           + WINDOW_MOMENT_W'(select_moment[2]) + WINDOW_MOMENT_W'(select_moment[3])
                           + WINDOW_MOMENT_W'(select_moment[4]);
        window_moment_y <= (WINDOW_MOMENT_W'(select_energy[4]) << 1) + WINDOW_MOMENT_W'(select_energy[3])
                           - WINDOW_MOMENT_W'(select_energy[1]) - (WINDOW_MOMENT_W'(select_energy[0]) << 1);
        centre_row    <= select_row;
        centre_column <= select_column;
    end

    assign moment_x = MOMENT_W'(window_moment_x);
    assign moment_y = MOMENT_W'(window_moment_y);

endmodule
