// ============================================================================
// vxu_read_ahead.v : in-order read queue behind a buffer macro
// ============================================================================

module vxu_read_ahead #(
  parameter WIDTH = 64
) (
  input              clk,
  input              rst_n,
  input  [7:0]       tail,
  output             read,
  output [6:0]       read_addr,
  input  [WIDTH-1:0] read_data,
  output             head_valid,
  output [WIDTH-1:0] head,
  input              pop
);


  reg [7:0]       pointer_q;
  reg             landing_q;
  reg [1:0]       count_q;
  reg [1:0]       write_slot_q;
  reg [1:0]       read_slot_q;
  reg [WIDTH-1:0] entry_q [0:2];

  // Read issue
  // A read starts only when its word will find a free slot whatever the
  // consumer does this cycle. The macro enable then depends on flops alone,
  // and three slots still give one word per cycle. The entry at the tail is
  // never read, so no entry is read on the edge that writes it.
  wire [2:0] committed = {1'b0, count_q} + {2'b00, landing_q};

  assign read      = (pointer_q != tail) && (committed <= 3'd2);
  assign read_addr = pointer_q[6:0];

  // Slot order
  wire [1:0] write_slot_next = (write_slot_q == 2'd2) ? 2'd0 : write_slot_q + 2'd1;
  wire [1:0] read_slot_next  = (read_slot_q == 2'd2) ? 2'd0 : read_slot_q + 2'd1;

  // Pointers and count
  always @(posedge clk) begin
    if (!rst_n) begin
      pointer_q    <= 8'd0;
      landing_q    <= 1'b0;
      count_q      <= 2'd0;
      write_slot_q <= 2'd0;
      read_slot_q  <= 2'd0;
    end else begin
      landing_q <= read;
      count_q   <= count_q + {1'b0, landing_q} - {1'b0, pop};
      if (read) begin
        pointer_q <= pointer_q + 8'd1;
      end
      if (landing_q) begin
        write_slot_q <= write_slot_next;
      end
      if (pop) begin
        read_slot_q <= read_slot_next;
      end
    end
  end

  // Slots
  // The macro holds its read data until the next read, and the word is taken
  // on the edge after the read, straight into a slot.
  integer slot;

  always @(posedge clk) begin
    if (!rst_n) begin
      for (slot = 0; slot < 3; slot = slot + 1) begin
        entry_q[slot] <= {WIDTH{1'b0}};
      end
    end else if (landing_q) begin
      entry_q[write_slot_q] <= read_data;
    end
  end

  assign head_valid = (count_q != 2'd0);
  assign head       = (read_slot_q == 2'd0) ? entry_q[0] :
                      (read_slot_q == 2'd1) ? entry_q[1] :
                                              entry_q[2];


endmodule
