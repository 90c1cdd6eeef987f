// ============================================================================
// vxu_alu.v : partitioned adder, shifter and compare
// ============================================================================

module vxu_alu (
  input  [3:0]  op,
  input  [1:0]  width,
  input  [63:0] src_a,
  input  [63:0] src_b,
  output [63:0] result,
  output [7:0]  cmp_bits
);

  // ==========================================================================
  // Operation and width decode
  // ==========================================================================

  localparam [3:0] OP_SUB    = 4'd1;
  localparam [3:0] OP_SLL    = 4'd2;
  localparam [3:0] OP_SRL    = 4'd3;
  localparam [3:0] OP_SRA    = 4'd4;
  localparam [3:0] OP_CMPEQ  = 4'd6;
  localparam [3:0] OP_CMPLT  = 4'd7;
  localparam [3:0] OP_CMPLTU = 4'd8;

  wire width8  = (width == 2'd0);
  wire width16 = (width == 2'd1);

  wire subtract    = (op == OP_SUB) | (op == OP_CMPEQ) | (op == OP_CMPLT) | (op == OP_CMPLTU);
  wire shift_left  = (op == OP_SLL);
  wire shift_arith = (op == OP_SRA);
  wire shift_op    = (op == OP_SLL) | (op == OP_SRL) | (op == OP_SRA);

  // Byte k is the top byte of an element
  wire [7:0] element_top = width8  ? 8'b1111_1111 :
                           width16 ? 8'b1010_1010 :
                                     8'b1000_1000;

  // ==========================================================================
  // Partitioned adder
  // ==========================================================================

  // Each 32-bit half is one adder with a separator bit above every byte. A
  // separator pair of (0,0) kills the carry, (1,1) injects the subtract
  // carry into the next element and (1,0) passes the carry within an
  // element. The separator sum at an element top is that element's carry
  // out. Carries never cross bit 31, so the halves are built apart.
  wire [63:0] operand_b = subtract ? ~src_b : src_b;

  wire [7:0] separator_a = ~element_top | {8{subtract}};
  wire [7:0] separator_b = element_top & {8{subtract}};

  wire [36:0] half_a [0:1];
  wire [36:0] half_b [0:1];
  wire [36:0] half_sum [0:1];
  wire [63:0] sum;
  wire [7:0]  carry_out;

  genvar h;
  generate
    for (h = 0; h < 2; h = h + 1) begin : g_half
      assign half_a[h] = {separator_a[4*h+3], src_a[32*h+31:32*h+24],
                          separator_a[4*h+2], src_a[32*h+23:32*h+16],
                          separator_a[4*h+1], src_a[32*h+15:32*h+8],
                          separator_a[4*h+0], src_a[32*h+7:32*h],
                          1'b1};
      assign half_b[h] = {separator_b[4*h+3], operand_b[32*h+31:32*h+24],
                          separator_b[4*h+2], operand_b[32*h+23:32*h+16],
                          separator_b[4*h+1], operand_b[32*h+15:32*h+8],
                          separator_b[4*h+0], operand_b[32*h+7:32*h],
                          subtract};

      assign half_sum[h] = half_a[h] + half_b[h];

      assign sum[32*h+7:32*h]      = half_sum[h][8:1];
      assign sum[32*h+15:32*h+8]   = half_sum[h][17:10];
      assign sum[32*h+23:32*h+16]  = half_sum[h][26:19];
      assign sum[32*h+31:32*h+24]  = half_sum[h][35:28];
      assign carry_out[4*h+0]      = half_sum[h][9];
      assign carry_out[4*h+1]      = half_sum[h][18];
      assign carry_out[4*h+2]      = half_sum[h][27];
      assign carry_out[4*h+3]      = half_sum[h][36];
    end
  endgenerate

  // ==========================================================================
  // Compare
  // ==========================================================================

  // Per byte, valid at the top byte of an element
  wire [7:0] byte_equal;
  wire [7:0] less_unsigned;
  wire [7:0] less_signed;

  genvar k;
  generate
    for (k = 0; k < 8; k = k + 1) begin : g_byte_compare
      assign byte_equal[k]    = (src_a[8*k+7:8*k] == src_b[8*k+7:8*k]);
      assign less_unsigned[k] = ~carry_out[k];
      assign less_signed[k]   = src_a[8*k+7] ^ ~src_b[8*k+7] ^ carry_out[k];
    end
  endgenerate

  wire [3:0] pair_equal = {&byte_equal[7:6], &byte_equal[5:4], &byte_equal[3:2], &byte_equal[1:0]};
  wire [1:0] quad_equal = {&pair_equal[3:2], &pair_equal[1:0]};

  wire [7:0] equal_bits = width8  ? byte_equal :
                          width16 ? {4'b0, pair_equal} :
                                    {6'b0, quad_equal};

  // Element conditions gathered from the top bytes
  wire [7:0] less_byte = (op == OP_CMPLT) ? less_signed : less_unsigned;

  wire [7:0] less_bits = width8  ? less_byte :
                         width16 ? {4'b0, less_byte[7], less_byte[5], less_byte[3], less_byte[1]} :
                                   {6'b0, less_byte[7], less_byte[3]};

  assign cmp_bits = (op == OP_CMPEQ) ? equal_bits : less_bits;

  // ==========================================================================
  // Partitioned shifter
  // ==========================================================================

  // A left shift runs through the right shifter on operands mirrored within
  // each element, and the result is mirrored back.
  wire [63:0] mirror_a;
  wire [63:0] shift_in;
  wire [63:0] shift_out;
  wire [63:0] mirror_out;

  genvar i;
  generate
    for (i = 0; i < 64; i = i + 1) begin : g_mirror
      assign mirror_a[i] = width8  ? src_a[(i & ~7)  + 7  - (i % 8)] :
                           width16 ? src_a[(i & ~15) + 15 - (i % 16)] :
                                     src_a[(i & ~31) + 31 - (i % 32)];
      assign mirror_out[i] = width8  ? shift_out[(i & ~7)  + 7  - (i % 8)] :
                             width16 ? shift_out[(i & ~15) + 15 - (i % 16)] :
                                       shift_out[(i & ~31) + 31 - (i % 32)];
    end
  endgenerate

  assign shift_in = shift_left ? mirror_a : src_a;

  // Shift amount and fill per byte
  wire [4:0] amount [0:7];
  wire [7:0] fill;

  generate
    for (k = 0; k < 8; k = k + 1) begin : g_byte_amount
      assign amount[k] = width8  ? {2'b00, src_b[8*k+2:8*k]} :
                         width16 ? {1'b0,  src_b[16*(k/2)+3:16*(k/2)]} :
                                           src_b[32*(k/4)+4:32*(k/4)];
      assign fill[k]   = shift_arith & (width8  ? src_a[8*k+7] :
                                        width16 ? src_a[16*(k/2)+15] :
                                                  src_a[32*(k/4)+31]);
    end
  endgenerate

  // Logarithmic right shift, one level per amount bit
  wire [63:0] level [0:5];

  assign level[0] = shift_in;

  genvar m;
  generate
    for (m = 0; m < 5; m = m + 1) begin : g_level
      for (i = 0; i < 64; i = i + 1) begin : g_bit
        localparam integer DISTANCE = 1 << m;

        // Source bit lies in the same element
        wire in_element = width8  ? ((i % 8)  + DISTANCE < 8)  :
                          width16 ? ((i % 16) + DISTANCE < 16) :
                                    ((i % 32) + DISTANCE < 32);

        wire source = (i + DISTANCE < 64) ? level[m][(i + DISTANCE) % 64] : 1'b0;

        assign level[m+1][i] = ~amount[i/8][m] ? level[m][i] :
                               in_element      ? source      :
                                                 fill[i/8];
      end
    end
  endgenerate

  assign shift_out = level[5];

  // ==========================================================================
  // Result select
  // ==========================================================================

  assign result = ~shift_op  ? sum        :
                  shift_left ? mirror_out :
                               shift_out;

endmodule
