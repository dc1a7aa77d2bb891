// The gather collects the 5x5 window of one engine in three cycles. Each tube row
// picks the results of the window's five columns (zero outside the array) and
// reduces them to a partial energy and column moment next to its slices. The
// eight row partials then cross to the engine side, where the window's five rows
// are selected and added to the energy, the column moment and the row moment.
module evp_gather
    import evp_pkg::*;
(
    input  logic                                 clk,
    input  logic                                 rst,
    input  logic                                 scan_en,
    input  logic                                 assign_valid,
    input  logic [2:0]                           assign_row,
    input  logic [2:0]                           assign_column,
    input  logic                                 integration_done,
    input  logic                                 flush,
    input  logic [N_CHANNELS-1:0][RESULT_W-1:0]  result,
    output logic [2:0]                           centre_row,
    output logic [2:0]                           centre_column,
    output logic                                 sum_valid,
    output logic [ENERGY_W-1:0]                  energy,
    output logic signed [MOMENT_W-1:0]           moment_x,
    output logic signed [MOMENT_W-1:0]           moment_y,
    output logic                                 busy
);

    localparam int ROW_ENERGY_W = RESULT_W + 3;
    localparam int ROW_MOMENT_W = RESULT_W + 3;

    // pipeline valids
    logic row_valid;
    logic select_valid;

    always_ff @(posedge clk) begin
        if (rst) begin
            row_valid    <= 1'b0;
            select_valid <= 1'b0;
            sum_valid    <= 1'b0;
        end else begin
            row_valid    <= integration_done;
            select_valid <= row_valid;
            sum_valid    <= select_valid;
        end
    end

    // The engine's busy covers the whole event, from its assignment until the
    // arbiter takes the result, and so the gather's pipeline as well.
    assign busy = 1'b0;

    // window centre
    logic centre_clk;

    evp_clock_gate u_centre_gate (
        .clk         (clk),
        .enable      (assign_valid),
        .test_enable (scan_en),
        .gated_clk   (centre_clk)
    );

    // Every row keeps its own copy of the centre column, so that the column
    // select is driven from next to the row and not across the whole band.
    logic [N_ROWS-1:0][2:0] row_column;

    always_ff @(posedge centre_clk) begin
        centre_row    <= assign_row;
        centre_column <= assign_column;
        row_column    <= {N_ROWS{assign_column}};
    end

    // per-row selection and partial sums
    logic [ROW_ENERGY_W-1:0]        row_energy [N_ROWS];
    logic signed [ROW_MOMENT_W-1:0] row_moment [N_ROWS];

    for (genvar r = 0; r < N_ROWS; r++) begin : g_row
        logic [RESULT_W-1:0]            tube [5];
        logic [ROW_ENERGY_W-1:0]        partial_energy;
        logic signed [ROW_MOMENT_W-1:0] partial_moment;
        logic                           row_clk;

        // tube k sits at column offset k - 2 from the centre
        always_comb begin
            for (int k = 0; k < 5; k++) begin
                tube[k] = '0;
                for (int column = 0; column < N_COLUMNS; column++) begin
                    if (int'(row_column[r]) == column - k + 2) begin
                        tube[k] = result[r * N_COLUMNS + column];
                    end
                end
            end
        end

        evp_clock_gate u_row_gate (
            .clk         (clk),
            .enable      (integration_done),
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

    // row selection on the engine side
    logic [ROW_ENERGY_W-1:0]        select_energy [5];
    logic signed [ROW_MOMENT_W-1:0] select_moment [5];
    logic select_clk;

    evp_clock_gate u_select_gate (
        .clk         (clk),
        .enable      (row_valid),
        .test_enable (scan_en),
        .gated_clk   (select_clk)
    );

    // row k sits at offset k - 2 from the centre row
    always_ff @(posedge select_clk) begin
        for (int k = 0; k < 5; k++) begin
            select_energy[k] <= '0;
            select_moment[k] <= '0;
            for (int row = 0; row < N_ROWS; row++) begin
                if (int'(centre_row) == row - k + 2) begin
                    select_energy[k] <= row_energy[row];
                    select_moment[k] <= row_moment[row];
                end
            end
        end
    end

    // window totals
    logic sum_clk;

    evp_clock_gate u_sum_gate (
        .clk         (clk),
        .enable      (select_valid),
        .test_enable (scan_en),
        .gated_clk   (sum_clk)
    );

    always_ff @(posedge sum_clk) begin
        energy <= ENERGY_W'(select_energy[0]) + ENERGY_W'(select_energy[1])
                  + ENERGY_W'(select_energy[2]) + ENERGY_W'(select_energy[3])
                  + ENERGY_W'(select_energy[4]);
        moment_x <= MOMENT_W'(select_moment[0]) + MOMENT_W'(select_moment[1])
                    + MOMENT_W'(select_moment[2]) + MOMENT_W'(select_moment[3])
                    + MOMENT_W'(select_moment[4]);
        moment_y <= (MOMENT_W'(select_energy[4]) << 1) + MOMENT_W'(select_energy[3])
                    - MOMENT_W'(select_energy[1]) - (MOMENT_W'(select_energy[0]) << 1);
    end

endmodule
