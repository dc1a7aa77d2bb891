Trial of the metal-only stage on release 1.4, not part of the design.

The FIFO's register answer also takes the clock in the cycle after it
answers with an error. The answer's data then loads once more while the
answer is on the bus, and the register port has already taken it, so
nothing changes at the ports: the change only gives the stage an AND-OR
term to map onto the spares.

--- a/rtl/evp_event_fifo.sv
+++ b/rtl/evp_event_fifo.sv
@@ -209,7 +209,7 @@
 
     evp_clock_gate u_response_gate (
         .clk         (core_clk),
-        .enable      (answer | core_rst),
+        .enable      (answer | (response_valid & response_error) | core_rst),
         .test_enable (scan_en),
         .gated_clk   (response_clk)
     );
