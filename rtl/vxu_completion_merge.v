// ============================================================================
// vxu_completion_merge.v : in-order completion from four lanes
// ============================================================================

`include "vxu_params.vh"

module vxu_completion_merge (
  input         clk,
  input         rst_n,
  input         ports_open,
  input  [3:0]  done_report,
  input         tag_valid,
  input  [15:0] tag,
  output        send,
  input         cmpl_credit,
  output        cmpl_valid,
  output [15:0] cmpl_data,
  output [4:0]  credits
);


  localparam [4:0] CREDIT_FULL = `VXU_CMPL_CREDITS;

  reg [3:0]  done_q;
  reg        valid_q;
  reg [15:0] data_q;
  reg [4:0]  credit_q;

  // Done reports
  // The lanes' done pulses cross the strip from the port blocks and are
  // registered again at this end.
  always @(posedge clk) begin
    if (!rst_n) begin
      done_q <= 4'd0;
    end else begin
      done_q <= done_report;
    end
  end

  // Lane counts
  // A count holds the micro-ops that its lane has finished and the merge has
  // not yet sent. The dispatch buffer bounds it at 128.
  wire [3:0] reported;

  genvar lane;

  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
      reg [7:0] count_q;
      reg       pending_q;

      always @(posedge clk) begin
        if (!rst_n) begin
          count_q <= 8'd0;
        end else if (done_q[lane] && !send) begin
          count_q <= count_q + 8'd1;
        end else if (!done_q[lane] && send) begin
          count_q <= count_q - 8'd1;
        end
      end

      // Nonzero flag of the count, kept as a flop to shorten the send
      // decision. Send only picks between two terms of the old count.
      wire nonzero = (count_q != 8'd0);
      wire several = (count_q > 8'd1);

      always @(posedge clk) begin
        if (!rst_n) begin
          pending_q <= 1'b0;
        end else if (send) begin
          pending_q <= done_q[lane] ? nonzero : several;
        end else begin
          pending_q <= done_q[lane] || nonzero;
        end
      end

      assign reported[lane] = pending_q || done_q[lane];

    end
  endgenerate

  // Send
  assign send = (&reported) && (credit_q != 5'd0) && tag_valid;

  always @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      data_q  <= 16'd0;
    end else begin
      valid_q <= send;
      data_q  <= tag;
    end
  end

  assign cmpl_valid = valid_q & ports_open;
  assign cmpl_data  = data_q;

  // Credits
  // A return in the cycle of a send leaves the counter unchanged.
  always @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= CREDIT_FULL;
    end else if (send && !cmpl_credit) begin
      credit_q <= credit_q - 5'd1;
    end else if (!send && cmpl_credit) begin
      credit_q <= credit_q + 5'd1;
    end
  end

  assign credits = credit_q;


endmodule
