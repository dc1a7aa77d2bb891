// Assumptions and assertions around the counter harness
module arbiter_counters_check (
    input wire          clk,
    input wire          rst,
    input wire          acq_enable,
    input wire [15:0]   dead_time,
    input wire [2:0]    engine_valid,
    input wire [206:0]  engine_event,
    input wire          passed_ready,
    input wire [53:0]   reg_request
);
    wire first;
    wire counts_match;
    wire read_matches;

    arbiter_counters harness (
        .clk           (clk),
        .rst           (rst),
        .acq_enable    (acq_enable),
        .dead_time     (dead_time),
        .engine_valid  (engine_valid),
        .engine_event  (engine_event),
        .passed_ready  (passed_ready),
        .reg_request   (reg_request),
        .first         (first),
        .counts_match  (counts_match),
        .read_matches  (read_matches)
    );

    // The clock starts low, so that every gate's latch holds its enable
    // before the first edge.
    always @* begin
        if (first) begin
            assume (!clk);
            assume (counts_match);
        end else begin
            assert (counts_match);
            assert (read_matches);
        end
    end

endmodule
