// Claims and the integral, checked at every tube and at every decision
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
    input logic                        claimed,
    input logic                        continues,
    input logic                        owned,
    input logic [N_ENGINES-1:0]        owner_q,
    input logic [4:0]                  count,
    input logic [SAMPLE_W-1:0]         captured,
    input logic signed [SUM_W-1:0]     integral,
    input logic [RESULT_W-1:0]         result
);

    // The owned count below reads OWNED_SAMPLES - k after sample n+k, so in
    // the claim cycle of sample m it still reads 32 - (m - n). The sample is
    // integrated while that is more than OWNED_SAMPLES - 29.
    localparam int LAST_INTEGRATED = 29;
    localparam logic [4:0] LAST_COUNT = 5'(OWNED_SAMPLES - LAST_INTEGRATED);

    // Two-state simulators start the slice out of reset with random state,
    // so the checks wait for the end of the first reset, also in the past
    // values that they read.
    logic reset_seen = 1'b0;
    logic checking;

    always @(posedge apply_clk) begin
        if (rst === 1'b1) begin
            reset_seen <= 1'b1;
        end
    end

    assign checking = reset_seen && rst === 1'b0;

    // samples still held by the tube's owned claim and by its latest block
    // A claim decided at n arrives in the claim cycle of n+1, which leaves 30
    // owned or 31 blocked samples after it. A later block always ends later,
    // so the latest block alone sets how long the blocks hold the tube.
    logic [5:0] owned_left;
    logic [5:0] blocked_left;
    logic       owned_sample;

    always_ff @(posedge apply_clk) begin
        if (rst !== 1'b0 || flush !== 1'b0) begin
            owned_left   <= '0;
            blocked_left <= '0;
            owned_sample <= 1'b0;
        end else if (claim_valid) begin
            owned_sample <= claim_own || owned_left != '0;
            if (claim_own) begin
                owned_left <= 6'(OWNED_SAMPLES - 1);
            end else if (owned_left != '0) begin
                owned_left <= owned_left - 1'b1;
            end
            if (claim_block) begin
                blocked_left <= 6'(BLOCKED_SAMPLES - 1);
            end else if (blocked_left != '0) begin
                blocked_left <= blocked_left - 1'b1;
            end
        end
    end

    // An owned claim lands only on a tube that no window holds.
    owned_claim_on_free_tube: assert property (@(posedge apply_clk) disable iff (!checking)
        claim_valid && claim_own |-> owned_left == '0 && blocked_left == '0);

    // The tube is claimed exactly while its owned window or its latest block
    // lasts, so a block that meets an owned window holds the tube after it up
    // to the block's own n+32.
    claimed_by_any_window: assert property (@(posedge apply_clk) disable iff (!checking)
        claim_valid |-> claimed == (owned_left != '0 || blocked_left != '0));

    // The owner stays exactly to the end of its own window, whatever block
    // arrives, and the samples that a block holds after it have no owner.
    owner_to_window_end: assert property (@(posedge apply_clk) disable iff (!checking)
        owned == owned_sample);

    // Only an owned claim starts the integral. A sample that only blocks
    // hold, also one after an owned window, leaves the tube's integral and
    // the result it shows as they were until the next claim cycle.
    block_keeps_integral: assert property (@(posedge apply_clk) disable iff (!checking)
        $past(checking && claim_valid && !flush && !claim_own && owned_left == '0
              && (claim_block || blocked_left != '0))
        |-> integral === $past(integral) && result === $past(result));

    // An owned tube adds its own sample at each claimed sample up to n+29,
    // whatever claim arrives with it. The integrator's clock runs only on
    // the half's sum clock, so the next edge of that clock shows the sum.
    owned_sample_added: assert property (@(posedge sum_clk) disable iff (!checking)
        $past(checking && claim_valid && owned && owned_left > LAST_COUNT)
        |-> integral === SUM_W'($past(integral) + SUM_W'($past(captured))));

    // An owned window keeps its engine to its last sample, and the tube's
    // countdown steps down unless a block restarts it.
    owned_window_kept: assert property (@(posedge apply_clk) disable iff (!checking)
        $past(checking && claim_valid && owned_left != '0 && !flush)
        |-> owner_q === $past(owner_q)
            && count === ($past(claim_block) ? 5'(BLOCKED_SAMPLES - 1) : $past(count) - 5'd1));

endmodule

module evp_dispatch_claims
    import evp_pkg::*;
(
    input logic                  clk,
    input logic                  rst,
    input logic                  decision,
    input logic                  winner_valid,
    input logic [5:0]            winner_channel,
    input logic [N_CHANNELS-1:0] candidates,
    input logic                  assigned,
    input logic [N_CHANNELS-1:0] next_own,
    input logic [N_CHANNELS-1:0] next_block
);

    logic reset_seen = 1'b0;
    logic checking;

    always @(posedge clk) begin
        if (rst === 1'b1) begin
            reset_seen <= 1'b1;
        end
    end

    assign checking = reset_seen && rst === 1'b0;

    function automatic logic in_window(int centre, int tube);
        int rows;
        int columns;
        rows    = centre / N_COLUMNS - tube / N_COLUMNS;
        columns = centre % N_COLUMNS - tube % N_COLUMNS;
        return rows >= -2 && rows <= 2 && columns >= -2 && columns <= 2;
    endfunction

    // claims that the decision must write
    // A winner's window is owned when it takes an engine and blocked when it
    // does not. Every loser's window is blocked, claimed tubes included, but
    // for the tubes of a window assigned at the same decision.
    logic [N_CHANNELS-1:0] expected_own;
    logic [N_CHANNELS-1:0] expected_block;

    always_comb begin
        for (int t = 0; t < N_CHANNELS; t++) begin
            logic in_winner;
            logic near_loser;
            in_winner  = in_window(int'(winner_channel), t);
            near_loser = 1'b0;
            for (int c = 0; c < N_CHANNELS; c++) begin
                if (candidates[c] && !in_window(int'(winner_channel), c) && in_window(c, t)) begin
                    near_loser = 1'b1;
                end
            end
            expected_own[t]   = winner_valid && assigned && in_winner;
            expected_block[t] = winner_valid && (near_loser || (!assigned && in_winner)) && !expected_own[t];
        end
    end

    owned_claim_takes_window: assert property (@(posedge clk) disable iff (!checking)
        decision |-> next_own === expected_own);

    block_reaches_window: assert property (@(posedge clk) disable iff (!checking)
        decision |-> next_block === expected_block);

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
    .claimed     (claimed),
    .continues   (continues),
    .owned       (owned),
    .owner_q     (owner_q),
    .count       (count),
    .captured    (captured),
    .integral    (integral),
    .result      (result)
);

bind evp_dispatch evp_dispatch_claims u_claims (
    .clk            (clk),
    .rst            (rst),
    .decision       (stage[DECISION_CYCLE]),
    .winner_valid   (winner_valid),
    .winner_channel (winner_channel),
    .candidates     (candidates),
    .assigned       (assigned),
    .next_own       (next_own),
    .next_block     (next_block)
);
