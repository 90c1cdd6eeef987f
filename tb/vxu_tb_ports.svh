// ============================================================================
// vxu_tb_ports.svh : core port drivers, monitors and reset windows
// ============================================================================

  // ==========================================================================
  // Port settings
  // ==========================================================================

  localparam int CREDIT_EVERY  = 0;
  localparam int CREDIT_NONE   = 1;
  localparam int CREDIT_RANDOM = 2;

  localparam int READY_ALWAYS = 0;
  localparam int READY_NEVER  = 1;
  localparam int READY_RANDOM = 2;

  localparam int REOPEN_LIMIT = 8;
  localparam int VXU_CREDITS  = 16;
  localparam int VXU_HELD     = 128;

  // Runs change these only at falling edges of clk
  bit      dispatch_enable;
  bit      load_enable;
  int      credit_mode;
  int      credit_percent;
  int      store_mode;
  int      store_percent;

  // ==========================================================================
  // Epoch state
  // ==========================================================================

  int          accepted;
  int          completed;
  int          credits;
  int          owed;
  longint      last_accept_cycle;
  longint      last_beat_cycle;
  longint      accept_cycle [$];
  longint      done_cycle   [$];
  longint      beat_cycle   [int];
  bit [15:0]   expected_tags   [$];
  bit          expected_loads  [$];
  bit [255:0]  expected_stores [$];
  bit [255:0]  expected_known  [$];
  item_t       offered_item;
  beat_t       offered_beat;
  bit          reoffer;

  // Totals over the run
  longint      total_accepted;
  longint      total_completed;
  longint      total_stores;
  longint      total_beats;
  longint      stall_events;
  longint      load_stalls;

  // Totals after each edge, for the counters
  longint      completed_ring [16];
  longint      stall_ring     [16];

  // Epoch counts after each edge, for STATUS
  int          returned;
  int          accepted_history  [8];
  int          completed_history [8];
  int          returned_history  [8];

  // Store beat held by the unit
  bit          store_waiting;
  bit [255:0]  store_waiting_data;

  // ==========================================================================
  // Core reset window
  // ==========================================================================

  bit          core_fall_pending;
  bit          core_window;
  longint      core_release_cycle;
  longint      core_reopen_cycle;
  int          core_reopen_edges;
  int          core_reopen_worst;
  int          core_resets_seen;

  always @(negedge rst_n) begin
    core_fall_pending = 1'b1;
  end

  always @(posedge rst_n) begin
    core_release_cycle = cycle;
  end

  // ==========================================================================
  // Ready and valid outputs between edges
  // ==========================================================================

  // Every ready and valid output must come from a flop, so it may change
  // only at a rising edge of clk. It is sampled 1 ps after each edge and
  // again just before the next.
  logic [8:0]  handshake_after_edge;
  bit          handshake_snapshot;

  function automatic logic [8:0] handshake_outputs();
    return {disp_ready, ld_ready, st_valid, cmpl_valid,
            axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid};
  endfunction

  always @(posedge clk) begin
    #0.001;
    handshake_after_edge = handshake_outputs();
    handshake_snapshot   = judge;
  end

  // ==========================================================================
  // Set-up
  // ==========================================================================

  function automatic void clear_epoch();
    accepted          = 0;
    completed         = 0;
    credits           = VXU_CREDITS;
    owed              = 0;
    returned          = 0;
    last_accept_cycle = cycle;
    last_beat_cycle   = cycle;
    accept_cycle.delete();
    done_cycle.delete();
    beat_cycle.delete();
    expected_tags.delete();
    expected_loads.delete();
    expected_stores.delete();
    expected_known.delete();
    store_waiting     = 1'b0;
    reset_core();
  endfunction

  function automatic void init_ports();
    dispatch_enable    = 1'b1;
    load_enable        = 1'b1;
    credit_mode        = CREDIT_EVERY;
    credit_percent     = 100;
    store_mode         = READY_ALWAYS;
    store_percent      = 100;
    reoffer            = 1'b0;
    total_accepted     = 0;
    total_completed    = 0;
    total_stores       = 0;
    total_beats        = 0;
    stall_events       = 0;
    load_stalls        = 0;
    core_fall_pending  = 1'b0;
    core_window        = 1'b0;
    core_release_cycle = 0;
    core_reopen_cycle  = 0;
    core_reopen_edges  = 0;
    core_reopen_worst  = 0;
    core_resets_seen   = 0;
    handshake_snapshot = 1'b0;
    handshake_after_edge = '0;
    for (int i = 0; i < 16; i++) begin
      completed_ring[i] = 0;
      stall_ring[i]     = 0;
    end
    for (int i = 0; i < 8; i++) begin
      accepted_history[i]  = 0;
      completed_history[i] = 0;
      returned_history[i]  = 0;
    end
    clear_epoch();

    disp_valid  = 1'b0;
    disp_uop    = '0;
    disp_scalar = '0;
    cmpl_credit = 1'b0;
    ld_valid    = 1'b0;
    ld_preg     = '0;
    ld_data     = '0;
    st_ready    = 1'b0;
  endfunction

  // Both resets fall just after time 0, so that the fall is an event in
  // every simulator, and are released mid-cycle.
  task automatic start_unit();
    #0.2;
    rst_n   = 1'b0;
    aresetn = 1'b0;
    repeat (12) @(negedge clk);
    rst_n   = 1'b1;
    aresetn = 1'b1;
    while (core_window || core_fall_pending) begin
      @(negedge clk);
    end
    judge = 1'b1;
  endtask

  // ==========================================================================
  // Core ports at each rising edge
  // ==========================================================================

  function automatic bit unit_quiet();
    return program_items.size() == 0 && beat_items.size() == 0 && !disp_valid && !ld_valid &&
           accepted == completed && expected_stores.size() == 0;
  endfunction

  task automatic check_core_window();
    if (disp_ready === 1'b1 || ld_ready === 1'b1) begin
      if (rst_n !== 1'b1) begin
        fail("core ports reopen while rst_n is low");
      end
      if (disp_ready !== 1'b1 || ld_ready !== 1'b1) begin
        fail($sformatf("disp_ready (%b) and ld_ready (%b) reopen on different edges",
                       disp_ready, ld_ready));
      end
      core_reopen_cycle = cycle;
      core_reopen_edges = int'(cycle - core_release_cycle);
      if (core_reopen_edges > core_reopen_worst) begin
        core_reopen_worst = core_reopen_edges;
      end
      if (core_reopen_edges > REOPEN_LIMIT) begin
        fail($sformatf("core ports reopen %0d edges after rst_n rises (limit %0d)",
                       core_reopen_edges, REOPEN_LIMIT));
      end
      core_window = 1'b0;
    end
    else if (disp_ready !== 1'b0 || ld_ready !== 1'b0) begin
      fail("disp_ready or ld_ready unknown inside the core reset window");
    end
    if (st_valid !== 1'b0 || cmpl_valid !== 1'b0) begin
      fail($sformatf("st_valid (%b) or cmpl_valid (%b) high inside the core reset window",
                     st_valid, cmpl_valid));
    end
    if (core_window && rst_n === 1'b1 && cycle - core_release_cycle > 64) begin
      fail("core ports stay closed after rst_n rises");
    end
  endtask

  task automatic take_completion();
    if (expected_tags.size() == 0) begin
      fail($sformatf("completion %h with no micro-op outstanding", cmpl_data));
    end
    if (credits <= 0) begin
      fail("completion sent without a completion credit");
    end
    if (cmpl_data !== expected_tags[0]) begin
      fail($sformatf("completion %0d: tag %h, expected %h", completed, cmpl_data, expected_tags[0]));
    end
    if (expected_loads[0] && !(beat_cycle.exists(completed) && beat_cycle[completed] < cycle)) begin
      fail($sformatf("LOAD %0d completes before its beat is taken", completed));
    end
    if (verbose) begin
      $display("%0d: complete %0d tag %h", cycle, completed, cmpl_data);
    end
    void'(expected_tags.pop_front());
    void'(expected_loads.pop_front());
    done_cycle.push_back(cycle);
    completed++;
    total_completed++;
    credits--;
    owed++;
  endtask

  task automatic take_store();
    bit [255:0] difference;
    if (expected_stores.size() == 0) begin
      fail("st_valid with no STORE accepted");
    end
    if (store_waiting && ((st_data ^ store_waiting_data) & expected_known[0]) !== '0) begin
      fail($sformatf("st_data changed from %h to %h while st_valid waited for st_ready",
                     store_waiting_data, st_data));
    end
    if (st_ready) begin
      if (verbose) begin
        $display("%0d: store %0d: %h", cycle, total_stores, st_data);
      end
      difference = (st_data ^ expected_stores[0]) & expected_known[0];
      if (difference !== '0) begin
        fail($sformatf("store %0d: data %h, expected %h (known %h)", total_stores, st_data,
                       expected_stores[0], expected_known[0]));
      end
      void'(expected_stores.pop_front());
      void'(expected_known.pop_front());
      total_stores++;
      store_waiting = 1'b0;
    end
    else begin
      store_waiting      = 1'b1;
      store_waiting_data = st_data;
    end
  endtask

  task automatic take_dispatch();
    uop_fields_t fields;
    bit [255:0]  store_value;
    bit [255:0]  store_known;
    if (offered_item.index != accepted) begin
      fail($sformatf("testbench: item %0d offered as number %0d", offered_item.index, accepted));
    end
    fields = decode(offered_item.uop);
    if (verbose) begin
      $display("%0d: accept %0d op %0d width %0d vd %0d vs1 %0d vs2 %0d scalar %0d/%h masked %0d vm %0d md %0d tag %h",
               cycle, accepted, fields.op, fields.width, fields.vd, fields.vs1, fields.vs2,
               fields.use_scalar, offered_item.scalar[31:0], fields.masked, fields.vm, fields.md,
               fields.tag);
    end
    execute(offered_item.uop, offered_item.scalar, offered_item.load_data, store_value, store_known);
    if (verbose && writes_vd(fields.op)) begin
      $display("%0d: model r%0d = %h known %h", cycle, fields.vd, vreg[fields.vd], vreg_known[fields.vd]);
    end
    if (verbose && is_compare(fields.op)) begin
      $display("%0d: model m%0d = %h known %h", cycle, fields.md, mreg[fields.md], mreg_known[fields.md]);
    end
    expected_tags.push_back(fields.tag);
    expected_loads.push_back(fields.op == OP_LOAD);
    if (fields.op == OP_STORE) begin
      expected_stores.push_back(store_value);
      expected_known.push_back(store_known);
    end
    accept_cycle.push_back(cycle);
    accepted++;
    total_accepted++;
    last_accept_cycle = cycle;
  endtask

  task automatic core_edge();
    bit busy;
    busy = !unit_quiet();

    if (judge && $isunknown({disp_ready, ld_ready, st_valid, cmpl_valid})) begin
      fail("unknown ready or valid output on the core ports");
    end
    if (handshake_snapshot && judge && handshake_outputs() !== handshake_after_edge) begin
      fail($sformatf("ready or valid output changed between clock edges (%b, then %b)",
                     handshake_after_edge, handshake_outputs()));
    end

    if (core_window) begin
      check_core_window();
    end

    // Outputs are judged only once the first reset has acted, because the
    // unit's flops power up at random
    if (judge && !core_window) begin
      if (cmpl_valid === 1'b1) begin
        take_completion();
        busy = 1'b0;
      end
      if (st_valid === 1'b1) begin
        take_store();
        if (st_ready) begin
          busy = 1'b0;
        end
      end
      else if (store_waiting) begin
        fail("st_valid fell before st_ready took the store");
      end
      if (ld_valid && ld_ready === 1'b1) begin
        if (verbose) begin
          $display("%0d: beat for %0d into %0d: %h", cycle, offered_beat.index, offered_beat.preg,
                   offered_beat.data);
        end
        beat_cycle[offered_beat.index] = cycle;
        last_beat_cycle = cycle;
        total_beats++;
        busy = 1'b0;
      end
      if (disp_valid && disp_ready === 1'b0) begin
        stall_events++;
      end
      if (ld_valid && ld_ready === 1'b0) begin
        load_stalls++;
      end
      if (disp_valid && disp_ready === 1'b1) begin
        take_dispatch();
        busy = 1'b0;
      end
      if (accepted - completed > VXU_HELD) begin
        fail($sformatf("%0d micro-ops held, more than %0d", accepted - completed, VXU_HELD));
      end
      if (cmpl_credit) begin
        credits++;
        returned++;
      end
    end

    hang_cycles = busy ? hang_cycles + 1 : 0;
    completed_ring[cycle % 16]   = total_completed;
    stall_ring[cycle % 16]       = stall_events;
    accepted_history[cycle % 8]  = accepted;
    completed_history[cycle % 8] = completed;
    returned_history[cycle % 8]  = returned;

    // The transfers of the first edge after the fall still count, and the
    // reset discards them with everything else held.
    if (core_fall_pending) begin
      core_fall_pending = 1'b0;
      core_window       = 1'b1;
      core_resets_seen++;
      clear_epoch();
      program_items = next_items;
      beat_items    = next_beats;
      next_items.delete();
      next_beats.delete();
      if (!to_next) begin
        clear_program_tables();
      end
      to_next = 1'b0;
      reoffer = 1'b1;
    end
  endtask

  // ==========================================================================
  // Core inputs after each rising edge
  // ==========================================================================

  function automatic bit item_ready_to_offer();
    item_t head;
    if (!dispatch_enable || program_items.size() == 0) begin
      return 1'b0;
    end
    head = program_items[0];
    if (completed < head.wait_done) begin
      return 1'b0;
    end
    if (head.after_beat) begin
      return beat_cycle.exists(head.index) && cycle - beat_cycle[head.index] >= head.gap;
    end
    return cycle - last_accept_cycle >= head.gap;
  endfunction

  function automatic bit beat_ready_to_offer();
    beat_t head;
    if (!load_enable || beat_items.size() == 0) begin
      return 1'b0;
    end
    head = beat_items[0];
    if (completed < head.wait_done) begin
      return 1'b0;
    end
    if (head.after_uop) begin
      return accepted > head.index && cycle - accept_cycle[head.index] >= head.gap;
    end
    return cycle - last_beat_cycle >= head.gap;
  endfunction

  task automatic drive_core();
    bit give_credit;

    // Dispatch
    if (reoffer || !(disp_valid && disp_ready !== 1'b1)) begin
      if (item_ready_to_offer()) begin
        offered_item = program_items.pop_front();
        disp_valid  <= 1'b1;
        disp_uop    <= offered_item.uop;
        disp_scalar <= offered_item.scalar;
      end
      else begin
        disp_valid  <= 1'b0;
        disp_uop    <= {random_word(), random_word(), random_word(), random_word()};
        disp_scalar <= {random_word(), random_word()};
      end
    end

    // Load beats
    if (reoffer || !(ld_valid && ld_ready !== 1'b1)) begin
      if (beat_ready_to_offer()) begin
        offered_beat = beat_items.pop_front();
        ld_valid <= 1'b1;
        ld_preg  <= offered_beat.preg;
        ld_data  <= offered_beat.data;
      end
      else begin
        ld_valid <= 1'b0;
        ld_preg  <= 6'(random_word());
        ld_data  <= random_vector();
      end
    end
    reoffer = 1'b0;

    // Store ready
    case (store_mode)
      READY_ALWAYS: st_ready <= 1'b1;
      READY_NEVER:  st_ready <= 1'b0;
      default:      st_ready <= chance(store_percent);
    endcase

    // Completion credits, never more than completions taken
    case (credit_mode)
      CREDIT_EVERY: give_credit = owed > 0;
      CREDIT_NONE:  give_credit = 1'b0;
      default:      give_credit = owed > 0 && chance(credit_percent);
    endcase
    if (give_credit) begin
      owed--;
    end
    cmpl_credit <= give_credit;
  endtask

  // ==========================================================================
  // Shared run tasks
  // ==========================================================================

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_quiet(input int limit = 4000);
    int waited;
    waited = 0;
    while (!unit_quiet() && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (!unit_quiet()) begin
      fail($sformatf("unit not idle after %0d cycles (%0d accepted, %0d completed, %0d stores due)",
                     limit, accepted, completed, expected_stores.size()));
    end
    repeat (4) @(negedge clk);
  endtask
