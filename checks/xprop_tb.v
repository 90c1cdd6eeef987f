// ============================================================================
// xprop_tb.v : control outputs known after reset, four-state
// ============================================================================

`timescale 1ns/1ps

module xprop_tb;

  localparam RESET_CYCLES = 16;
  localparam IDLE_CYCLES  = 200;

  reg clk;
  reg rst_n;
  reg aresetn;
  reg aclken;

  initial begin
    clk = 1'b0;
    forever #0.5555 clk = ~clk;
  end

  // aclken is high in every second cycle, as the AXI clock gate expects
  always @(posedge clk) begin
    aclken <= (aclken === 1'b1) ? 1'b0 : 1'b1;
  end

  // ==========================================================================
  // Design under test, with every input idle
  // ==========================================================================

`ifdef XPROP_LANE
  localparam OUTPUTS = 6;

  wire crd_alu;
  wire crd_mul;
  wire crd_load;
  wire std_valid;
  wire cmp_valid;
  wire done_valid;

  wire [OUTPUTS-1:0] controls = {crd_alu, crd_mul, crd_load, std_valid, cmp_valid, done_valid};

  function [8*12-1:0] output_name(input integer index);
    case (index)
      5:       output_name = "crd_alu";
      4:       output_name = "crd_mul";
      3:       output_name = "crd_load";
      2:       output_name = "std_valid";
      1:       output_name = "cmp_valid";
      default: output_name = "done_valid";
    endcase
  endfunction

  vxu_lane dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .scan_in        (4'd0),
    .scan_out       (),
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
    .crd_alu        (crd_alu),
    .crd_mul        (crd_mul),
    .crd_load       (crd_load),
    .ldw_valid      (1'b0),
    .ldw_preg       (6'd0),
    .ldw_data       (64'd0),
    .std_valid      (std_valid),
    .std_data       (),
    .std_credit     (1'b0),
    .cmp_valid      (cmp_valid),
    .cmp_tag        (),
    .cmp_width      (),
    .cmp_bits       (),
    .msk_valid      (1'b0),
    .msk_tag        (3'd0),
    .msk_bits       (14'd0),
    .done_valid     (done_valid)
  );
`else
  localparam OUTPUTS = 9;

  wire disp_ready;
  wire cmpl_valid;
  wire ld_ready;
  wire st_valid;
  wire axi_awready;
  wire axi_wready;
  wire axi_bvalid;
  wire axi_arready;
  wire axi_rvalid;

  wire [OUTPUTS-1:0] controls = {disp_ready, cmpl_valid, ld_ready, st_valid, axi_awready,
                                 axi_wready, axi_bvalid, axi_arready, axi_rvalid};

  function [8*12-1:0] output_name(input integer index);
    case (index)
      8:       output_name = "disp_ready";
      7:       output_name = "cmpl_valid";
      6:       output_name = "ld_ready";
      5:       output_name = "st_valid";
      4:       output_name = "axi_awready";
      3:       output_name = "axi_wready";
      2:       output_name = "axi_bvalid";
      1:       output_name = "axi_arready";
      default: output_name = "axi_rvalid";
    endcase
  endfunction

  vxu dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .aresetn     (aresetn),
    .aclken      (aclken),
    .scan_en     (1'b0),
    .scan_in     (20'd0),
    .scan_out    (),
    .disp_valid  (1'b0),
    .disp_ready  (disp_ready),
    .disp_uop    (128'd0),
    .disp_scalar (64'd0),
    .cmpl_valid  (cmpl_valid),
    .cmpl_data   (),
    .cmpl_credit (1'b0),
    .ld_valid    (1'b0),
    .ld_ready    (ld_ready),
    .ld_preg     (6'd0),
    .ld_data     (256'd0),
    .st_valid    (st_valid),
    .st_ready    (1'b0),
    .st_data     (),
    .axi_awvalid (1'b0),
    .axi_awready (axi_awready),
    .axi_awaddr  (12'd0),
    .axi_wvalid  (1'b0),
    .axi_wready  (axi_wready),
    .axi_wdata   (32'd0),
    .axi_wstrb   (4'd0),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (1'b0),
    .axi_bresp   (),
    .axi_arvalid (1'b0),
    .axi_arready (axi_arready),
    .axi_araddr  (12'd0),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (1'b0),
    .axi_rdata   (),
    .axi_rresp   ()
  );
`endif

  // ==========================================================================
  // Reset, then idle
  // ==========================================================================

  integer cycle;
  integer output_index;
  integer unknown;
  integer checked;

  initial begin
    rst_n   = 1'b0;
    aresetn = 1'b0;
    aclken  = 1'b0;
    unknown = 0;
    checked = 0;

    // Every sample after the last reset edge counts, the release included.
    for (cycle = 0; cycle < RESET_CYCLES + IDLE_CYCLES; cycle = cycle + 1) begin
      @(negedge clk);
      if (cycle == RESET_CYCLES) begin
        rst_n   = 1'b1;
        aresetn = 1'b1;
      end
      if (cycle >= RESET_CYCLES - 1) begin
        checked = checked + 1;
        for (output_index = 0; output_index < OUTPUTS; output_index = output_index + 1) begin
          if (controls[output_index] !== 1'b0 && controls[output_index] !== 1'b1) begin
            if (unknown < 40) begin
              $display("cycle %0d: %0s is %b", cycle, output_name(output_index), controls[output_index]);
            end
            unknown = unknown + 1;
          end
        end
      end
    end

    $display("%0d outputs sampled in %0d cycles, %0d unknown", OUTPUTS, checked, unknown);
    if (unknown == 0 && checked == IDLE_CYCLES + 1) begin
      $display("XPROP PASS");
    end else begin
      $display("XPROP FAIL");
      $error("%0d unknown control outputs", unknown);
    end
    $finish;
  end

endmodule
