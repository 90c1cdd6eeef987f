// ============================================================================
// vxu_lane_load_buffer.v : in-order buffer of load write slices
// ============================================================================

module vxu_lane_load_buffer #(
  parameter ENTRIES = 8
) (
  input         clk,
  input         reset_n,
  input         scan_en,

  input         write_valid,
  input  [5:0]  write_preg,
  input  [63:0] write_data,

  output        head_valid,
  output [5:0]  head_preg,
  input         take,

  input         read,
  output [63:0] read_data
);

  localparam POINTER_BITS = $clog2(ENTRIES);

  // Three pointers walk the entries in order: written, selected for a load
  // write, and read out into the write-data register (which frees the entry)
  reg [POINTER_BITS:0] write_ptr_q;
  reg [POINTER_BITS:0] take_ptr_q;
  reg [POINTER_BITS:0] read_ptr_q;

  always @(posedge clk) begin
    if (!reset_n) begin
      write_ptr_q <= {(POINTER_BITS+1){1'b0}};
      take_ptr_q  <= {(POINTER_BITS+1){1'b0}};
      read_ptr_q  <= {(POINTER_BITS+1){1'b0}};
    end else begin
      write_ptr_q <= write_ptr_q + {{POINTER_BITS{1'b0}}, write_valid};
      take_ptr_q  <= take_ptr_q + {{POINTER_BITS{1'b0}}, take};
      read_ptr_q  <= read_ptr_q + {{POINTER_BITS{1'b0}}, read};
    end
  end

  assign head_valid = (write_ptr_q != take_ptr_q);

  // ==========================================================================
  // Entries
  // ==========================================================================

  wire [5:0]  entry_preg [0:ENTRIES-1];
  wire [63:0] entry_data [0:ENTRIES-1];

  genvar g;
  generate
    for (g = 0; g < ENTRIES; g = g + 1) begin : g_entry
      wire       entry_clk;
      reg  [5:0] preg_q;
      reg [63:0] data_q;

      vxu_clock_gate u_clock_gate (
        .clk_in      (clk),
        .enable      (write_valid & (write_ptr_q[POINTER_BITS-1:0] == g)),
        .test_enable (scan_en),
        .clk_out     (entry_clk)
      );

      always @(posedge entry_clk) begin
        preg_q <= write_preg;
        data_q <= write_data;
      end

      assign entry_preg[g] = preg_q;
      assign entry_data[g] = data_q;
    end
  endgenerate

  assign head_preg = entry_preg[take_ptr_q[POINTER_BITS-1:0]];
  assign read_data = entry_data[read_ptr_q[POINTER_BITS-1:0]];

endmodule
