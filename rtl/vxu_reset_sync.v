// ============================================================================
// vxu_reset_sync.v : reset synchronizer with four-edge stretch
// ============================================================================

module vxu_reset_sync (
  input  clk,
  input  arst_n,
  output rst_n_out
);

  // Synchronizer and stretch stages
  // Stages 0 and 1 resolve the release. Stages 2 and 3 only hold the output
  // low for four edges, so that a short pulse between edges still gives a
  // full reset.
  reg [1:0] sync_q;
  reg [1:0] stretch_q;

  always @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      sync_q    <= 2'b00;
      stretch_q <= 2'b00;
    end else begin
      sync_q    <= {sync_q[0], 1'b1};
      stretch_q <= {stretch_q[0], sync_q[1]};
    end
  end

  assign rst_n_out = stretch_q[1];

endmodule
