// ============================================================================
// vxu_tb.sv : self-checking testbench of the unit
// ============================================================================

`timescale 1ns/1ps

module vxu_tb;

  import vxu_model_pkg::*;

  // ==========================================================================
  // Unit ports
  // ==========================================================================

  logic          clk;
  logic          rst_n;
  logic          aresetn;
  logic          aclken;
  logic          scan_en;
  logic [19:0]   scan_in;
  wire  [19:0]   scan_out;
  logic          disp_valid;
  wire           disp_ready;
  logic [127:0]  disp_uop;
  logic [63:0]   disp_scalar;
  wire           cmpl_valid;
  wire  [15:0]   cmpl_data;
  logic          cmpl_credit;
  logic          ld_valid;
  wire           ld_ready;
  logic [5:0]    ld_preg;
  logic [255:0]  ld_data;
  wire           st_valid;
  logic          st_ready;
  wire  [255:0]  st_data;
  logic          axi_awvalid;
  wire           axi_awready;
  logic [11:0]   axi_awaddr;
  logic          axi_wvalid;
  wire           axi_wready;
  logic [31:0]   axi_wdata;
  logic [3:0]    axi_wstrb;
  wire           axi_bvalid;
  logic          axi_bready;
  wire  [1:0]    axi_bresp;
  logic          axi_arvalid;
  wire           axi_arready;
  logic [11:0]   axi_araddr;
  wire           axi_rvalid;
  logic          axi_rready;
  wire  [31:0]   axi_rdata;
  wire  [1:0]    axi_rresp;

  vxu dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .aresetn     (aresetn),
    .aclken      (aclken),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .disp_valid  (disp_valid),
    .disp_ready  (disp_ready),
    .disp_uop    (disp_uop),
    .disp_scalar (disp_scalar),
    .cmpl_valid  (cmpl_valid),
    .cmpl_data   (cmpl_data),
    .cmpl_credit (cmpl_credit),
    .ld_valid    (ld_valid),
    .ld_ready    (ld_ready),
    .ld_preg     (ld_preg),
    .ld_data     (ld_data),
    .st_valid    (st_valid),
    .st_ready    (st_ready),
    .st_data     (st_data),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp)
  );

  // ==========================================================================
  // Run state
  // ==========================================================================

  real     period_ns;
  string   test_name;
  int      seed;
  longint  cycle;
  longint  watchdog_cycles;
  longint  hang_cycles;
  bit      judge;
  bit      finished;
  bit      verbose;

  // Stops the run at the first fault, so a mutant ends its run early
  task automatic fail(input string message);
    if (!finished) begin
      finished = 1'b1;
      $display("ERROR cycle %0d (%0t): %s", cycle, $realtime, message);
      $display("BENCH FAIL %s", test_name);
      $finish;
    end
  endtask

  task automatic pass();
    if (!finished) begin
      finished = 1'b1;
      $display("cycles %0d", cycle);
      $display("BENCH PASS");
      $finish;
    end
  endtask

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  // A private generator keeps every run the same in each simulator, whatever
  // a gate-level start does to $urandom.
  bit [31:0] random_state;

  function automatic bit [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return (limit <= 1) ? 0 : int'(random_word() % limit);
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  function automatic bit [255:0] random_vector();
    bit [255:0] value;
    for (int i = 0; i < 8; i++) begin
      value[32*i +: 32] = random_word();
    end
    return value;
  endfunction

  `include "vxu_tb_program.svh"
  `include "vxu_tb_ports.svh"
  `include "vxu_tb_axi.svh"
  `include "vxu_tb_flow.svh"
  `include "vxu_tb_timing.svh"
  `include "vxu_tb_reset.svh"
  `include "vxu_tb_registers.svh"
  `include "vxu_tb_queues.svh"

  // ==========================================================================
  // Clock and aclken
  // ==========================================================================

  task automatic run_clock();
    real high_ns;
    real low_ns;
    high_ns = period_ns / 2.0;
    low_ns  = period_ns - high_ns;
    forever begin
      #(low_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  endtask

  // aclken is driven by the testbench itself, so this only guards the
  // pattern that the generated AXI clock assumes.
  logic aclken_last;

  always @(posedge clk) begin
    if (judge && aclken === aclken_last) begin
      fail("aclken does not alternate");
    end
    aclken_last = aclken;
    aclken <= ~aclken;
  end

  // ==========================================================================
  // Port monitors and drivers
  // ==========================================================================

  // aclken as sampled here is its value in the cycle that this edge ends,
  // so it marks the edges of the AXI4-Lite clock.
  always @(posedge clk) begin
    cycle++;
    core_edge();
    if (aclken === 1'b1) begin
      axi_edge();
    end
    drive_core();
    if (aclken === 1'b1) begin
      drive_axi();
    end
  end

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  always @(negedge clk) begin
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run still going after %0d cycles", watchdog_cycles));
    end
    if (judge && hang_cycles > 3000) begin
      fail("hang: work outstanding and no transfer for 3000 cycles");
    end
  end

  // ==========================================================================
  // Run selection
  // ==========================================================================

  initial begin
    period_ns = 1.111;
    void'($value$plusargs("period_ns=%f", period_ns));
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h0101_0101);
    if (random_state == 0) begin
      random_state = 32'h1;
    end

    cycle           = 0;
    watchdog_cycles = 200000;
    hang_cycles     = 0;
    judge           = 1'b0;
    finished        = 1'b0;
    aclken_last     = 1'b1;

    clk     = 1'b0;
    rst_n   = 1'b1;
    aresetn = 1'b1;
    aclken  = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    init_program();
    init_ports();
    init_axi();

    fork
      run_clock();
    join_none

    start_unit();

    case (test_name)
      "workload":         run_workload();
      "mask_bound":       run_mask_bound();
      "reset_core":       run_reset_core();
      "reset_axi":        run_reset_axi();
      "backpressure":     run_backpressure();
      "dr1_load_bypass":  run_dr1_load_bypass();
      "dr2_wakeup":       run_dr2_wakeup();
      "dr3_bypass":       run_dr3_bypass();
      "axi":              run_axi();
      "queue_fill":       run_queue_fill();
      "random":           run_random();
      default:            fail($sformatf("unknown run %s", test_name));
    endcase

    pass();
  end

endmodule
