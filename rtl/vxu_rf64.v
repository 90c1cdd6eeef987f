// ============================================================================
// vxu_rf64.v : 64x64 register file macro behind a clock gate
// ============================================================================

module vxu_rf64 (
  input         clk,
  input         scan_en,
  input         ren,
  input  [5:0]  raddr,
  output [63:0] rdata,
  input         wen,
  input  [5:0]  waddr,
  input  [63:0] wdata
);

  wire clk_macro;

  vxu_clock_gate u_clock_gate (
    .clk_in      (clk),
    .enable      (ren | wen),
    .test_enable (scan_en),
    .clk_out     (clk_macro)
  );

  fakeregfile_64x64 u_macro (
    .rclk      (clk_macro),
    .wclk      (clk_macro),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .rdata_out (rdata),
    .wen_in    (wen),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}})
  );

endmodule
