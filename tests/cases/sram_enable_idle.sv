module ogc_sram_512x64 (
  input  logic clk,
  input  logic scan_mode,
  input  logic read_en,
  input  logic write_en,
  input  logic [8:0] addr,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic memory_enable;
  logic read_enable;
  logic write_enable;
  logic read_pending;
  logic [63:0] macro_data;

  // the macro is off in test so that scan patterns never touch it
  assign read_enable = read_en & ~scan_mode;
  assign write_enable = write_en & ~scan_mode;
  // planted fault: the macro stays enabled between accesses
  assign memory_enable = ~scan_mode;

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(memory_enable),
    .A_WEN(write_enable),
    .A_REN(read_enable),
    .A_ADDR(addr),
    .A_DIN(write_data),
    .A_DLY(1'b1),
    .A_DOUT(macro_data),
    .A_BM({64{1'b1}}),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR({9{1'b0}}),
    .A_BIST_DIN({64{1'b0}}),
    .A_BIST_BM({64{1'b0}})
  );

  // output capture against the macro pins
  always_ff @(posedge clk) begin
    read_pending <= read_enable;
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      read_data <= macro_data;
    end
  end

endmodule
