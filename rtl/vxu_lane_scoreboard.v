// ============================================================================
// vxu_lane_scoreboard.v : register and mask readiness at allocation
// ============================================================================

module vxu_lane_scoreboard (
  input            clk,
  input            reset_n,

  input            al_valid,
  input            al_write,
  input            al_load,
  input            al_cmp,
  input      [5:0] al_vd,
  input      [5:0] al_vs1,
  input      [5:0] al_vs2,
  input      [2:0] al_vm,
  input      [2:0] al_md,
  input      [5:0] al_vo,
  output           al_vs1_ready,
  output           al_vs2_ready,
  output           al_src3_ready,
  output     [1:0] al_mask_wait,

  input            busa_valid,
  input      [5:0] busa_tag,
  input            busa_load,
  input            busb_valid,
  input      [5:0] busb_tag,
  input            busm_valid,
  input      [2:0] busm_tag
);

  // ==========================================================================
  // Register scoreboard
  // ==========================================================================

  reg [63:0] ready_q;
  reg [63:0] load_pending_q;
  reg [63:0] load_arrived_q;

  wire [63:0] busa_set = busa_valid ? (64'd1 << busa_tag) : 64'd0;
  wire [63:0] busb_set = busb_valid ? (64'd1 << busb_tag) : 64'd0;
  wire [63:0] load_set = (busa_valid & busa_load) ? (64'd1 << busa_tag) : 64'd0;
  wire [63:0] al_vd_bit = 64'd1 << al_vd;

  wire vs1_hit = (busa_valid & (busa_tag == al_vs1)) | (busb_valid & (busb_tag == al_vs1));
  wire vs2_hit = (busa_valid & (busa_tag == al_vs2)) | (busb_valid & (busb_tag == al_vs2));
  wire vo_hit  = (busa_valid & (busa_tag == al_vo))  | (busb_valid & (busb_tag == al_vo));

  // A LOAD finds its beat already written, or being selected right now
  wire load_write_now = busa_valid & busa_load & (busa_tag == al_vd);
  wire load_found     = load_arrived_q[al_vd] | load_write_now;

  wire al_load_found = al_valid & al_load & load_found;
  wire al_load_wait  = al_valid & al_load & ~load_found;

  wire [63:0] ready_clear = ((al_valid & al_write) | al_load_wait) ? al_vd_bit : 64'd0;

  assign al_vs1_ready = ready_q[al_vs1] | vs1_hit;
  assign al_vs2_ready = ready_q[al_vs2] | vs2_hit;
  // Third source: the old destination of a masked micro-op, or a LOAD's own
  // register
  assign al_src3_ready = al_load ? load_found : (ready_q[al_vo] | vo_hit);

  // Load writes whose LOAD is pending end the wait. Any other load write
  // marks its register arrived, unless its LOAD is taking it this cycle.
  wire [63:0] pending_clear = load_set & load_pending_q;
  wire [63:0] arrived_set   = load_set & ~load_pending_q & ~(al_load_found ? al_vd_bit : 64'd0);

  always @(posedge clk) begin
    if (!reset_n) begin
      ready_q        <= {64{1'b1}};
      load_pending_q <= 64'd0;
      load_arrived_q <= 64'd0;
    end else begin
      ready_q        <= (ready_q | busa_set | busb_set) & ~ready_clear;
      load_pending_q <= (load_pending_q & ~pending_clear) | (al_load_wait ? al_vd_bit : 64'd0);
      load_arrived_q <= (load_arrived_q | arrived_set) & ~(al_load_found ? al_vd_bit : 64'd0);
    end
  end

  // ==========================================================================
  // Mask scoreboard
  // ==========================================================================

  // Each mask tag counts the compares allocated and not yet broadcast on
  // bus M. A plain ready bit would be set by an older compare's broadcast
  // while a newer compare on the same tag is still waiting, and its readers
  // would then see the older mask.
  reg [1:0] mask_count_q [0:7];

  wire [2:0] al_mask_tag  = al_cmp ? al_md : al_vm;
  wire [1:0] al_mask_seen = mask_count_q[al_mask_tag];
  wire       al_mask_hit  = busm_valid & (busm_tag == al_mask_tag) & (al_mask_seen != 2'd0);

  assign al_mask_wait = al_mask_seen - {1'b0, al_mask_hit};

  integer tag;

  always @(posedge clk) begin
    for (tag = 0; tag < 8; tag = tag + 1) begin
      if (!reset_n) begin
        mask_count_q[tag] <= 2'd0;
      end else begin
        mask_count_q[tag] <= mask_count_q[tag]
                           + {1'b0, al_valid & al_cmp & (al_md == tag[2:0])}
                           - {1'b0, busm_valid & (busm_tag == tag[2:0]) & (mask_count_q[tag] != 2'd0)};
      end
    end
  end

endmodule
