module ogc_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  // set by the bench to resolve every change one edge late
  bit late = 1'b0;

  logic early_stage;
  logic first_stage;

  always_ff @(posedge clk) begin
    early_stage <= d;
    first_stage <= late ? early_stage : d;
    q <= first_stage;
  end

endmodule
