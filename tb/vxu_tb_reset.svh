// ============================================================================
// vxu_tb_reset.svh : core and AXI4-Lite resets in mid-traffic
// ============================================================================

  // ==========================================================================
  // Traffic and reset timing
  // ==========================================================================

  // Sources r0 to r7 are loaded first in every epoch, because a core reset
  // leaves the register file unknown. Loads, adds, multiplies and stores
  // then keep every port busy.
  task automatic push_traffic(input int count);
    load_registers(0, 8);
    void'(push_store(0));
    void'(push_op(OP_ADD, 2'd1, 8, 0, 1));
    void'(push_store(8));
    for (int i = 0; i < count; i++) begin
      case (i % 4)
        0:       void'(push_load(16 + (i / 4) % 16, random_vector()));
        1:       void'(push_op(OP_ADD, 2'(i % 3), 32 + (i / 4) % 16, i % 8, 16 + (i / 4) % 16));
        2:       void'(push_op(OP_MUL, 2'(i % 3), 48 + (i / 4) % 16, (i + 3) % 8, 32 + (i / 4) % 16));
        default: void'(push_store(48 + (i / 4) % 16));
      endcase
    end
  endtask

  function automatic bit core_ports_busy();
    return disp_valid && disp_ready && ld_valid && ld_ready && st_valid && st_ready &&
           cmpl_valid && cmpl_credit;
  endfunction

  // The pin falls at a fraction of a cycle and rises after length_ns. With
  // busy set, the cycle is one in which every core valid and ready is high.
  // Beats and stores are then held back for a few cycles first, so that
  // both are waiting when they are let go.
  task automatic pulse_reset(input bit core, input real fraction, input real length_ns,
                             input bit busy = 1'b0);
    int tries;
    tries = 0;
    forever begin
      if (busy && tries % 8 == 0) begin
        load_enable = 1'b0;
        store_mode  = READY_NEVER;
        wait_cycles(10);
        load_enable = 1'b1;
        store_mode  = READY_ALWAYS;
      end
      @(posedge clk);
      #0.001;
      if (!busy || core_ports_busy()) begin
        break;
      end
      if (verbose) begin
        $display("%0d: ports not all busy: dispatch %b/%b load %b/%b store %b/%b completion %b/%b",
                 cycle, disp_valid, disp_ready, ld_valid, ld_ready, st_valid, st_ready, cmpl_valid,
                 cmpl_credit);
      end
      if (++tries == 64) begin
        fail("no cycle with every core valid and ready high before the reset");
      end
    end
    #(fraction * period_ns - 0.001);
    if (core) begin
      rst_n = 1'b0;
    end
    else begin
      aresetn = 1'b0;
    end
    #(length_ns);
    if (core) begin
      rst_n = 1'b1;
    end
    else begin
      aresetn = 1'b1;
    end
  endtask

  // ==========================================================================
  // reset_core: rst_n alone in mid-traffic
  // ==========================================================================

  bit axi_during_reset;
  bit axi_inside_reset;

  task automatic access_during_core_reset(input bit [31:0] value);
    @(negedge rst_n);
    axi_write(ADDR_SCRATCH, value);
    expect_register(ADDR_SCRATCH, value);
    expect_register(ADDR_ID, ID_VALUE);
    axi_inside_reset = core_window || core_fall_pending;
    axi_during_reset = 1'b1;
  endtask

  task automatic run_reset_core();
    real       fractions [6] = '{0.1, 0.4, 0.55, 0.9, 0.25, 0.7};
    real       lengths   [6] = '{3.0, 0.0, 7.0, 1.5, 30.0, 0.0};
    real       length_ns;

    watchdog_cycles = 9000;
    push_traffic(160);

    for (int round = 0; round < 6; round++) begin
      while (accepted < 40) begin
        @(negedge clk);
      end

      // The next epoch starts with a LOAD and its beat, both offered from
      // the first edge of the reset and held until the ports reopen.
      begin_next_epoch();
      push_traffic(160);

      // Accesses of the AXI4-Lite domain run through the core reset
      axi_during_reset = 1'b0;
      fork
        access_during_core_reset(32'hA5A5_0000 + 32'(round));
      join_none
      length_ns = (lengths[round] == 0.0) ? 0.4 : lengths[round] * period_ns;
      pulse_reset(1'b1, fractions[round], length_ns, 1'b1);
      while (!axi_during_reset) begin
        @(negedge clk);
      end
      if (round == 4 && !axi_inside_reset) begin
        fail("AXI4-Lite accesses did not complete inside a long core reset");
      end

      while (core_window || core_fall_pending) begin
        @(negedge clk);
      end
      $display("core reset at %0.2f of a cycle for %0.3f ns: ports reopen %0d edges after rst_n rises",
               fractions[round], length_ns, core_reopen_edges);
      wait_cycles(2);
      if (accepted == 0 || accept_cycle[0] != core_reopen_cycle) begin
        fail("the micro-op held through the core reset was not taken when the ports reopened");
      end
      if (!beat_cycle.exists(0) || beat_cycle[0] != core_reopen_cycle) begin
        fail("the beat held through the core reset was not taken when the ports reopened");
      end
    end

    wait_quiet();
    store_registers(0, 64);
    wait_quiet();
    $display("core reset: ports reopen at most %0d edges after rst_n rises", core_reopen_worst);
    if (core_resets_seen != 7) begin
      fail($sformatf("%0d core resets seen, expected 7", core_resets_seen));
    end
    check_counters();
  endtask

  // ==========================================================================
  // reset_axi: aresetn alone while micro-ops flow
  // ==========================================================================

  task automatic run_reset_axi();
    real       fractions [6] = '{0.1, 0.4, 0.55, 0.9, 0.3, 0.75};
    real       lengths   [6] = '{0.0, 2.0, 5.0, 0.0, 9.0, 1.5};
    real       length_ns;
    int        write_number;
    longint    completed_at_fall;
    bit [1:0]  resp;
    bit [31:0] data;

    watchdog_cycles = 9000;
    load_registers(0, 8);
    wait_quiet();
    credit_mode    = CREDIT_RANDOM;
    credit_percent = 80;
    for (int i = 0; i < 2000; i++) begin
      case (i % 4)
        0:       void'(push_load(16 + (i / 4) % 16, random_vector()));
        1:       void'(push_op(OP_ADD, 2'(i % 3), 32 + (i / 4) % 16, i % 8, 16 + (i / 4) % 16));
        2:       void'(push_op(OP_MUL, 2'(i % 3), 48 + (i / 4) % 16, (i + 3) % 8, 32 + (i / 4) % 16));
        default: void'(push_store(48 + (i / 4) % 16));
      endcase
    end

    for (int round = 0; round < 6; round++) begin
      axi_write(ADDR_SCRATCH, 32'h5A5A_0000 + 32'(round));
      axi_write(ADDR_CTRL, 32'h0);
      axi_write(ADDR_CMPL_COUNT, 32'h0001_0000);
      axi_write(ADDR_STALL_COUNT, 32'h0002_0000);
      expect_register(ADDR_SCRATCH, 32'h5A5A_0000 + 32'(round));

      // Reads of ID back to back, so that arvalid is high at the fall
      stream_read      = 1'b1;
      axi_hold_through = 1'b1;
      wait_cycles(6 + round);
      completed_at_fall = total_completed;
      length_ns = (lengths[round] == 0.0) ? 0.4 : lengths[round] * period_ns;
      pulse_reset(1'b0, fractions[round], length_ns);

      // Odd rounds also hold a write through the reset
      write_number = -1;
      if (round % 2 == 1) begin
        write_number = queue_write(ADDR_SCRATCH, 32'h0BAD_0000 + 32'(round), 4'hF,
                                   round % 3);
      end
      while (axi_window || axi_fall_pending) begin
        @(negedge clk);
      end
      $display("AXI4-Lite reset at %0.2f of a cycle for %0.3f ns: ports reopen %0d AXI edges after aresetn rises",
               fractions[round], length_ns, axi_reopen_edges);
      wait_cycles(8);
      if (!read_at_reopen || (write_number >= 0 && !write_at_reopen)) begin
        fail("an access held through the AXI4-Lite reset was not taken when the ports reopened");
      end
      stream_read      = 1'b0;
      axi_hold_through = 1'b0;
      if (write_number >= 0) begin
        wait_write(write_number, resp);
        if (resp !== OKAY) begin
          fail("write held through the AXI4-Lite reset got an error response");
        end
        expect_register(ADDR_SCRATCH, 32'h0BAD_0000 + 32'(round));
      end
      else begin
        expect_register(ADDR_SCRATCH, 32'h0);
      end

      // Reset values, with the counters enabled again and counting from zero
      expect_register(ADDR_ID, ID_VALUE);
      expect_register(ADDR_CTRL, 32'h1);
      axi_read(ADDR_CMPL_COUNT, data);
      if (data > total_completed - completed_at_fall) begin
        fail($sformatf("CMPL_COUNT reads %h after an AXI4-Lite reset, %0d completions since", data,
                       total_completed - completed_at_fall));
      end
      axi_read(ADDR_STALL_COUNT, data);
      if (data >= 32'h0002_0000) begin
        fail($sformatf("STALL_COUNT reads %h after an AXI4-Lite reset", data));
      end
    end

    credit_mode = CREDIT_EVERY;
    wait_quiet();
    store_registers(0, 64);
    wait_quiet();
    $display("AXI4-Lite reset: ports reopen at most %0d AXI edges after aresetn rises", axi_reopen_worst);
    $display("reset_axi: %0d micro-ops completed, %0d reads of ID streamed", total_completed,
             stream_reads_done);
  endtask
