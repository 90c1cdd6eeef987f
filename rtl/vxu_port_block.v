// ============================================================================
// vxu_port_block.v : registers and store FIFO under one lane
// ============================================================================

`include "vxu_params.vh"

module vxu_port_block (
  input         clk,
  input         rst_n,
  input         first_rst_n,
  output        lane_rst_n,

  input         bcast_valid,
  input         bcast_queue,
  input  [37:0] bcast_uop,
  input  [31:0] bcast_scalar,
  output        uop_valid,
  output        uop_queue,
  output [3:0]  uop_op,
  output [1:0]  uop_width,
  output [5:0]  uop_vd,
  output [5:0]  uop_vs1,
  output [5:0]  uop_vs2,
  output        uop_use_scalar,
  output        uop_masked,
  output [2:0]  uop_vm,
  output [2:0]  uop_md,
  output [5:0]  uop_vo,
  output [31:0] uop_scalar,

  input         load_take,
  input  [5:0]  load_preg,
  input  [63:0] load_slice,
  output        ldw_valid,
  output [5:0]  ldw_preg,
  output [63:0] ldw_data,

  input         mask_valid,
  input  [2:0]  mask_tag,
  input  [13:0] mask_slice,
  output        msk_valid,
  output [2:0]  msk_tag,
  output [13:0] msk_bits,

  input         crd_alu,
  input         crd_mul,
  input         crd_load,
  output        alu_return,
  output        mul_return,
  output        load_return,

  input         cmp_valid,
  input  [2:0]  cmp_tag,
  input  [1:0]  cmp_width,
  input  [7:0]  cmp_bits,
  output        compare_valid,
  output [2:0]  compare_tag,
  output [1:0]  compare_width,
  output [7:0]  compare_bits,

  input         done_valid,
  output        done_report,

  input         std_valid,
  input  [63:0] std_data,
  output        std_credit,
  input         store_pop,
  output [63:0] store_slice,
  output        store_held,
  output        store_spare,
  output        store_push,

  input  [3:0]  scan_in,
  output [3:0]  lane_scan_in,
  input  [3:0]  lane_scan_out,
  output [3:0]  scan_out
);


  // ==========================================================================
  // Reset stage and scan ends
  // ==========================================================================

  // None has a reset. The stage is part of the reset pipeline, and the scan
  // head and tail flops only start and end the lane's chains, so that every
  // lane scan port faces a register of its port block.
  reg       lane_rst_q;
  reg [3:0] scan_head_q;
  reg [3:0] scan_tail_q;

  always @(posedge clk) begin
    lane_rst_q  <= first_rst_n;
    scan_head_q <= scan_in;
    scan_tail_q <= lane_scan_out;
  end

  assign lane_rst_n   = lane_rst_q;
  assign lane_scan_in = scan_head_q;
  assign scan_out     = scan_tail_q;

  // ==========================================================================
  // Toward the lane
  // ==========================================================================

  reg        uop_valid_q;
  reg        uop_queue_q;
  reg [37:0] uop_word_q;
  reg [31:0] uop_scalar_q;
  reg        ldw_valid_q;
  reg [5:0]  ldw_preg_q;
  reg [63:0] ldw_data_q;
  reg        msk_valid_q;
  reg [2:0]  msk_tag_q;
  reg [13:0] msk_bits_q;
  reg        std_credit_q;

  // The load slice and register load every cycle and only ldw_valid_q
  // follows the handshake, to keep ld_valid off seventy enables per lane.
  // Between beats they load zeros, so that the lane's load-write inputs
  // keep still while ld_data changes without a beat.
  always @(posedge clk) begin
    if (!rst_n) begin
      uop_valid_q  <= 1'b0;
      uop_queue_q  <= 1'b0;
      uop_word_q   <= 38'd0;
      uop_scalar_q <= 32'd0;
      ldw_valid_q  <= 1'b0;
      ldw_preg_q   <= 6'd0;
      ldw_data_q   <= 64'd0;
      msk_valid_q  <= 1'b0;
      msk_tag_q    <= 3'd0;
      msk_bits_q   <= 14'd0;
      std_credit_q <= 1'b0;
    end else begin
      uop_valid_q  <= bcast_valid;
      uop_queue_q  <= bcast_queue;
      uop_word_q   <= bcast_uop;
      uop_scalar_q <= bcast_scalar;
      ldw_valid_q  <= load_take;
      ldw_preg_q   <= load_preg & {6{load_take}};
      ldw_data_q   <= load_slice & {64{load_take}};
      msk_valid_q  <= mask_valid;
      msk_tag_q    <= mask_tag;
      msk_bits_q   <= mask_slice;
      std_credit_q <= store_pop;
    end
  end

  assign uop_valid      = uop_valid_q;
  assign uop_queue      = uop_queue_q;
  assign uop_op         = uop_word_q[3:0];
  assign uop_width      = uop_word_q[5:4];
  assign uop_vd         = uop_word_q[11:6];
  assign uop_vs1        = uop_word_q[17:12];
  assign uop_vs2        = uop_word_q[23:18];
  assign uop_use_scalar = uop_word_q[24];
  assign uop_masked     = uop_word_q[25];
  assign uop_vm         = uop_word_q[28:26];
  assign uop_md         = uop_word_q[31:29];
  assign uop_vo         = uop_word_q[37:32];
  assign uop_scalar     = uop_scalar_q;

  assign ldw_valid = ldw_valid_q;
  assign ldw_preg  = ldw_preg_q;
  assign ldw_data  = ldw_data_q;

  assign msk_valid = msk_valid_q;
  assign msk_tag   = msk_tag_q;
  assign msk_bits  = msk_bits_q;

  assign std_credit = std_credit_q;

  // ==========================================================================
  // From the lane
  // ==========================================================================

  reg        alu_return_q;
  reg        mul_return_q;
  reg        load_return_q;
  reg        compare_valid_q;
  reg [2:0]  compare_tag_q;
  reg [1:0]  compare_width_q;
  reg [7:0]  compare_bits_q;
  reg        done_q;
  reg        std_valid_q;
  reg [63:0] std_data_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      alu_return_q    <= 1'b0;
      mul_return_q    <= 1'b0;
      load_return_q   <= 1'b0;
      compare_valid_q <= 1'b0;
      compare_tag_q   <= 3'd0;
      compare_width_q <= 2'd0;
      compare_bits_q  <= 8'd0;
      done_q          <= 1'b0;
      std_valid_q     <= 1'b0;
      std_data_q      <= 64'd0;
    end else begin
      alu_return_q    <= crd_alu;
      mul_return_q    <= crd_mul;
      load_return_q   <= crd_load;
      compare_valid_q <= cmp_valid;
      compare_tag_q   <= cmp_tag;
      compare_width_q <= cmp_width;
      compare_bits_q  <= cmp_bits;
      done_q          <= done_valid;
      std_valid_q     <= std_valid;
      std_data_q      <= std_data;
    end
  end

  assign alu_return    = alu_return_q;
  assign mul_return    = mul_return_q;
  assign load_return   = load_return_q;
  assign compare_valid = compare_valid_q;
  assign compare_tag   = compare_tag_q;
  assign compare_width = compare_width_q;
  assign compare_bits  = compare_bits_q;
  assign done_report   = done_q;

  // ==========================================================================
  // Store FIFO
  // ==========================================================================

  // The oldest slice sits in its own register, which drives st_data without
  // a mux. The others wait in a small ring behind it. The lane sends a slice
  // only against a credit, one per entry, so the std_ register needs no room
  // of its own.
  localparam       BODY_ENTRIES = `VXU_STORE_ENTRIES - 1;
  localparam [1:0] BODY_LAST    = BODY_ENTRIES[1:0] - 2'd1;

  reg        head_valid_q;
  reg [63:0] head_q;
  reg [63:0] body_q [0:BODY_ENTRIES-1];
  reg [1:0]  body_write_q;
  reg [1:0]  body_read_q;
  reg [1:0]  body_count_q;

  wire [1:0] body_write_next = (body_write_q == BODY_LAST) ? 2'd0 : body_write_q + 2'd1;
  wire [1:0] body_read_next  = (body_read_q == BODY_LAST) ? 2'd0 : body_read_q + 2'd1;

  wire        body_held   = (body_count_q != 2'd0);
  wire [63:0] body_oldest = (body_read_q == 2'd0) ? body_q[0] :
                            (body_read_q == 2'd1) ? body_q[1] :
                                                    body_q[2];

  // A slice goes to the head when the head is free or leaves with nothing
  // behind it, and to the ring otherwise.
  wire head_free   = !head_valid_q || (store_pop && !body_held);
  wire head_refill = store_pop && body_held;
  wire body_push   = std_valid_q && !head_free;

  // Head
  always @(posedge clk) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
      head_q       <= 64'd0;
    end else begin
      if (head_refill) begin
        head_q <= body_oldest;
      end else if (head_free && std_valid_q) begin
        head_q <= std_data_q;
      end
      head_valid_q <= head_refill || std_valid_q || (head_valid_q && !store_pop);
    end
  end

  // Ring
  integer slot;

  always @(posedge clk) begin
    if (!rst_n) begin
      for (slot = 0; slot < BODY_ENTRIES; slot = slot + 1) begin
        body_q[slot] <= 64'd0;
      end
    end else if (body_push) begin
      body_q[body_write_q] <= std_data_q;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      body_write_q <= 2'd0;
      body_read_q  <= 2'd0;
      body_count_q <= 2'd0;
    end else begin
      if (body_push) begin
        body_write_q <= body_write_next;
      end
      if (head_refill) begin
        body_read_q <= body_read_next;
      end
      if (body_push && !head_refill) begin
        body_count_q <= body_count_q + 2'd1;
      end else if (!body_push && head_refill) begin
        body_count_q <= body_count_q - 2'd1;
      end
    end
  end

  assign store_slice = head_q;
  assign store_held  = head_valid_q;
  assign store_spare = body_held;
  assign store_push  = std_valid_q;


endmodule
