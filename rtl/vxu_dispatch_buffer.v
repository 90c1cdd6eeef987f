// ============================================================================
// vxu_dispatch_buffer.v : 128-entry micro-op buffer on three macros
// ============================================================================

module vxu_dispatch_buffer (
  input          clk,
  input          rst_n,
  input          scan_en,
  input          ports_open,
  input          disp_valid,
  output         disp_ready,
  input  [127:0] disp_uop,
  input  [63:0]  disp_scalar,
  output         steer_valid,
  output [37:0]  steer_uop,
  output [31:0]  steer_scalar,
  input          steer_pop,
  output         tag_valid,
  output [15:0]  tag,
  input          cmpl_send,
  output [7:0]   held_count,
  output         held_empty,
  output         stall_event
);


  // ==========================================================================
  // Acceptance
  // ==========================================================================

  reg         ready_q;
  reg         write_q;
  reg [127:0] uop_q;
  reg [63:0]  scalar_q;
  reg [7:0]   tail_q;
  reg [7:0]   held_q;
  reg         empty_q;

  assign disp_ready = ready_q & ports_open;

  wire accept = disp_valid & disp_ready;

  // Input registers
  // The data registers load every cycle and reach the macros only with
  // write_q set.
  always @(posedge clk) begin
    if (!rst_n) begin
      write_q  <= 1'b0;
      uop_q    <= 128'd0;
      scalar_q <= 64'd0;
      tail_q   <= 8'd0;
    end else begin
      write_q  <= accept;
      uop_q    <= disp_uop;
      scalar_q <= disp_scalar;
      if (write_q) begin
        tail_q <= tail_q + 8'd1;
      end
    end
  end

  // Occupancy
  // An entry counts from its acceptance until its completion is sent. The
  // ready and empty flags are formed from the count before the update, so the
  // disp_valid pin only drives the last gate in front of each flop.
  wire full_next  = (held_q == 8'd128 && !cmpl_send) ||
                    (held_q == 8'd127 && accept && !cmpl_send);
  wire empty_next = (held_q == 8'd0 && !accept) ||
                    (held_q == 8'd1 && cmpl_send && !accept);

  always @(posedge clk) begin
    if (!rst_n) begin
      held_q  <= 8'd0;
      ready_q <= 1'b1;
      empty_q <= 1'b1;
    end else begin
      if (accept && !cmpl_send) begin
        held_q <= held_q + 8'd1;
      end else if (!accept && cmpl_send) begin
        held_q <= held_q - 8'd1;
      end
      ready_q <= !full_next;
      empty_q <= empty_next;
    end
  end

  assign held_count = held_q;
  assign held_empty = empty_q;

  // Stall event
  // Registered here because the counter sits at the far end of the strip, so
  // the count lags the stall by one cycle.
  reg stall_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      stall_q <= 1'b0;
    end else begin
      stall_q <= ports_open && disp_valid && !ready_q;
    end
  end

  assign stall_event = stall_q;

  // ==========================================================================
  // Macros
  // ==========================================================================

  wire        steer_read;
  wire [6:0]  steer_addr;
  wire        tag_read;
  wire [6:0]  tag_addr;

  // Only the fields that the lanes and the completion port use are read back.
  /* verilator lint_off UNUSEDSIGNAL */
  wire [63:0] uop_low_data;
  wire [63:0] uop_high_data;
  wire [63:0] scalar_data;
  /* verilator lint_on UNUSEDSIGNAL */

  vxu_rf128 u_uop_low (
    .clk     (clk),
    .scan_en (scan_en),
    .ren     (steer_read),
    .raddr   (steer_addr),
    .rdata   (uop_low_data),
    .wen     (write_q),
    .waddr   (tail_q[6:0]),
    .wdata   (uop_q[63:0])
  );

  vxu_rf128 u_uop_high (
    .clk     (clk),
    .scan_en (scan_en),
    .ren     (tag_read),
    .raddr   (tag_addr),
    .rdata   (uop_high_data),
    .wen     (write_q),
    .waddr   (tail_q[6:0]),
    .wdata   (uop_q[127:64])
  );

  vxu_rf128 u_scalar (
    .clk     (clk),
    .scan_en (scan_en),
    .ren     (steer_read),
    .raddr   (steer_addr),
    .rdata   (scalar_data),
    .wen     (write_q),
    .waddr   (tail_q[6:0]),
    .wdata   (scalar_q)
  );

  // ==========================================================================
  // Read queues
  // ==========================================================================

  // Steering reads
  vxu_read_ahead #(
    .WIDTH (70)
  ) u_steer_ahead (
    .clk        (clk),
    .rst_n      (rst_n),
    .tail       (tail_q),
    .read       (steer_read),
    .read_addr  (steer_addr),
    .read_data  ({scalar_data[31:0], uop_low_data[37:0]}),
    .head_valid (steer_valid),
    .head       ({steer_scalar, steer_uop}),
    .pop        (steer_pop)
  );

  // Completion tag reads
  vxu_read_ahead #(
    .WIDTH (16)
  ) u_tag_ahead (
    .clk        (clk),
    .rst_n      (rst_n),
    .tail       (tail_q),
    .read       (tag_read),
    .read_addr  (tag_addr),
    .read_data  (uop_high_data[15:0]),
    .head_valid (tag_valid),
    .head       (tag),
    .pop        (cmpl_send)
  );


endmodule
