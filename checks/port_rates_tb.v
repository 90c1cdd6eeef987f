// ============================================================================
// port_rates_tb.v : sustained load and store beat rates at the unit's ports
// ============================================================================
//
// Two measurements on the RTL, each from a fresh core reset with the AXI4-Lite
// domain idle:
//
//   load   ld_valid is held high from the first edge with ld_ready high, with
//          LOAD_BEATS beats to distinct registers and no micro-op; the run
//          prints the cycles that the beats take and the cycles with ld_ready
//          low among them.
//   store  STORE_UOPS STOREs of registers that reset left ready are offered
//          back to back, st_ready is held high and every completion's credit
//          is returned in its own cycle; the run prints the cycle of the last
//          beat counted from the first STORE offered, and the beats a cycle.
//
// The run ends with PORT RATES DONE, or with PORT RATES FAIL where a phase
// does not end within its cycle limit.

`timescale 1ns/1ps

module port_rates_tb;

  localparam LOAD_BEATS   = 40;
  localparam STORE_UOPS   = 200;
  localparam CYCLE_LIMIT  = 5000;
  localparam OP_STORE     = 4'd10;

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

  reg          disp_valid;
  reg  [127:0] disp_uop;
  reg          ld_valid;
  reg  [5:0]   ld_preg;
  wire         disp_ready;
  wire         cmpl_valid;
  wire         ld_ready;
  wire         st_valid;

  vxu dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .aresetn     (aresetn),
    .aclken      (aclken),
    .scan_en     (1'b0),
    .scan_in     (20'd0),
    .scan_out    (),
    .disp_valid  (disp_valid),
    .disp_ready  (disp_ready),
    .disp_uop    (disp_uop),
    .disp_scalar (64'd0),
    .cmpl_valid  (cmpl_valid),
    .cmpl_data   (),
    // The commit logic returns each completion's credit in its own cycle.
    .cmpl_credit (cmpl_valid === 1'b1),
    .ld_valid    (ld_valid),
    .ld_ready    (ld_ready),
    .ld_preg     (ld_preg),
    .ld_data     (256'd0),
    .st_valid    (st_valid),
    .st_ready    (1'b1),
    .st_data     (),
    .axi_awvalid (1'b0),
    .axi_awready (),
    .axi_awaddr  (12'd0),
    .axi_wvalid  (1'b0),
    .axi_wready  (),
    .axi_wdata   (32'd0),
    .axi_wstrb   (4'd0),
    .axi_bvalid  (),
    .axi_bready  (1'b1),
    .axi_bresp   (),
    .axi_arvalid (1'b0),
    .axi_arready (),
    .axi_araddr  (12'd0),
    .axi_rvalid  (),
    .axi_rready  (1'b1),
    .axi_rdata   (),
    .axi_rresp   ()
  );

  integer cycle;
  always @(posedge clk) cycle <= cycle + 1;

  task core_reset;
    begin
      rst_n = 1'b0;
      repeat (8) @(posedge clk);
      #0.1 rst_n = 1'b1;
      while (!(disp_ready === 1'b1 && ld_ready === 1'b1)) begin
        @(posedge clk);
        if (cycle > CYCLE_LIMIT) fail("the readys did not rise after reset");
      end
      #0.1;
    end
  endtask

  task fail(input [8*64-1:0] why);
    begin
      $display("PORT RATES FAIL: %0s", why);
      $finish;
    end
  endtask

  integer beats;
  integer low_cycles;
  integer first;
  integer last;
  integer offered;
  integer start;

  initial begin
    cycle      = 0;
    aclken     = 1'b0;
    aresetn    = 1'b0;
    rst_n      = 1'b0;
    disp_valid = 1'b0;
    disp_uop   = 128'd0;
    ld_valid   = 1'b0;
    ld_preg    = 6'd0;
    repeat (8) @(posedge clk);
    #0.1 aresetn = 1'b1;

    // ------------------------------------------------------------------------
    // Load beats into an idle unit
    // ------------------------------------------------------------------------
    core_reset;
    start      = cycle;
    beats      = 0;
    low_cycles = 0;
    ld_valid   = 1'b1;
    ld_preg    = 6'd0;
    while (beats < LOAD_BEATS) begin
      @(posedge clk);
      if (ld_ready === 1'b1) begin
        beats = beats + 1;
        last  = cycle;
      end
      else begin
        low_cycles = low_cycles + 1;
      end
      #0.1 ld_preg = beats[5:0];
      ld_valid = beats < LOAD_BEATS;
      if (cycle - start > CYCLE_LIMIT) fail("the load beats were not all taken");
    end
    $display("load: %0d beats in %0d cycles, ld_ready low in %0d of them", LOAD_BEATS,
             last - start + 1, low_cycles);

    // ------------------------------------------------------------------------
    // STOREs with st_ready high
    // ------------------------------------------------------------------------
    repeat (200) @(posedge clk);
    core_reset;
    start   = cycle;
    offered = 0;
    beats   = 0;
    first   = -1;
    fork
      begin
        while (offered < STORE_UOPS) begin
          disp_valid            = 1'b1;
          disp_uop              = 128'd0;
          disp_uop[3:0]         = OP_STORE;
          disp_uop[17:12]       = offered[5:0];
          disp_uop[79:64]       = offered[15:0];
          @(posedge clk);
          if (disp_ready === 1'b1) offered = offered + 1;
          #0.1;
        end
        disp_valid = 1'b0;
      end
      begin
        while (beats < STORE_UOPS) begin
          @(posedge clk);
          if (st_valid === 1'b1) begin
            beats = beats + 1;
            if (first < 0) first = cycle;
            last = cycle;
          end
          if (cycle - start > CYCLE_LIMIT) fail("the store beats were not all sent");
        end
      end
    join
    $display("store: %0d beats, first %0d and last %0d cycles after the first STORE offered, %0.3f beats a cycle",
             STORE_UOPS, first - start + 1, last - start + 1, STORE_UOPS * 1.0 / (last - start + 1));
    $display("PORT RATES DONE");
    $finish;
  end

endmodule
