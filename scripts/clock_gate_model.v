`timescale 1ns/1ps

// The kit's Liberty gives the clock gate as a state table, which read_liberty skips,
// so this model stands in for it in the zero-delay netlist simulation.
module sg13g2_slgcp_1 (
  input CLK,
  input GATE,
  input SCE,
  output GCLK
);

  reg enable;

  always @* begin
    if (!CLK) begin
      enable = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable;

endmodule
