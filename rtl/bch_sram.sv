// Sector buffer SRAM of one channel, with its clock gated off between accesses
module bch_sram (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [8:0]  addr,
  input  logic [63:0] din,
  output logic [63:0] dout
);

  logic memory_clk;
  logic memory_enable;

  bch_clock_gate u_gate (
    .clk(clk),
    .enable(men),
    .test_enable(scan_en),
    .gated_clk(memory_clk)
  );

  // the macro stays disabled while scan patterns toggle its inputs
  assign memory_enable = men & !test_mode;

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK(memory_clk),
    .A_MEN(memory_enable),
    .A_WEN(wen),
    .A_REN(ren),
    .A_ADDR(addr),
    .A_DIN(din),
    .A_DLY(1'b1),
    .A_DOUT(dout),
    .A_BM({64{1'b1}}),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(9'd0),
    .A_BIST_DIN(64'd0),
    .A_BIST_BM(64'd0)
  );

endmodule
