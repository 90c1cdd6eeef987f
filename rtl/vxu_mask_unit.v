// ============================================================================
// vxu_mask_unit.v : compare bit gathering and mask broadcast
// ============================================================================

module vxu_mask_unit (
  input         clk,
  input         rst_n,
  input         scan_en,
  input  [3:0]  compare_valid,
  input  [11:0] compare_tag,
  input  [7:0]  compare_width,
  input  [31:0] compare_bits,
  output        mask_valid,
  output [2:0]  mask_tag,
  output [31:0] mask
);


  // ==========================================================================
  // Input register
  // ==========================================================================

  // The tag and the width are stored decoded, so that the assembly cycle
  // starts from one-hot bits.
  reg [31:0] in_hit_q;
  reg [3:0]  in_byte_q;
  reg [3:0]  in_half_q;
  reg [31:0] in_bits_q;

  wire [31:0] hit_next;

  genvar lane;

  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : g_input
      wire [2:0] tag_in = compare_tag[3*lane +: 3];

      assign hit_next[8*lane +: 8] = {8{compare_valid[lane]}} & (8'd1 << tag_in);
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      in_hit_q <= 32'd0;
    end else begin
      in_hit_q <= hit_next;
    end
  end

  // Width and bits clock, which runs with a compare from any lane
  wire input_clk;

  vxu_clock_gate u_input_gate (
    .clk_in      (clk),
    .enable      (~rst_n | (|compare_valid)),
    .test_enable (scan_en),
    .clk_out     (input_clk)
  );

  always @(posedge input_clk) begin
    if (!rst_n) begin
      in_byte_q <= 4'd0;
      in_half_q <= 4'd0;
      in_bits_q <= 32'd0;
    end else begin
      in_byte_q <= {compare_width[7:6] == 2'd0, compare_width[5:4] == 2'd0,
                    compare_width[3:2] == 2'd0, compare_width[1:0] == 2'd0};
      in_half_q <= {compare_width[7:6] == 2'd1, compare_width[5:4] == 2'd1,
                    compare_width[3:2] == 2'd1, compare_width[1:0] == 2'd1};
      in_bits_q <= compare_bits;
    end
  end

  // ==========================================================================
  // Placement
  // ==========================================================================

  // Each lane owns a field of the 32-bit mask that depends on the width.
  // The fields of the four lanes tile the word at every width, so the bits
  // above 256/w are cleared by the lanes' own writes and no stale bit of an
  // earlier compare survives.
  wire [127:0] field;
  wire [127:0] placed;

  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : g_place
      wire       byte_wide = in_byte_q[lane];
      wire       half_wide = in_half_q[lane];
      wire       word_wide = !byte_wide && !half_wide;
      wire [7:0] bits      = in_bits_q[8*lane +: 8];

      wire [31:0] field_8  = 32'h0000_00FF << (8 * lane);
      wire [31:0] field_16 = 32'h000F_000F << (4 * lane);
      wire [31:0] field_32 = (32'h0000_0003 << (2 * lane)) | (32'h0000_003F << (8 + 6 * lane));

      wire [31:0] placed_8  = {24'd0, bits} << (8 * lane);
      wire [31:0] placed_16 = {28'd0, bits[3:0]} << (4 * lane);
      wire [31:0] placed_32 = {30'd0, bits[1:0]} << (2 * lane);

      assign field[32*lane +: 32]  = ({32{byte_wide}} & field_8) |
                                     ({32{half_wide}} & field_16) |
                                     ({32{word_wide}} & field_32);
      assign placed[32*lane +: 32] = ({32{byte_wide}} & placed_8) |
                                     ({32{half_wide}} & placed_16) |
                                     ({32{word_wide}} & placed_32);
    end
  endgenerate

  // ==========================================================================
  // Mask registers
  // ==========================================================================

  wire [7:0]   complete;
  wire [255:0] mask_next;
  reg  [7:0]   chosen;


  genvar tag;

  generate
    for (tag = 0; tag < 8; tag = tag + 1) begin : g_tag
      reg [31:0] mask_q;
      reg [3:0]  arrived_q;

      // Lanes whose bits for this tag are in the input register
      wire [3:0] hit;

      assign hit[0] = in_hit_q[tag];
      assign hit[1] = in_hit_q[8 + tag];
      assign hit[2] = in_hit_q[16 + tag];
      assign hit[3] = in_hit_q[24 + tag];

      wire [31:0] written = ({32{hit[0]}} & field[31:0])  |
                            ({32{hit[1]}} & field[63:32]) |
                            ({32{hit[2]}} & field[95:64]) |
                            ({32{hit[3]}} & field[127:96]);
      wire [31:0] value   = ({32{hit[0]}} & placed[31:0])  |
                            ({32{hit[1]}} & placed[63:32]) |
                            ({32{hit[2]}} & placed[95:64]) |
                            ({32{hit[3]}} & placed[127:96]);

      assign mask_next[32*tag +: 32] = (mask_q & ~written) | value;
      assign complete[tag]           = &(arrived_q | hit);

      // The tag's clock runs with a hit for it in the input register
      wire mask_clk;

      vxu_clock_gate u_mask_gate (
        .clk_in      (clk),
        .enable      (~rst_n | (|hit)),
        .test_enable (scan_en),
        .clk_out     (mask_clk)
      );

      always @(posedge mask_clk) begin
        if (!rst_n) begin
          mask_q <= 32'hFFFF_FFFF;
        end else begin
          mask_q <= mask_next[32*tag +: 32];
        end
      end

      always @(posedge clk) begin
        if (!rst_n) begin
          arrived_q <= 4'd0;
        end else begin
          if (chosen[tag]) begin
            arrived_q <= 4'd0;
          end else begin
            arrived_q <= arrived_q | hit;
          end
        end
      end

    end
  endgenerate

  // ==========================================================================
  // Broadcast
  // ==========================================================================

  // Tags that complete in the same cycle go out one a cycle, lowest first. A
  // tag that waits keeps all four arrival bits and stays complete.
  always @(*) begin : choose
    integer index;
    chosen = 8'd0;
    for (index = 7; index >= 0; index = index - 1) begin
      if (complete[index]) begin
        chosen        = 8'd0;
        chosen[index] = 1'b1;
      end
    end
  end

  reg [31:0] chosen_mask;

  always @(*) begin : select
    integer index;
    chosen_mask = 32'd0;
    for (index = 0; index < 8; index = index + 1) begin
      chosen_mask = chosen_mask | ({32{chosen[index]}} & mask_next[32*index +: 32]);
    end
  end

  assign mask_valid = |complete;
  assign mask_tag   = {chosen[4] | chosen[5] | chosen[6] | chosen[7],
                       chosen[2] | chosen[3] | chosen[6] | chosen[7],
                       chosen[1] | chosen[3] | chosen[5] | chosen[7]};
  assign mask       = chosen_mask;

endmodule
