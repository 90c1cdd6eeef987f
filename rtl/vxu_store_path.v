// ============================================================================
// vxu_store_path.v : store beat valid from the four store FIFOs
// ============================================================================

module vxu_store_path (
  input        clk,
  input        rst_n,
  input        ports_open,
  input        st_ready,
  output       st_valid,
  output       store_pop,
  input  [3:0] slice_held,
  input  [3:0] slice_spare,
  input  [3:0] slice_push
);

`ifndef SYNTHESIS
  // Checks start once a reset has been seen, because the flops power up at
  // random and break no rule of the design before reset acts.
  reg checks_on;

  initial checks_on = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end
`endif

  reg valid_q;

  assign st_valid  = valid_q & ports_open;
  assign store_pop = st_valid & st_ready;

  // Valid flag
  // Every FIFO must hold a slice after this edge. A pop leaves a slice only
  // where a second one was held or one arrives. The pin selects between the
  // two precomputed terms.
  wire full_after_pop  = &(slice_spare | slice_push);
  wire full_after_idle = &(slice_held | slice_push);

  always @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= store_pop ? full_after_pop : full_after_idle;
    end
  end

`ifndef SYNTHESIS
  // Checks
  always @(posedge clk) begin
    if (rst_n && checks_on) begin
      assert (valid_q == (&slice_held));
    end
  end
`endif

endmodule
