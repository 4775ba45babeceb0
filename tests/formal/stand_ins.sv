// every register of the queue's cone is on the labeler's root clock, so a gate that only drops edges of that one
// clock leaves no state reachable that an always-open gate does not reach
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);

  assign GCLK = CLK;

endmodule

// equivalence table macro, outside the queue's cone; its outputs are left free
module RM_IHPSG13_1P_512x16_c2_bm_bist (
  input  logic A_CLK,
  input  logic A_MEN,
  input  logic A_WEN,
  input  logic A_REN,
  input  logic [8:0] A_ADDR,
  input  logic [15:0] A_DIN,
  input  logic A_DLY,
  output logic [15:0] A_DOUT,
  input  logic [15:0] A_BM,
  input  logic A_BIST_CLK,
  input  logic A_BIST_EN,
  input  logic A_BIST_MEN,
  input  logic A_BIST_WEN,
  input  logic A_BIST_REN,
  input  logic [8:0] A_BIST_ADDR,
  input  logic [15:0] A_BIST_DIN,
  input  logic [15:0] A_BIST_BM
);
endmodule
