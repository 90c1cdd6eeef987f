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


endmodule
