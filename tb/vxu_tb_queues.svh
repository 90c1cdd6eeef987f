// ============================================================================
// vxu_tb_queues.svh : issue queues filled and released
// ============================================================================

  // ==========================================================================
  // Fill state
  // ==========================================================================

  localparam int QUEUE_ENTRIES = 20;
  localparam int FIRST_GATE    = 8;
  localparam int SECOND_GATE   = 9;
  localparam int READY_TAG     = 1;
  localparam int FILL_FIRST    = 16;
  localparam int ALU_KINDS     = 7;
  localparam int MUL_KINDS     = 5;

  localparam int KIND_WAIT_TAG = -1;
  localparam int KIND_ROTATE   = -2;

  int  fill_next;
  int  fill_written [$];
  int  fill_tags    [$];
  int  fill_wait_tag;
  int  fill_last_index;
  int  fill_held_index;

  // Destinations rotate over registers 16 to 63, and a round writes at most
  // 48 of them, so no writer waits on a reader of the same round.
  function automatic int fill_destination();
    int r;
    r         = FILL_FIRST + fill_next;
    fill_next = (fill_next + 1) % (64 - FILL_FIRST);
    fill_written.push_back(r);
    return r;
  endfunction

  function automatic int fill_source();
    return random_below(8);
  endfunction

  function automatic bit [63:0] fill_scalar();
    return {random_word(), random_word()};
  endfunction

  // Compare tags of a round, each written once, never the ready tag or the
  // tag that the round's masked micro-ops wait for
  function automatic void fill_reset_tags(input int wait_tag);
    fill_tags.delete();
    for (int t = 2; t < 8; t++) begin
      if (t != wait_tag) begin
        fill_tags.push_back(t);
      end
    end
    fill_wait_tag = wait_tag;
  endfunction

  // ==========================================================================
  // Micro-ops that hold an entry
  // ==========================================================================

  // ALU queue micro-op that cannot issue before register gate is written.
  // KIND_WAIT_TAG makes a masked micro-op with ready registers that waits
  // only for the compare on fill_wait_tag.
  function automatic void push_alu_entry(input int kind, input int gate, input bit [1:0] width);
    bit [3:0] op;
    int       tag;
    int       index;
    op = 4'(random_below(5));
    if (kind == 5 && fill_tags.size() == 0) begin
      kind = 0;
    end
    case (kind)
      KIND_WAIT_TAG:
        index = push_item(make_uop(op, width, fill_destination(), fill_source(), fill_source(),
                                   1'(random_below(2)), 1'b1, fill_wait_tag, 0, fill_source()),
                          fill_scalar());
      0: index = push_item(make_uop(op, width, fill_destination(), gate, fill_source()), fill_scalar());
      1: index = push_item(make_uop(op, width, fill_destination(), fill_source(), gate), fill_scalar());
      2: index = push_item(make_uop(op, width, fill_destination(), gate, random_below(64), 1'b1),
                           fill_scalar());
      3: index = push_item(make_uop(op, width, fill_destination(), fill_source(), fill_source(),
                                    1'b0, 1'b1, READY_TAG, 0, gate),
                           fill_scalar());
      4: index = push_item(make_uop(op, width, fill_destination(), gate, random_below(64), 1'b1,
                                    1'b1, READY_TAG, 0, fill_source()),
                           fill_scalar());
      5: begin
        tag   = fill_tags.pop_front();
        index = push_item(make_uop(4'(OP_CMPLT + random_below(2)), width, random_below(64), gate,
                                   fill_source(), 1'(random_below(2)), 1'b0, 0, tag),
                          fill_scalar());
      end
      default: index = push_store(gate);
    endcase
    fill_last_index = index;
  endfunction

  // Multiply queue micro-op that cannot issue before register gate is
  // written, or before the compare on fill_wait_tag is broadcast
  function automatic void push_mul_entry(input int kind, input int gate, input bit [1:0] width);
    int index;
    case (kind)
      KIND_WAIT_TAG:
        index = push_item(make_uop(OP_MUL, width, fill_destination(), fill_source(), fill_source(),
                                   1'(random_below(2)), 1'b1, fill_wait_tag, 0, fill_source()),
                          fill_scalar());
      0: index = push_item(make_uop(OP_MUL, width, fill_destination(), gate, fill_source()),
                           fill_scalar());
      1: index = push_item(make_uop(OP_MUL, width, fill_destination(), fill_source(), gate),
                           fill_scalar());
      2: index = push_item(make_uop(OP_MUL, width, fill_destination(), gate, random_below(64), 1'b1),
                           fill_scalar());
      3: index = push_item(make_uop(OP_MUL, width, fill_destination(), fill_source(), fill_source(),
                                    1'b0, 1'b1, READY_TAG, 0, gate),
                           fill_scalar());
      default:
        index = push_item(make_uop(OP_MUL, width, fill_destination(), gate, random_below(64), 1'b1,
                                   1'b1, READY_TAG, 0, fill_source()),
                          fill_scalar());
    endcase
    fill_last_index = index;
  endfunction

  // Entries are taken lowest first, so with every earlier entry still
  // waiting, the n-th micro-op of a queue lands in entry n of that queue
  // (entry 20 + n for the multiply queue). KIND_ROTATE steps the kind with
  // the entry and the round.
  function automatic void push_section(input int alu_count, input int mul_count,
                                       input int alu_first, input int mul_first,
                                       input int alu_kind, input int mul_kind,
                                       input int gate_a, input int gate_b, input int round);
    int alu_done;
    int mul_done;
    int position;
    int kind;
    int gate;
    alu_done = 0;
    mul_done = 0;
    while (alu_done < alu_count || mul_done < mul_count) begin
      if (alu_done < alu_count && (alu_done <= mul_done || mul_done >= mul_count)) begin
        position = alu_first + alu_done;
        kind     = (alu_kind == KIND_ROTATE) ? (position + round) % ALU_KINDS : alu_kind;
        gate     = (position % 2 == 0) ? gate_a : gate_b;
        push_alu_entry(kind, gate, 2'((position + round) % 4));
        alu_done++;
      end
      else begin
        position = mul_first + mul_done;
        kind     = (mul_kind == KIND_ROTATE) ? (position + round) % MUL_KINDS : mul_kind;
        gate     = (position % 2 == 0) ? gate_a : gate_b;
        push_mul_entry(kind, gate, 2'((position + 3 * round) % 4));
        mul_done++;
      end
    end
  endfunction

  // ==========================================================================
  // Rounds
  // ==========================================================================

  // The round's micro-ops must all be in the unit before the first beat
  // lands, or the queues were never full.
  task automatic finish_fill_round(input int first_load, input string name);
    wait_quiet();
    if (!beat_cycle.exists(first_load) ||
        accept_cycle[fill_held_index] >= beat_cycle[first_load]) begin
      fail($sformatf("testbench: %s round not held before its beat", name));
    end
    foreach (fill_written[i]) begin
      void'(push_store(fill_written[i]));
    end
    fill_written.delete();
    wait_quiet();
  endtask

  // Both queues full behind one or two LOADs whose beats are held back.
  // With two gates, entries alternate between them and the later LOAD's
  // beat can be sent first.
  task automatic fill_round(input int alu_kind, input int mul_kind, input bit two_gates,
                            input bit second_first, input int round, input string name);
    int first_load;
    int gate_b;
    beat_t swap;
    fill_reset_tags(0);
    gate_b     = two_gates ? SECOND_GATE : FIRST_GATE;
    first_load = push_load(FIRST_GATE, random_vector(), 0, BEAT_AFTER_UOP, 110);
    if (two_gates) begin
      void'(push_load(SECOND_GATE, random_vector(), 0, BEAT_AFTER_UOP, 60));
      if (second_first) begin
        swap              = beat_items[$];
        beat_items[$]     = beat_items[$ - 1];
        beat_items[$ - 1] = swap;
        first_load        = first_load + 1;
      end
    end
    push_section(QUEUE_ENTRIES - 1 - two_gates, QUEUE_ENTRIES, 1 + two_gates, QUEUE_ENTRIES,
                 alu_kind, mul_kind, FIRST_GATE, gate_b, round);
    fill_held_index = fill_last_index;

    // Held at dispatch until entries free, then placed in release order
    push_section(4, 4, 0, 0, alu_kind, mul_kind, FIRST_GATE, gate_b, round + 1);
    finish_fill_round(first_load, name);
  endtask

  // A compare waits behind a second LOAD, and masked micro-ops on its tag
  // follow it with every register ready. Once the first beat has drained
  // the earlier entries, the second LOAD heads the reorder window, so the
  // masked micro-ops sit in the window and only the mask holds them.
  task automatic mask_wait_round(input int alu_before, input int mul_before, input int alu_waiting,
                                 input int mul_waiting, input int wait_tag, input int round);
    int first_load;
    int alu_rest;
    int mul_rest;
    fill_reset_tags(wait_tag);
    first_load = push_load(FIRST_GATE, random_vector(), 0, BEAT_AFTER_UOP, 90);
    push_section(alu_before, mul_before, 1, QUEUE_ENTRIES, KIND_ROTATE, KIND_ROTATE,
                 FIRST_GATE, FIRST_GATE, round);
    void'(push_load(SECOND_GATE, random_vector(), 0, BEAT_AFTER_UOP, 220));
    void'(push_item(make_uop(OP_CMPLTU, 2'(round % 3), random_below(64), SECOND_GATE, fill_source(),
                             1'b0, 1'b0, 0, wait_tag),
                    fill_scalar()));
    push_section(alu_waiting, mul_waiting, alu_before + 3, QUEUE_ENTRIES + mul_before,
                 KIND_WAIT_TAG, KIND_WAIT_TAG, SECOND_GATE, SECOND_GATE, round);

    // The rest of both queues waits for the second beat
    alu_rest = QUEUE_ENTRIES - 3 - alu_before - alu_waiting;
    mul_rest = QUEUE_ENTRIES - mul_before - mul_waiting;
    push_section(alu_rest, mul_rest, alu_before + 3 + alu_waiting,
                 QUEUE_ENTRIES + mul_before + mul_waiting, KIND_ROTATE, KIND_ROTATE,
                 SECOND_GATE, SECOND_GATE, round);
    fill_held_index = fill_last_index;
    finish_fill_round(first_load, "mask wait");
  endtask

  // ==========================================================================
  // Timing phases
  // ==========================================================================

  // An ADD or a MUL sent into an idle unit always takes the same number of
  // cycles from acceptance to completion. Two passes of ADDs at a fixed
  // spacing differ by one idle cycle, so that one of them steps a 32-value
  // credit counter through every value. The last pass sweeps the spacing.
  task automatic isolated_latency_phase();
    int index;
    int latency;
    int expected [2];
    int kind;
    int gap;
    expected[0] = -1;
    expected[1] = -1;
    for (int i = 0; i < 128; i++) begin
      kind = (i >= 64 && i % 2 == 1) ? 1 : 0;
      gap  = (i < 32) ? 0 : (i < 64) ? 1 : i % 32;
      if (kind == 0) begin
        index = push_op(OP_ADD, 2'(i % 4), 16 + i % 8, i % 8, (i + 1) % 8);
      end
      else begin
        index = push_op(OP_MUL, 2'd0, 24 + i % 8, i % 8, (i + 2) % 8);
      end
      while (completed <= index) begin
        @(negedge clk);
      end
      latency = int'(done_cycle[index] - accept_cycle[index]);
      if (expected[kind] < 0) begin
        expected[kind] = latency;
      end
      else if (latency != expected[kind]) begin
        fail($sformatf("isolated %s %0d completes %0d cycles after acceptance, not %0d",
                       (kind == 0) ? "add" : "multiply", i, latency, expected[kind]));
      end
      wait_cycles(gap);
    end
    $display("queue_fill: isolated add %0d cycles, multiply %0d cycles", expected[0], expected[1]);
    store_registers(16, 16);
    wait_quiet();
  endtask

  // With at most one beat in the unit every load buffer has room, so
  // ld_ready must stay high. Two fixed spacings one cycle apart step the
  // load credit counters through every value.
  task automatic wait_ready_loads(input int count);
    for (int i = 0; i < count; i++) begin
      @(negedge clk);
      if (ld_ready !== 1'b1) begin
        fail("ld_ready low with every load buffer empty");
      end
    end
  endtask

  task automatic isolated_beat_phase();
    int index;
    for (int i = 0; i < 64; i++) begin
      index = push_load(16 + i % 16, random_vector());
      while (completed <= index) begin
        wait_ready_loads(1);
      end
      wait_ready_loads((i < 32) ? 0 : 1);
    end
    store_registers(16, 16);
    wait_quiet();
  endtask

  // The masked bit of a compare, STORE or reserved micro-op is ignored, so
  // a vo that names a register still waiting for its beat must not hold
  // them. They finish early and complete right behind the LOAD.
  task automatic ignored_vo_phase();
    int load_index;
    int last;
    for (int round = 0; round < 6; round++) begin
      load_index = push_load(FIRST_GATE, random_vector(), 0, BEAT_AFTER_UOP, 40);
      void'(push_item(make_uop(4'(OP_CMPEQ + round % 3), 2'(round % 3), random_below(64), fill_source(),
                               fill_source(), 1'(round % 2), 1'b1, random_below(8), 2 + round,
                               FIRST_GATE),
                      fill_scalar()));
      void'(push_item(make_uop(OP_STORE, 2'(round % 4), random_below(64), fill_source(),
                               random_below(64), 1'b0, 1'b1, random_below(8), 0, FIRST_GATE),
                      fill_scalar()));
      last = push_item(make_uop(4'(11 + round % 5), 2'(round % 4), random_below(64), fill_source(),
                                random_below(64), 1'(round % 2), 1'b1, random_below(8), 0,
                                FIRST_GATE),
                       fill_scalar());
      wait_quiet();
      for (int i = load_index + 1; i <= last; i++) begin
        if (done_cycle[i] != done_cycle[i - 1] + 1) begin
          fail($sformatf("micro-op %0d with an ignored vo completes %0d cycles after the one before",
                         i - load_index, done_cycle[i] - done_cycle[i - 1]));
        end
      end
    end
  endtask

  // Narrow multiplies selected almost every cycle hold the write slot, so
  // the load buffers fill and drain a few entries at a time while beats
  // keep coming.
  task automatic load_stream_phase();
    for (int round = 0; round < 3; round++) begin
      for (int i = 0; i < 32; i++) begin
        void'(push_op(OP_MUL, 2'(i % 2), 48 + i % 16, i % 8, (i + 3) % 8,
                      (random_below(4) == 0) ? 1 + random_below(2) : 0));
        void'(push_load(16 + i, random_vector()));
      end
      wait_quiet();
      store_registers(16, 32);
      store_registers(48, 16);
      wait_quiet();
    end
  endtask

  // ==========================================================================
  // queue_fill: every entry of both queues
  // ==========================================================================

  task automatic run_queue_fill();
    watchdog_cycles = 12000;
    fill_next = 0;
    fill_written.delete();
    load_registers(0, 8);
    void'(push_compare(OP_CMPLT, 2'd0, READY_TAG, 0, 1));
    wait_quiet();

    // Mixed kinds, then one kind in every entry
    fill_round(KIND_ROTATE, KIND_ROTATE, 1'b0, 1'b0, 0, "mixed");
    fill_round(2, 2, 1'b0, 1'b0, 1, "scalar");
    fill_round(3, 3, 1'b0, 1'b0, 2, "masked");
    fill_round(4, 4, 1'b0, 1'b0, 3, "masked scalar");

    // Two gates, released in either order
    fill_round(KIND_ROTATE, KIND_ROTATE, 1'b1, 1'b1, 4, "second gate first");
    fill_round(KIND_ROTATE, KIND_ROTATE, 1'b1, 1'b0, 5, "first gate first");

    // Masked micro-ops waiting for a mask in every entry from 3 up
    mask_wait_round(0, 0, 7, 7, 2, 6);
    mask_wait_round(7, 7, 7, 7, 3, 7);
    mask_wait_round(14, 13, 3, 7, 4, 8);
    mask_wait_round(3, 18, 7, 2, 5, 9);

    // Timing and load buffer phases
    fill_written.delete();
    isolated_latency_phase();
    isolated_beat_phase();
    ignored_vo_phase();
    load_stream_phase();
    $display("queue_fill: %0d micro-ops, %0d stores, %0d beats", total_accepted, total_stores,
             total_beats);
  endtask
