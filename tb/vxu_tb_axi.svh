// ============================================================================
// vxu_tb_axi.svh : AXI4-Lite driver, monitor and reset window
// ============================================================================

  // ==========================================================================
  // Registers and requests
  // ==========================================================================

  localparam bit [11:0] ADDR_ID          = 12'h000;
  localparam bit [11:0] ADDR_CTRL        = 12'h004;
  localparam bit [11:0] ADDR_STATUS      = 12'h008;
  localparam bit [11:0] ADDR_CMPL_COUNT  = 12'h00C;
  localparam bit [11:0] ADDR_STALL_COUNT = 12'h010;
  localparam bit [11:0] ADDR_SCRATCH     = 12'h014;

  localparam bit [31:0] ID_VALUE = 32'h5658_0100;
  localparam bit [1:0]  OKAY     = 2'b00;
  localparam bit [1:0]  SLVERR   = 2'b10;

  localparam int ORDER_TOGETHER      = 0;
  localparam int ORDER_ADDRESS_FIRST = 1;
  localparam int ORDER_DATA_FIRST    = 2;

  // lead: AXI cycles between the first channel's transfer and the second
  // channel's valid. ready_delay: AXI cycles that bready or rready stays low
  // once the response may come. early_data: the data is offered as soon as
  // the previous write's data has been taken, while that write is held.
  typedef struct {
    int         number;
    bit [11:0]  addr;
    bit [31:0]  data;
    bit [3:0]   strb;
    int         order;
    int         lead;
    int         ready_delay;
    bit         early_data;
  } axi_write_t;

  typedef struct {
    int         number;
    bit [11:0]  addr;
    int         ready_delay;
    bit         status;
  } axi_read_t;

  axi_write_t  write_requests [$];
  axi_read_t   read_requests  [$];
  int          axi_requests;

  // Results by request number
  bit [1:0]    write_result [int];
  bit [31:0]   read_result  [int];
  bit [1:0]    read_result_resp [int];

  // Transfer edges of the latest write and read, in core cycles
  longint      aw_cycle;
  longint      w_cycle;
  longint      b_cycle;
  longint      ar_cycle;

  // A write takes effect on the AXI edge after its address and data are
  // both held, at core edge X. These are the port events up to X-1 and X+1.
  longint      completed_before_write;
  longint      completed_after_write;
  longint      stalls_before_write;

  // ==========================================================================
  // Engine state
  // ==========================================================================

  longint      axi_edges;
  bit          write_active;
  axi_write_t  write_now;
  bit          aw_done;
  bit          w_done;
  int          write_wait;
  int          response_wait;
  bit          b_waiting;
  bit [1:0]    b_waiting_resp;
  bit          b_seen;
  longint      write_held_edge;
  longint      write_held_cycle;

  // Data of the next write, offered while the current one is held
  bit          w_early_offer;
  bit          w_early_done;
  longint      w_early_cycle;

  bit          read_active;
  axi_read_t   read_now;
  bit          ar_done;
  longint      ar_edge;
  int          read_wait;
  bit          r_seen;
  longint      r_first_cycle;
  bit          r_waiting;
  bit [33:0]   r_waiting_value;

  // Reads of ID issued back to back while stream_read is set
  bit          stream_read;
  longint      stream_reads_done;

  bit          axi_fall_pending;
  bit          axi_window;
  bit          axi_hold_through;
  longint      axi_release_edges;
  bit          read_at_reopen;
  bit          write_at_reopen;
  int          axi_reopen_edges;
  int          axi_reopen_worst;
  int          axi_handshakes;
  int          status_checks;

  always @(negedge aresetn) begin
    axi_fall_pending = 1'b1;
  end

  always @(posedge aresetn) begin
    axi_release_edges = axi_edges;
  end

  function automatic void init_axi();
    write_requests.delete();
    read_requests.delete();
    axi_requests      = 0;
    axi_edges         = 0;
    write_active      = 1'b0;
    read_active       = 1'b0;
    aw_done           = 1'b0;
    w_done            = 1'b0;
    ar_done           = 1'b0;
    b_waiting         = 1'b0;
    b_seen            = 1'b0;
    write_held_edge   = 0;
    write_held_cycle  = 0;
    w_early_offer     = 1'b0;
    w_early_done      = 1'b0;
    w_early_cycle     = 0;
    r_waiting         = 1'b0;
    r_seen            = 1'b0;
    stream_read       = 1'b0;
    stream_reads_done = 0;
    axi_fall_pending  = 1'b0;
    axi_window        = 1'b0;
    axi_hold_through  = 1'b0;
    axi_release_edges = 0;
    read_at_reopen    = 1'b0;
    write_at_reopen   = 1'b0;
    axi_reopen_edges  = 0;
    axi_reopen_worst  = 0;
    axi_handshakes    = 0;
    status_checks     = 0;
    aw_cycle          = 0;
    w_cycle           = 0;
    b_cycle           = 0;
    ar_cycle          = 0;

    axi_awvalid = 1'b0;
    axi_awaddr  = '0;
    axi_wvalid  = 1'b0;
    axi_wdata   = '0;
    axi_wstrb   = '0;
    axi_bready  = 1'b0;
    axi_arvalid = 1'b0;
    axi_araddr  = '0;
    axi_rready  = 1'b0;
  endfunction

  // ==========================================================================
  // Checks at each AXI edge
  // ==========================================================================

  task automatic check_axi_window();
    if (axi_bvalid !== 1'b0 || axi_rvalid !== 1'b0) begin
      fail("bvalid or rvalid high inside the AXI4-Lite reset window");
    end
    if (axi_awready === 1'b1 || axi_wready === 1'b1 || axi_arready === 1'b1) begin
      if (aresetn !== 1'b1) begin
        fail("AXI4-Lite ports reopen while aresetn is low");
      end
      read_at_reopen   = axi_arvalid && axi_arready === 1'b1;
      write_at_reopen  = (axi_awvalid && axi_awready === 1'b1) || (axi_wvalid && axi_wready === 1'b1);
      if (axi_hold_through) begin
        axi_reopen_edges = int'(axi_edges - axi_release_edges);
        if (axi_reopen_edges > axi_reopen_worst) begin
          axi_reopen_worst = axi_reopen_edges;
        end
        if (axi_reopen_edges > REOPEN_LIMIT) begin
          fail($sformatf("AXI4-Lite ports reopen %0d AXI edges after aresetn rises (limit %0d)",
                         axi_reopen_edges, REOPEN_LIMIT));
        end
      end
      axi_window = 1'b0;
    end
    else if (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0) begin
      fail("unknown AXI4-Lite ready inside the reset window");
    end
  endtask

  // STATUS holds the state of two core cycles before the data is launched.
  // One edge either side is accepted, and a completion may count from its
  // launch, one edge before it is seen at the port.
  task automatic check_status(input bit [31:0] value);
    bit     matched;
    longint launch;
    int     held;
    int     credit_count;
    launch  = r_first_cycle - 2;
    matched = 1'b0;
    for (longint edge_number = launch - 3; edge_number <= launch - 1; edge_number++) begin
      for (int lead = 0; lead <= 1; lead++) begin
        held = accepted_history[edge_number % 8] - completed_history[(edge_number + lead) % 8];
        credit_count = VXU_CREDITS - completed_history[(edge_number + lead) % 8] +
                       returned_history[edge_number % 8];
        if (value[7:0] == 8'(held) && value[20:16] == 5'(credit_count) && value[8] == (held == 0)) begin
          matched = 1'b1;
        end
      end
    end
    if (!matched) begin
      fail($sformatf("STATUS %h: accepted %0d/%0d/%0d, completed %0d/%0d/%0d/%0d, credits back %0d/%0d/%0d",
                     value, accepted_history[(launch - 3) % 8], accepted_history[(launch - 2) % 8],
                     accepted_history[(launch - 1) % 8], completed_history[(launch - 3) % 8],
                     completed_history[(launch - 2) % 8], completed_history[(launch - 1) % 8],
                     completed_history[launch % 8], returned_history[(launch - 3) % 8],
                     returned_history[(launch - 2) % 8], returned_history[(launch - 1) % 8]));
    end
    status_checks++;
  endtask

  task automatic axi_edge();
    axi_edges++;

    if (judge && $isunknown({axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid})) begin
      fail("unknown ready or valid output on the AXI4-Lite ports");
    end
    if (verbose) begin
      $display("%0d: axi edge aw %b/%b w %b/%b b %b/%b ar %b/%b r %b/%b window %b reset %b", cycle,
               axi_awvalid, axi_awready, axi_wvalid, axi_wready, axi_bvalid, axi_bready,
               axi_arvalid, axi_arready, axi_rvalid, axi_rready, axi_window, aresetn);
    end
    if (axi_window) begin
      check_axi_window();
    end

    // Outputs are judged only once the first reset has acted, because the
    // unit's flops power up at random
    if (judge && !axi_window) begin
      // Write response, before this edge's address and data
      if (axi_bvalid === 1'b1) begin
        if (!(write_active && aw_done && w_done)) begin
          fail("bvalid with no write outstanding");
        end
        if (!b_seen) begin
          b_seen = 1'b1;
          if (axi_edges != write_held_edge + 2) begin
            fail($sformatf("write response raised %0d AXI edges after address and data were held",
                           axi_edges - write_held_edge - 1));
          end
          completed_before_write = completed_ring[(write_held_cycle + 1) % 16];
          completed_after_write  = completed_ring[(write_held_cycle + 3) % 16];
          stalls_before_write    = stall_ring[(write_held_cycle + 1) % 16];
        end
        if (b_waiting && axi_bresp !== b_waiting_resp) begin
          fail("bresp changed while bvalid waited for bready");
        end
        if (axi_bready) begin
          write_result[write_now.number] = axi_bresp;
          write_active = 1'b0;
          b_waiting    = 1'b0;
          b_cycle      = cycle;
          axi_handshakes++;
        end
        else begin
          b_waiting      = 1'b1;
          b_waiting_resp = axi_bresp;
        end
      end
      else if (b_waiting) begin
        fail("bvalid fell before bready took the response");
      end

      // Read data
      if (axi_rvalid === 1'b1) begin
        if (!(read_active && ar_done)) begin
          fail("rvalid with no read outstanding");
        end
        if (r_waiting && {axi_rresp, axi_rdata} !== r_waiting_value) begin
          fail("rdata or rresp changed while rvalid waited for rready");
        end
        if (!r_seen) begin
          r_seen        = 1'b1;
          r_first_cycle = cycle;
        end
        if (axi_rready) begin
          if (read_now.ready_delay == 0 && axi_edges - ar_edge > 2) begin
            fail($sformatf("read of %h took %0d AXI cycles from address to data",
                           read_now.addr, axi_edges - ar_edge));
          end
          if (read_now.status) begin
            check_status(axi_rdata);
          end
          if (read_now.number < 0) begin
            if (axi_rdata !== ID_VALUE || axi_rresp !== OKAY) begin
              fail($sformatf("streamed read of ID gave %h, response %0d", axi_rdata, axi_rresp));
            end
            stream_reads_done++;
          end
          else begin
            read_result[read_now.number]      = axi_rdata;
            read_result_resp[read_now.number] = axi_rresp;
          end
          read_active = 1'b0;
          r_waiting   = 1'b0;
          axi_handshakes++;
        end
        else begin
          r_waiting       = 1'b1;
          r_waiting_value = {axi_rresp, axi_rdata};
        end
      end
      else if (r_waiting) begin
        fail("rvalid fell before rready took the data");
      end

      // Address and data
      if (axi_awvalid && axi_awready === 1'b1) begin
        aw_done  = 1'b1;
        aw_cycle = cycle;
        axi_handshakes++;
      end
      if (axi_wvalid && axi_wready === 1'b1) begin
        if (w_early_offer) begin
          w_early_done  = 1'b1;
          w_early_cycle = cycle;
        end
        else begin
          w_done  = 1'b1;
          w_cycle = cycle;
        end
        axi_handshakes++;
      end
      if (write_active && aw_done && w_done && !b_seen && (aw_cycle == cycle || w_cycle == cycle)) begin
        write_held_edge  = axi_edges;
        write_held_cycle = cycle;
      end
      if (axi_arvalid && axi_arready === 1'b1) begin
        ar_done  = 1'b1;
        ar_edge  = axi_edges;
        ar_cycle = cycle;
        axi_handshakes++;
      end
    end

    // An access that has made no transfer yet is held through the reset.
    // One that has is abandoned, as the AXI4-Lite reset discards it.
    if (axi_fall_pending) begin
      axi_fall_pending = 1'b0;
      axi_window       = 1'b1;
      if (write_active && (aw_done || w_done)) begin
        write_active = 1'b0;
      end
      w_early_done = 1'b0;
      if (read_active && ar_done) begin
        read_active = 1'b0;
      end
      b_waiting = 1'b0;
      r_waiting = 1'b0;
    end
  endtask

  // ==========================================================================
  // AXI4-Lite inputs after each AXI edge
  // ==========================================================================

  task automatic drive_axi();
    bit raise_aw;
    bit raise_w;

    // Write channels
    if (!write_active && write_requests.size() > 0) begin
      write_now    = write_requests.pop_front();
      write_active = 1'b1;
      aw_done      = 1'b0;
      w_done       = w_early_done;
      w_cycle      = w_early_done ? w_early_cycle : w_cycle;
      w_early_done = 1'b0;
      b_seen       = 1'b0;
      write_wait   = 0;
      response_wait = 0;
    end
    if (write_active) begin
      if (aw_done || w_done) begin
        write_wait++;
      end
      if (aw_done && w_done) begin
        response_wait++;
      end
      case (write_now.order)
        ORDER_ADDRESS_FIRST: begin
          raise_aw = 1'b1;
          raise_w  = aw_done && write_wait > write_now.lead;
        end
        ORDER_DATA_FIRST: begin
          raise_aw = w_done && write_wait > write_now.lead;
          raise_w  = 1'b1;
        end
        default: begin
          raise_aw = 1'b1;
          raise_w  = 1'b1;
        end
      endcase
      axi_awvalid <= !aw_done && (raise_aw || axi_awvalid);
      axi_wvalid  <= !w_done && (raise_w || axi_wvalid);
      axi_awaddr  <= write_now.addr;
      axi_wdata   <= write_now.data;
      axi_wstrb   <= write_now.strb;
      axi_bready  <= write_now.ready_delay == 0 || response_wait > write_now.ready_delay;
    end
    else begin
      axi_awvalid <= 1'b0;
      axi_wvalid  <= 1'b0;
      axi_awaddr  <= 12'(random_word());
      axi_wdata   <= random_word();
      axi_wstrb   <= 4'(random_word());
      axi_bready  <= 1'(random_word());
    end

    // Next write's data, offered early
    w_early_offer = 1'b0;
    if (write_active && w_done && !w_early_done && write_requests.size() > 0 &&
        write_requests[0].early_data) begin
      axi_wvalid    <= 1'b1;
      axi_wdata     <= write_requests[0].data;
      axi_wstrb     <= write_requests[0].strb;
      w_early_offer = 1'b1;
    end

    // Read channels
    if (!read_active && read_requests.size() > 0) begin
      read_now    = read_requests.pop_front();
      read_active = 1'b1;
      ar_done     = 1'b0;
      read_wait   = 0;
      r_seen      = 1'b0;
    end
    else if (!read_active && stream_read) begin
      read_now.number      = -1;
      read_now.addr        = ADDR_ID;
      read_now.ready_delay = 0;
      read_now.status      = 1'b0;
      read_active = 1'b1;
      ar_done     = 1'b0;
      read_wait   = 0;
      r_seen      = 1'b0;
    end
    if (read_active) begin
      if (ar_done) begin
        read_wait++;
      end
      axi_arvalid <= !ar_done;
      axi_araddr  <= read_now.addr;
      axi_rready  <= read_now.ready_delay == 0 || (ar_done && read_wait > read_now.ready_delay);
    end
    else begin
      axi_arvalid <= 1'b0;
      axi_araddr  <= 12'(random_word());
      axi_rready  <= 1'(random_word());
    end
  endtask

  // ==========================================================================
  // Blocking accesses for runs
  // ==========================================================================

  function automatic int queue_write(input bit [11:0] addr, input bit [31:0] data,
                                     input bit [3:0] strb = 4'hF,
                                     input int order = ORDER_TOGETHER, input int lead = 0,
                                     input int ready_delay = 0, input bit early_data = 1'b0);
    axi_write_t request;
    request.number      = axi_requests++;
    request.addr        = addr;
    request.data        = data;
    request.strb        = strb;
    request.order       = order;
    request.lead        = lead;
    request.ready_delay = ready_delay;
    request.early_data  = early_data;
    write_requests.push_back(request);
    return request.number;
  endfunction

  function automatic int queue_read(input bit [11:0] addr, input int ready_delay = 0,
                                    input bit status = 1'b0);
    axi_read_t request;
    request.number      = axi_requests++;
    request.addr        = addr;
    request.ready_delay = ready_delay;
    request.status      = status;
    read_requests.push_back(request);
    return request.number;
  endfunction

  task automatic wait_write(input int number, output bit [1:0] resp);
    int waited;
    waited = 0;
    while (!write_result.exists(number)) begin
      @(negedge clk);
      if (++waited > 400) begin
        fail($sformatf("AXI4-Lite write %0d got no response", number));
      end
    end
    resp = write_result[number];
  endtask

  task automatic wait_read(input int number, output bit [31:0] data, output bit [1:0] resp);
    int waited;
    waited = 0;
    while (!read_result.exists(number)) begin
      @(negedge clk);
      if (++waited > 400) begin
        fail($sformatf("AXI4-Lite read %0d got no data", number));
      end
    end
    data = read_result[number];
    resp = read_result_resp[number];
  endtask

  task automatic axi_write(input bit [11:0] addr, input bit [31:0] data,
                           input bit [3:0] strb = 4'hF, input bit [1:0] expect_resp = OKAY,
                           input int order = ORDER_TOGETHER, input int lead = 0,
                           input int ready_delay = 0);
    bit [1:0] resp;
    wait_write(queue_write(addr, data, strb, order, lead, ready_delay), resp);
    if (resp !== expect_resp) begin
      fail($sformatf("write of %h to %h: response %0d, expected %0d", data, addr, resp, expect_resp));
    end
  endtask

  task automatic axi_read(input bit [11:0] addr, output bit [31:0] data,
                          input bit [1:0] expect_resp = OKAY, input int ready_delay = 0);
    bit [1:0] resp;
    wait_read(queue_read(addr, ready_delay), data, resp);
    if (resp !== expect_resp) begin
      fail($sformatf("read of %h: response %0d, expected %0d", addr, resp, expect_resp));
    end
  endtask

  task automatic expect_register(input bit [11:0] addr, input bit [31:0] value,
                                 input bit [31:0] mask = 32'hFFFF_FFFF,
                                 input bit [1:0] expect_resp = OKAY, input int ready_delay = 0);
    bit [31:0] data;
    axi_read(addr, data, expect_resp, ready_delay);
    if (((data ^ value) & mask) !== '0) begin
      fail($sformatf("register %h reads %h, expected %h (mask %h)", addr, data, value, mask));
    end
  endtask
