// ============================================================================
// vxu_tb_program.svh : micro-op programs, load beats and renaming rules
// ============================================================================

  // ==========================================================================
  // Items and beats
  // ==========================================================================

  // An item is offered once completed >= wait_done, gap cycles after the
  // previous acceptance (or after its own beat when after_beat is set).
  typedef struct {
    int          index;
    bit [127:0]  uop;
    bit [63:0]   scalar;
    bit [255:0]  load_data;
    int          wait_done;
    int          gap;
    bit          after_beat;
  } item_t;

  // A beat is offered once completed >= wait_done. With after_uop set it
  // waits for its LOAD's acceptance, and gap counts from that edge.
  typedef struct {
    int          index;
    bit [5:0]    preg;
    bit [255:0]  data;
    int          wait_done;
    bit          after_uop;
    int          gap;
  } beat_t;

  localparam int BEAT_EARLY     = 0;
  localparam int BEAT_AFTER_UOP = 1;
  localparam int UOP_AFTER_BEAT = 2;

  item_t      program_items [$];
  beat_t      beat_items    [$];
  item_t      next_items    [$];
  beat_t      next_beats    [$];
  bit         to_next;

  int         program_count;
  int         register_last [64];
  int         mask_last     [8];
  bit [15:0]  next_tag;
  bit         fill_reserved;

  // ==========================================================================
  // Epochs
  // ==========================================================================

  // Item numbers, and the completions they wait for, restart at each core
  // reset, because the reset discards every micro-op held.
  function automatic void clear_program_tables();
    program_count = 0;
    for (int r = 0; r < 64; r++) begin
      register_last[r] = -1;
    end
    for (int m = 0; m < 8; m++) begin
      mask_last[m] = -1;
    end
  endfunction

  function automatic void init_program();
    program_items.delete();
    beat_items.delete();
    next_items.delete();
    next_beats.delete();
    to_next       = 1'b0;
    next_tag      = 16'h1000;
    fill_reserved = 1'b1;
    clear_program_tables();
  endfunction

  // Items generated from here on belong to the epoch after the next core
  // reset.
  function automatic void begin_next_epoch();
    to_next = 1'b1;
    clear_program_tables();
  endfunction

  // ==========================================================================
  // Micro-op encoding
  // ==========================================================================

  // vo defaults to vs1, which a micro-op that is not masked never waits on
  // for long.
  function automatic bit [127:0] make_uop(input bit [3:0] op, input bit [1:0] width,
                                          input int vd, input int vs1, input int vs2,
                                          input bit use_scalar = 1'b0, input bit masked = 1'b0,
                                          input int vm = 0, input int md = 0,
                                          input int vo = -1);
    uop_fields_t fields;
    bit [127:0]  fill;
    fields.op         = op;
    fields.width      = width;
    fields.vd         = 6'(vd);
    fields.vs1        = 6'(vs1);
    fields.vs2        = 6'(vs2);
    fields.use_scalar = use_scalar;
    fields.masked     = masked;
    fields.vm         = 3'(vm);
    fields.md         = 3'(md);
    fields.vo         = 6'((vo < 0) ? vs1 : vo);
    fields.tag        = next_tag;
    next_tag          = next_tag + 16'd1;
    fill              = '0;
    if (fill_reserved) begin
      for (int i = 0; i < 4; i++) begin
        fill[32*i +: 32] = random_word();
      end
    end
    return encode(fields, fill);
  endfunction

  // ==========================================================================
  // Program building
  // ==========================================================================

  function automatic int max_int(int a, int b);
    return (a > b) ? a : b;
  endfunction

  // Renaming rule: a register or mask tag is written again only after every
  // access to its old value has completed, so a writer waits for them.
  function automatic int push_item(input bit [127:0] uop, input bit [63:0] scalar,
                                   input int gap = 0, input bit [255:0] load_data = '0,
                                   input bit after_beat = 1'b0);
    uop_fields_t fields;
    item_t       item;
    fields = decode(uop);

    if (writes_vd(fields.op) && reads_vs1(fields.op) && fields.vs1 == fields.vd) begin
      $display("ERROR program reads and writes register %0d in one micro-op", fields.vd);
      $finish;
    end
    if (writes_vd(fields.op) && reads_vs2(fields.op, fields.use_scalar) && fields.vs2 == fields.vd) begin
      $display("ERROR program reads and writes register %0d in one micro-op", fields.vd);
      $finish;
    end
    if (reads_vo(fields.op, fields.masked) && fields.vo == fields.vd) begin
      $display("ERROR program reads and writes register %0d in one micro-op", fields.vd);
      $finish;
    end

    item.index      = program_count;
    item.uop        = uop;
    item.scalar     = scalar;
    item.load_data  = load_data;
    item.gap        = gap;
    item.after_beat = after_beat;
    item.wait_done  = 0;

    if (writes_vd(fields.op)) begin
      item.wait_done = max_int(item.wait_done, register_last[fields.vd] + 1);
    end
    if (is_compare(fields.op)) begin
      item.wait_done = max_int(item.wait_done, mask_last[fields.md] + 1);
    end

    if (reads_vs1(fields.op)) begin
      register_last[fields.vs1] = item.index;
    end
    if (reads_vs2(fields.op, fields.use_scalar)) begin
      register_last[fields.vs2] = item.index;
    end
    if (reads_vo(fields.op, fields.masked)) begin
      register_last[fields.vo] = item.index;
      mask_last[fields.vm]     = item.index;
    end
    if (writes_vd(fields.op)) begin
      register_last[fields.vd] = item.index;
    end
    if (is_compare(fields.op)) begin
      mask_last[fields.md] = item.index;
    end

    if (to_next) begin
      next_items.push_back(item);
    end
    else begin
      program_items.push_back(item);
    end
    program_count++;
    return item.index;
  endfunction

  function automatic int push_op(input bit [3:0] op, input bit [1:0] width, input int vd,
                                 input int vs1, input int vs2, input int gap = 0);
    return push_item(make_uop(op, width, vd, vs1, vs2), 64'(random_word()), gap);
  endfunction

  function automatic int push_scalar_op(input bit [3:0] op, input bit [1:0] width, input int vd,
                                        input int vs1, input bit [63:0] scalar, input int gap = 0);
    return push_item(make_uop(op, width, vd, vs1, random_below(64), 1'b1), scalar, gap);
  endfunction

  function automatic int push_masked_op(input bit [3:0] op, input bit [1:0] width, input int vd,
                                        input int vs1, input int vs2, input int vm, input int vo,
                                        input int gap = 0);
    return push_item(make_uop(op, width, vd, vs1, vs2, 1'b0, 1'b1, vm, 0, vo),
                     64'(random_word()), gap);
  endfunction

  function automatic int push_compare(input bit [3:0] op, input bit [1:0] width, input int md,
                                      input int vs1, input int vs2, input int gap = 0);
    return push_item(make_uop(op, width, random_below(64), vs1, vs2, 1'b0, 1'(random_word()),
                              random_below(8), md),
                     64'(random_word()), gap);
  endfunction

  function automatic int push_store(input int vs1, input int gap = 0);
    return push_item(make_uop(OP_STORE, 2'(random_below(4)), random_below(64), vs1,
                              random_below(64), 1'b0, 1'(random_word())),
                     64'(random_word()), gap);
  endfunction

  // A LOAD and its beat. The beat waits for the same completions as the
  // LOAD, because it overwrites the register's old value. beat_gap delays
  // the beat after its LOAD, or the LOAD after its beat.
  function automatic int push_load(input int vd, input bit [255:0] data, input int gap = 0,
                                   input int beat_mode = BEAT_EARLY, input int beat_gap = 0);
    int    index;
    beat_t beat;
    index = push_item(make_uop(OP_LOAD, 2'(random_below(4)), vd, random_below(64),
                               random_below(64), 1'b0, 1'(random_word())),
                      64'(random_word()), (beat_mode == UOP_AFTER_BEAT) ? beat_gap : gap, data,
                      beat_mode == UOP_AFTER_BEAT);
    beat.index     = index;
    beat.preg      = 6'(vd);
    beat.data      = data;
    beat.wait_done = to_next ? next_items[$].wait_done : program_items[$].wait_done;
    beat.after_uop = (beat_mode == BEAT_AFTER_UOP);
    beat.gap       = (beat_mode == UOP_AFTER_BEAT) ? 0 : beat_gap;
    if (to_next) begin
      next_beats.push_back(beat);
    end
    else begin
      beat_items.push_back(beat);
    end
    return index;
  endfunction

  // Independent adds on spare registers, used to space out a dependency
  function automatic void push_fillers(input int count, input int first_register,
                                       input int source_a, input int source_b);
    for (int i = 0; i < count; i++) begin
      void'(push_op(OP_ADD, 2'd0, first_register + i, source_a, source_b));
    end
  endfunction
