// ============================================================================
// vxu_reset_pipeline.v : core reset stages and port gating
// ============================================================================

module vxu_reset_pipeline (
  input  clk,
  input  sync_rst_n,
  output first_rst_n,
  output core_rst_n,
  output ports_open
);

  // Reset stages
  // These flops carry the reset itself and have none of their own. Each port
  // block holds a stage at the depth of stage 1 and the lane registers it once
  // more, so the lanes and the top leave reset on the same edge.
  reg first_q;
  reg stage1_q;
  reg stage2_q;

  always @(posedge clk) begin
    first_q  <= sync_rst_n;
    stage1_q <= first_q;
    stage2_q <= stage1_q;
  end

  assign first_rst_n = first_q;
  assign core_rst_n  = stage2_q;

  // Port gating
  // Ready and valid outputs close on the edge on which the first stage asserts
  // and reopen on the edge on which the last stage releases. The stretch in
  // the synchronizer is longer than this pipeline, so the AND never glitches.
  assign ports_open = first_q & stage1_q & stage2_q;

endmodule
