// ============================================================================
// vxu_steering.v : queue choice, lane credits and micro-op broadcast
// ============================================================================

`include "vxu_params.vh"

module vxu_steering (
  input             clk,
  input             rst_n,
  input             head_valid,
  input      [37:0] head_uop,
  input      [31:0] head_scalar,
  output            head_pop,
  input      [3:0]  alu_return,
  input      [3:0]  mul_return,
  output reg        bcast_valid,
  output reg        bcast_queue,
  output reg [37:0] bcast_uop,
  output reg [31:0] bcast_scalar
);


  localparam IQ_ENTRIES   = `VXU_IQ_ENTRIES;
  localparam CREDIT_BITS  = $clog2(IQ_ENTRIES + 1);
  localparam [CREDIT_BITS-1:0] CREDIT_FULL = IQ_ENTRIES;
  localparam [CREDIT_BITS-1:0] CREDIT_ONE  = 1;
  localparam [3:0]             OP_MUL      = 4'd5;

  // Credit returns
  // The lanes' credit pulses cross the strip from the port blocks and are
  // registered again at this end.
  reg [3:0] alu_return_q;
  reg [3:0] mul_return_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      alu_return_q <= 4'd0;
      mul_return_q <= 4'd0;
    end else begin
      alu_return_q <= alu_return;
      mul_return_q <= mul_return;
    end
  end

  // Queue choice
  wire       to_mul = (head_uop[3:0] == OP_MUL);
  wire [3:0] alu_open;
  wire [3:0] mul_open;
  wire       send;

  assign send     = head_valid && (to_mul ? (&mul_open) : (&alu_open));
  assign head_pop = send;

  // Lane credits
  genvar lane;

  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
      reg [CREDIT_BITS-1:0] alu_credit_q;
      reg [CREDIT_BITS-1:0] mul_credit_q;

      wire alu_take = send && !to_mul;
      wire mul_take = send && to_mul;

      always @(posedge clk) begin
        if (!rst_n) begin
          alu_credit_q <= CREDIT_FULL;
          mul_credit_q <= CREDIT_FULL;
        end else begin
          if (alu_take && !alu_return_q[lane]) begin
            alu_credit_q <= alu_credit_q - CREDIT_ONE;
          end else if (!alu_take && alu_return_q[lane]) begin
            alu_credit_q <= alu_credit_q + CREDIT_ONE;
          end
          if (mul_take && !mul_return_q[lane]) begin
            mul_credit_q <= mul_credit_q - CREDIT_ONE;
          end else if (!mul_take && mul_return_q[lane]) begin
            mul_credit_q <= mul_credit_q + CREDIT_ONE;
          end
        end
      end

      assign alu_open[lane] = (alu_credit_q != {CREDIT_BITS{1'b0}});
      assign mul_open[lane] = (mul_credit_q != {CREDIT_BITS{1'b0}});

    end
  endgenerate

  // Broadcast register
  // This is the west end of the broadcast. Each port block registers it
  // again under its lane.
  always @(posedge clk) begin
    if (!rst_n) begin
      bcast_valid  <= 1'b0;
      bcast_queue  <= 1'b0;
      bcast_uop    <= 38'd0;
      bcast_scalar <= 32'd0;
    end else begin
      bcast_valid  <= send;
      bcast_queue  <= to_mul;
      bcast_uop    <= head_uop;
      bcast_scalar <= head_scalar;
    end
  end

endmodule
