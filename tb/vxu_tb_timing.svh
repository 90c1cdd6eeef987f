// ============================================================================
// vxu_tb_timing.svh : mask path, wakeup and bypass runs
// ============================================================================

  // ==========================================================================
  // Shared checks
  // ==========================================================================

  // The runs below depend on micro-ops reaching the unit in consecutive
  // cycles, so a dispatch stall would silently weaken them.
  task automatic check_back_to_back(input int first, input int last);
    for (int i = first + 1; i <= last; i++) begin
      if (accept_cycle[i] != accept_cycle[i - 1] + 1) begin
        fail($sformatf("micro-ops %0d and %0d accepted %0d cycles apart", i - 1, i,
                       accept_cycle[i] - accept_cycle[i - 1]));
      end
    end
  endtask

  function automatic string width_name(input int width);
    return (width == 0) ? "8" : (width == 1) ? "16" : "32";
  endfunction

  // ==========================================================================
  // mask_bound: compare to dependent masked micro-op
  // ==========================================================================

  // A masked consumer is selected at E+path, where E = S+3 is the compare's
  // EX cycle. An unmasked micro-op in its place is selected at S+1, and both
  // write back four cycles after their select, so the two completion times
  // differ by path+2.
  task automatic run_mask_bound();
    int compare_index;
    int consumer_index;
    int masked_time;
    int plain_time;
    int path;
    int worst;
    int pair;

    watchdog_cycles = 6000;
    load_registers(0, 8);
    load_registers(30, 1);
    wait_quiet();

    worst = 0;
    for (int compare_width = 0; compare_width < 3; compare_width++) begin
      for (int consumer_width = 0; consumer_width < 3; consumer_width++) begin
        pair           = 3 * compare_width + consumer_width;
        compare_index  = push_compare(OP_CMPLT, 2'(compare_width), 1, compare_width,
                                      compare_width + 3);
        consumer_index = push_masked_op(OP_ADD, 2'(consumer_width), 20 + pair, 6, 7, 1, 30);
        wait_quiet();
        check_back_to_back(compare_index, consumer_index);
        masked_time = int'(done_cycle[consumer_index] - accept_cycle[compare_index]);

        compare_index  = push_compare(OP_CMPLT, 2'(compare_width), 2, compare_width,
                                      compare_width + 3);
        consumer_index = push_op(OP_ADD, 2'(consumer_width), 40 + pair, 6, 7);
        wait_quiet();
        check_back_to_back(compare_index, consumer_index);
        plain_time = int'(done_cycle[consumer_index] - accept_cycle[compare_index]);

        path = masked_time - plain_time - 2;
        $display("mask path: %s-bit compare, %s-bit consumer: %0d cycles",
                 width_name(compare_width), width_name(consumer_width), path);
        if (path > worst) begin
          worst = path;
        end
      end
    end

    $display("FIGURE mask_path_cycles %0d", worst);
    if (worst > 7) begin
      fail($sformatf("mask path takes %0d cycles, more than 7", worst));
    end

    // Mask register 1 was all ones before the first compare, so the stored
    // results also show that each consumer saw its own compare's mask.
    store_registers(20, 9);
    store_registers(40, 9);
    wait_quiet();
  endtask

  // ==========================================================================
  // dr2_wakeup: one-cycle wakeup and mask wakeup at allocation
  // ==========================================================================

  task automatic run_dr2_wakeup();
    int first;
    int last;
    int compare_index;

    watchdog_cycles = 9000;
    load_registers(0, 8);
    wait_quiet();

    // Dependent adds into an empty unit complete one a cycle
    for (int width = 0; width < 3; width++) begin
      first = push_op(OP_ADD, 2'(width), 10, 0, 1);
      for (int i = 1; i < 12; i++) begin
        last = (i % 2 == 0) ? push_op(OP_ADD, 2'(width), 10 + i, 9 + i, i % 8)
                            : push_op(OP_SUB, 2'(width), 10 + i, i % 8, 9 + i);
      end
      wait_quiet();
      check_back_to_back(first, last);
      for (int i = first + 1; i <= last; i++) begin
        if (done_cycle[i] != done_cycle[i - 1] + 1) begin
          fail($sformatf("%s-bit dependent add %0d completes %0d cycles after its producer",
                         width_name(width), i - first, done_cycle[i] - done_cycle[i - 1]));
        end
      end
      store_registers(10, 12);
      wait_quiet();
    end

    // Dependents a few cycles behind their producer
    for (int gap = 0; gap < 4; gap++) begin
      void'(push_op(OP_ADD, 2'd2, 30, 0, 1));
      void'(push_op(OP_SLL, 2'd1, 31, 30, 2, gap));
      void'(push_op(OP_SRA, 2'd0, 32, 3, 31, gap));
      store_registers(30, 3);
      wait_quiet();
    end

    // Compare, N independent adds, then a masked add on the same tag
    for (int count = 0; count <= 12; count++) begin
      compare_index = push_compare(OP_CMPLT, 2'(count % 3), 3, count % 8, (count + 1) % 8);
      push_fillers(count, 40, 4, 5);
      void'(push_masked_op(OP_ADD, 2'((count + 1) % 3), 20, 6, 7, 3, 0));
      void'(push_store(20));
      wait_quiet();
      check_back_to_back(compare_index, compare_index + count + 1);
    end

    // A second compare on the tag; its reader must see the new mask
    for (int gap = 0; gap < 6; gap++) begin
      void'(push_compare(OP_CMPEQ, 2'd0, 4, 0, 0));
      void'(push_masked_op(OP_SUB, 2'd0, 22, 1, 2, 4, 3));
      void'(push_compare(OP_CMPLTU, 2'(gap % 3), 4, 2, 3, gap));
      void'(push_masked_op(OP_ADD, 2'(gap % 3), 23, 4, 5, 4, 22));
      store_registers(22, 2);
      wait_quiet();
    end
  endtask

  // ==========================================================================
  // dr3_bypass: dependent chains at distances 1 to 5
  // ==========================================================================

  task automatic run_dr3_bypass();
    int producer;
    int consumer;
    bit [3:0] producer_op;
    bit [1:0] producer_width;

    watchdog_cycles = 9000;
    load_registers(0, 8);
    load_registers(32, 8);
    void'(push_compare(OP_CMPLT, 2'd0, 0, 6, 7));
    wait_quiet();

    // Each consumer reads the producer's result as vs1, as vs2, as vo (the
    // old destination of a masked micro-op) or as vs1 of a masked micro-op.
    for (int kind = 0; kind < 4; kind++) begin
      producer_op    = (kind == 0) ? OP_ADD : OP_MUL;
      producer_width = (kind == 0) ? 2'(random_below(3)) : 2'(kind - 1);
      for (int distance = 1; distance <= 5; distance++) begin
        for (int operand = 0; operand < 4; operand++) begin
          producer = push_op(producer_op, producer_width, 20, distance % 8, (distance + 2) % 8);
          push_fillers(distance - 1, 40, 1, 2);
          case (operand)
            0:       consumer = push_op(OP_ADD, 2'(distance % 3), 24, 20, 3);
            1:       consumer = push_op(OP_ADD, 2'(distance % 3), 24, 4, 20);
            2:       consumer = push_masked_op(OP_ADD, 2'(distance % 3), 24, 3, 4, 0, 20);
            default: consumer = push_masked_op(OP_SUB, 2'(distance % 3), 24, 20, 4, 0, 5);
          endcase
          void'(push_masked_op(OP_ADD, 2'd0, 32 + distance, 5, 6, 0, 20));
          void'(push_op(OP_SUB, producer_width, 25, 24, 20));
          void'(push_store(20));
          void'(push_store(24));
          void'(push_store(25));
          void'(push_store(32 + distance));
          wait_quiet();
          check_back_to_back(producer, consumer);

          // With nothing else in the unit, a consumer right behind its
          // producer is selected at the earliest wakeup and completes next.
          if (distance == 1 && done_cycle[consumer] != done_cycle[producer] + 1) begin
            fail($sformatf("consumer %0d of a %s-bit %s completes %0d cycles after it", operand,
                           width_name(producer_width), (kind == 0) ? "add" : "multiply",
                           done_cycle[consumer] - done_cycle[producer]));
          end
        end
      end
    end

    // Multiply chains feeding multiplies and masked multiplies
    for (int width = 0; width < 3; width++) begin
      void'(push_compare(OP_CMPLT, 2'(width), 0, 1, 2));
      void'(push_op(OP_MUL, 2'(width), 26, 3, 4));
      void'(push_op(OP_MUL, 2'(width), 27, 26, 5));
      void'(push_masked_op(OP_MUL, 2'(width), 28, 26, 5, 0, 27));
      void'(push_op(OP_ADD, 2'(width), 29, 28, 27));
      store_registers(26, 4);
      wait_quiet();
    end
  endtask

  // ==========================================================================
  // dr1_load_bypass: readers of a freshly loaded register
  // ==========================================================================

  task automatic run_dr1_load_bypass();
    int target;
    int base;
    int mode;
    int beat_gap;

    watchdog_cycles = 12000;
    load_registers(0, 8);
    load_registers(30, 2);
    wait_quiet();
    void'(push_compare(OP_CMPLT, 2'd0, 5, 0, 1));

    // Beat after the LOAD, and LOAD after the beat, at several spacings,
    // with fillers that move the readers against the load write.
    for (int round = 0; round < 48; round++) begin
      target   = 30 + round % 2;
      base     = 40 + 8 * (round % 3);
      mode     = (round % 4 == 3) ? UOP_AFTER_BEAT : (round % 4 == 2) ? BEAT_EARLY : BEAT_AFTER_UOP;
      beat_gap = (round / 4) % 12;
      void'(push_load(target, random_vector(), 0, mode, beat_gap));
      push_fillers(round % 5, base + 4, 0, 1);
      void'(push_op(OP_ADD, 2'(round % 3), base, target, 2));
      void'(push_store(target));
      void'(push_masked_op(OP_ADD, 2'((round + 1) % 3), base + 1, 3, 4, 5, target));
      void'(push_op(OP_SUB, 2'((round + 2) % 3), base + 2, 4, target));
      void'(push_op(OP_MUL, 2'(round % 3), base + 3, target, 5));
      store_registers(base, 4);
      if (round % 6 == 5) begin
        wait_quiet();
      end
    end
    wait_quiet();

    // A beat long after its LOAD, with younger independent micro-ops in both
    // queues, keeps the LOAD at the head of the reorder window.
    for (int round = 0; round < 2; round++) begin
      void'(push_load(30, random_vector(), 0, BEAT_AFTER_UOP, 60));
      for (int i = 0; i < 24; i++) begin
        void'(push_op((round == 1 && i % 2 == 1) ? OP_MUL : OP_ADD, 2'(i % 3), 40 + i, i % 8,
                      (i + 1) % 8));
      end
      void'(push_op(OP_ADD, 2'd2, 36, 30, 1));
      store_registers(30, 1);
      store_registers(36, 1);
      store_registers(40, 24);
      wait_quiet();
    end
    $display("dr1_load_bypass: %0d beats, %0d stores", total_beats, total_stores);
  endtask
