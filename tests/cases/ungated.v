// Three flip-flops, one behind a clock gate: 33 % gated, under the 90 % target.
module ungated (clk, enable, d, q);
  input clk;
  input enable;
  input [2:0] d;
  output [2:0] q;
  wire gated_clk;
  sg13g2_slgcp_1 u_gate (.CLK(clk), .GATE(enable), .SCE(1'b0), .GCLK(gated_clk));
  sg13g2_sdfrbp_1 q_0 (.CLK(gated_clk), .D(d[0]), .SCD(1'b0), .SCE(1'b0), .RESET_B(1'b1), .Q(q[0]));
  sg13g2_sdfrbp_1 q_1 (.CLK(clk), .D(d[1]), .SCD(1'b0), .SCE(1'b0), .RESET_B(1'b1), .Q(q[1]));
  sg13g2_sdfrbp_1 q_2 (.CLK(clk), .D(d[2]), .SCD(1'b0), .SCE(1'b0), .RESET_B(1'b1), .Q(q[2]));
endmodule
