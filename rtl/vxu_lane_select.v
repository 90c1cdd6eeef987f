// ============================================================================
// vxu_lane_select.v : issue queues, wakeup and oldest-first select
// ============================================================================

module vxu_lane_select #(
  parameter IQ_ENTRIES    = 20,
  parameter SEQ_BITS      = 6,
  parameter STORE_CREDITS = 4
) (
  input                 clk,
  input                 reset_n,
  input                 scan_en,

  input                 al_valid,
  input                 al_queue,
  input                 al_alu,
  input                 al_mul,
  input                 al_cmp,
  input                 al_load,
  input                 al_store,
  input                 al_none,
  input           [3:0] al_op,
  input           [1:0] al_width,
  input           [5:0] al_vd,
  input           [5:0] al_vs1,
  input           [5:0] al_vs2,
  input                 al_use_scalar,
  input                 al_masked,
  input           [2:0] al_vm,
  input           [2:0] al_md,
  input           [5:0] al_vo,
  input          [31:0] al_scalar,
  input  [SEQ_BITS-1:0] al_seq,
  input                 al_in_window,
  input  [SEQ_BITS-1:0] window_last,
  input                 al_vs1_ready,
  input                 al_vs2_ready,
  input                 al_src3_ready,
  input           [1:0] al_mask_wait,

  output                busa_valid,
  output          [5:0] busa_tag,
  output                busa_load,
  input                 busb_valid,
  input           [5:0] busb_tag,
  input                 busm_valid,
  input           [2:0] busm_tag,

  input                 load_head_valid,
  input           [5:0] load_head_preg,
  output                load_take,

  input                 std_credit,

  output                free_alu,
  output                free_mul,

  output reg            issue_valid,
  output reg            issue_load_write,
  output reg            issue_alu,
  output reg            issue_mul,
  output reg            issue_cmp,
  output reg            issue_load,
  output reg            issue_store,
  output reg            issue_none,
  output reg      [3:0] issue_op,
  output reg      [1:0] issue_width,
  output reg      [5:0] issue_vd,
  output reg      [5:0] issue_vs1,
  output reg      [5:0] issue_vs2,
  output reg            issue_use_scalar,
  output reg            issue_masked,
  output reg      [2:0] issue_vm,
  output reg      [2:0] issue_md,
  output reg      [5:0] issue_src3,
  output reg     [31:0] issue_scalar,
  output reg      [3:0] issue_seq
);

  localparam ENTRIES     = 2 * IQ_ENTRIES;
  localparam PAIRS       = ENTRIES * (ENTRIES - 1) / 2;
  localparam STORE_BITS  = $clog2(ENTRIES);
  localparam CREDIT_BITS = $clog2(STORE_CREDITS + 1);

  // Position of the age bit "entry i is older than entry j", for i < j
  function automatic integer pair_index;
    input integer i;
    input integer j;
    begin
      pair_index = i * ENTRIES - (i * (i + 1)) / 2 + (j - i - 1);
    end
  endfunction

  // ==========================================================================
  // Global issue state
  // ==========================================================================

  // Write port reservations for the cycles ahead. Only slots +4 to +6 are
  // kept, because a later select never contests a claim of +4 and slot +7
  // is always free when a select looks at it.
  reg [6:4] slot_busy_q;
  reg       mul_busy_q;

  reg [STORE_BITS-1:0]  store_alloc_q;
  reg [STORE_BITS-1:0]  store_issue_q;
  reg [CREDIT_BITS-1:0] store_credit_q;

  wire slot4_free = ~slot_busy_q[4];
  wire store_ok   = (store_credit_q != {CREDIT_BITS{1'b0}});

  // The load buffer head takes every free slot +4 and blocks the queues
  assign load_take = load_head_valid & slot4_free;

  // ==========================================================================
  // Allocation
  // ==========================================================================

  wire [ENTRIES-1:0] valid;
  reg  [ENTRIES-1:0] alloc;

  integer a;
  reg     alloc_found;

  always @* begin
    alloc       = {ENTRIES{1'b0}};
    alloc_found = 1'b0;
    for (a = 0; a < IQ_ENTRIES; a = a + 1) begin
      if (!alloc_found && !valid[a + (al_queue ? IQ_ENTRIES : 0)]) begin
        alloc[a + (al_queue ? IQ_ENTRIES : 0)] = al_valid;
        alloc_found = 1'b1;
      end
    end
  end

  // First ready state of the new entry
  wire need_vs1  = al_alu | al_mul | al_cmp | al_store;
  wire need_vs2  = (al_alu | al_mul | al_cmp) & ~al_use_scalar;
  wire need_src3 = ((al_alu | al_mul) & al_masked) | al_load;
  wire need_mask = ((al_alu | al_mul) & al_masked) | al_cmp;

  wire       init_ready1    = ~need_vs1 | al_vs1_ready;
  wire       init_ready2    = ~need_vs2 | al_vs2_ready;
  wire       init_ready3    = ~need_src3 | al_src3_ready;
  wire [5:0] init_src3      = al_load ? al_vd : al_vo;
  wire [1:0] init_mask_wait = need_mask ? al_mask_wait : 2'd0;
  wire [2:0] init_mask_tag  = al_cmp ? al_md : al_vm;

  // Fields written into the new entry
  localparam WORD_BITS = 6 + 4 + 2 + 3 * 6 + 2 + 2 * 3 + 6 + 3 + 32 + SEQ_BITS + STORE_BITS;

  wire [WORD_BITS-1:0] alloc_word = {al_alu, al_mul, al_cmp, al_load, al_store, al_none,
                                     al_op, al_width, al_vd, al_vs1, al_vs2,
                                     al_use_scalar, al_masked, al_vm, al_md,
                                     init_src3, init_mask_tag, al_scalar, al_seq,
                                     store_alloc_q};

  // Each queue's entries see the word only when it is meant for that
  // queue, so the other queue's data pins keep still.
  wire [WORD_BITS-1:0] alu_queue_word = alloc_word & {WORD_BITS{~al_queue}};
  wire [WORD_BITS-1:0] mul_queue_word = alloc_word & {WORD_BITS{al_queue}};

  // ==========================================================================
  // Entries
  // ==========================================================================

  wire [ENTRIES-1:0] request;
  reg  [ENTRIES-1:0] grant;
  reg  [ENTRIES-1:0] grant_q;

  wire [ENTRIES-1:0] kind_alu;
  wire [ENTRIES-1:0] kind_mul;
  wire [ENTRIES-1:0] kind_cmp;
  wire [ENTRIES-1:0] kind_load;
  wire [ENTRIES-1:0] kind_store;
  wire [ENTRIES-1:0] kind_none;
  wire [ENTRIES-1:0] wide;

  wire [3:0]  entry_op         [0:ENTRIES-1];
  wire [1:0]  entry_width      [0:ENTRIES-1];
  wire [5:0]  entry_vd         [0:ENTRIES-1];
  wire [5:0]  entry_vs1        [0:ENTRIES-1];
  wire [5:0]  entry_vs2        [0:ENTRIES-1];
  wire        entry_use_scalar [0:ENTRIES-1];
  wire        entry_masked     [0:ENTRIES-1];
  wire [2:0]  entry_vm         [0:ENTRIES-1];
  wire [2:0]  entry_md         [0:ENTRIES-1];
  wire [5:0]  entry_src3       [0:ENTRIES-1];
  wire [31:0] entry_scalar     [0:ENTRIES-1];
  wire [3:0]  entry_seq        [0:ENTRIES-1];

  genvar g;
  generate
    for (g = 0; g < ENTRIES; g = g + 1) begin : g_entry

      // Fields, written once at allocation
      wire entry_clk;

      vxu_clock_gate u_clock_gate (
        .clk_in      (clk),
        .enable      (alloc[g]),
        .test_enable (scan_en),
        .clk_out     (entry_clk)
      );

      reg                  alu_q;
      reg                  mul_q;
      reg                  cmp_q;
      reg                  load_q;
      reg                  store_q;
      reg                  none_q;
      reg            [3:0] op_q;
      reg            [1:0] width_q;
      reg            [5:0] vd_q;
      reg            [5:0] vs1_q;
      reg            [5:0] vs2_q;
      reg                  use_scalar_q;
      reg                  masked_q;
      reg            [2:0] vm_q;
      reg            [2:0] md_q;
      reg            [5:0] src3_q;
      reg            [2:0] mask_tag_q;
      reg           [31:0] scalar_q;
      reg   [SEQ_BITS-1:0] seq_q;
      reg [STORE_BITS-1:0] store_num_q;

      wire [WORD_BITS-1:0] entry_word = (g < IQ_ENTRIES) ? alu_queue_word : mul_queue_word;

      always @(posedge entry_clk) begin
        {alu_q, mul_q, cmp_q, load_q, store_q, none_q,
         op_q, width_q, vd_q, vs1_q, vs2_q,
         use_scalar_q, masked_q, vm_q, md_q,
         src3_q, mask_tag_q, scalar_q, seq_q,
         store_num_q} <= entry_word;
      end

      // Wakeup
      reg       valid_q;
      reg       window_q;
      reg       ready1_q;
      reg       ready2_q;
      reg       ready3_q;
      reg [1:0] mask_wait_q;

      wire hit1 = (busa_valid & (busa_tag == vs1_q)) | (busb_valid & (busb_tag == vs1_q));
      wire hit2 = (busa_valid & (busa_tag == vs2_q)) | (busb_valid & (busb_tag == vs2_q));
      wire hit3 = (busa_valid & (busa_tag == src3_q)) | (busb_valid & (busb_tag == src3_q));
      wire hit_mask = busm_valid & (busm_tag == mask_tag_q) & (mask_wait_q != 2'd0);

      always @(posedge clk) begin
        if (!reset_n) begin
          valid_q <= 1'b0;
        end else if (alloc[g]) begin
          valid_q <= 1'b1;
        end else if (grant[g]) begin
          valid_q <= 1'b0;
        end
      end

      always @(posedge clk) begin
        if (alloc[g]) begin
          window_q    <= al_in_window;
          ready1_q    <= init_ready1;
          ready2_q    <= init_ready2;
          ready3_q    <= init_ready3;
          mask_wait_q <= init_mask_wait;
        end else begin
          window_q    <= window_q | (seq_q == window_last);
          ready1_q    <= ready1_q | hit1;
          ready2_q    <= ready2_q | hit2;
          ready3_q    <= ready3_q | hit3;
          mask_wait_q <= mask_wait_q - {1'b0, hit_mask};
        end
      end

      // Request
      wire store_turn = (store_num_q == store_issue_q);

      wire slot_ok = (alu_q & slot4_free)
                   | (mul_q & ~mul_busy_q)
                   | cmp_q
                   | load_q
                   | none_q
                   | (store_q & store_ok & store_turn);

      assign request[g] = valid_q & window_q & ready1_q & ready2_q & ready3_q
                        & (mask_wait_q == 2'd0) & slot_ok & ~load_take;

      assign valid[g]      = valid_q;
      assign kind_alu[g]   = alu_q;
      assign kind_mul[g]   = mul_q;
      assign kind_cmp[g]   = cmp_q;
      assign kind_load[g]  = load_q;
      assign kind_store[g] = store_q;
      assign kind_none[g]  = none_q;
      assign wide[g]       = width_q[1];

      assign entry_op[g]         = op_q;
      assign entry_width[g]      = width_q;
      assign entry_vd[g]         = vd_q;
      assign entry_vs1[g]        = vs1_q;
      assign entry_vs2[g]        = vs2_q;
      assign entry_use_scalar[g] = use_scalar_q;
      assign entry_masked[g]     = masked_q;
      assign entry_vm[g]         = vm_q;
      assign entry_md[g]         = md_q;
      assign entry_src3[g]       = src3_q;
      assign entry_scalar[g]     = scalar_q;
      assign entry_seq[g]        = seq_q[3:0];
    end
  endgenerate

  // ==========================================================================
  // Age matrix
  // ==========================================================================

  // A new entry is younger than every other entry. Bits between free
  // entries are left stale, because a request always needs a valid entry.
  reg [PAIRS-1:0] age_q;

  integer i;
  integer j;

  always @(posedge clk) begin
    for (i = 0; i < ENTRIES; i = i + 1) begin
      for (j = i + 1; j < ENTRIES; j = j + 1) begin
        if (alloc[j]) begin
          age_q[pair_index(i, j)] <= 1'b1;
        end else if (alloc[i]) begin
          age_q[pair_index(i, j)] <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Select
  // ==========================================================================

  integer e;
  integer o;
  reg     blocked;

  always @* begin
    for (e = 0; e < ENTRIES; e = e + 1) begin
      blocked = 1'b0;
      for (o = 0; o < ENTRIES; o = o + 1) begin
        if (o < e) begin
          blocked = blocked | (request[o] & age_q[pair_index(o, e)]);
        end else if (o > e) begin
          blocked = blocked | (request[o] & ~age_q[pair_index(e, o)]);
        end
      end
      grant[e] = request[e] & ~blocked;
    end
  end

  // Bus A tag, one-hot mux on the grant
  reg [5:0] grant_vd;
  integer   t;

  always @* begin
    grant_vd = 6'd0;
    for (t = 0; t < ENTRIES; t = t + 1) begin
      grant_vd = grant_vd | ({6{grant[t]}} & entry_vd[t]);
    end
  end

  assign busa_valid = load_take | |(grant & kind_alu);
  assign busa_tag   = grant_vd | ({6{load_take}} & load_head_preg);
  assign busa_load  = load_take;

  wire grant_mul_narrow = |(grant & kind_mul & ~wide);
  wire grant_mul_wide   = |(grant & kind_mul & wide);
  wire grant_store      = |(grant & kind_store);

  assign free_alu = |grant[IQ_ENTRIES-1:0];
  assign free_mul = |grant[ENTRIES-1:IQ_ENTRIES];

  always @(posedge clk) begin
    if (!reset_n) begin
      slot_busy_q    <= 3'd0;
      mul_busy_q     <= 1'b0;
      store_alloc_q  <= {STORE_BITS{1'b0}};
      store_issue_q  <= {STORE_BITS{1'b0}};
      store_credit_q <= STORE_CREDITS[CREDIT_BITS-1:0];
    end else begin
      slot_busy_q    <= {grant_mul_wide, slot_busy_q[6] | grant_mul_narrow, slot_busy_q[5]};
      mul_busy_q     <= grant_mul_wide;
      store_alloc_q  <= store_alloc_q + {{(STORE_BITS-1){1'b0}}, al_valid & al_store};
      store_issue_q  <= store_issue_q + {{(STORE_BITS-1){1'b0}}, grant_store};
      store_credit_q <= store_credit_q
                      + {{(CREDIT_BITS-1){1'b0}}, std_credit}
                      - {{(CREDIT_BITS-1){1'b0}}, grant_store};
    end
  end

  // ==========================================================================
  // R1: fields of the selected entry
  // ==========================================================================

  reg [5:0] load_preg_q;

  always @(posedge clk) begin
    if (!reset_n) begin
      grant_q        <= {ENTRIES{1'b0}};
      issue_valid      <= 1'b0;
      issue_load_write <= 1'b0;
    end else begin
      grant_q        <= grant;
      issue_valid      <= |grant;
      issue_load_write <= load_take;
    end
  end

  always @(posedge clk) begin
    if (load_take) begin
      load_preg_q <= load_head_preg;
    end
  end

  integer r;

  always @* begin
    issue_alu        = |(grant_q & kind_alu);
    issue_mul        = |(grant_q & kind_mul);
    issue_cmp        = |(grant_q & kind_cmp);
    issue_load       = |(grant_q & kind_load);
    issue_store      = |(grant_q & kind_store);
    issue_none       = |(grant_q & kind_none);
    issue_op         = 4'd0;
    issue_width      = 2'd0;
    issue_vd         = {6{issue_load_write}} & load_preg_q;
    issue_vs1        = 6'd0;
    issue_vs2        = 6'd0;
    issue_use_scalar = 1'b0;
    issue_masked     = 1'b0;
    issue_vm         = 3'd0;
    issue_md         = 3'd0;
    issue_src3       = 6'd0;
    issue_scalar     = 32'd0;
    issue_seq        = 4'd0;
    for (r = 0; r < ENTRIES; r = r + 1) begin
      issue_op         = issue_op         | ({4{grant_q[r]}}  & entry_op[r]);
      issue_width      = issue_width      | ({2{grant_q[r]}}  & entry_width[r]);
      issue_vd         = issue_vd         | ({6{grant_q[r]}}  & entry_vd[r]);
      issue_vs1        = issue_vs1        | ({6{grant_q[r]}}  & entry_vs1[r]);
      issue_vs2        = issue_vs2        | ({6{grant_q[r]}}  & entry_vs2[r]);
      issue_use_scalar = issue_use_scalar | (grant_q[r]       & entry_use_scalar[r]);
      issue_masked     = issue_masked     | (grant_q[r]       & entry_masked[r]);
      issue_vm         = issue_vm         | ({3{grant_q[r]}}  & entry_vm[r]);
      issue_md         = issue_md         | ({3{grant_q[r]}}  & entry_md[r]);
      issue_src3       = issue_src3       | ({6{grant_q[r]}}  & entry_src3[r]);
      issue_scalar     = issue_scalar     | ({32{grant_q[r]}} & entry_scalar[r]);
      issue_seq        = issue_seq        | ({4{grant_q[r]}}  & entry_seq[r]);
    end
  end

endmodule
