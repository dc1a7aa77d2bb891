// The arbiter's counters against its decisions, from any start state
module arbiter_counters
    import evp_pkg::*;
#(
    parameter int N_ENGINES = 3
) (
    input logic                         clk,
    input logic                         rst,
    input logic                         acq_enable,
    input logic [15:0]                  dead_time,
    input logic [N_ENGINES-1:0]         engine_valid,
    input evp_event_t [N_ENGINES-1:0]   engine_event,
    input logic                         passed_ready,
    input evp_reg_request_t             reg_request,
    output logic                        first,
    output logic                        counts_match,
    output logic                        read_matches
);

    logic [N_ENGINES-1:0] engine_ready;
    logic                 passed_valid;
    evp_event_t           passed_event;
    logic                 correction_wakeup;
    evp_reg_response_t    reg_response;
    logic                 busy;

    evp_arbiter #(
        .N_ENGINES (N_ENGINES)
    ) dut (
        .clk               (clk),
        .free_clk          (clk),
        .rst               (rst),
        .scan_en           (1'b0),
        .acq_enable        (acq_enable),
        .dead_time         (dead_time),
        .engine_valid      (engine_valid),
        .engine_ready      (engine_ready),
        .engine_event      (engine_event),
        .passed_valid      (passed_valid),
        .passed_ready      (passed_ready),
        .passed_event      (passed_event),
        .correction_wakeup (correction_wakeup),
        .reg_request       (reg_request),
        .reg_response      (reg_response),
        .busy              (busy)
    );

    // What each counter must hold: the number of its events since the core
    // reset, modulo 2^32. PILEUP_DROPS, DEADTIME_DROPS and PASSED count the
    // arbiter's decisions, LIVE_CYCLES the cycles in which the core sees
    // ACQ_ENABLE set.
    logic [31:0] pileup_drops;
    logic [31:0] dead_time_drops;
    logic [31:0] passed;
    logic [31:0] live_cycles;

    always_ff @(posedge clk) begin
        if (rst) begin
            pileup_drops    <= '0;
            dead_time_drops <= '0;
            passed          <= '0;
            live_cycles     <= '0;
        end else begin
            pileup_drops    <= pileup_drops + 32'(dut.drop_pileup);
            dead_time_drops <= dead_time_drops + 32'(dut.drop_dead_time);
            passed          <= passed + 32'(dut.pass);
            live_cycles     <= live_cycles + 32'(acq_enable);
        end
    end

    // The proof starts from any state in which the counts equal the
    // counters, so that a high bit is reached without 2^17 events.
    initial first = 1'b1;

    always_ff @(posedge clk)
        first <= 1'b0;

    assign counts_match = pileup_drops == dut.pileup_drops
                          && dead_time_drops == dut.dead_time_drops
                          && passed == dut.passed_count
                          && live_cycles == dut.live_cycles;

    // A read answered on the register bus returns the count before the
    // edge that takes the request.
    logic        read_due;
    logic [31:0] read_want;

    initial read_due = 1'b0;

    always_ff @(posedge clk) begin
        read_due <= ~rst & reg_request.valid & ~reg_request.write
                    & (reg_request.addr[15:4] == ADDR_PILEUP_DROPS[15:4]);
        case (reg_request.addr[3:2])
            2'd0:    read_want <= pileup_drops;
            2'd1:    read_want <= dead_time_drops;
            2'd2:    read_want <= passed;
            default: read_want <= live_cycles;
        endcase
    end

    assign read_matches = !(read_due && reg_response.valid) || reg_response.rdata == read_want;

endmodule
