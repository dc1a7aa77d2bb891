// The engine turns the gathered energy and moments into a position on each axis.
// A radix-4 restoring divider per axis forms 128 |M| / E in five steps after a
// start cycle, and the sign is put back at the end, so the offset truncates
// toward zero. A finished event moves to the output register once it is
// released, and the next event's state builds up beside it while it waits for
// the arbiter.
module evp_engine
    import evp_pkg::*;
(
    input  logic                        clk,
    input  logic                        rst,
    input  logic                        scan_en,
    input  logic                        assign_valid,
    input  logic [TIMESTAMP_W-1:0]      assign_timestamp,
    input  logic                        event_mark,
    input  logic                        integration_done,
    input  logic                        event_release,
    input  logic                        flush,
    input  logic [2:0]                  centre_row,
    input  logic [2:0]                  centre_column,
    input  logic                        sum_valid,
    input  logic [ENERGY_W-1:0]         energy,
    input  logic signed [MOMENT_W-1:0]  moment_x,
    input  logic signed [MOMENT_W-1:0]  moment_y,
    output logic                        event_valid,
    input  logic                        event_ready,
    output evp_event_t                  event_data,
    output logic                        busy
);

    localparam int QUOTIENT_W  = 10;
    localparam int DIGITS      = QUOTIENT_W / 2;
    localparam int REMAINDER_W = ENERGY_W;
    localparam int TRIAL_W     = ENERGY_W + 3;
    localparam logic signed [POSITION_W+1:0] POSITION_MAX = (1 << POSITION_W) - 1;

    // current event
    logic                   active;
    logic                   integrated;
    logic                   released;
    logic                   pileup;
    logic                   summed;
    logic [2:0]             digits_left;
    logic                   accept;
    logic                   integrated_now;
    logic                   divide_done;
    logic                   transfer;

    assign accept         = assign_valid & ~flush;
    assign integrated_now = integrated | integration_done;
    assign divide_done    = summed & (digits_left == '0);
    assign transfer       = active & divide_done & (released | event_release)
                            & (~event_valid | event_ready);

    always_ff @(posedge clk) begin
        if (rst) begin
            active      <= 1'b0;
            integrated  <= 1'b0;
            released    <= 1'b0;
            pileup      <= 1'b0;
            summed      <= 1'b0;
            digits_left <= '0;
        end else begin
            if (accept) begin
                active     <= 1'b1;
                integrated <= 1'b0;
                released   <= 1'b0;
                pileup     <= event_mark;
                summed     <= 1'b0;
            end else begin
                if (transfer || (flush && !integrated_now)) begin
                    active <= 1'b0;
                end
                if (integration_done) begin
                    integrated <= 1'b1;
                end
                if (event_release || (flush && integrated_now)) begin
                    released <= 1'b1;
                end
                if (event_mark) begin
                    pileup <= 1'b1;
                end
                if (sum_valid) begin
                    summed <= 1'b1;
                end
            end
            if (sum_valid) begin
                digits_left <= 3'(DIGITS + 1);
            end else if (digits_left != '0) begin
                digits_left <= digits_left - 3'd1;
            end
        end
    end

    // A new assignment must find the previous event handed over to the output
    // register. Only an arbiter stall of about a whole event period breaks this.
    no_overwrite: assert property (@(posedge clk) disable iff (rst) accept |-> !active || transfer);

    // timestamp of the current event
    logic                   timestamp_clk;
    logic [TIMESTAMP_W-1:0] timestamp;

    evp_clock_gate u_timestamp_gate (
        .clk         (clk),
        .enable      (accept),
        .test_enable (scan_en),
        .gated_clk   (timestamp_clk)
    );

    always_ff @(posedge timestamp_clk) begin
        timestamp <= assign_timestamp;
    end

    // operands
    // The gather feeds every engine from the south band, so its results are
    // registered here as they come and the magnitudes are formed a cycle later.
    // A window's moments fit in 22 bits with the sign, the remainder's width.
    logic                   operand_clk;
    logic [ENERGY_W-1:0]    divisor;
    logic [2:0]             row;
    logic [2:0]             column;

    window_moments: assert property (@(posedge clk) disable iff (rst)
        sum_valid |-> moment_x[MOMENT_W-1:REMAINDER_W-1] inside {'0, '1}
                      && moment_y[MOMENT_W-1:REMAINDER_W-1] inside {'0, '1});

    evp_clock_gate u_operand_gate (
        .clk         (clk),
        .enable      (sum_valid),
        .test_enable (scan_en),
        .gated_clk   (operand_clk)
    );

    always_ff @(posedge operand_clk) begin
        divisor <= energy;
        row     <= centre_row;
        column  <= centre_column;
    end

    // dividers
    logic                   start;
    logic                   start_clk;
    logic [ENERGY_W+1:0]    divisor_triple;
    logic                   zero_energy;
    logic                   negative_x;
    logic                   negative_y;
    logic [REMAINDER_W-1:0] magnitude_x;
    logic [REMAINDER_W-1:0] magnitude_y;
    logic                   divide_clk;
    logic [REMAINDER_W-1:0] remainder_x;
    logic [REMAINDER_W-1:0] remainder_y;
    logic [QUOTIENT_W-1:0]  quotient_x;
    logic [QUOTIENT_W-1:0]  quotient_y;
    logic [REMAINDER_W-1:0] next_remainder_x;
    logic [REMAINDER_W-1:0] next_remainder_y;
    logic [1:0]             digit_x;
    logic [1:0]             digit_y;

    // In the start cycle the remainders still hold the signed moments.
    assign start       = digits_left == 3'(DIGITS + 1);
    assign magnitude_x = remainder_x[REMAINDER_W-1] ? -remainder_x : remainder_x;
    assign magnitude_y = remainder_y[REMAINDER_W-1] ? -remainder_y : remainder_y;

    // |M| <= 2E always holds for the window weights, so the quotient stays
    // within 256.
    within_range: assert property (@(posedge clk) disable iff (rst)
        start |-> {1'b0, magnitude_x} <= {divisor, 1'b0} && {1'b0, magnitude_y} <= {divisor, 1'b0});

    evp_clock_gate u_start_gate (
        .clk         (clk),
        .enable      (start),
        .test_enable (scan_en),
        .gated_clk   (start_clk)
    );

    always_ff @(posedge start_clk) begin
        divisor_triple <= (ENERGY_W + 2)'(divisor) + ((ENERGY_W + 2)'(divisor) << 1);
        zero_energy    <= divisor == '0;
        negative_x     <= remainder_x[REMAINDER_W-1];
        negative_y     <= remainder_y[REMAINDER_W-1];
    end

    function automatic logic [REMAINDER_W+1:0] divide_step(
        input logic [REMAINDER_W-1:0] remainder,
        input logic [1:0]             dividend_bits,
        input logic [ENERGY_W-1:0]    single,
        input logic [ENERGY_W+1:0]    triple
    );
        logic [TRIAL_W-1:0] shifted;
        logic [TRIAL_W-1:0] trial_1;
        logic [TRIAL_W-1:0] trial_2;
        logic [TRIAL_W-1:0] trial_3;
        shifted = TRIAL_W'({remainder, dividend_bits});
        trial_1 = shifted - TRIAL_W'(single);
        trial_2 = shifted - (TRIAL_W'(single) << 1);
        trial_3 = shifted - TRIAL_W'(triple);
        if (!trial_3[TRIAL_W-1]) begin
            divide_step = {REMAINDER_W'(trial_3), 2'd3};
        end else if (!trial_2[TRIAL_W-1]) begin
            divide_step = {REMAINDER_W'(trial_2), 2'd2};
        end else if (!trial_1[TRIAL_W-1]) begin
            divide_step = {REMAINDER_W'(trial_1), 2'd1};
        end else begin
            divide_step = {REMAINDER_W'(shifted), 2'd0};
        end
    endfunction

    assign {next_remainder_x, digit_x} = divide_step(remainder_x, quotient_x[QUOTIENT_W-1 -: 2],
                                                     divisor, divisor_triple);
    assign {next_remainder_y, digit_y} = divide_step(remainder_y, quotient_y[QUOTIENT_W-1 -: 2],
                                                     divisor, divisor_triple);

    evp_clock_gate u_divide_gate (
        .clk         (clk),
        .enable      (sum_valid | (digits_left != '0)),
        .test_enable (scan_en),
        .gated_clk   (divide_clk)
    );

    // The dividend is 128 |M|. Its top bits start as the remainder and the low
    // ten bits are shifted in from the quotient register, which fills with digits.
    // An idle divider is clocked only by sum_valid, which comes from across the
    // band, so the idle state and not sum_valid selects the load of the moments.
    always_ff @(posedge divide_clk) begin
        if (digits_left == '0) begin
            remainder_x <= REMAINDER_W'(moment_x);
            remainder_y <= REMAINDER_W'(moment_y);
        end else if (start) begin
            remainder_x <= magnitude_x >> 3;
            remainder_y <= magnitude_y >> 3;
            quotient_x  <= {magnitude_x[2:0], 7'd0};
            quotient_y  <= {magnitude_y[2:0], 7'd0};
        end else begin
            remainder_x <= next_remainder_x;
            remainder_y <= next_remainder_y;
            quotient_x  <= {quotient_x[QUOTIENT_W-3:0], digit_x};
            quotient_y  <= {quotient_y[QUOTIENT_W-3:0], digit_y};
        end
    end

    // positions
    function automatic logic [POSITION_W-1:0] place(
        input logic [2:0]            centre,
        input logic                  negative,
        input logic [QUOTIENT_W-1:0] quotient,
        input logic                  zero
    );
        logic signed [POSITION_W+1:0] offset;
        logic signed [POSITION_W+1:0] position;
        offset   = zero ? '0 : negative ? -$signed({2'b0, quotient}) : $signed({2'b0, quotient});
        position = $signed({2'b0, centre, 7'd64}) + offset;
        if (position < 0) begin
            place = '0;
        end else if (position > POSITION_MAX) begin
            place = '1;
        end else begin
            place = position[POSITION_W-1:0];
        end
    endfunction

    // output register
    logic result_clk;

    evp_clock_gate u_result_gate (
        .clk         (clk),
        .enable      (transfer),
        .test_enable (scan_en),
        .gated_clk   (result_clk)
    );

    always_ff @(posedge result_clk) begin
        event_data.x           <= place(column, negative_x, quotient_x, zero_energy);
        event_data.y           <= place(row, negative_y, quotient_y, zero_energy);
        event_data.energy      <= divisor;
        event_data.timestamp   <= timestamp;
        event_data.zero_energy <= zero_energy;
        event_data.edge_window <= (row[2] == row[1]) | (column[2] == column[1]);
        event_data.pileup      <= pileup;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            event_valid <= 1'b0;
        end else if (transfer) begin
            event_valid <= 1'b1;
        end else if (event_ready) begin
            event_valid <= 1'b0;
        end
    end

    assign busy = assign_valid | active | event_valid;

endmodule
