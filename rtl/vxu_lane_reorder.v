// ============================================================================
// vxu_lane_reorder.v : sequence numbers and in-order completion
// ============================================================================

module vxu_lane_reorder #(
  parameter SEQ_BITS = 6
) (
  input                 clk,
  input                 reset_n,

  input                 alloc,
  output [SEQ_BITS-1:0] alloc_seq,
  output                alloc_in_window,
  output [SEQ_BITS-1:0] window_last,

  input                 mark_select_valid,
  input           [3:0] mark_select_seq,
  input                 mark_send_valid,
  input           [3:0] mark_send_seq,
  input                 mark_write_valid,
  input           [3:0] mark_write_seq,

  output reg            done_valid
);

  reg [SEQ_BITS-1:0] alloc_q;
  reg [SEQ_BITS-1:0] head_q;
  reg [15:0]         done_q;

  wire                retire    = done_q[head_q[3:0]];
  wire [SEQ_BITS-1:0] head_next = head_q + {{(SEQ_BITS-1){1'b0}}, retire};

  // Window of 16 from the head
  wire [SEQ_BITS-1:0] alloc_distance = alloc_q - head_next;

  assign alloc_seq       = alloc_q;
  assign alloc_in_window = (alloc_distance < 16);
  assign window_last     = head_next + {{(SEQ_BITS-4){1'b0}}, 4'd15};

  wire [15:0] marks = (mark_select_valid ? (16'd1 << mark_select_seq) : 16'd0)
                    | (mark_send_valid   ? (16'd1 << mark_send_seq)   : 16'd0)
                    | (mark_write_valid  ? (16'd1 << mark_write_seq)  : 16'd0);

  wire [15:0] retire_bit = retire ? (16'd1 << head_q[3:0]) : 16'd0;

  always @(posedge clk) begin
    if (!reset_n) begin
      alloc_q    <= {SEQ_BITS{1'b0}};
      head_q     <= {SEQ_BITS{1'b0}};
      done_q     <= 16'd0;
      done_valid <= 1'b0;
    end else begin
      alloc_q    <= alloc_q + {{(SEQ_BITS-1){1'b0}}, alloc};
      head_q     <= head_next;
      done_q     <= (done_q & ~retire_bit) | marks;
      done_valid <= retire;
    end
  end

endmodule
