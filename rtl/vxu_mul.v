// ============================================================================
// vxu_mul.v : pipelined partitioned multiplier, low product half
// ============================================================================

module vxu_mul (
  input         clk,
  input         rst_n,
  input         scan_en,
  input         in_valid,
  input  [1:0]  in_width,
  input  [63:0] in_a,
  input  [63:0] in_b,
  output [63:0] result
);


  // ==========================================================================
  // Stage control
  // ==========================================================================

  // A 32-bit multiply passes M1 twice. The second pass takes the operands
  // from the hold register in the cycle after the first, which the lane
  // keeps free of new multiplies.
  reg       m2_valid_q;
  reg       m2_second_q;
  reg [1:0] m2_width_q;

  wire second_pass = m2_valid_q & m2_width_q[1] & ~m2_second_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      m2_valid_q  <= 1'b0;
      m2_second_q <= 1'b0;
      m2_width_q  <= 2'd0;
    end else begin
      m2_valid_q  <= in_valid | second_pass;
      m2_second_q <= second_pass;
      m2_width_q  <= second_pass ? 2'd2 : in_width;
    end
  end

  // ==========================================================================
  // M1: operand routing
  // ==========================================================================

  // Multiplier 4j+s of slice j takes a byte 2j+s[0] and b byte 2j+s[1].
  // At 32 bits the odd slice of each element is lent to the cross
  // products aH*bL and aL*bH, and its upper terms are dropped.
  wire wide = in_width[1];

  // The operands follow every micro-op of the pipe, so they are held at
  // zero outside a multiply to keep the byte multipliers still.
  wire [63:0] operand_a = in_a & {64{in_valid}};
  wire [63:0] operand_b = in_b & {64{in_valid}};

  wire [7:0] a_byte [0:7];
  wire [7:0] b_byte [0:7];

  genvar k;
  generate
    for (k = 0; k < 8; k = k + 1) begin : g_byte
      assign a_byte[k] = operand_a[8*k+7:8*k];
      assign b_byte[k] = operand_b[8*k+7:8*k];
    end
  endgenerate

  // Byte products and hold register clock
  wire product_clk;

  vxu_clock_gate u_product_gate (
    .clk_in      (clk),
    .enable      (in_valid | second_pass),
    .test_enable (scan_en),
    .clk_out     (product_clk)
  );

  // Operand bytes A0, A1, B2 and B3 of each element for the second pass
  reg [31:0] hold_q [0:1];

  always @(posedge product_clk) begin
    if (in_valid) begin
      hold_q[0] <= {b_byte[3], b_byte[2], a_byte[1], a_byte[0]};
      hold_q[1] <= {b_byte[7], b_byte[6], a_byte[5], a_byte[4]};
    end
  end

  wire [7:0] mul_a [0:15];
  wire [7:0] mul_b [0:15];

  genvar e;
  generate
    for (e = 0; e < 2; e = e + 1) begin : g_route
      // Low slice keeps its own bytes
      assign mul_a[8*e+0] = a_byte[4*e+0];
      assign mul_b[8*e+0] = b_byte[4*e+0];
      assign mul_a[8*e+1] = a_byte[4*e+1];
      assign mul_b[8*e+1] = b_byte[4*e+0];
      assign mul_a[8*e+2] = a_byte[4*e+0];
      assign mul_b[8*e+2] = b_byte[4*e+1];
      assign mul_a[8*e+3] = a_byte[4*e+1];
      assign mul_b[8*e+3] = b_byte[4*e+1];

      // High slice: A2*B0, A3*B0, A2*B1, A0*B2 on the first pass
      // and A1*B2, A0*B3 on the second
      assign mul_a[8*e+4] = second_pass ? hold_q[e][15:8] : a_byte[4*e+2];
      assign mul_b[8*e+4] = second_pass ? hold_q[e][23:16] :
                            wide        ? b_byte[4*e+0]    :
                                          b_byte[4*e+2];
      assign mul_a[8*e+5] = second_pass ? hold_q[e][7:0]   : a_byte[4*e+3];
      assign mul_b[8*e+5] = second_pass ? hold_q[e][31:24] :
                            wide        ? b_byte[4*e+0]    :
                                          b_byte[4*e+2];
      assign mul_a[8*e+6] = a_byte[4*e+2];
      assign mul_b[8*e+6] = wide ? b_byte[4*e+1] : b_byte[4*e+3];
      assign mul_a[8*e+7] = wide ? a_byte[4*e+0] : a_byte[4*e+3];
      assign mul_b[8*e+7] = wide ? b_byte[4*e+2] : b_byte[4*e+3];
    end
  endgenerate

  // ==========================================================================
  // M1: byte products
  // ==========================================================================

  reg [15:0] product_q [0:15];

  integer n;

  always @(posedge product_clk) begin
    for (n = 0; n < 16; n = n + 1) begin
      product_q[n] <= mul_a[n] * mul_b[n];
    end
  end

  // ==========================================================================
  // M2: combine byte products
  // ==========================================================================

  reg  [63:0] result_q;
  wire [63:0] result_8;
  wire [63:0] result_16;
  wire [63:0] result_32;
  wire [63:0] result_second;

  genvar j;
  generate
    for (j = 0; j < 4; j = j + 1) begin : g_slice
      wire [15:0] p0 = product_q[4*j+0];
      wire [7:0]  p1 = product_q[4*j+1][7:0];
      wire [7:0]  p2 = product_q[4*j+2][7:0];
      wire [7:0]  p3 = product_q[4*j+3][7:0];

      assign result_8[16*j+15:16*j]  = {p3, p0[7:0]};
      assign result_16[16*j+15:16*j] = {p0[15:8] + p1 + p2, p0[7:0]};
    end

    for (e = 0; e < 2; e = e + 1) begin : g_element
      wire [15:0] low_0  = product_q[8*e+0];
      wire [15:0] low_1  = product_q[8*e+1];
      wire [15:0] low_2  = product_q[8*e+2];
      wire [15:0] low_3  = product_q[8*e+3];
      wire [15:0] high_0 = product_q[8*e+4];
      wire [7:0]  high_1 = product_q[8*e+5][7:0];
      wire [7:0]  high_2 = product_q[8*e+6][7:0];
      wire [15:0] high_3 = product_q[8*e+7];

      // aL*bL in full plus the first-pass cross terms from bit 16
      wire [31:0] first = {16'b0, low_0}
                        + {8'b0, low_1, 8'b0}
                        + {8'b0, low_2, 8'b0}
                        + {low_3, 16'b0}
                        + {high_0, 16'b0}
                        + {high_1, 24'b0}
                        + {high_2, 24'b0}
                        + {high_3, 16'b0};

      wire [31:0] partial = result_q[32*e+31:32*e];

      assign result_32[32*e+31:32*e]     = first;
      assign result_second[32*e+31:32*e] = {partial[31:24] + high_0[7:0] + high_1, partial[23:0]};
    end
  endgenerate

  // Result register clock
  wire result_clk;

  vxu_clock_gate u_result_gate (
    .clk_in      (clk),
    .enable      (m2_valid_q),
    .test_enable (scan_en),
    .clk_out     (result_clk)
  );

  always @(posedge result_clk) begin
    result_q <= m2_second_q          ? result_second :
                m2_width_q == 2'd0   ? result_8      :
                m2_width_q == 2'd1   ? result_16     :
                                       result_32;
  end

  assign result = result_q;

endmodule
