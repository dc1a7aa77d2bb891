Release 1.3.1: the claim of a trigger at x[1] whose next run starts at the
following strobe takes the run before as having been at x[1].

The half's count of samples since the run start goes back to 0 in cycle 2
of the new run's first strobe, two cycles before that claim arrives, so the
slice read the ring entry written before the trigger's own x[0] in place of
x[0] (design review A13, case rerun). Each half now keeps for one strobe
whether the count stood at 1 when the run started, and the slices take
that as run_second too.

--- a/rtl/evp.sv
+++ b/rtl/evp.sv
@@ -265,6 +265,7 @@
     logic [HALVES-1:0][5:1]  half_stage;
     logic [HALVES-1:0][1:0]  half_ring_next;
     logic [HALVES-1:0][1:0]  half_run_age;
+    logic [HALVES-1:0]       half_rerun_second;
     logic [HALVES-1:0]       half_loading;
     logic [HALVES-1:0]       half_step_due;
     logic [N_CHANNELS-1:0]   slice_summing;
@@ -281,17 +282,22 @@
 
         // The ring entry written next, which holds the oldest sample, and the
         // samples since the run start, counted to 3. Both step in cycle 2.
+        // A run start keeps for one strobe whether the run before it was at
+        // x[1], since the claim of a trigger there arrives after the count
+        // has gone back to 0.
         always_ff @(posedge acq_clk) begin
             if (core_rst) begin
                 half_stage[h]     <= '0;
                 half_flush[h]     <= 1'b0;
                 half_ring_next[h] <= '0;
                 half_run_age[h]   <= 2'd3;
+                half_rerun_second[h] <= 1'b0;
             end else begin
                 half_stage[h] <= {half_stage[h][4:1], adc_strobe};
                 half_flush[h] <= flush;
                 if (half_stage[h][2]) begin
                     half_ring_next[h] <= half_ring_next[h] + 1'b1;
+                    half_rerun_second[h] <= half_loading[h] && half_run_age[h] == 2'd1;
                     if (half_loading[h]) begin
                         half_run_age[h] <= '0;
                     end else if (half_run_age[h] != 2'd3) begin
@@ -403,7 +409,7 @@
             .flush              (half_flush[c / 32]),
             .claim_valid        (half_stage[c / 32][4]),
             .after_claim        (half_stage[c / 32][5]),
-            .run_second         (half_run_age[c / 32] == 2'd2),
+            .run_second         (half_run_age[c / 32] == 2'd2 || half_rerun_second[c / 32]),
             .claim_own          (claim_own[c]),
             .claim_block        (claim_block[c]),
             .claim_engine       (claim_engine[c / 8]),
