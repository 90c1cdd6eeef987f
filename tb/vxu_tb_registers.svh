// ============================================================================
// vxu_tb_registers.svh : AXI4-Lite register run
// ============================================================================

  // ==========================================================================
  // Counter written while it counts
  // ==========================================================================

  // The count after the write must lie between fewest and most events
  task automatic check_counter_write(input bit [11:0] addr, input bit [31:0] value_written,
                                     input longint fewest, input longint most);
    bit [31:0] value;
    bit [31:0] difference;
    longint    counted;
    axi_read(addr, value);
    difference = value - value_written;
    counted    = longint'(difference);
    if (counted < fewest || counted > most) begin
      fail($sformatf("counter %h reads %h after writing %h: %0d counted, %0d to %0d expected", addr,
                     value, value_written, counted, fewest, most));
    end
  endtask

  // ==========================================================================
  // axi: every register
  // ==========================================================================

  task automatic run_axi();
    bit [31:0] value;
    bit [1:0]  resp;
    int        write_number;
    int        read_number;
    longint    completed_before;
    longint    stalls_before;
    bit [11:0] unmapped [5] = '{12'h018, 12'h01C, 12'h100, 12'h7F0, 12'hFFC};

    watchdog_cycles = 9000;

    // Reset values
    expect_register(ADDR_ID, ID_VALUE);
    expect_register(ADDR_CTRL, 32'h1);
    expect_register(ADDR_STATUS, 32'h0010_0100, 32'h001F_01FF);
    expect_register(ADDR_CMPL_COUNT, 32'h0);
    expect_register(ADDR_STALL_COUNT, 32'h0);
    expect_register(ADDR_SCRATCH, 32'h0);

    // Read and write, strobes
    axi_write(ADDR_SCRATCH, 32'hDEAD_BEEF);
    expect_register(ADDR_SCRATCH, 32'hDEAD_BEEF);
    axi_write(ADDR_SCRATCH, 32'h1122_3344, 4'b0001);
    expect_register(ADDR_SCRATCH, 32'hDEAD_BE44);
    axi_write(ADDR_SCRATCH, 32'h5566_7788, 4'b0110);
    expect_register(ADDR_SCRATCH, 32'hDE66_7744);
    axi_write(ADDR_SCRATCH, 32'h99AA_BBCC, 4'b1000);
    expect_register(ADDR_SCRATCH, 32'h9966_7744);
    axi_write(ADDR_SCRATCH, 32'h0000_0000, 4'b0000);
    expect_register(ADDR_SCRATCH, 32'h9966_7744);

    // Read-only registers ignore writes, and CTRL has only bit 0
    axi_write(ADDR_ID, 32'hFFFF_FFFF);
    axi_write(ADDR_STATUS, 32'hFFFF_FFFF);
    expect_register(ADDR_ID, ID_VALUE);
    expect_register(ADDR_STATUS, 32'h0010_0100, 32'h001F_01FF);
    axi_write(ADDR_CTRL, 32'hFFFF_FFFE);
    expect_register(ADDR_CTRL, 32'h0);
    axi_write(ADDR_CTRL, 32'hFFFF_FFFF, 4'b0001);
    expect_register(ADDR_CTRL, 32'h1);

    // Counters take a whole word on any strobes, none included
    axi_write(ADDR_CMPL_COUNT, 32'h1234_5678, 4'b0100);
    expect_register(ADDR_CMPL_COUNT, 32'h1234_5678);
    axi_write(ADDR_STALL_COUNT, 32'h8765_4321, 4'b0000);
    expect_register(ADDR_STALL_COUNT, 32'h8765_4321);
    axi_write(ADDR_CMPL_COUNT, 32'h0, 4'b0000);
    axi_write(ADDR_STALL_COUNT, 32'h0, 4'b1000);
    expect_register(ADDR_CMPL_COUNT, 32'h0);
    expect_register(ADDR_STALL_COUNT, 32'h0);

    // Unmapped addresses answer SLVERR, read zero and write nothing
    foreach (unmapped[i]) begin
      expect_register(unmapped[i], 32'h0, 32'hFFFF_FFFF, SLVERR);
      axi_write(unmapped[i], 32'hFFFF_FFFF, 4'hF, SLVERR);
    end
    expect_register(ADDR_SCRATCH, 32'h9966_7744);
    expect_register(ADDR_CTRL, 32'h1);
    expect_register(ADDR_CMPL_COUNT, 32'h0);
    expect_register(ADDR_STALL_COUNT, 32'h0);

    // The low two address bits are ignored
    expect_register(ADDR_SCRATCH + 12'd3, 32'h9966_7744);
    expect_register(ADDR_ID + 12'd2, ID_VALUE);
    axi_write(ADDR_SCRATCH + 12'd1, 32'h0F0F_0F0F);
    expect_register(ADDR_SCRATCH, 32'h0F0F_0F0F);

    // Address before data, data before address, held responses
    for (int lead = 0; lead < 3; lead++) begin
      axi_write(ADDR_SCRATCH, 32'hA000_0000 + 32'(lead), 4'hF, OKAY, ORDER_ADDRESS_FIRST, lead, lead);
      expect_register(ADDR_SCRATCH, 32'hA000_0000 + 32'(lead), 32'hFFFF_FFFF, OKAY, lead + 1);
      axi_write(ADDR_SCRATCH, 32'hB000_0000 + 32'(lead), 4'hF, OKAY, ORDER_DATA_FIRST, lead, 2 - lead);
      expect_register(ADDR_SCRATCH, 32'hB000_0000 + 32'(lead), 32'hFFFF_FFFF, OKAY, 3 - lead);
    end

    // Next write's data offered while a write is held
    // wready stays low until the held write takes effect. The second write's
    // data must wait for it and must not replace the held data.
    for (int round = 0; round < 6; round++) begin
      int        first_number;
      int        second_number;
      bit [31:0] first_data;
      bit [31:0] second_data;
      bit        second_mapped;
      first_data    = 32'hC5C5_0000 + 32'(round);
      second_data   = 32'h3A3A_FF80 + 32'(round);
      second_mapped = round % 2 == 1;
      first_number  = queue_write(ADDR_SCRATCH, first_data, 4'hF,
                                  (round < 4) ? ORDER_DATA_FIRST : ORDER_TOGETHER,
                                  round % 4, (round % 3) * 2);
      second_number = queue_write(second_mapped ? ADDR_SCRATCH : 12'h0F0, second_data, 4'b0001,
                                  ORDER_DATA_FIRST, 0, 0, 1'b1);
      wait_write(first_number, resp);
      if (resp !== OKAY) begin
        fail($sformatf("held write of %h to SCRATCH: response %0d", first_data, resp));
      end
      if (!second_mapped) begin
        expect_register(ADDR_SCRATCH, first_data);
      end
      wait_write(second_number, resp);
      if (resp !== (second_mapped ? OKAY : SLVERR)) begin
        fail($sformatf("write offered behind a held write: response %0d", resp));
      end
      expect_register(ADDR_SCRATCH, second_mapped ? {first_data[31:8], second_data[7:0]} : first_data);
    end

    // Write and read of one register in one AXI cycle return the old value
    axi_write(ADDR_SCRATCH, 32'h0000_AAAA);
    write_number = queue_write(ADDR_SCRATCH, 32'h0000_BBBB);
    read_number  = queue_read(ADDR_SCRATCH);
    wait_write(write_number, resp);
    wait_read(read_number, value, resp);
    if (aw_cycle != ar_cycle || w_cycle != ar_cycle) begin
      fail($sformatf("write and read were not taken together (address %0d, data %0d, read %0d)",
                     aw_cycle, w_cycle, ar_cycle));
    end
    if (value !== 32'h0000_AAAA) begin
      fail($sformatf("read in the cycle of a write returns %h, not the old value", value));
    end
    expect_register(ADDR_SCRATCH, 32'h0000_BBBB);

    // Counting while micro-ops flow, and STATUS in flight
    load_registers(0, 8);
    for (int i = 0; i < 400; i++) begin
      void'(push_op(OP_ADD, 2'(i % 3), 8 + i % 48, i % 8, (i + 5) % 8));
    end
    for (int i = 0; i < 8; i++) begin
      wait_cycles(20 + 3 * i);
      void'(queue_read(ADDR_STATUS, 0, 1'b1));
    end
    wait_quiet();
    if (status_checks < 8) begin
      fail("STATUS reads in flight were not all checked");
    end
    check_counters();

    // Counters stop while CTRL bit 0 is clear
    axi_write(ADDR_CTRL, 32'h0);
    expect_register(ADDR_CTRL, 32'h0);
    completed_before = total_completed;
    stalls_before    = stall_events;
    credit_mode = CREDIT_NONE;
    for (int i = 0; i < 300; i++) begin
      if (i % 2 == 0) begin
        void'(push_store(i % 8));
      end
      else begin
        void'(push_reserved());
      end
    end
    wait_cycles(250);
    credit_mode = CREDIT_EVERY;
    wait_quiet();
    if (stall_events == stalls_before) begin
      fail("no dispatch stall while credits were withheld");
    end
    expect_register(ADDR_CMPL_COUNT, 32'(completed_before));
    expect_register(ADDR_STALL_COUNT, 32'(stalls_before));
    axi_write(ADDR_CTRL, 32'h1);
    axi_write(ADDR_CMPL_COUNT, 32'(completed_before));
    axi_write(ADDR_STALL_COUNT, 32'(stalls_before));

    // A completion counter written while completions flow
    for (int i = 0; i < 300; i++) begin
      void'(push_op(OP_SUB, 2'(i % 3), 8 + i % 48, i % 8, (i + 3) % 8));
    end
    wait_cycles(60);
    axi_write(ADDR_CMPL_COUNT, 32'h4000_0000);
    wait_quiet();
    check_counter_write(ADDR_CMPL_COUNT, 32'h4000_0000, total_completed - completed_after_write,
                        total_completed - completed_before_write);

    // A stall counter written while dispatch stalls
    credit_mode = CREDIT_NONE;
    for (int i = 0; i < 300; i++) begin
      if (i % 2 == 0) begin
        void'(push_store(i % 8));
      end
      else begin
        void'(push_reserved());
      end
    end
    wait_cycles(200);
    axi_write(ADDR_STALL_COUNT, 32'h2000_0000, 4'b0010);
    wait_cycles(20);
    credit_mode = CREDIT_EVERY;
    wait_quiet();
    check_counter_write(ADDR_STALL_COUNT, 32'h2000_0000, stall_events - stalls_before_write,
                        stall_events - stalls_before_write);

    // Both counters wrap at 2 to the power 32
    axi_write(ADDR_CMPL_COUNT, 32'hFFFF_FFFE);
    for (int i = 0; i < 5; i++) begin
      void'(push_op(OP_ADD, 2'd0, 8 + i, i, i + 1));
    end
    wait_quiet();
    expect_register(ADDR_CMPL_COUNT, 32'h0000_0003);
    axi_write(ADDR_STALL_COUNT, 32'hFFFF_FFFF);
    credit_mode = CREDIT_NONE;
    for (int i = 0; i < 150; i++) begin
      void'(push_reserved());
    end
    wait_cycles(200);
    credit_mode = CREDIT_EVERY;
    wait_quiet();
    check_counter_write(ADDR_STALL_COUNT, 32'hFFFF_FFFF, stall_events - stalls_before_write,
                        stall_events - stalls_before_write);
    $display("axi: %0d STATUS reads checked in flight", status_checks);
  endtask
