module arendal_ogc (clk_core, enable, d, q);
  input clk_core;
  input enable;
  input [5:0] d;
  output [5:0] q;
  wire gated_clk;
  wire buffered_clk;
  wire inverted_clk;
  wire raw_clk;

  // two flops behind the gate, three on the raw clock and one behind a plain and gate
  sg13g2_slgcp_1 \u_unit.u_root_gate.u_cell  (.GCLK(gated_clk), .CLK(clk_core), .GATE(enable), .SCE(1'b0));
  sg13g2_buf_2 u_clock_buffer (.X(buffered_clk), .A(gated_clk));
  sg13g2_inv_1 u_clock_inverter (.Y(inverted_clk), .A(buffered_clk));
  sg13g2_and2_1 u_clock_and (.X(raw_clk), .A(clk_core), .B(enable));
  sg13g2_dfrbpq_1 \u_unit.count[0]$_DFFE_PP_  (.Q(q[0]), .CLK(buffered_clk), .D(d[0]), .RESET_B(1'b1));
  sg13g2_dfrbpq_1 \u_unit.count[1]$_DFFE_PP_  (.Q(q[1]), .CLK(inverted_clk), .D(d[1]), .RESET_B(1'b1));
  sg13g2_dfrbpq_1 \u_unit.flag$_DFF_P_  (.Q(q[2]), .CLK(clk_core), .D(d[2]), .RESET_B(1'b1));
  sg13g2_dfrbpq_1 \u_other.state[0]$_DFF_P_  (.Q(q[3]), .CLK(clk_core), .D(d[3]), .RESET_B(1'b1));
  sg13g2_dfrbpq_1 \u_other.state[1]$_DFF_P_  (.Q(q[4]), .CLK(clk_core), .D(d[4]), .RESET_B(1'b1));
  sg13g2_dfrbpq_1 \u_other.mask$_DFF_P_  (.Q(q[5]), .CLK(raw_clk), .D(d[5]), .RESET_B(1'b1));
endmodule
