// Claims and the integral, checked at every tube
module evp_slice_claims
    import evp_pkg::*;
#(
    parameter int N_ENGINES = 3
) (
    input logic                        apply_clk,
    input logic                        sum_clk,
    input logic                        rst,
    input logic                        flush,
    input logic                        claim_valid,
    input logic                        claim_own,
    input logic                        claim_block,
    input logic                        continues,
    input logic                        owned,
    input logic [N_ENGINES-1:0]        owner_q,
    input logic [4:0]                  count,
    input logic [SAMPLE_W-1:0]         captured,
    input logic signed [SUM_W-1:0]     integral,
    input logic [RESULT_W-1:0]         result
);

    // An owned tube's countdown reads OWNED_SAMPLES - k after sample n+k, so
    // in the claim cycle of sample m it still reads 32 - (m - n). The sample
    // is integrated while that is more than OWNED_SAMPLES - 29.
    localparam int LAST_INTEGRATED = 29;
    localparam logic [4:0] LAST_COUNT = 5'(OWNED_SAMPLES - LAST_INTEGRATED);

    // Blocking never overwrites a claimed tube, and an owned claim finds the
    // tube free as well.
    claim_on_free_tube: assert property (@(posedge apply_clk) disable iff (rst !== 1'b0)
        claim_valid && (claim_own || claim_block) |-> !continues);

    // Only an owned claim starts the integral. A blocked claim reaches the
    // window state alone, so the tube's integral and the result it shows
    // hold until the next claim cycle.
    block_keeps_integral: assert property (@(posedge apply_clk) disable iff (rst !== 1'b0)
        $past(claim_valid && claim_block && !claim_own && !owned && !rst)
        |-> integral === $past(integral) && result === $past(result));

    // An owned tube adds its own sample at each claimed sample up to n+29,
    // whatever claim arrives with it. The integrator's clock runs only on
    // the half's sum clock, so the next edge of that clock shows the sum.
    owned_sample_added: assert property (@(posedge sum_clk) disable iff (rst !== 1'b0)
        $past(claim_valid && owned && count > LAST_COUNT && !rst)
        |-> integral === SUM_W'($past(integral) + SUM_W'($past(captured))));

    // An owned window keeps its engine and counts down to its last sample.
    owned_window_kept: assert property (@(posedge apply_clk) disable iff (rst !== 1'b0)
        $past(claim_valid && owned && continues && !rst && !flush)
        |-> owner_q === $past(owner_q) && count === $past(count) - 5'd1);

endmodule

bind evp_slice evp_slice_claims #(
    .N_ENGINES (N_ENGINES)
) u_claims (
    .apply_clk   (apply_clk),
    .sum_clk     (sum_clk),
    .rst         (rst),
    .flush       (flush),
    .claim_valid (claim_valid),
    .claim_own   (claim_own),
    .claim_block (claim_block),
    .continues   (continues),
    .owned       (owned),
    .owner_q     (owner_q),
    .count       (count),
    .captured    (captured),
    .integral    (integral),
    .result      (result)
);
