`timescale 1ns/1ps

module ogc_macro_window_monitor (
  input logic clk,
  input logic memory_enable,
  input logic read_enable,
  input logic write_enable
);

  real start_ns = 0.0;
  real end_ns = 0.0;
  bit counting = 1'b0;
  longint cycles = 0;
  longint reads = 0;
  longint writes = 0;

  initial begin
    counting = $value$plusargs("count_start_ns=%f", start_ns) && $value$plusargs("count_end_ns=%f", end_ns);
  end

  // edges strictly inside the window, so that the edge at either end counts once
  always @(posedge clk) begin
    if (counting && $realtime > start_ns && $realtime <= end_ns) begin
      cycles++;
      if (memory_enable === 1'b1 && write_enable === 1'b1) begin
        writes++;
      end else if (memory_enable === 1'b1 && read_enable === 1'b1) begin
        reads++;
      end
    end
  end

  final begin
    if (counting) begin
      $display("macro-window: %m cycles %0d reads %0d writes %0d", cycles, reads, writes);
    end
  end

endmodule

bind RM_IHPSG13_1P_512x64_c2_bm_bist ogc_macro_window_monitor u_window_monitor (
  .clk(A_CLK), .memory_enable(A_MEN), .read_enable(A_REN), .write_enable(A_WEN)
);
