// ============================================================================
// vxu_lane.v : one 64-bit lane partition
// ============================================================================

`include "vxu_params.vh"

module vxu_lane #(
  parameter IQ_ENTRIES = `VXU_IQ_ENTRIES
) (
  input         clk,
  input         rst_n,
  input         scan_en,
  input  [3:0]  scan_in,
  output [3:0]  scan_out,
  input         uop_valid,
  input         uop_queue,
  input  [3:0]  uop_op,
  input  [1:0]  uop_width,
  input  [5:0]  uop_vd,
  input  [5:0]  uop_vs1,
  input  [5:0]  uop_vs2,
  input         uop_use_scalar,
  input         uop_masked,
  input  [2:0]  uop_vm,
  input  [2:0]  uop_md,
  input  [5:0]  uop_vo,
  input  [31:0] uop_scalar,
  output        crd_alu,
  output        crd_mul,
  output        crd_load,
  input         ldw_valid,
  input  [5:0]  ldw_preg,
  input  [63:0] ldw_data,
  output        std_valid,
  output [63:0] std_data,
  input         std_credit,
  output        cmp_valid,
  output [2:0]  cmp_tag,
  output [1:0]  cmp_width,
  output [7:0]  cmp_bits,
  input         msk_valid,
  input  [2:0]  msk_tag,
  input  [13:0] msk_bits,
  output        done_valid
);

  // Sequence numbers must tell apart every micro-op from the reorder head
  // to the youngest queue entry
  localparam SEQ_BITS = $clog2(2 * IQ_ENTRIES + 16);

  // ==========================================================================
  // Reset and input registers
  // ==========================================================================

  reg reset_n_q;

  always @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  reg        uop_valid_q;
  reg        uop_queue_q;
  reg [3:0]  uop_op_q;
  reg [1:0]  uop_width_q;
  reg [5:0]  uop_vd_q;
  reg [5:0]  uop_vs1_q;
  reg [5:0]  uop_vs2_q;
  reg        uop_use_scalar_q;
  reg        uop_masked_q;
  reg [2:0]  uop_vm_q;
  reg [2:0]  uop_md_q;
  reg [5:0]  uop_vo_q;
  reg [31:0] uop_scalar_q;

  reg        ldw_valid_q;
  reg [5:0]  ldw_preg_q;
  reg [63:0] ldw_data_q;

  reg        std_credit_q;

  reg        msk_valid_q;
  reg [2:0]  msk_tag_q;
  reg [13:0] msk_bits_q;

  always @(posedge clk) begin
    if (!reset_n_q) begin
      uop_valid_q  <= 1'b0;
      ldw_valid_q  <= 1'b0;
      std_credit_q <= 1'b0;
      msk_valid_q  <= 1'b0;
    end else begin
      uop_valid_q  <= uop_valid;
      ldw_valid_q  <= ldw_valid;
      std_credit_q <= std_credit;
      msk_valid_q  <= msk_valid;
    end
  end

  always @(posedge clk) begin
    uop_queue_q      <= uop_queue;
    uop_op_q         <= uop_op;
    uop_width_q      <= uop_width;
    uop_vd_q         <= uop_vd;
    uop_vs1_q        <= uop_vs1;
    uop_vs2_q        <= uop_vs2;
    uop_use_scalar_q <= uop_use_scalar;
    uop_masked_q     <= uop_masked;
    uop_vm_q         <= uop_vm;
    uop_md_q         <= uop_md;
    uop_vo_q         <= uop_vo;
    uop_scalar_q     <= uop_scalar;
    ldw_preg_q       <= ldw_preg;
    ldw_data_q       <= ldw_data;
    msk_tag_q        <= msk_tag;
    msk_bits_q       <= msk_bits;
  end

  // Scan chains are stitched after synthesis
  assign scan_out = 4'd0;

  wire unused_scan_in = ^scan_in;

  // ==========================================================================
  // Allocation decode
  // ==========================================================================

  wire al_alu   = (uop_op_q <= 4'd4);
  wire al_mul   = (uop_op_q == 4'd5);
  wire al_cmp   = (uop_op_q >= 4'd6) & (uop_op_q <= 4'd8);
  wire al_load  = (uop_op_q == 4'd9);
  wire al_store = (uop_op_q == 4'd10);
  wire al_none  = (uop_op_q >= 4'd11);

  // ==========================================================================
  // Tag buses
  // ==========================================================================

  wire       busa_valid;
  wire [5:0] busa_tag;
  wire       busa_load;
  wire       busb_valid;
  wire [5:0] busb_tag;

  // Bus M comes straight from the mask input register
  wire       busm_valid = msk_valid_q;
  wire [2:0] busm_tag   = msk_tag_q;

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  wire       al_vs1_ready;
  wire       al_vs2_ready;
  wire       al_src3_ready;
  wire [1:0] al_mask_wait;

  vxu_lane_scoreboard u_scoreboard (
    .clk          (clk),
    .reset_n      (reset_n_q),
    .al_valid     (uop_valid_q),
    .al_write     (al_alu | al_mul),
    .al_load      (al_load),
    .al_cmp       (al_cmp),
    .al_vd        (uop_vd_q),
    .al_vs1       (uop_vs1_q),
    .al_vs2       (uop_vs2_q),
    .al_vm        (uop_vm_q),
    .al_md        (uop_md_q),
    .al_vo        (uop_vo_q),
    .al_vs1_ready (al_vs1_ready),
    .al_vs2_ready (al_vs2_ready),
    .al_src3_ready (al_src3_ready),
    .al_mask_wait (al_mask_wait),
    .busa_valid   (busa_valid),
    .busa_tag     (busa_tag),
    .busa_load    (busa_load),
    .busb_valid   (busb_valid),
    .busb_tag     (busb_tag),
    .busm_valid   (busm_valid),
    .busm_tag     (busm_tag)
  );

  // ==========================================================================
  // Reorder
  // ==========================================================================

  wire [SEQ_BITS-1:0] al_seq;
  wire                al_in_window;
  wire [SEQ_BITS-1:0] window_last;

  wire       mark_select_valid;
  wire [3:0] mark_select_seq;
  wire       mark_send_valid;
  wire [3:0] mark_send_seq;
  wire       mark_write_valid;
  wire [3:0] mark_write_seq;

  vxu_lane_reorder #(
    .SEQ_BITS (SEQ_BITS)
  ) u_reorder (
    .clk               (clk),
    .reset_n           (reset_n_q),
    .alloc             (uop_valid_q),
    .alloc_seq         (al_seq),
    .alloc_in_window   (al_in_window),
    .window_last       (window_last),
    .mark_select_valid (mark_select_valid),
    .mark_select_seq   (mark_select_seq),
    .mark_send_valid   (mark_send_valid),
    .mark_send_seq     (mark_send_seq),
    .mark_write_valid  (mark_write_valid),
    .mark_write_seq    (mark_write_seq),
    .done_valid        (done_valid)
  );

  // ==========================================================================
  // Load buffer
  // ==========================================================================

  wire        load_head_valid;
  wire [5:0]  load_head_preg;
  wire        load_take;
  wire        load_read;
  wire [63:0] load_data;

  vxu_lane_load_buffer #(
    .ENTRIES (`VXU_LOAD_ENTRIES)
  ) u_load_buffer (
    .clk         (clk),
    .reset_n     (reset_n_q),
    .scan_en     (scan_en),
    .write_valid (ldw_valid_q),
    .write_preg  (ldw_preg_q),
    .write_data  (ldw_data_q),
    .head_valid  (load_head_valid),
    .head_preg   (load_head_preg),
    .take        (load_take),
    .read        (load_read),
    .read_data   (load_data)
  );

  // ==========================================================================
  // Issue queues and select
  // ==========================================================================

  wire        free_alu;
  wire        free_mul;

  wire        issue_valid;
  wire        issue_load_write;
  wire        issue_alu;
  wire        issue_mul;
  wire        issue_cmp;
  wire        issue_load;
  wire        issue_store;
  wire        issue_none;
  wire [3:0]  issue_op;
  wire [1:0]  issue_width;
  wire [5:0]  issue_vd;
  wire [5:0]  issue_vs1;
  wire [5:0]  issue_vs2;
  wire        issue_use_scalar;
  wire        issue_masked;
  wire [2:0]  issue_vm;
  wire [2:0]  issue_md;
  wire [5:0]  issue_src3;
  wire [31:0] issue_scalar;
  wire [3:0]  issue_seq;

  vxu_lane_select #(
    .IQ_ENTRIES    (IQ_ENTRIES),
    .SEQ_BITS      (SEQ_BITS),
    .STORE_CREDITS (`VXU_STORE_ENTRIES)
  ) u_select (
    .clk              (clk),
    .reset_n          (reset_n_q),
    .scan_en          (scan_en),
    .al_valid         (uop_valid_q),
    .al_queue         (uop_queue_q),
    .al_alu           (al_alu),
    .al_mul           (al_mul),
    .al_cmp           (al_cmp),
    .al_load          (al_load),
    .al_store         (al_store),
    .al_none          (al_none),
    .al_op            (uop_op_q),
    .al_width         (uop_width_q),
    .al_vd            (uop_vd_q),
    .al_vs1           (uop_vs1_q),
    .al_vs2           (uop_vs2_q),
    .al_use_scalar    (uop_use_scalar_q),
    .al_masked        (uop_masked_q),
    .al_vm            (uop_vm_q),
    .al_md            (uop_md_q),
    .al_vo            (uop_vo_q),
    .al_scalar        (uop_scalar_q),
    .al_seq           (al_seq),
    .al_in_window     (al_in_window),
    .window_last      (window_last),
    .al_vs1_ready     (al_vs1_ready),
    .al_vs2_ready     (al_vs2_ready),
    .al_src3_ready    (al_src3_ready),
    .al_mask_wait     (al_mask_wait),
    .busa_valid       (busa_valid),
    .busa_tag         (busa_tag),
    .busa_load        (busa_load),
    .busb_valid       (busb_valid),
    .busb_tag         (busb_tag),
    .busm_valid       (busm_valid),
    .busm_tag         (busm_tag),
    .load_head_valid  (load_head_valid),
    .load_head_preg   (load_head_preg),
    .load_take        (load_take),
    .std_credit       (std_credit_q),
    .free_alu         (free_alu),
    .free_mul         (free_mul),
    .issue_valid      (issue_valid),
    .issue_load_write (issue_load_write),
    .issue_alu        (issue_alu),
    .issue_mul        (issue_mul),
    .issue_cmp        (issue_cmp),
    .issue_load       (issue_load),
    .issue_store      (issue_store),
    .issue_none       (issue_none),
    .issue_op         (issue_op),
    .issue_width      (issue_width),
    .issue_vd         (issue_vd),
    .issue_vs1        (issue_vs1),
    .issue_vs2        (issue_vs2),
    .issue_use_scalar (issue_use_scalar),
    .issue_masked     (issue_masked),
    .issue_vm         (issue_vm),
    .issue_md         (issue_md),
    .issue_src3       (issue_src3),
    .issue_scalar     (issue_scalar),
    .issue_seq        (issue_seq)
  );

  // ==========================================================================
  // Read, execute and write-back
  // ==========================================================================

  vxu_lane_pipe u_pipe (
    .clk               (clk),
    .reset_n           (reset_n_q),
    .scan_en           (scan_en),
    .issue_valid       (issue_valid),
    .issue_load_write  (issue_load_write),
    .issue_alu         (issue_alu),
    .issue_mul         (issue_mul),
    .issue_cmp         (issue_cmp),
    .issue_load        (issue_load),
    .issue_store       (issue_store),
    .issue_none        (issue_none),
    .issue_op          (issue_op),
    .issue_width       (issue_width),
    .issue_vd          (issue_vd),
    .issue_vs1         (issue_vs1),
    .issue_vs2         (issue_vs2),
    .issue_use_scalar  (issue_use_scalar),
    .issue_masked      (issue_masked),
    .issue_vm          (issue_vm),
    .issue_md          (issue_md),
    .issue_src3        (issue_src3),
    .issue_scalar      (issue_scalar),
    .issue_seq         (issue_seq),
    .msk_valid         (msk_valid_q),
    .msk_tag           (msk_tag_q),
    .msk_bits          (msk_bits_q),
    .load_read         (load_read),
    .load_data         (load_data),
    .busb_valid        (busb_valid),
    .busb_tag          (busb_tag),
    .mark_select_valid (mark_select_valid),
    .mark_select_seq   (mark_select_seq),
    .mark_send_valid   (mark_send_valid),
    .mark_send_seq     (mark_send_seq),
    .mark_write_valid  (mark_write_valid),
    .mark_write_seq    (mark_write_seq),
    .std_valid         (std_valid),
    .std_data          (std_data),
    .cmp_valid         (cmp_valid),
    .cmp_tag           (cmp_tag),
    .cmp_width         (cmp_width),
    .cmp_bits          (cmp_bits)
  );

  // ==========================================================================
  // Credit outputs
  // ==========================================================================

  reg crd_alu_q;
  reg crd_mul_q;
  reg crd_load_q;

  always @(posedge clk) begin
    if (!reset_n_q) begin
      crd_alu_q  <= 1'b0;
      crd_mul_q  <= 1'b0;
      crd_load_q <= 1'b0;
    end else begin
      crd_alu_q  <= free_alu;
      crd_mul_q  <= free_mul;
      crd_load_q <= load_read;
    end
  end

  assign crd_alu  = crd_alu_q;
  assign crd_mul  = crd_mul_q;
  assign crd_load = crd_load_q;

endmodule
