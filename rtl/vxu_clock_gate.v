// ============================================================================
// vxu_clock_gate.v : integrated clock gate on the kit cell
// ============================================================================

module vxu_clock_gate (
  input  clk_in,
  input  enable,
  input  test_enable,
  output clk_out
);

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk_in),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (clk_out)
  );

endmodule
