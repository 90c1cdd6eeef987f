// ============================================================================
// scan_tb.v : scan shift through every chain of a netlist
// ============================================================================

`timescale 1ns/1ps
`include "scan_params.vh"

module scan_tb;

`ifdef SCAN_TOP
  localparam CHAINS = 20;
`else
  localparam CHAINS = 4;
`endif

  // Flush length, flop count and output inversions of the netlist
  localparam integer      MAX_LENGTH        = `SCAN_MAX_LENGTH;
  localparam integer      FLOPS             = `SCAN_FLOPS;
  localparam [CHAINS-1:0] OUTPUT_INVERSIONS = `SCAN_OUTPUT_INVERSIONS;
  localparam [CHAINS-1:0] PLAIN_HEADS       = `SCAN_PLAIN_HEADS;

  localparam PATTERN_BITS = 160;
  localparam CYCLES       = 2 * MAX_LENGTH + PATTERN_BITS + 1;

  reg               clk;
  reg               scan_en;
  reg  [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;

  // ==========================================================================
  // Netlist under test
  // ==========================================================================

  // Every functional input is held low. Scan flops ignore D while scan_en is
  // high, and the resets only reach flops that are on no chain.
`ifdef SCAN_TOP
  vxu dut (
    .clk         (clk),
    .rst_n       (1'b0),
    .aresetn     (1'b0),
    .aclken      (1'b0),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .disp_valid  (1'b0),
    .disp_ready  (),
    .disp_uop    (128'd0),
    .disp_scalar (64'd0),
    .cmpl_valid  (),
    .cmpl_data   (),
    .cmpl_credit (1'b0),
    .ld_valid    (1'b0),
    .ld_ready    (),
    .ld_preg     (6'd0),
    .ld_data     (256'd0),
    .st_valid    (),
    .st_ready    (1'b0),
    .st_data     (),
    .axi_awvalid (1'b0),
    .axi_awready (),
    .axi_awaddr  (12'd0),
    .axi_wvalid  (1'b0),
    .axi_wready  (),
    .axi_wdata   (32'd0),
    .axi_wstrb   (4'd0),
    .axi_bvalid  (),
    .axi_bready  (1'b0),
    .axi_bresp   (),
    .axi_arvalid (1'b0),
    .axi_arready (),
    .axi_araddr  (12'd0),
    .axi_rvalid  (),
    .axi_rready  (1'b0),
    .axi_rdata   (),
    .axi_rresp   ()
  );
`else
  vxu_lane dut (
    .clk            (clk),
    .rst_n          (1'b0),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .uop_valid      (1'b0),
    .uop_queue      (1'b0),
    .uop_op         (4'd0),
    .uop_width      (2'd0),
    .uop_vd         (6'd0),
    .uop_vs1        (6'd0),
    .uop_vs2        (6'd0),
    .uop_use_scalar (1'b0),
    .uop_masked     (1'b0),
    .uop_vm         (3'd0),
    .uop_md         (3'd0),
    .uop_vo         (6'd0),
    .uop_scalar     (32'd0),
    .crd_alu        (),
    .crd_mul        (),
    .crd_load       (),
    .ldw_valid      (1'b0),
    .ldw_preg       (6'd0),
    .ldw_data       (64'd0),
    .std_valid      (),
    .std_data       (),
    .std_credit     (1'b0),
    .cmp_valid      (),
    .cmp_tag        (),
    .cmp_width      (),
    .cmp_bits       (),
    .msk_valid      (1'b0),
    .msk_tag        (3'd0),
    .msk_bits       (14'd0),
    .done_valid     ()
  );
`endif

  // ==========================================================================
  // Shift stream
  // ==========================================================================

  // Zeros flush every chain, a single one marks its length, and then come
  // alternating bits, walking ones and a pseudo-random run. The walking ones
  // and the random run differ from chain to chain, so that two chains that
  // are joined or swapped are told apart.
  function stream_bit(input integer chain, input integer step);
    integer position;
    integer shift;
    reg [15:0] lfsr;
    begin
      position = step - MAX_LENGTH - 1;
      if (step == MAX_LENGTH) begin
        stream_bit = 1'b1;
      end else if (position < 0 || position >= PATTERN_BITS) begin
        stream_bit = 1'b0;
      end else if (position < 32) begin
        stream_bit = position[0];
      end else if (position < 96) begin
        stream_bit = ((position - 32) % 16) == ((chain + (position - 32) / 16) % 16);
      end else begin
        lfsr = 16'hACE1 ^ (chain * 16'h0101 + 1);
        for (shift = 96; shift < position; shift = shift + 1) begin
          lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
        end
        stream_bit = lfsr[0];
      end
    end
  endfunction

  // ==========================================================================
  // Clock
  // ==========================================================================

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // ==========================================================================
  // Shift and compare
  // ==========================================================================

  integer step;
  integer chain;
  integer length   [0:CHAINS-1];
  reg     polarity [0:CHAINS-1];
  reg     found    [0:CHAINS-1];
  integer errors;
  integer total;
  reg     expected;

  initial begin
    scan_en = 1'b1;
    scan_in = {CHAINS{1'b0}};
    errors  = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      found[chain]  = 1'b0;
      length[chain] = 0;
    end

    // Each output is sampled and each input set at the falling edge, so the
    // output at step n shows the input of step n - length.
    for (step = 0; step < CYCLES; step = step + 1) begin
      @(negedge clk);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (step == MAX_LENGTH) begin
          polarity[chain] = scan_out[chain];
          if (scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1) begin
            $display("chain %0d: scan_out is %b after %0d zeros", chain, scan_out[chain], MAX_LENGTH);
            errors = errors + 1;
          end
        end
        if (step >= MAX_LENGTH && !found[chain] && scan_out[chain] !== polarity[chain]) begin
          found[chain]  = 1'b1;
          length[chain] = step - MAX_LENGTH;
        end
        if (step >= MAX_LENGTH && found[chain]) begin
          expected = stream_bit(chain, step - length[chain]) ^ polarity[chain];
          if (scan_out[chain] !== expected && errors < 40) begin
            $display("chain %0d: step %0d scan_out %b, expected %b", chain, step, scan_out[chain], expected);
            errors = errors + 1;
          end
        end
        scan_in[chain] = stream_bit(chain, step);
      end
    end

    // Lengths and polarities
    total = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (!found[chain]) begin
        $display("chain %0d: the marker never arrived", chain);
        errors = errors + 1;
      end else begin
        $display("chain %0d: %0d flops, polarity %0d", chain, length[chain], polarity[chain]);
        total = total + length[chain];
        // A plain head flop keeps its bit's polarity, unlike the scan flops
        if (polarity[chain] !== ((length[chain] - PLAIN_HEADS[chain] + OUTPUT_INVERSIONS[chain]) % 2)) begin
          $display("chain %0d: polarity %b does not follow from %0d flops and %0d inversions",
                   chain, polarity[chain], length[chain], OUTPUT_INVERSIONS[chain]);
          errors = errors + 1;
        end
      end
    end
    $display("chains hold %0d flops, the netlist has %0d", total, FLOPS);
    if (total != FLOPS) begin
      errors = errors + 1;
    end

    if (errors == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL");
      $error("%0d scan errors", errors);
    end
    $finish;
  end

endmodule
