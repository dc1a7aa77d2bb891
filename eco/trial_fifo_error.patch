Trial of the metal-only stage on release 1.4, not part of the design.

The FIFO's answer error flag also loads a 1 in a core reset cycle in which
the answer flag is set. That reset clears the answer flag, and the answer
flag is set again only after an answer, whose clock loads the error flag
from the request as before, so the error flag reads the same whenever the
answer flag is set and nothing changes at the ports. The change gives the
stage an AND-OR term of three existing nets to map onto an AND-OR spare,
whose two inputs the bad input 'wiring' swaps. The first trial, a term in
the answer register's clock gate, joins a wide address decode in synthesis
and maps onto NAND, NOR and inverter spares alone.

--- a/rtl/evp_event_fifo.sv
+++ b/rtl/evp_event_fifo.sv
@@ -215,7 +215,7 @@
     );
 
     always_ff @(posedge response_clk) begin
-        response_error <= reg_request.write;
+        response_error <= reg_request.write | (core_rst & response_valid);
         response_data  <= request_drops ? fifo_drops : {23'd0, level};
     end
 
