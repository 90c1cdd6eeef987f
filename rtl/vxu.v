// ============================================================================
// vxu.v : Shendi-VXU top level
// ============================================================================

module vxu (
  input          clk,
  input          rst_n,
  input          aresetn,
  input          aclken,
  input          scan_en,
  input  [19:0]  scan_in,
  output [19:0]  scan_out,
  input          disp_valid,
  output         disp_ready,
  input  [127:0] disp_uop,
  input  [63:0]  disp_scalar,
  output         cmpl_valid,
  output [15:0]  cmpl_data,
  input          cmpl_credit,
  input          ld_valid,
  output         ld_ready,
  input  [5:0]   ld_preg,
  input  [255:0] ld_data,
  output         st_valid,
  input          st_ready,
  output [255:0] st_data,
  input          axi_awvalid,
  output         axi_awready,
  input  [11:0]  axi_awaddr,
  input          axi_wvalid,
  output         axi_wready,
  input  [31:0]  axi_wdata,
  input  [3:0]   axi_wstrb,
  output         axi_bvalid,
  input          axi_bready,
  output [1:0]   axi_bresp,
  input          axi_arvalid,
  output         axi_arready,
  input  [11:0]  axi_araddr,
  output         axi_rvalid,
  input          axi_rready,
  output [31:0]  axi_rdata,
  output [1:0]   axi_rresp
);

  // ==========================================================================
  // Core reset
  // ==========================================================================

  wire sync_rst_n;
  wire first_rst_n;
  wire core_rst_n;
  wire ports_open;

  vxu_reset_sync u_rst_sync (
    .clk       (clk),
    .arst_n    (rst_n),
    .rst_n_out (sync_rst_n)
  );

  vxu_reset_pipeline u_reset_pipeline (
    .clk         (clk),
    .sync_rst_n  (sync_rst_n),
    .first_rst_n (first_rst_n),
    .core_rst_n  (core_rst_n),
    .ports_open  (ports_open)
  );

  // ==========================================================================
  // Dispatch buffer and steering
  // ==========================================================================

  wire        steer_valid;
  wire [37:0] steer_uop;
  wire [31:0] steer_scalar;
  wire        steer_pop;
  wire        tag_valid;
  wire [15:0] tag;
  wire        cmpl_send;
  wire [7:0]  held_count;
  wire        held_empty;
  wire        stall_event;

  vxu_dispatch_buffer u_dispatch_buffer (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .ports_open   (ports_open),
    .disp_valid   (disp_valid),
    .disp_ready   (disp_ready),
    .disp_uop     (disp_uop),
    .disp_scalar  (disp_scalar),
    .steer_valid  (steer_valid),
    .steer_uop    (steer_uop),
    .steer_scalar (steer_scalar),
    .steer_pop    (steer_pop),
    .tag_valid    (tag_valid),
    .tag          (tag),
    .cmpl_send    (cmpl_send),
    .held_count   (held_count),
    .held_empty   (held_empty),
    .stall_event  (stall_event)
  );

  wire [3:0]  alu_return;
  wire [3:0]  mul_return;
  wire        bcast_valid;
  wire        bcast_queue;
  wire [37:0] bcast_uop;
  wire [31:0] bcast_scalar;

  vxu_steering u_steering (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .head_valid   (steer_valid),
    .head_uop     (steer_uop),
    .head_scalar  (steer_scalar),
    .head_pop     (steer_pop),
    .alu_return   (alu_return),
    .mul_return   (mul_return),
    .bcast_valid  (bcast_valid),
    .bcast_queue  (bcast_queue),
    .bcast_uop    (bcast_uop),
    .bcast_scalar (bcast_scalar)
  );

  // ==========================================================================
  // Completion merge
  // ==========================================================================

  wire [3:0] done_report;
  wire [4:0] cmpl_credits;

  vxu_completion_merge u_completion_merge (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .ports_open  (ports_open),
    .done_report (done_report),
    .tag_valid   (tag_valid),
    .tag         (tag),
    .send        (cmpl_send),
    .cmpl_credit (cmpl_credit),
    .cmpl_valid  (cmpl_valid),
    .cmpl_data   (cmpl_data),
    .credits     (cmpl_credits)
  );

  // ==========================================================================
  // Load and store paths
  // ==========================================================================

  wire       ld_take;
  wire [3:0] load_return;

  vxu_load_path u_load_path (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .ports_open  (ports_open),
    .ld_valid    (ld_valid),
    .ld_ready    (ld_ready),
    .ld_take     (ld_take),
    .load_return (load_return)
  );

  wire       store_pop;
  wire [3:0] store_held;
  wire [3:0] store_spare;
  wire [3:0] store_push;

  vxu_store_path u_store_path (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .ports_open  (ports_open),
    .st_ready    (st_ready),
    .st_valid    (st_valid),
    .store_pop   (store_pop),
    .slice_held  (store_held),
    .slice_spare (store_spare),
    .slice_push  (store_push)
  );

  // ==========================================================================
  // Mask unit
  // ==========================================================================

  wire [3:0]  compare_valid;
  wire [11:0] compare_tag;
  wire [7:0]  compare_width;
  wire [31:0] compare_bits;
  wire        mask_valid;
  wire [2:0]  mask_tag;
  wire [31:0] mask;

  vxu_mask_unit u_mask_unit (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .compare_valid (compare_valid),
    .compare_tag   (compare_tag),
    .compare_width (compare_width),
    .compare_bits  (compare_bits),
    .mask_valid    (mask_valid),
    .mask_tag      (mask_tag),
    .mask          (mask)
  );

  // ==========================================================================
  // AXI4-Lite registers
  // ==========================================================================

  wire axi_clk;

  vxu_clock_gate u_axi_clock_gate (
    .clk_in      (clk),
    .enable      (aclken),
    .test_enable (scan_en),
    .clk_out     (axi_clk)
  );

  vxu_axi_regs u_axi (
    .clk          (clk),
    .aclken       (aclken),
    .axi_clk      (axi_clk),
    .aresetn      (aresetn),
    .scan_en      (scan_en),
    .axi_awvalid  (axi_awvalid),
    .axi_awready  (axi_awready),
    .axi_awaddr   (axi_awaddr),
    .axi_wvalid   (axi_wvalid),
    .axi_wready   (axi_wready),
    .axi_wdata    (axi_wdata),
    .axi_wstrb    (axi_wstrb),
    .axi_bvalid   (axi_bvalid),
    .axi_bready   (axi_bready),
    .axi_bresp    (axi_bresp),
    .axi_arvalid  (axi_arvalid),
    .axi_arready  (axi_arready),
    .axi_araddr   (axi_araddr),
    .axi_rvalid   (axi_rvalid),
    .axi_rready   (axi_rready),
    .axi_rdata    (axi_rdata),
    .axi_rresp    (axi_rresp),
    .cmpl_event   (cmpl_valid),
    .stall_event  (stall_event),
    .held_count   (held_count),
    .held_empty   (held_empty),
    .cmpl_credits (cmpl_credits)
  );

  // ==========================================================================
  // Lanes and port blocks
  // ==========================================================================

  wire [3:0]   lane_rst_n;
  wire [3:0]   uop_valid;
  wire [3:0]   uop_queue;
  wire [15:0]  uop_op;
  wire [7:0]   uop_width;
  wire [23:0]  uop_vd;
  wire [23:0]  uop_vs1;
  wire [23:0]  uop_vs2;
  wire [3:0]   uop_use_scalar;
  wire [3:0]   uop_masked;
  wire [11:0]  uop_vm;
  wire [11:0]  uop_md;
  wire [23:0]  uop_vo;
  wire [127:0] uop_scalar;
  wire [3:0]   crd_alu;
  wire [3:0]   crd_mul;
  wire [3:0]   crd_load;
  wire [3:0]   ldw_valid;
  wire [23:0]  ldw_preg;
  wire [255:0] ldw_data;
  wire [3:0]   std_valid;
  wire [255:0] std_data;
  wire [3:0]   std_credit;
  wire [3:0]   cmp_valid;
  wire [11:0]  cmp_tag;
  wire [7:0]   cmp_width;
  wire [31:0]  cmp_bits;
  wire [3:0]   msk_valid;
  wire [11:0]  msk_tag;
  wire [55:0]  msk_bits;
  wire [3:0]   done_valid;
  wire [15:0]  lane_scan_in;
  wire [15:0]  lane_scan_out;

  // Lane 0
  vxu_lane u_lane0 (
    .clk            (clk),
    .rst_n          (lane_rst_n[0]),
    .scan_en        (scan_en),
    .scan_in        (lane_scan_in[3:0]),
    .scan_out       (lane_scan_out[3:0]),
    .uop_valid      (uop_valid[0]),
    .uop_queue      (uop_queue[0]),
    .uop_op         (uop_op[3:0]),
    .uop_width      (uop_width[1:0]),
    .uop_vd         (uop_vd[5:0]),
    .uop_vs1        (uop_vs1[5:0]),
    .uop_vs2        (uop_vs2[5:0]),
    .uop_use_scalar (uop_use_scalar[0]),
    .uop_masked     (uop_masked[0]),
    .uop_vm         (uop_vm[2:0]),
    .uop_md         (uop_md[2:0]),
    .uop_vo         (uop_vo[5:0]),
    .uop_scalar     (uop_scalar[31:0]),
    .crd_alu        (crd_alu[0]),
    .crd_mul        (crd_mul[0]),
    .crd_load       (crd_load[0]),
    .ldw_valid      (ldw_valid[0]),
    .ldw_preg       (ldw_preg[5:0]),
    .ldw_data       (ldw_data[63:0]),
    .std_valid      (std_valid[0]),
    .std_data       (std_data[63:0]),
    .std_credit     (std_credit[0]),
    .cmp_valid      (cmp_valid[0]),
    .cmp_tag        (cmp_tag[2:0]),
    .cmp_width      (cmp_width[1:0]),
    .cmp_bits       (cmp_bits[7:0]),
    .msk_valid      (msk_valid[0]),
    .msk_tag        (msk_tag[2:0]),
    .msk_bits       (msk_bits[13:0]),
    .done_valid     (done_valid[0])
  );

  vxu_port_block u_port0 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .first_rst_n    (first_rst_n),
    .lane_rst_n     (lane_rst_n[0]),
    .bcast_valid    (bcast_valid),
    .bcast_queue    (bcast_queue),
    .bcast_uop      (bcast_uop),
    .bcast_scalar   (bcast_scalar),
    .uop_valid      (uop_valid[0]),
    .uop_queue      (uop_queue[0]),
    .uop_op         (uop_op[3:0]),
    .uop_width      (uop_width[1:0]),
    .uop_vd         (uop_vd[5:0]),
    .uop_vs1        (uop_vs1[5:0]),
    .uop_vs2        (uop_vs2[5:0]),
    .uop_use_scalar (uop_use_scalar[0]),
    .uop_masked     (uop_masked[0]),
    .uop_vm         (uop_vm[2:0]),
    .uop_md         (uop_md[2:0]),
    .uop_vo         (uop_vo[5:0]),
    .uop_scalar     (uop_scalar[31:0]),
    .load_take      (ld_take),
    .load_preg      (ld_preg),
    .load_slice     (ld_data[63:0]),
    .ldw_valid      (ldw_valid[0]),
    .ldw_preg       (ldw_preg[5:0]),
    .ldw_data       (ldw_data[63:0]),
    .mask_valid     (mask_valid),
    .mask_tag       (mask_tag),
    .mask_slice     ({mask[1:0], mask[3:0], mask[7:0]}),
    .msk_valid      (msk_valid[0]),
    .msk_tag        (msk_tag[2:0]),
    .msk_bits       (msk_bits[13:0]),
    .crd_alu        (crd_alu[0]),
    .crd_mul        (crd_mul[0]),
    .crd_load       (crd_load[0]),
    .alu_return     (alu_return[0]),
    .mul_return     (mul_return[0]),
    .load_return    (load_return[0]),
    .cmp_valid      (cmp_valid[0]),
    .cmp_tag        (cmp_tag[2:0]),
    .cmp_width      (cmp_width[1:0]),
    .cmp_bits       (cmp_bits[7:0]),
    .compare_valid  (compare_valid[0]),
    .compare_tag    (compare_tag[2:0]),
    .compare_width  (compare_width[1:0]),
    .compare_bits   (compare_bits[7:0]),
    .done_valid     (done_valid[0]),
    .done_report    (done_report[0]),
    .std_valid      (std_valid[0]),
    .std_data       (std_data[63:0]),
    .std_credit     (std_credit[0]),
    .store_pop      (store_pop),
    .store_slice    (st_data[63:0]),
    .store_held     (store_held[0]),
    .store_spare    (store_spare[0]),
    .store_push     (store_push[0]),
    .scan_in        (scan_in[3:0]),
    .lane_scan_in   (lane_scan_in[3:0]),
    .lane_scan_out  (lane_scan_out[3:0]),
    .scan_out       (scan_out[3:0])
  );

  // Lane 1
  vxu_lane u_lane1 (
    .clk            (clk),
    .rst_n          (lane_rst_n[1]),
    .scan_en        (scan_en),
    .scan_in        (lane_scan_in[7:4]),
    .scan_out       (lane_scan_out[7:4]),
    .uop_valid      (uop_valid[1]),
    .uop_queue      (uop_queue[1]),
    .uop_op         (uop_op[7:4]),
    .uop_width      (uop_width[3:2]),
    .uop_vd         (uop_vd[11:6]),
    .uop_vs1        (uop_vs1[11:6]),
    .uop_vs2        (uop_vs2[11:6]),
    .uop_use_scalar (uop_use_scalar[1]),
    .uop_masked     (uop_masked[1]),
    .uop_vm         (uop_vm[5:3]),
    .uop_md         (uop_md[5:3]),
    .uop_vo         (uop_vo[11:6]),
    .uop_scalar     (uop_scalar[63:32]),
    .crd_alu        (crd_alu[1]),
    .crd_mul        (crd_mul[1]),
    .crd_load       (crd_load[1]),
    .ldw_valid      (ldw_valid[1]),
    .ldw_preg       (ldw_preg[11:6]),
    .ldw_data       (ldw_data[127:64]),
    .std_valid      (std_valid[1]),
    .std_data       (std_data[127:64]),
    .std_credit     (std_credit[1]),
    .cmp_valid      (cmp_valid[1]),
    .cmp_tag        (cmp_tag[5:3]),
    .cmp_width      (cmp_width[3:2]),
    .cmp_bits       (cmp_bits[15:8]),
    .msk_valid      (msk_valid[1]),
    .msk_tag        (msk_tag[5:3]),
    .msk_bits       (msk_bits[27:14]),
    .done_valid     (done_valid[1])
  );

  vxu_port_block u_port1 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .first_rst_n    (first_rst_n),
    .lane_rst_n     (lane_rst_n[1]),
    .bcast_valid    (bcast_valid),
    .bcast_queue    (bcast_queue),
    .bcast_uop      (bcast_uop),
    .bcast_scalar   (bcast_scalar),
    .uop_valid      (uop_valid[1]),
    .uop_queue      (uop_queue[1]),
    .uop_op         (uop_op[7:4]),
    .uop_width      (uop_width[3:2]),
    .uop_vd         (uop_vd[11:6]),
    .uop_vs1        (uop_vs1[11:6]),
    .uop_vs2        (uop_vs2[11:6]),
    .uop_use_scalar (uop_use_scalar[1]),
    .uop_masked     (uop_masked[1]),
    .uop_vm         (uop_vm[5:3]),
    .uop_md         (uop_md[5:3]),
    .uop_vo         (uop_vo[11:6]),
    .uop_scalar     (uop_scalar[63:32]),
    .load_take      (ld_take),
    .load_preg      (ld_preg),
    .load_slice     (ld_data[127:64]),
    .ldw_valid      (ldw_valid[1]),
    .ldw_preg       (ldw_preg[11:6]),
    .ldw_data       (ldw_data[127:64]),
    .mask_valid     (mask_valid),
    .mask_tag       (mask_tag),
    .mask_slice     ({mask[3:2], mask[7:4], mask[15:8]}),
    .msk_valid      (msk_valid[1]),
    .msk_tag        (msk_tag[5:3]),
    .msk_bits       (msk_bits[27:14]),
    .crd_alu        (crd_alu[1]),
    .crd_mul        (crd_mul[1]),
    .crd_load       (crd_load[1]),
    .alu_return     (alu_return[1]),
    .mul_return     (mul_return[1]),
    .load_return    (load_return[1]),
    .cmp_valid      (cmp_valid[1]),
    .cmp_tag        (cmp_tag[5:3]),
    .cmp_width      (cmp_width[3:2]),
    .cmp_bits       (cmp_bits[15:8]),
    .compare_valid  (compare_valid[1]),
    .compare_tag    (compare_tag[5:3]),
    .compare_width  (compare_width[3:2]),
    .compare_bits   (compare_bits[15:8]),
    .done_valid     (done_valid[1]),
    .done_report    (done_report[1]),
    .std_valid      (std_valid[1]),
    .std_data       (std_data[127:64]),
    .std_credit     (std_credit[1]),
    .store_pop      (store_pop),
    .store_slice    (st_data[127:64]),
    .store_held     (store_held[1]),
    .store_spare    (store_spare[1]),
    .store_push     (store_push[1]),
    .scan_in        (scan_in[7:4]),
    .lane_scan_in   (lane_scan_in[7:4]),
    .lane_scan_out  (lane_scan_out[7:4]),
    .scan_out       (scan_out[7:4])
  );

  // Lane 2
  vxu_lane u_lane2 (
    .clk            (clk),
    .rst_n          (lane_rst_n[2]),
    .scan_en        (scan_en),
    .scan_in        (lane_scan_in[11:8]),
    .scan_out       (lane_scan_out[11:8]),
    .uop_valid      (uop_valid[2]),
    .uop_queue      (uop_queue[2]),
    .uop_op         (uop_op[11:8]),
    .uop_width      (uop_width[5:4]),
    .uop_vd         (uop_vd[17:12]),
    .uop_vs1        (uop_vs1[17:12]),
    .uop_vs2        (uop_vs2[17:12]),
    .uop_use_scalar (uop_use_scalar[2]),
    .uop_masked     (uop_masked[2]),
    .uop_vm         (uop_vm[8:6]),
    .uop_md         (uop_md[8:6]),
    .uop_vo         (uop_vo[17:12]),
    .uop_scalar     (uop_scalar[95:64]),
    .crd_alu        (crd_alu[2]),
    .crd_mul        (crd_mul[2]),
    .crd_load       (crd_load[2]),
    .ldw_valid      (ldw_valid[2]),
    .ldw_preg       (ldw_preg[17:12]),
    .ldw_data       (ldw_data[191:128]),
    .std_valid      (std_valid[2]),
    .std_data       (std_data[191:128]),
    .std_credit     (std_credit[2]),
    .cmp_valid      (cmp_valid[2]),
    .cmp_tag        (cmp_tag[8:6]),
    .cmp_width      (cmp_width[5:4]),
    .cmp_bits       (cmp_bits[23:16]),
    .msk_valid      (msk_valid[2]),
    .msk_tag        (msk_tag[8:6]),
    .msk_bits       (msk_bits[41:28]),
    .done_valid     (done_valid[2])
  );

  vxu_port_block u_port2 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .first_rst_n    (first_rst_n),
    .lane_rst_n     (lane_rst_n[2]),
    .bcast_valid    (bcast_valid),
    .bcast_queue    (bcast_queue),
    .bcast_uop      (bcast_uop),
    .bcast_scalar   (bcast_scalar),
    .uop_valid      (uop_valid[2]),
    .uop_queue      (uop_queue[2]),
    .uop_op         (uop_op[11:8]),
    .uop_width      (uop_width[5:4]),
    .uop_vd         (uop_vd[17:12]),
    .uop_vs1        (uop_vs1[17:12]),
    .uop_vs2        (uop_vs2[17:12]),
    .uop_use_scalar (uop_use_scalar[2]),
    .uop_masked     (uop_masked[2]),
    .uop_vm         (uop_vm[8:6]),
    .uop_md         (uop_md[8:6]),
    .uop_vo         (uop_vo[17:12]),
    .uop_scalar     (uop_scalar[95:64]),
    .load_take      (ld_take),
    .load_preg      (ld_preg),
    .load_slice     (ld_data[191:128]),
    .ldw_valid      (ldw_valid[2]),
    .ldw_preg       (ldw_preg[17:12]),
    .ldw_data       (ldw_data[191:128]),
    .mask_valid     (mask_valid),
    .mask_tag       (mask_tag),
    .mask_slice     ({mask[5:4], mask[11:8], mask[23:16]}),
    .msk_valid      (msk_valid[2]),
    .msk_tag        (msk_tag[8:6]),
    .msk_bits       (msk_bits[41:28]),
    .crd_alu        (crd_alu[2]),
    .crd_mul        (crd_mul[2]),
    .crd_load       (crd_load[2]),
    .alu_return     (alu_return[2]),
    .mul_return     (mul_return[2]),
    .load_return    (load_return[2]),
    .cmp_valid      (cmp_valid[2]),
    .cmp_tag        (cmp_tag[8:6]),
    .cmp_width      (cmp_width[5:4]),
    .cmp_bits       (cmp_bits[23:16]),
    .compare_valid  (compare_valid[2]),
    .compare_tag    (compare_tag[8:6]),
    .compare_width  (compare_width[5:4]),
    .compare_bits   (compare_bits[23:16]),
    .done_valid     (done_valid[2]),
    .done_report    (done_report[2]),
    .std_valid      (std_valid[2]),
    .std_data       (std_data[191:128]),
    .std_credit     (std_credit[2]),
    .store_pop      (store_pop),
    .store_slice    (st_data[191:128]),
    .store_held     (store_held[2]),
    .store_spare    (store_spare[2]),
    .store_push     (store_push[2]),
    .scan_in        (scan_in[11:8]),
    .lane_scan_in   (lane_scan_in[11:8]),
    .lane_scan_out  (lane_scan_out[11:8]),
    .scan_out       (scan_out[11:8])
  );

  // Lane 3
  vxu_lane u_lane3 (
    .clk            (clk),
    .rst_n          (lane_rst_n[3]),
    .scan_en        (scan_en),
    .scan_in        (lane_scan_in[15:12]),
    .scan_out       (lane_scan_out[15:12]),
    .uop_valid      (uop_valid[3]),
    .uop_queue      (uop_queue[3]),
    .uop_op         (uop_op[15:12]),
    .uop_width      (uop_width[7:6]),
    .uop_vd         (uop_vd[23:18]),
    .uop_vs1        (uop_vs1[23:18]),
    .uop_vs2        (uop_vs2[23:18]),
    .uop_use_scalar (uop_use_scalar[3]),
    .uop_masked     (uop_masked[3]),
    .uop_vm         (uop_vm[11:9]),
    .uop_md         (uop_md[11:9]),
    .uop_vo         (uop_vo[23:18]),
    .uop_scalar     (uop_scalar[127:96]),
    .crd_alu        (crd_alu[3]),
    .crd_mul        (crd_mul[3]),
    .crd_load       (crd_load[3]),
    .ldw_valid      (ldw_valid[3]),
    .ldw_preg       (ldw_preg[23:18]),
    .ldw_data       (ldw_data[255:192]),
    .std_valid      (std_valid[3]),
    .std_data       (std_data[255:192]),
    .std_credit     (std_credit[3]),
    .cmp_valid      (cmp_valid[3]),
    .cmp_tag        (cmp_tag[11:9]),
    .cmp_width      (cmp_width[7:6]),
    .cmp_bits       (cmp_bits[31:24]),
    .msk_valid      (msk_valid[3]),
    .msk_tag        (msk_tag[11:9]),
    .msk_bits       (msk_bits[55:42]),
    .done_valid     (done_valid[3])
  );

  vxu_port_block u_port3 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .first_rst_n    (first_rst_n),
    .lane_rst_n     (lane_rst_n[3]),
    .bcast_valid    (bcast_valid),
    .bcast_queue    (bcast_queue),
    .bcast_uop      (bcast_uop),
    .bcast_scalar   (bcast_scalar),
    .uop_valid      (uop_valid[3]),
    .uop_queue      (uop_queue[3]),
    .uop_op         (uop_op[15:12]),
    .uop_width      (uop_width[7:6]),
    .uop_vd         (uop_vd[23:18]),
    .uop_vs1        (uop_vs1[23:18]),
    .uop_vs2        (uop_vs2[23:18]),
    .uop_use_scalar (uop_use_scalar[3]),
    .uop_masked     (uop_masked[3]),
    .uop_vm         (uop_vm[11:9]),
    .uop_md         (uop_md[11:9]),
    .uop_vo         (uop_vo[23:18]),
    .uop_scalar     (uop_scalar[127:96]),
    .load_take      (ld_take),
    .load_preg      (ld_preg),
    .load_slice     (ld_data[255:192]),
    .ldw_valid      (ldw_valid[3]),
    .ldw_preg       (ldw_preg[23:18]),
    .ldw_data       (ldw_data[255:192]),
    .mask_valid     (mask_valid),
    .mask_tag       (mask_tag),
    .mask_slice     ({mask[7:6], mask[15:12], mask[31:24]}),
    .msk_valid      (msk_valid[3]),
    .msk_tag        (msk_tag[11:9]),
    .msk_bits       (msk_bits[55:42]),
    .crd_alu        (crd_alu[3]),
    .crd_mul        (crd_mul[3]),
    .crd_load       (crd_load[3]),
    .alu_return     (alu_return[3]),
    .mul_return     (mul_return[3]),
    .load_return    (load_return[3]),
    .cmp_valid      (cmp_valid[3]),
    .cmp_tag        (cmp_tag[11:9]),
    .cmp_width      (cmp_width[7:6]),
    .cmp_bits       (cmp_bits[31:24]),
    .compare_valid  (compare_valid[3]),
    .compare_tag    (compare_tag[11:9]),
    .compare_width  (compare_width[7:6]),
    .compare_bits   (compare_bits[31:24]),
    .done_valid     (done_valid[3]),
    .done_report    (done_report[3]),
    .std_valid      (std_valid[3]),
    .std_data       (std_data[255:192]),
    .std_credit     (std_credit[3]),
    .store_pop      (store_pop),
    .store_slice    (st_data[255:192]),
    .store_held     (store_held[3]),
    .store_spare    (store_spare[3]),
    .store_push     (store_push[3]),
    .scan_in        (scan_in[15:12]),
    .lane_scan_in   (lane_scan_in[15:12]),
    .lane_scan_out  (lane_scan_out[15:12]),
    .scan_out       (scan_out[15:12])
  );

  // ==========================================================================
  // Top chain ends
  // ==========================================================================

  // Chains 16 to 19 are stitched through the top's flops after synthesis and
  // end in these flops, so every scan_out leaves a register.
  reg [3:0] scan_tail_q;

  always @(posedge clk) begin
    scan_tail_q <= scan_in[19:16];
  end

  assign scan_out[19:16] = scan_tail_q;

endmodule
