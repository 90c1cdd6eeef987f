// ============================================================================
// vxu_lane_pipe.v : register read, bypass, execute and write-back
// ============================================================================

module vxu_lane_pipe (
  input             clk,
  input             reset_n,
  input             scan_en,

  input             issue_valid,
  input             issue_load_write,
  input             issue_alu,
  input             issue_mul,
  input             issue_cmp,
  input             issue_load,
  input             issue_store,
  input             issue_none,
  input      [3:0]  issue_op,
  input      [1:0]  issue_width,
  input      [5:0]  issue_vd,
  input      [5:0]  issue_vs1,
  input      [5:0]  issue_vs2,
  input             issue_use_scalar,
  input             issue_masked,
  input      [2:0]  issue_vm,
  input      [2:0]  issue_md,
  input      [5:0]  issue_src3,
  input      [31:0] issue_scalar,
  input      [3:0]  issue_seq,

  input             msk_valid,
  input      [2:0]  msk_tag,
  input      [13:0] msk_bits,

  output            load_read,
  input      [63:0] load_data,

  output            busb_valid,
  output     [5:0]  busb_tag,

  output            mark_select_valid,
  output     [3:0]  mark_select_seq,
  output            mark_send_valid,
  output     [3:0]  mark_send_seq,
  output            mark_write_valid,
  output     [3:0]  mark_write_seq,

  output reg        std_valid,
  output reg [63:0] std_data,
  output reg        cmp_valid,
  output reg [2:0]  cmp_tag,
  output reg [1:0]  cmp_width,
  output reg [7:0]  cmp_bits
);

  // ==========================================================================
  // Write-data register and its delayed copy
  // ==========================================================================

  reg        wd_valid_q;
  reg        wd_rob_q;
  reg [5:0]  wd_tag_q;
  reg [3:0]  wd_seq_q;
  reg [63:0] wd_q;
  reg [63:0] wd_rf_q;

  reg        wd_delayed_valid_q;
  reg [5:0]  wd_delayed_tag_q;
  reg [63:0] wd_delayed_q;

  // ==========================================================================
  // Mask slices
  // ==========================================================================

  reg [13:0] mask_slice_q [0:7];

  integer slice;

  // Mask slice clock, open in reset for the reset value
  wire mask_clk;

  vxu_clock_gate u_mask_gate (
    .clk_in      (clk),
    .enable      (~reset_n | msk_valid),
    .test_enable (scan_en),
    .clk_out     (mask_clk)
  );

  always @(posedge mask_clk) begin
    for (slice = 0; slice < 8; slice = slice + 1) begin
      if (!reset_n) begin
        mask_slice_q[slice] <= {14{1'b1}};
      end else if (msk_valid && (msk_tag == slice[2:0])) begin
        mask_slice_q[slice] <= msk_bits;
      end
    end
  end

  // ==========================================================================
  // R1: read addresses into the three copies
  // ==========================================================================

  wire read_a = issue_valid & (issue_alu | issue_mul | issue_cmp | issue_store);
  wire read_b = issue_valid & (issue_alu | issue_mul | issue_cmp) & ~issue_use_scalar;
  wire read_c = issue_valid & (issue_alu | issue_mul) & issue_masked;

  wire [63:0] rdata_a;
  wire [63:0] rdata_b;
  wire [63:0] rdata_c;

  vxu_rf64 u_rf_a (
    .clk     (clk),
    .scan_en (scan_en),
    .ren     (read_a),
    .raddr   (issue_vs1),
    .rdata   (rdata_a),
    .wen     (wd_valid_q),
    .waddr   (wd_tag_q),
    .wdata   (wd_rf_q)
  );

  vxu_rf64 u_rf_b (
    .clk     (clk),
    .scan_en (scan_en),
    .ren     (read_b),
    .raddr   (issue_vs2),
    .rdata   (rdata_b),
    .wen     (wd_valid_q),
    .waddr   (wd_tag_q),
    .wdata   (wd_rf_q)
  );

  vxu_rf64 u_rf_c (
    .clk     (clk),
    .scan_en (scan_en),
    .ren     (read_c),
    .raddr   (issue_src3),
    .rdata   (rdata_c),
    .wen     (wd_valid_q),
    .waddr   (wd_tag_q),
    .wdata   (wd_rf_q)
  );

  // LOAD markers and reserved operations end here
  assign mark_select_valid = issue_valid & (issue_load | issue_none);
  assign mark_select_seq   = issue_seq;

  reg        r2_alu_q;
  reg        r2_mul_q;
  reg        r2_cmp_q;
  reg        r2_store_q;
  reg        r2_load_write_q;
  reg [3:0]  r2_op_q;
  reg [1:0]  r2_width_q;
  reg [5:0]  r2_vd_q;
  reg [5:0]  r2_vs1_q;
  reg [5:0]  r2_vs2_q;
  reg        r2_use_scalar_q;
  reg        r2_masked_q;
  reg [2:0]  r2_vm_q;
  reg [2:0]  r2_md_q;
  reg [5:0]  r2_vo_q;
  reg [31:0] r2_scalar_q;
  reg [3:0]  r2_seq_q;

  always @(posedge clk) begin
    if (!reset_n) begin
      r2_alu_q        <= 1'b0;
      r2_mul_q        <= 1'b0;
      r2_cmp_q        <= 1'b0;
      r2_store_q      <= 1'b0;
      r2_load_write_q <= 1'b0;
    end else begin
      r2_alu_q        <= issue_valid & issue_alu;
      r2_mul_q        <= issue_valid & issue_mul;
      r2_cmp_q        <= issue_valid & issue_cmp;
      r2_store_q      <= issue_valid & issue_store;
      r2_load_write_q <= issue_load_write;
    end
  end

  always @(posedge clk) begin
    if (issue_valid | issue_load_write) begin
      r2_op_q         <= issue_op;
      r2_width_q      <= issue_width;
      r2_vd_q         <= issue_vd;
      r2_vs1_q        <= issue_vs1;
      r2_vs2_q        <= issue_vs2;
      r2_use_scalar_q <= issue_use_scalar;
      r2_masked_q     <= issue_masked & (issue_alu | issue_mul);
      r2_vm_q         <= issue_vm;
      r2_md_q         <= issue_md;
      r2_vo_q         <= issue_src3;
      r2_scalar_q     <= issue_scalar;
      r2_seq_q        <= issue_seq;
    end
  end

  // ==========================================================================
  // R2: first bypass and operand registers
  // ==========================================================================

  // The delayed copy covers a read that met the write of its address on one
  // edge, where the macro returns the old word.
  wire a_hit_wd  = wd_valid_q & (wd_tag_q == r2_vs1_q);
  wire a_hit_delayed = wd_delayed_valid_q & (wd_delayed_tag_q == r2_vs1_q);
  wire b_hit_wd  = wd_valid_q & (wd_tag_q == r2_vs2_q);
  wire b_hit_delayed = wd_delayed_valid_q & (wd_delayed_tag_q == r2_vs2_q);
  wire c_hit_wd  = wd_valid_q & (wd_tag_q == r2_vo_q);
  wire c_hit_delayed = wd_delayed_valid_q & (wd_delayed_tag_q == r2_vo_q);

  wire [63:0] scalar_repeated = (r2_width_q == 2'd0) ? {8{r2_scalar_q[7:0]}} :
                                (r2_width_q == 2'd1) ? {4{r2_scalar_q[15:0]}} :
                                                       {2{r2_scalar_q}};

  wire [63:0] operand_a = a_hit_wd ? wd_q : a_hit_delayed ? wd_delayed_q : rdata_a;
  wire [63:0] operand_b = r2_use_scalar_q ? scalar_repeated :
                          b_hit_wd ? wd_q : b_hit_delayed ? wd_delayed_q : rdata_b;
  wire [63:0] operand_c = c_hit_wd ? wd_q : c_hit_delayed ? wd_delayed_q : rdata_c;

  // Byte enables from the mask slice of the element width
  wire [13:0] slice_bits = mask_slice_q[r2_vm_q];

  wire [7:0] slice_enable = (r2_width_q == 2'd0) ? slice_bits[7:0] :
                            (r2_width_q == 2'd1) ? {{2{slice_bits[11]}}, {2{slice_bits[10]}},
                                                    {2{slice_bits[9]}},  {2{slice_bits[8]}}} :
                                                   {{4{slice_bits[13]}}, {4{slice_bits[12]}}};

  wire [7:0] byte_enable = r2_masked_q ? slice_enable : 8'hff;

  // Tag of the result that the write-data register holds during EX, so
  // that the EX bypass selects come from flops
  wire       wd_next_valid;
  wire [5:0] wd_next_tag;

  reg        ex_alu_q;
  reg        ex_mul_q;
  reg        ex_cmp_q;
  reg        ex_store_q;
  reg        ex_load_write_q;
  reg [3:0]  ex_op_q;
  reg [1:0]  ex_width_q;
  reg [5:0]  ex_vd_q;
  reg [2:0]  ex_md_q;
  reg [3:0]  ex_seq_q;
  reg [63:0] operand_a_q;
  reg [63:0] operand_b_q;
  reg [63:0] operand_c_q;
  reg [7:0]  byte_enable_q;
  reg        bypass_a_q;
  reg        bypass_b_q;
  reg        bypass_c_q;

  always @(posedge clk) begin
    if (!reset_n) begin
      ex_alu_q        <= 1'b0;
      ex_mul_q        <= 1'b0;
      ex_cmp_q        <= 1'b0;
      ex_store_q      <= 1'b0;
      ex_load_write_q <= 1'b0;
    end else begin
      ex_alu_q        <= r2_alu_q;
      ex_mul_q        <= r2_mul_q;
      ex_cmp_q        <= r2_cmp_q;
      ex_store_q      <= r2_store_q;
      ex_load_write_q <= r2_load_write_q;
    end
  end

  always @(posedge clk) begin
    if (r2_alu_q | r2_mul_q | r2_cmp_q | r2_store_q | r2_load_write_q) begin
      ex_op_q       <= r2_op_q;
      ex_width_q    <= r2_width_q;
      ex_vd_q       <= r2_vd_q;
      ex_md_q       <= r2_md_q;
      ex_seq_q      <= r2_seq_q;
      operand_a_q         <= operand_a;
      operand_b_q         <= operand_b;
      operand_c_q         <= operand_c;
      byte_enable_q <= byte_enable;
      bypass_a_q    <= wd_next_valid & (wd_next_tag == r2_vs1_q);
      bypass_b_q    <= wd_next_valid & (wd_next_tag == r2_vs2_q) & ~r2_use_scalar_q;
      bypass_c_q    <= wd_next_valid & (wd_next_tag == r2_vo_q);
    end
  end

  // ==========================================================================
  // EX: second bypass, ALU and mask merge
  // ==========================================================================

  wire [63:0] src_a = bypass_a_q ? wd_q : operand_a_q;
  wire [63:0] src_b = bypass_b_q ? wd_q : operand_b_q;
  wire [63:0] src_c = bypass_c_q ? wd_q : operand_c_q;

  wire [63:0] alu_result;
  wire [7:0]  alu_cmp_bits;

  vxu_alu u_alu (
    .op       (ex_op_q),
    .width    (ex_width_q),
    .src_a    (src_a),
    .src_b    (src_b),
    .result   (alu_result),
    .cmp_bits (alu_cmp_bits)
  );

  wire [63:0] ex_keep = {{8{byte_enable_q[7]}}, {8{byte_enable_q[6]}},
                         {8{byte_enable_q[5]}}, {8{byte_enable_q[4]}},
                         {8{byte_enable_q[3]}}, {8{byte_enable_q[2]}},
                         {8{byte_enable_q[1]}}, {8{byte_enable_q[0]}}};

  wire [63:0] alu_merged = (alu_result & ex_keep) | (src_c & ~ex_keep);

  // Store and compare outputs
  wire [7:0] cmp_valid_bits = (ex_width_q == 2'd0) ? 8'hff :
                              (ex_width_q == 2'd1) ? 8'h0f :
                                                     8'h03;

  always @(posedge clk) begin
    if (!reset_n) begin
      std_valid <= 1'b0;
      cmp_valid <= 1'b0;
    end else begin
      std_valid <= ex_store_q;
      cmp_valid <= ex_cmp_q;
    end
  end

  always @(posedge clk) begin
    if (ex_store_q) begin
      std_data <= src_a;
    end
    if (ex_cmp_q) begin
      cmp_tag   <= ex_md_q;
      cmp_width <= ex_width_q;
      cmp_bits  <= alu_cmp_bits & cmp_valid_bits;
    end
  end

  assign mark_send_valid = ex_cmp_q | ex_store_q;
  assign mark_send_seq   = ex_seq_q;

  assign load_read = ex_load_write_q;

  // ==========================================================================
  // Multiply, M1 to M3
  // ==========================================================================

  wire [63:0] mul_result;

  vxu_mul u_mul (
    .clk      (clk),
    .rst_n    (reset_n),
    .scan_en  (scan_en),
    .in_valid (ex_mul_q),
    .in_width (ex_width_q),
    .in_a     (src_a),
    .in_b     (src_b),
    .result   (mul_result)
  );

  // The old destination and the byte enables ride along for the merge
  reg        m1_valid_q;
  reg        m1_wide_q;
  reg [5:0]  m1_vd_q;
  reg [3:0]  m1_seq_q;
  reg [7:0]  m1_byte_enable_q;
  reg [63:0] m1_old_q;

  reg        m2_valid_q;
  reg        m2_wide_q;
  reg [5:0]  m2_vd_q;
  reg [3:0]  m2_seq_q;
  reg [7:0]  m2_byte_enable_q;
  reg [63:0] m2_old_q;

  reg        m3_valid_q;
  reg [5:0]  m3_vd_q;
  reg [3:0]  m3_seq_q;
  reg [7:0]  m3_byte_enable_q;
  reg [63:0] m3_old_q;

  always @(posedge clk) begin
    if (!reset_n) begin
      m1_valid_q <= 1'b0;
      m2_valid_q <= 1'b0;
      m3_valid_q <= 1'b0;
    end else begin
      m1_valid_q <= ex_mul_q;
      m2_valid_q <= m1_valid_q;
      m3_valid_q <= m2_valid_q & m2_wide_q;
    end
  end

  // Each stage's clock runs only for a multiply in it
  wire m1_clk;
  wire m2_clk;
  wire m3_clk;

  vxu_clock_gate u_m1_gate (
    .clk_in      (clk),
    .enable      (ex_mul_q),
    .test_enable (scan_en),
    .clk_out     (m1_clk)
  );

  vxu_clock_gate u_m2_gate (
    .clk_in      (clk),
    .enable      (m1_valid_q),
    .test_enable (scan_en),
    .clk_out     (m2_clk)
  );

  vxu_clock_gate u_m3_gate (
    .clk_in      (clk),
    .enable      (m2_valid_q & m2_wide_q),
    .test_enable (scan_en),
    .clk_out     (m3_clk)
  );

  always @(posedge m1_clk) begin
    m1_wide_q        <= ex_width_q[1];
    m1_vd_q          <= ex_vd_q;
    m1_seq_q         <= ex_seq_q;
    m1_byte_enable_q <= byte_enable_q;
    m1_old_q         <= src_c;
  end

  always @(posedge m2_clk) begin
    m2_wide_q        <= m1_wide_q;
    m2_vd_q          <= m1_vd_q;
    m2_seq_q         <= m1_seq_q;
    m2_byte_enable_q <= m1_byte_enable_q;
    m2_old_q         <= m1_old_q;
  end

  always @(posedge m3_clk) begin
    m3_vd_q          <= m2_vd_q;
    m3_seq_q         <= m2_seq_q;
    m3_byte_enable_q <= m2_byte_enable_q;
    m3_old_q         <= m2_old_q;
  end

  // 8- and 16-bit results are ready in M3, 32-bit results one cycle later
  wire mul_narrow_done = m2_valid_q & ~m2_wide_q;
  wire mul_wide_done   = m3_valid_q;
  wire mul_done        = mul_narrow_done | mul_wide_done;

  wire [7:0]  mul_byte_enable = mul_wide_done ? m3_byte_enable_q : m2_byte_enable_q;
  wire [63:0] mul_old         = mul_wide_done ? m3_old_q : m2_old_q;

  wire [63:0] mul_keep = {{8{mul_byte_enable[7]}}, {8{mul_byte_enable[6]}},
                          {8{mul_byte_enable[5]}}, {8{mul_byte_enable[4]}},
                          {8{mul_byte_enable[3]}}, {8{mul_byte_enable[2]}},
                          {8{mul_byte_enable[1]}}, {8{mul_byte_enable[0]}}};

  wire [63:0] mul_merged = (mul_result & mul_keep) | (mul_old & ~mul_keep);

  // Bus B: multiply tags four cycles ahead of their write
  assign busb_valid = (r2_mul_q & ~r2_width_q[1]) | (ex_mul_q & ex_width_q[1]);
  assign busb_tag   = (ex_mul_q & ex_width_q[1]) ? ex_vd_q : r2_vd_q;

  // ==========================================================================
  // Write-back
  // ==========================================================================

  // The reservation ring allows one source per cycle
  assign wd_next_valid = ex_alu_q | ex_load_write_q | mul_done;
  assign wd_next_tag   = (ex_alu_q | ex_load_write_q) ? ex_vd_q :
                         mul_wide_done                ? m3_vd_q :
                                                        m2_vd_q;

  wire [3:0] wd_next_seq = ex_alu_q      ? ex_seq_q :
                           mul_wide_done ? m3_seq_q :
                                           m2_seq_q;

  wire [63:0] wd_next = ({64{ex_alu_q}}        & alu_merged)
                      | ({64{ex_load_write_q}} & load_data)
                      | ({64{mul_done}}        & mul_merged);

  always @(posedge clk) begin
    if (!reset_n) begin
      wd_valid_q     <= 1'b0;
      wd_rob_q       <= 1'b0;
      wd_delayed_valid_q <= 1'b0;
    end else begin
      wd_valid_q     <= wd_next_valid;
      wd_rob_q       <= ex_alu_q | mul_done;
      wd_delayed_valid_q <= wd_valid_q;
    end
  end

  // wd_rf_q feeds the three macros and wd_q the bypass, to split the load
  always @(posedge clk) begin
    if (wd_next_valid) begin
      wd_tag_q <= wd_next_tag;
      wd_seq_q <= wd_next_seq;
      wd_q     <= wd_next;
      wd_rf_q  <= wd_next;
    end
    if (wd_valid_q) begin
      wd_delayed_tag_q <= wd_tag_q;
      wd_delayed_q     <= wd_q;
    end
  end

  assign mark_write_valid = wd_valid_q & wd_rob_q;
  assign mark_write_seq   = wd_seq_q;

endmodule
