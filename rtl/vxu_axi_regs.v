// ============================================================================
// vxu_axi_regs.v : AXI4-Lite control and status registers
// ============================================================================

module vxu_axi_regs (
  input         clk,
  input         aclken,
  input         axi_clk,
  input         aresetn,
  input         scan_en,
  input         axi_awvalid,
  output        axi_awready,
  input  [11:0] axi_awaddr,
  input         axi_wvalid,
  output        axi_wready,
  input  [31:0] axi_wdata,
  input  [3:0]  axi_wstrb,
  output        axi_bvalid,
  input         axi_bready,
  output [1:0]  axi_bresp,
  input         axi_arvalid,
  output        axi_arready,
  input  [11:0] axi_araddr,
  output        axi_rvalid,
  input         axi_rready,
  output [31:0] axi_rdata,
  output [1:0]  axi_rresp,
  input         cmpl_event,
  input         stall_event,
  input  [7:0]  held_count,
  input         held_empty,
  input  [4:0]  cmpl_credits
);

  localparam [9:0]  INDEX_ID          = 10'd0;
  localparam [9:0]  INDEX_CTRL        = 10'd1;
  localparam [9:0]  INDEX_STATUS      = 10'd2;
  localparam [9:0]  INDEX_CMPL_COUNT  = 10'd3;
  localparam [9:0]  INDEX_STALL_COUNT = 10'd4;
  localparam [9:0]  INDEX_SCRATCH     = 10'd5;

  localparam [31:0] ID_VALUE          = 32'h5658_0100;
  localparam [1:0]  RESP_OKAY         = 2'b00;
  localparam [1:0]  RESP_SLVERR       = 2'b10;

  // ==========================================================================
  // Reset
  // ==========================================================================

  wire reset_sync_n;

  vxu_reset_sync u_reset_sync (
    .clk       (axi_clk),
    .arst_n    (aresetn),
    .rst_n_out (reset_sync_n)
  );

  // First synchronous reset flop. It also opens the ports, so every ready
  // and valid output is low from the edge on which it asserts until the
  // edge on which it releases.
  reg reset_n_q;

  always @(posedge axi_clk) begin
    reset_n_q <= reset_sync_n;
  end

  wire ports_open = reset_n_q;

  // The low address bits are ignored. scan_en is not needed here, because
  // the reset synchronizer stays off the chains and every other flop shifts
  // through its own scan multiplexer.
  wire [4:0] unused_inputs = {scan_en, axi_awaddr[1:0], axi_araddr[1:0]};

  // ==========================================================================
  // Core-domain event capture
  // ==========================================================================

  // Events of the core cycle without an AXI edge are held for one cycle and
  // added at the next AXI edge, so every event is counted once.
  reg cmpl_early_q;
  reg stall_early_q;

  always @(posedge clk) begin
    cmpl_early_q  <= cmpl_event & ~aclken;
    stall_early_q <= stall_event & ~aclken;
  end

  // aclken phase check
  // The check is held off by the aresetn pin rather than by a flop, so
  // flops that power up at random cannot trip it. The pin is only sampled
  // here, so the lint rule on a reset used both ways is waived.
  // verilator lint_off SYNCASYNCNET
  assert property (@(posedge clk) disable iff (!aresetn) aclken != $past(aclken));
  // verilator lint_on SYNCASYNCNET

  // ==========================================================================
  // Write channel
  // ==========================================================================

  reg        aw_held_q;
  reg        w_held_q;
  reg        bvalid_q;
  reg        bresp_error_q;
  reg [9:0]  awindex_q;
  reg [31:0] wdata_q;
  reg [3:0]  wstrb_q;

  wire aw_take = axi_awvalid & axi_awready;
  wire w_take  = axi_wvalid & axi_wready;
  wire b_take  = bvalid_q & axi_bready;

  // One write is applied once its address and data are both held and the
  // previous response has been taken.
  wire write_apply = aw_held_q & w_held_q & ~bvalid_q;

  wire write_known = (awindex_q <= INDEX_SCRATCH);

  always @(posedge axi_clk) begin
    if (aw_take) begin
      awindex_q <= axi_awaddr[11:2];
    end
    if (w_take) begin
      wdata_q <= axi_wdata;
      wstrb_q <= axi_wstrb;
    end
  end

  always @(posedge axi_clk) begin
    if (!reset_n_q) begin
      aw_held_q     <= 1'b0;
      w_held_q      <= 1'b0;
      bvalid_q      <= 1'b0;
      bresp_error_q <= 1'b0;
    end else begin
      if (aw_take) begin
        aw_held_q <= 1'b1;
      end else if (write_apply) begin
        aw_held_q <= 1'b0;
      end

      if (w_take) begin
        w_held_q <= 1'b1;
      end else if (write_apply) begin
        w_held_q <= 1'b0;
      end

      if (write_apply) begin
        bvalid_q      <= 1'b1;
        bresp_error_q <= ~write_known;
      end else if (b_take) begin
        bvalid_q <= 1'b0;
      end
    end
  end

  assign axi_awready = ports_open & ~aw_held_q;
  assign axi_wready  = ports_open & ~w_held_q;
  assign axi_bvalid  = ports_open & bvalid_q;
  assign axi_bresp   = bresp_error_q ? RESP_SLVERR : RESP_OKAY;

  // ==========================================================================
  // Registers
  // ==========================================================================

  reg        counting_q;
  reg [31:0] cmpl_count_q;
  reg [31:0] stall_count_q;
  reg [31:0] scratch_q;

  wire write_ctrl    = write_apply & (awindex_q == INDEX_CTRL);
  wire write_cmpl    = write_apply & (awindex_q == INDEX_CMPL_COUNT);
  wire write_stall   = write_apply & (awindex_q == INDEX_STALL_COUNT);
  wire write_scratch = write_apply & (awindex_q == INDEX_SCRATCH);

  wire [1:0] cmpl_events  = {1'b0, cmpl_early_q} + {1'b0, cmpl_event};
  wire [1:0] stall_events = {1'b0, stall_early_q} + {1'b0, stall_event};

  // The events come from the dispatch end of the strip, so each counter's
  // sums are formed from the counter alone and the events only pick one.
  wire [31:0] cmpl_plus_one  = cmpl_count_q + 32'd1;
  wire [31:0] cmpl_plus_two  = cmpl_count_q + 32'd2;
  wire [31:0] stall_plus_one = stall_count_q + 32'd1;
  wire [31:0] stall_plus_two = stall_count_q + 32'd2;

  wire [31:0] cmpl_next  = cmpl_events[1]  ? cmpl_plus_two  :
                           cmpl_events[0]  ? cmpl_plus_one  :
                                             cmpl_count_q;
  wire [31:0] stall_next = stall_events[1] ? stall_plus_two :
                           stall_events[0] ? stall_plus_one :
                                             stall_count_q;

  always @(posedge axi_clk) begin
    if (!reset_n_q) begin
      counting_q <= 1'b1;
    end else if (write_ctrl && wstrb_q[0]) begin
      counting_q <= wdata_q[0];
    end
  end

  // A counter write takes every byte whatever the strobes, and wins over
  // the events of its own AXI cycle.
  always @(posedge axi_clk) begin
    if (!reset_n_q) begin
      cmpl_count_q <= 32'd0;
    end else if (write_cmpl) begin
      cmpl_count_q <= wdata_q;
    end else if (counting_q) begin
      cmpl_count_q <= cmpl_next;
    end
  end

  always @(posedge axi_clk) begin
    if (!reset_n_q) begin
      stall_count_q <= 32'd0;
    end else if (write_stall) begin
      stall_count_q <= wdata_q;
    end else if (counting_q) begin
      stall_count_q <= stall_next;
    end
  end

  integer n;

  always @(posedge axi_clk) begin
    if (!reset_n_q) begin
      scratch_q <= 32'd0;
    end else if (write_scratch) begin
      for (n = 0; n < 4; n = n + 1) begin
        if (wstrb_q[n]) begin
          scratch_q[8*n +: 8] <= wdata_q[8*n +: 8];
        end
      end
    end
  end

  // ==========================================================================
  // Read channel
  // ==========================================================================

  reg        rvalid_q;
  reg [31:0] rdata_q;
  reg        rresp_error_q;

  wire ar_take = axi_arvalid & axi_arready;
  wire r_take  = rvalid_q & axi_rready;

  wire [9:0]  arindex = axi_araddr[11:2];
  wire [31:0] status  = {11'd0, cmpl_credits, 7'd0, held_empty, held_count};

  reg [31:0] read_value;
  reg        read_known;

  always @(*) begin
    read_known = 1'b1;
    case (arindex)
      INDEX_ID:          read_value = ID_VALUE;
      INDEX_CTRL:        read_value = {31'd0, counting_q};
      INDEX_STATUS:      read_value = status;
      INDEX_CMPL_COUNT:  read_value = cmpl_count_q;
      INDEX_STALL_COUNT: read_value = stall_count_q;
      INDEX_SCRATCH:     read_value = scratch_q;
      default: begin
        read_value = 32'd0;
        read_known = 1'b0;
      end
    endcase
  end

  // Read data is reset as well, to keep the bus free of unknowns after reset
  always @(posedge axi_clk) begin
    if (!reset_n_q) begin
      rvalid_q      <= 1'b0;
      rdata_q       <= 32'd0;
      rresp_error_q <= 1'b0;
    end else if (ar_take) begin
      rvalid_q      <= 1'b1;
      rdata_q       <= read_value;
      rresp_error_q <= ~read_known;
    end else if (r_take) begin
      rvalid_q <= 1'b0;
    end
  end

  assign axi_arready = ports_open & ~rvalid_q;
  assign axi_rvalid  = ports_open & rvalid_q;
  assign axi_rdata   = rdata_q;
  assign axi_rresp   = rresp_error_q ? RESP_SLVERR : RESP_OKAY;

endmodule
