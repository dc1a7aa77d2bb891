// The arbiter sits between the engines and the correction pipeline. Of the
// results on offer it takes the one with the oldest timestamp, which is the
// assignment order, and drops it as pile-up, drops it in the dead time, or passes
// it on. It also keeps the drop, pass and live-time counters.
module evp_arbiter
    import evp_pkg::*;
#(
    parameter int N_ENGINES = 3
) (
    input  logic                        clk,
    input  logic                        free_clk,
    input  logic                        rst,
    input  logic                        scan_en,
    input  logic                        acq_enable,
    input  logic [15:0]                 dead_time,
    input  logic [N_ENGINES-1:0]        engine_valid,
    output logic [N_ENGINES-1:0]        engine_ready,
    input  evp_event_t [N_ENGINES-1:0]  engine_event,
    output logic                        passed_valid,
    input  logic                        passed_ready,
    output evp_event_t                  passed_event,
    output logic                        correction_wakeup,
    input  evp_reg_request_t            reg_request,
    output evp_reg_response_t           reg_response,
    output logic                        busy
);

    // Offers on the table together started within a few hundred cycles of each
    // other, because an engine holds one finished result and a longer stall
    // trips its no_overwrite check, so the low 12 timestamp bits order them.
    // The last passed event is forgotten 2^17 cycles after its pass, so its
    // distance to an offer, less DEAD_TIME, fits in 19 bits with the sign.
    localparam int ELAPSED_W  = 17;
    localparam int ORDER_W    = 12;
    localparam int DISTANCE_W = ELAPSED_W + 2;

    // The engines sit side by side across the block, so each offer is first
    // copied next to the arbiter and decided in the next cycle. An offer stays
    // unchanged until it is taken, so the copy still matches it then.
    logic [N_ENGINES-1:0]                 offer_valid;
    logic [N_ENGINES-1:0][DISTANCE_W-1:0] offer_timestamp;
    logic [N_ENGINES-1:0]                 offer_pileup;

    // The offers, the pass flag and the output valid hold still while no
    // engine offers and nothing waits at the output, so they take the clock
    // only then.
    logic passed_before;
    logic handover_clk;

    evp_clock_gate u_handover_gate (
        .clk         (clk),
        .enable      (rst | (|engine_valid) | (|offer_valid) | passed_before | passed_valid),
        .test_enable (scan_en),
        .gated_clk   (handover_clk)
    );

    always_ff @(posedge handover_clk) begin
        if (rst) begin
            offer_valid <= '0;
        end else begin
            offer_valid <= engine_valid & ~engine_ready;
        end
    end

    for (genvar e = 0; e < N_ENGINES; e++) begin : g_offer
        logic                  offer_clk;
        logic [DISTANCE_W-1:0] timestamp;
        logic                  pileup;

        evp_clock_gate u_offer_gate (
            .clk         (clk),
            .enable      (engine_valid[e]),
            .test_enable (scan_en),
            .gated_clk   (offer_clk)
        );

        always_ff @(posedge offer_clk) begin
            timestamp <= engine_event[e].timestamp[DISTANCE_W-1:0];
            pileup    <= engine_event[e].pileup;
        end

        assign offer_timestamp[e] = timestamp;
        assign offer_pileup[e]    = pileup;
    end

    // oldest offer first
    logic [N_ENGINES-1:0][N_ENGINES-1:0] earlier;
    logic [N_ENGINES-1:0]                head;

    for (genvar i = 0; i < N_ENGINES; i++) begin : g_order
        for (genvar j = 0; j < N_ENGINES; j++) begin : g_pair
            if (i < j) begin : g_compare
                logic [ORDER_W-1:0]     distance;
                logic [TIMESTAMP_W-1:0] full_distance;
                assign distance      = offer_timestamp[j][ORDER_W-1:0] - offer_timestamp[i][ORDER_W-1:0];
                assign earlier[i][j] = ~distance[ORDER_W-1];
                assign full_distance = engine_event[j].timestamp - engine_event[i].timestamp;
                close_offers: assert property (@(posedge clk) disable iff (rst)
                    engine_valid[i] && engine_valid[j]
                    |-> full_distance < TIMESTAMP_W'(1 << (ORDER_W - 1))
                        || full_distance > TIMESTAMP_W'(-(1 << (ORDER_W - 1))));
            end else if (i > j) begin : g_mirror
                assign earlier[i][j] = ~earlier[j][i];
            end else begin : g_self
                assign earlier[i][j] = 1'b0;
            end
        end
    end

    always_comb begin
        for (int e = 0; e < N_ENGINES; e++) begin
            head[e] = offer_valid[e];
            for (int other = 0; other < N_ENGINES; other++) begin
                if (offer_valid[other] && earlier[other][e]) begin
                    head[e] = 1'b0;
                end
            end
        end
    end

    // dead-time test for every offer
    // An offer is too soon when it starts before the deadline, the last passed
    // start plus DEAD_TIME. The deadline is registered, so the cycle after a
    // pass takes nothing. It takes the clock after a pass and otherwise only
    // where DEAD_TIME has changed, which gives the same value as loading it
    // in every cycle.
    logic                   last_valid;
    logic [DISTANCE_W-1:0]  last_timestamp;
    logic                   deadline_clk;
    logic [DISTANCE_W-1:0]  next_deadline;
    logic [DISTANCE_W-1:0]  deadline;
    logic [N_ENGINES-1:0]   too_soon;

    assign next_deadline = last_timestamp + DISTANCE_W'(dead_time);

    evp_clock_gate u_deadline_gate (
        .clk         (clk),
        .enable      (passed_before | (last_valid & (next_deadline != deadline))),
        .test_enable (scan_en),
        .gated_clk   (deadline_clk)
    );

    always_ff @(posedge deadline_clk) begin
        deadline <= next_deadline;
    end

    for (genvar e = 0; e < N_ENGINES; e++) begin : g_dead_time
        logic [DISTANCE_W-1:0] to_deadline;
        assign to_deadline = offer_timestamp[e] - deadline;
        assign too_soon[e] = last_valid & to_deadline[DISTANCE_W-1];
    end

    // decision
    logic                   output_free;
    logic                   take;
    evp_event_t             offered;
    logic [DISTANCE_W-1:0]  offered_timestamp;
    logic                   offered_too_soon;
    logic                   offered_pileup;
    logic                   pass;
    logic                   drop_pileup;
    logic                   drop_dead_time;

    assign output_free  = ~rst & ~passed_before & (~passed_valid | passed_ready);
    assign engine_ready = output_free ? head : '0;
    assign take         = output_free & (|head);

    always_comb begin
        offered           = '0;
        offered_timestamp = '0;
        offered_too_soon  = 1'b0;
        offered_pileup    = 1'b0;
        for (int e = 0; e < N_ENGINES; e++) begin
            if (head[e]) begin
                offered           = offered | engine_event[e];
                offered_timestamp = offered_timestamp | offer_timestamp[e];
                offered_too_soon  = offered_too_soon | too_soon[e];
                offered_pileup    = offered_pileup | offer_pileup[e];
            end
        end
    end

    assign drop_pileup    = take & offered_pileup;
    assign drop_dead_time = take & ~offered_pileup & offered_too_soon;
    assign pass           = take & ~offered_pileup & ~offered_too_soon;

    always_ff @(posedge handover_clk) begin
        if (rst) begin
            passed_before <= 1'b0;
        end else begin
            passed_before <= pass;
        end
    end

    // output to correction
    localparam int EVENT_W = $bits(evp_event_t);

    logic                 pass_clk;
    logic [EVENT_W-2:0]   passed_fields;

    evp_clock_gate u_pass_gate (
        .clk         (clk),
        .enable      (pass),
        .test_enable (scan_en),
        .gated_clk   (pass_clk)
    );

    always_ff @(posedge pass_clk) begin
        passed_fields  <= offered[EVENT_W-1:1];
        last_timestamp <= offered_timestamp;
    end

    // pileup is the last field of the record and is always 0 here
    assign passed_event = {passed_fields, 1'b0};

    always_ff @(posedge handover_clk) begin
        if (rst) begin
            passed_valid <= 1'b0;
        end else if (pass) begin
            passed_valid <= 1'b1;
        end else if (passed_ready) begin
            passed_valid <= 1'b0;
        end
    end

    // The correction branch clock opens one cycle after its enable, so the
    // wakeup already rises with a result on offer.
    assign correction_wakeup = (|engine_valid) | passed_valid;
    assign busy              = passed_valid;

    // We count cycles from the one after a pass and forget the passed event
    // after 2^17 of them. DEAD_TIME is at most 65535 and an event reaches the
    // arbiter within a few hundred cycles of its start, so the decisions equal
    // those of an elapsed time that saturates at 2^24 - 1. The upper bits
    // change only at a pass or a carry out of the low two, so they take the
    // clock only then.
    logic                 elapsed_clk;
    logic                 elapsed_high_clk;
    logic [1:0]           elapsed_low;
    logic [ELAPSED_W-1:2] elapsed_high;
    logic [ELAPSED_W-1:0] elapsed;

    evp_clock_gate u_elapsed_gate (
        .clk         (free_clk),
        .enable      (rst | passed_before | last_valid),
        .test_enable (scan_en),
        .gated_clk   (elapsed_clk)
    );

    evp_clock_gate u_elapsed_high_gate (
        .clk         (elapsed_clk),
        .enable      (passed_before | (elapsed_low == '1)),
        .test_enable (scan_en),
        .gated_clk   (elapsed_high_clk)
    );

    assign elapsed = {elapsed_high, elapsed_low};

    always_ff @(posedge elapsed_clk) begin
        if (rst) begin
            last_valid <= 1'b0;
        end else if (passed_before) begin
            last_valid  <= 1'b1;
            elapsed_low <= '0;
        end else if (elapsed == '1) begin
            last_valid <= 1'b0;
        end else begin
            elapsed_low <= elapsed_low + 1'b1;
        end
    end

    // The count is not read between a reset and the next pass, which clears
    // it, so the upper bits need not hold through a reset.
    always_ff @(posedge elapsed_high_clk) begin
        elapsed_high <= passed_before ? '0 : elapsed_high + (ELAPSED_W - 2)'(elapsed != '1);
    end

    // counters
    logic [31:0] pileup_drops;
    logic [31:0] dead_time_drops;
    logic [31:0] passed_count;
    logic [31:0] live_cycles;
    logic        pileup_clk;
    logic        dead_time_clk;
    logic        passed_clk;
    logic        live_clk;

    evp_clock_gate u_pileup_gate (
        .clk         (clk),
        .enable      (rst | drop_pileup),
        .test_enable (scan_en),
        .gated_clk   (pileup_clk)
    );

    evp_clock_gate u_dead_time_gate (
        .clk         (clk),
        .enable      (rst | drop_dead_time),
        .test_enable (scan_en),
        .gated_clk   (dead_time_clk)
    );

    evp_clock_gate u_passed_gate (
        .clk         (clk),
        .enable      (rst | pass),
        .test_enable (scan_en),
        .gated_clk   (passed_clk)
    );

    // LIVE_CYCLES counts in three parts. A bit of a binary counter changes
    // only at an edge where every bit below it is 1, so the middle bits take
    // the clock only after a carry out of the low two and the high bits only
    // after one out of the low six. The count is the same as that of a plain
    // counter in every cycle.
    logic        live_middle_clk;
    logic        live_high_clk;
    logic [1:0]  live_low;
    logic [5:2]  live_middle;
    logic [31:6] live_high;

    evp_clock_gate u_live_gate (
        .clk         (free_clk),
        .enable      (rst | acq_enable),
        .test_enable (scan_en),
        .gated_clk   (live_clk)
    );

    evp_clock_gate u_live_middle_gate (
        .clk         (live_clk),
        .enable      (rst | (live_low == '1)),
        .test_enable (scan_en),
        .gated_clk   (live_middle_clk)
    );

    evp_clock_gate u_live_high_gate (
        .clk         (live_middle_clk),
        .enable      (rst | (live_middle == '1)),
        .test_enable (scan_en),
        .gated_clk   (live_high_clk)
    );

    always_ff @(posedge pileup_clk) begin
        pileup_drops <= rst ? '0 : pileup_drops + 1'b1;
    end

    always_ff @(posedge dead_time_clk) begin
        dead_time_drops <= rst ? '0 : dead_time_drops + 1'b1;
    end

    always_ff @(posedge passed_clk) begin
        passed_count <= rst ? '0 : passed_count + 1'b1;
    end

    always_ff @(posedge live_clk) begin
        live_low <= rst ? '0 : live_low + 1'b1;
    end

    always_ff @(posedge live_middle_clk) begin
        live_middle <= rst ? '0 : live_middle + 1'b1;
    end

    always_ff @(posedge live_high_clk) begin
        live_high <= rst ? '0 : live_high + 1'b1;
    end

    assign live_cycles = {live_high, live_middle, live_low};

    // register bus
    logic        request_hit;
    logic [31:0] read_value;
    logic        response_clk;

    assign request_hit = reg_request.valid
                         && reg_request.addr[15:4] == ADDR_PILEUP_DROPS[15:4];

    always_comb begin
        case (reg_request.addr[3:2])
            2'd0:    read_value = pileup_drops;
            2'd1:    read_value = dead_time_drops;
            2'd2:    read_value = passed_count;
            default: read_value = live_cycles;
        endcase
    end

    // The response runs on the free clock, so that clearing it never waits for
    // the acquisition branch to open.
    evp_clock_gate u_response_gate (
        .clk         (free_clk),
        .enable      (rst | request_hit | reg_response.valid),
        .test_enable (scan_en),
        .gated_clk   (response_clk)
    );

    // every register here is read-only
    always_ff @(posedge response_clk) begin
        if (rst || !request_hit) begin
            reg_response <= '0;
        end else begin
            reg_response.valid <= 1'b1;
            reg_response.error <= reg_request.write;
            reg_response.rdata <= reg_request.write ? '0 : read_value;
        end
    end

endmodule
