// ============================================================================
// vxu_load_path.v : load beat acceptance and load buffer credits
// ============================================================================

`include "vxu_params.vh"

module vxu_load_path (
  input        clk,
  input        rst_n,
  input        ports_open,
  input        ld_valid,
  output       ld_ready,
  output       ld_take,
  input  [3:0] load_return
);


  localparam LOAD_ENTRIES = `VXU_LOAD_ENTRIES;
  localparam CREDIT_BITS  = $clog2(LOAD_ENTRIES + 1);
  localparam [CREDIT_BITS-1:0] CREDIT_FULL = LOAD_ENTRIES;
  localparam [CREDIT_BITS-1:0] CREDIT_ONE  = 1;
  localparam [CREDIT_BITS-1:0] CREDIT_TWO  = 2;

  reg       ready_q;
  reg [3:0] return_q;

  assign ld_ready = ready_q & ports_open;
  assign ld_take  = ld_valid & ld_ready;

  // Credit returns
  always @(posedge clk) begin
    if (!rst_n) begin
      return_q <= 4'd0;
    end else begin
      return_q <= load_return;
    end
  end

  // Lane credits
  wire [3:0] has_one;
  wire [3:0] has_two;

  genvar lane;

  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
      reg [CREDIT_BITS-1:0] credit_q;

      always @(posedge clk) begin
        if (!rst_n) begin
          credit_q <= CREDIT_FULL;
        end else if (ld_take && !return_q[lane]) begin
          credit_q <= credit_q - CREDIT_ONE;
        end else if (!ld_take && return_q[lane]) begin
          credit_q <= credit_q + CREDIT_ONE;
        end
      end

      assign has_one[lane] = (credit_q >= CREDIT_ONE);
      assign has_two[lane] = (credit_q >= CREDIT_TWO);

    end
  endgenerate

  // Ready flag
  // A beat taken now leaves a lane open only if it held two credits or gets
  // one back. The pin selects between the two precomputed terms.
  wire open_after_take = &(has_two | return_q);
  wire open_after_idle = &(has_one | return_q);

  always @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b1;
    end else begin
      ready_q <= ld_take ? open_after_take : open_after_idle;
    end
  end


endmodule
