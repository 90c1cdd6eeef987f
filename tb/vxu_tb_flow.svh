// ============================================================================
// vxu_tb_flow.svh : workload, back-pressure and random runs
// ============================================================================

  // ==========================================================================
  // Shared steps
  // ==========================================================================

  task automatic load_registers(input int first, input int count);
    for (int r = first; r < first + count; r++) begin
      void'(push_load(r, random_vector()));
    end
  endtask

  task automatic store_registers(input int first, input int count);
    for (int r = first; r < first + count; r++) begin
      void'(push_store(r));
    end
  endtask

  function automatic int push_reserved();
    return push_item(make_uop(4'(11 + random_below(5)), 2'(random_below(4)), random_below(64),
                              random_below(64), random_below(64), 1'(random_word()),
                              1'(random_word()), random_below(8), random_below(8)),
                     64'(random_word()));
  endfunction

  // Counters count from the reset, so with the unit idle they must equal
  // the events seen at the ports.
  task automatic check_counters();
    expect_register(ADDR_CMPL_COUNT, 32'(total_completed));
    expect_register(ADDR_STALL_COUNT, 32'(stall_events));
  endtask

  // ==========================================================================
  // workload: back-to-back independent adds
  // ==========================================================================

  task automatic run_workload();
    localparam int FILL   = 160;
    localparam int WINDOW = 4096;
    int     start_count;
    int     taken;

    watchdog_cycles = 7000;
    load_registers(0, 8);
    wait_quiet();

    // Destinations rotate over 56 registers, so a register is written again
    // only long after its last write has completed.
    for (int i = 0; i < FILL + WINDOW + 300; i++) begin
      void'(push_op(OP_ADD, 2'(i % 3), 8 + i % 56, i % 8, (3 * i + 1) % 8));
    end
    while (total_accepted < FILL + 8) begin
      @(negedge clk);
    end

    start_count = accepted;
    for (int i = 0; i < WINDOW; i++) begin
      if (i == WINDOW / 2) begin
        void'(queue_read(ADDR_STATUS, 0, 1'b1));
      end
      @(negedge clk);
    end
    taken = accepted - start_count;
    $display("FIGURE uops_per_cycle %0.3f", real'(taken) / real'(WINDOW));
    if (taken < WINDOW) begin
      fail($sformatf("%0d micro-ops accepted in %0d cycles of back-to-back adds", taken, WINDOW));
    end

    wait_quiet();
    store_registers(0, 8);
    store_registers(8 + (FILL + WINDOW + 300 - 56) % 56, 8);
    wait_quiet();
    if (status_checks != 1) begin
      fail("STATUS read during the workload was not checked");
    end
    check_counters();
    expect_register(ADDR_STATUS, 32'h0010_0100, 32'h001F_01FF);
  endtask

  // ==========================================================================
  // backpressure: withheld credits, store and load stalls
  // ==========================================================================

  task automatic run_backpressure();
    int        first_index;
    int        last_index;
    int        first_accept;
    longint    stores_before;
    bit [31:0] value;

    watchdog_cycles = 9000;
    load_registers(0, 8);
    wait_quiet();

    // Held micro-ops beyond the 64 registers must not write registers, so
    // the stream is stores and reserved operations after the first adds.
    credit_mode = CREDIT_NONE;
    for (int i = 0; i < 40; i++) begin
      void'(push_op(OP_ADD, 2'(i % 3), 16 + i, i % 8, (i + 3) % 8));
    end
    for (int i = 0; i < 1100; i++) begin
      if (i % 2 == 0) begin
        void'(push_store(16 + (i / 2) % 40));
      end
      else begin
        void'(push_reserved());
      end
    end
    first_index = accepted;
    while (accepted == first_index) begin
      @(negedge clk);
    end
    first_accept = int'(accept_cycle[first_index]);
    wait_cycles(1000);

    if (completed - first_index != VXU_CREDITS) begin
      fail($sformatf("%0d completions sent on %0d credits", completed - first_index, VXU_CREDITS));
    end
    if (accepted - completed != VXU_HELD) begin
      fail($sformatf("dispatch stopped with %0d micro-ops held, not %0d", accepted - completed, VXU_HELD));
    end
    last_index = first_index + VXU_HELD + VXU_CREDITS - 1;
    if (accept_cycle[last_index] - first_accept != VXU_HELD + VXU_CREDITS - 1) begin
      fail($sformatf("%0d micro-ops took %0d cycles to dispatch with no stall", VXU_HELD + VXU_CREDITS,
                     accept_cycle[last_index] - first_accept + 1));
    end
    expect_register(ADDR_STATUS, 32'h0000_0080, 32'h001F_01FF);

    // Credits resume in bursts
    credit_mode    = CREDIT_RANDOM;
    credit_percent = 40;
    wait_quiet();
    credit_mode = CREDIT_EVERY;

    // Stores back up behind st_ready
    store_mode = READY_NEVER;
    for (int i = 0; i < 30; i++) begin
      void'(push_store(16 + i));
      void'(push_op(OP_SUB, 2'(i % 3), 56 + i % 8, i % 8, (i + 5) % 8));
    end
    stores_before = total_stores;
    wait_cycles(300);
    if (st_valid !== 1'b1 || total_stores != stores_before) begin
      fail("stores not held while st_ready is low");
    end
    store_mode    = READY_RANDOM;
    store_percent = 30;
    wait_quiet();
    store_mode = READY_ALWAYS;

    // Load beats in a burst while multiplies keep the lanes busy
    load_enable = 1'b0;
    for (int i = 0; i < 16; i++) begin
      void'(push_op(OP_MUL, 2'd2, 40 + i, i % 8, (i + 1) % 8));
      void'(push_load(16 + i, random_vector()));
    end
    for (int i = 0; i < 16; i++) begin
      void'(push_op(OP_ADD, 2'(i % 3), 56 + i % 8, 16 + i, (i + 2) % 8));
    end
    wait_cycles(24);
    load_enable = 1'b1;
    wait_quiet();
    store_registers(16, 16);
    store_registers(40, 24);
    wait_quiet();

    // Multiplies selected every cycle hold the write slot that load writes
    // need, so the beats below can fill the load buffers.
    for (int i = 0; i < 40; i++) begin
      void'(push_op(OP_MUL, 2'(i % 2), 16 + i, i % 8, (i + 3) % 8));
    end
    for (int i = 0; i < 16; i++) begin
      void'(push_load((i < 8) ? 8 + i : 48 + i, random_vector()));
    end
    wait_quiet();
    store_registers(8, 8);
    store_registers(16, 48);
    wait_quiet();
    $display("backpressure: %0d cycles with ld_valid high and ld_ready low", load_stalls);

    // AXI4-Lite responses held back by bready and rready
    axi_write(ADDR_SCRATCH, 32'hC0DE_F00D, 4'hF, OKAY, ORDER_TOGETHER, 0, 3);
    axi_read(ADDR_SCRATCH, value, OKAY, 4);
    if (value !== 32'hC0DE_F00D) begin
      fail($sformatf("SCRATCH reads %h after a stalled write", value));
    end
    check_counters();
  endtask

  // ==========================================================================
  // random: renamed mix of every micro-op
  // ==========================================================================

  // Destinations are taken least recently used first, so that a register
  // is rarely written while its old value is still being read.
  int  register_order [$];
  int  written        [$];
  int  mask_order     [$];

  function automatic int next_destination();
    int r;
    r = register_order.pop_front();
    register_order.push_back(r);
    return r;
  endfunction

  function automatic int random_source(input int avoid);
    int r;
    do begin
      r = written[written.size() - 1 - random_below(written.size() < 24 ? written.size() : 24)];
    end while (r == avoid && written.size() > 1);
    return r;
  endfunction

  function automatic void note_written(input int r);
    foreach (written[i]) begin
      if (written[i] == r) begin
        written.delete(i);
        break;
      end
    end
    written.push_back(r);
  endfunction

  task automatic push_random_item();
    int     kind;
    int     vd;
    int     vs1;
    int     vs2;
    int     vo;
    int     md;
    int     gap;
    bit [1:0] width;
    bit     masked;
    kind   = random_below(100);
    width  = 2'(random_below(4));
    masked = chance(35);
    gap    = chance(80) ? 0 : random_below(4);

    if (kind < 12) begin
      vd = next_destination();
      void'(push_load(vd, random_vector(), gap, random_below(3), random_below(6)));
      note_written(vd);
    end
    else if (kind < 24) begin
      void'(push_store(random_source(-1)));
    end
    else if (kind < 36) begin
      md = mask_order.pop_front();
      mask_order.push_back(md);
      void'(push_compare(4'(OP_CMPEQ + random_below(3)), width, md, random_source(-1),
                         random_source(-1), gap));
    end
    else if (kind < 39) begin
      void'(push_reserved());
    end
    else begin
      vd  = next_destination();
      vs1 = random_source(vd);
      vs2 = random_source(vd);
      vo = masked ? random_source(vd) : random_below(64);
      if (chance(20)) begin
        void'(push_item(make_uop(kind < 58 ? OP_MUL : 4'(random_below(5)), width, vd, vs1,
                                 random_below(64), 1'b1, masked, random_below(8), 0, vo),
                        {random_word(), random_word()}, gap));
      end
      else begin
        void'(push_item(make_uop(kind < 58 ? OP_MUL : 4'(random_below(5)), width, vd, vs1, vs2,
                                 1'b0, masked, random_below(8), 0, vo),
                        {random_word(), random_word()}, gap));
      end
      note_written(vd);
    end
  endtask

  // Register accesses with random orders and stalls beside the micro-ops
  bit background_axi;
  bit background_done;

  task automatic run_background_axi();
    bit [31:0] scratch;
    bit [31:0] data;
    bit [31:0] strobe_mask;
    bit [3:0]  strobes;
    axi_read(ADDR_SCRATCH, scratch);
    while (background_axi) begin
      case (random_below(3))
        0: begin
          data    = random_word();
          strobes = 4'(random_word());
          axi_write(ADDR_SCRATCH, data, strobes, OKAY, random_below(3), random_below(3),
                    random_below(4));
          for (int b = 0; b < 4; b++) begin
            strobe_mask[8*b +: 8] = {8{strobes[b]}};
          end
          scratch = (scratch & ~strobe_mask) | (data & strobe_mask);
        end
        1: expect_register(ADDR_SCRATCH, scratch, 32'hFFFF_FFFF, OKAY, random_below(4));
        default: void'(queue_read(ADDR_STATUS, random_below(3), 1'b1));
      endcase
    end
    background_done = 1'b1;
  endtask

  task automatic run_random();
    localparam int LENGTH = 2400;

    watchdog_cycles = 12000;
    register_order.delete();
    written.delete();
    mask_order.delete();
    for (int r = 0; r < 64; r++) begin
      register_order.push_back((r * 37) % 64);
    end
    for (int m = 0; m < 8; m++) begin
      mask_order.push_back(m);
    end

    for (int i = 0; i < 64; i++) begin
      void'(push_load(next_destination(), random_vector()));
      note_written(register_order[$]);
    end
    credit_mode    = CREDIT_RANDOM;
    credit_percent = 70;
    store_mode     = READY_RANDOM;
    store_percent  = 70;
    background_axi  = 1'b1;
    background_done = 1'b0;
    fork
      run_background_axi();
    join_none

    for (int i = 0; i < LENGTH; i++) begin
      push_random_item();
      if (program_items.size() > 64) begin
        while (program_items.size() > 16) begin
          @(negedge clk);
        end
      end
    end
    wait_quiet(6000);
    background_axi = 1'b0;
    while (!background_done) begin
      @(negedge clk);
    end
    wait_cycles(8);

    credit_mode = CREDIT_EVERY;
    store_mode  = READY_ALWAYS;
    for (int r = 0; r < 64; r++) begin
      void'(push_store(r));
    end
    wait_quiet();
    $display("random: %0d micro-ops, %0d stores, %0d beats", total_accepted, total_stores, total_beats);
    check_counters();
  endtask
