  // AXI4-LITE MASTER
  etu_axi_transfer write_queue [$];
  etu_axi_transfer read_queue [$];
  etu_axi_transfer write_current;
  etu_axi_transfer read_current;
  etu_axi_transfer write_outstanding [$];
  etu_axi_transfer read_outstanding [$];
  bit     write_accept_next;
  bit     read_accept_next;
  bit     hold_bready;
  bit     hold_rready;
  bit     check_latency;
  bit     direct_drive;                  // a test drives the AXI pins itself
  int     core_reset_axi_edges;          // clk_axi edges since rst_core_n last fell
  int     core_release_edges;
  int     axi_release_edges;
  longint axi_accepts;
  longint latency_count [16];            // register transfers by response cycles

  function automatic void axi_idle();
    s_axi_awaddr = 0;
    s_axi_awprot = 0;
    s_axi_awvalid = 0;
    s_axi_wdata = 0;
    s_axi_wstrb = 0;
    s_axi_wvalid = 0;
    s_axi_bready = 1;
    s_axi_araddr = 0;
    s_axi_arprot = 0;
    s_axi_arvalid = 0;
    s_axi_rready = 1;
    write_current = null;
    read_current = null;
    write_accept_next = 0;
    read_accept_next = 0;
    hold_bready = 0;
    hold_rready = 0;
    check_latency = 1;
    direct_drive = 0;
  endfunction

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) core_release_edges <= 0;
    else if (core_release_edges < 1000) core_release_edges <= core_release_edges + 1;
  end

  // The ready signals may still offer at the first clk_axi edge after the core reset asserts.
  always @(negedge rst_core_n) core_reset_axi_edges = 0;
  always @(posedge clk_axi) if (core_reset_axi_edges < 1000) core_reset_axi_edges++;

  always @(posedge clk_axi or negedge rst_axi_n) begin
    if (!rst_axi_n) axi_release_edges <= 0;
    else if (axi_release_edges < 1000) axi_release_edges <= axi_release_edges + 1;
  end

  function automatic bit ram_window(logic [15:0] address);
    if (address >= 16'h1000 && address < 16'h1C00) return 1;
    if (address >= 16'h2400 && address < 16'h3400) return 1;
    if (address >= 16'h4400 && address < 16'h5400) return 1;
    return 0;
  endfunction

  // abandons everything in flight, as the master's own reset would
  function automatic void axi_abandon();
    if (write_current != null) begin
      write_current.abandoned = 1;
      write_current.done = 1;
    end
    if (read_current != null) begin
      read_current.abandoned = 1;
      read_current.done = 1;
    end
    foreach (write_outstanding[i]) begin
      write_outstanding[i].abandoned = 1;
      write_outstanding[i].done = 1;
    end
    foreach (read_outstanding[i]) begin
      read_outstanding[i].abandoned = 1;
      read_outstanding[i].done = 1;
    end
    write_outstanding.delete();
    read_outstanding.delete();
    write_current = null;
    read_current = null;
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    s_axi_arvalid = 0;
    write_accept_next = 0;
    read_accept_next = 0;
  endfunction

  initial begin
    axi_accepts = 0;
    core_release_edges = 0;
    axi_release_edges = 0;
    core_reset_axi_edges = 1000;
    foreach (latency_count[i]) latency_count[i] = 0;
    forever begin
      axi_tick();
      if (scan_shift || direct_drive) continue;
      if (!rst_axi_n) begin
        axi_abandon();
        if (s_axi_bvalid || s_axi_rvalid) fail("a response is valid during the host reset");
        if (s_axi_bresp != OKAY || s_axi_rresp != OKAY || s_axi_rdata != 0)
          fail($sformatf("bresp %0d, rresp %0d and rdata 0x%08h during the host reset", s_axi_bresp,
                         s_axi_rresp, s_axi_rdata));
        continue;
      end

      // handshakes at the edge just passed
      if (write_accept_next) begin
        write_current.accepted = 1;
        write_current.accept_cycle = cycle;
        write_outstanding.push_back(write_current);
        write_current = null;
        s_axi_awvalid = 0;
        s_axi_wvalid = 0;
        axi_accepts++;
      end
      if (read_accept_next) begin
        read_current.accepted = 1;
        read_current.accept_cycle = cycle;
        read_outstanding.push_back(read_current);
        read_current = null;
        s_axi_arvalid = 0;
        axi_accepts++;
      end

      // new requests, sampled at the next edge
      if (write_current == null && write_queue.size() > 0) begin
        write_current = write_queue.pop_front();
        write_current.present_cycle = cycle;
        s_axi_awaddr = write_current.address;
        s_axi_wdata = write_current.data;
        s_axi_wstrb = write_current.strobe;
        s_axi_awvalid = 1;
        s_axi_wvalid = 1;
      end
      if (read_current == null && read_queue.size() > 0) begin
        read_current = read_queue.pop_front();
        read_current.present_cycle = cycle;
        s_axi_araddr = read_current.address;
        s_axi_arvalid = 1;
      end
      s_axi_bready = !hold_bready;
      s_axi_rready = !hold_rready;

      // what the next edge does
      if (s_axi_awready != s_axi_wready) fail("awready and wready differ");
      if ((s_axi_awready || s_axi_wready || s_axi_arready)
          && ((!rst_core_n || core_release_edges < 2) && core_reset_axi_edges >= 2 || axi_release_edges < 2))
        fail("a ready signal is high while a domain is in reset");
      write_accept_next = s_axi_awvalid && s_axi_wvalid && s_axi_awready && s_axi_wready;
      read_accept_next = s_axi_arvalid && s_axi_arready;
      if (write_accept_next && read_accept_next) fail("a write and a read accepted together");
      if (read_accept_next && write_current != null) begin
        if (write_current.present_cycle <= read_current.present_cycle)
          fail("a read was accepted before a write presented with it");
      end

      if (s_axi_bvalid && write_outstanding.size() > 0)
        if (write_outstanding[0].valid_cycle == 0) write_outstanding[0].valid_cycle = cycle;
      if (s_axi_rvalid && read_outstanding.size() > 0)
        if (read_outstanding[0].valid_cycle == 0) read_outstanding[0].valid_cycle = cycle;
      if (s_axi_bvalid && s_axi_bready) begin
        if (write_outstanding.size() == 0) fail("bvalid without a write in progress");
        else begin
          etu_axi_transfer transfer;
          transfer = write_outstanding.pop_front();
          transfer.response = s_axi_bresp;
          transfer.done_cycle = cycle;
          transfer.done = 1;
        end
      end
      if (s_axi_rvalid && s_axi_rready) begin
        if (read_outstanding.size() == 0) fail("rvalid without a read in progress");
        else begin
          etu_axi_transfer transfer;
          transfer = read_outstanding.pop_front();
          transfer.response = s_axi_rresp;
          transfer.read_data = s_axi_rdata;
          transfer.done_cycle = cycle;
          transfer.done = 1;
          if (s_axi_rresp != OKAY && s_axi_rdata != 0)
            fail($sformatf("read of 0x%04h has data 0x%08h with response %0d",
                           transfer.address, s_axi_rdata, s_axi_rresp));
        end
      end
      if ((write_accept_next || read_accept_next)
          && write_outstanding.size() + read_outstanding.size() > 0)
        fail("a transfer was accepted while another was in progress");
    end
  end

  function automatic etu_axi_transfer axi_post_write(logic [15:0] address, logic [31:0] data,
                                                    logic [3:0] strobe = 4'hF);
    etu_axi_transfer transfer = new();
    transfer.write = 1;
    transfer.address = address;
    transfer.data = data;
    transfer.strobe = strobe;
    write_queue.push_back(transfer);
    return transfer;
  endfunction

  function automatic etu_axi_transfer axi_post_read(logic [15:0] address);
    etu_axi_transfer transfer = new();
    transfer.write = 0;
    transfer.address = address;
    read_queue.push_back(transfer);
    return transfer;
  endfunction

  task automatic axi_wait(etu_axi_transfer transfer, int limit = 20000);
    longint start = cycle;
    while (!transfer.done) begin
      tick();
      if (cycle - start > limit) begin
        fail($sformatf("%s of 0x%04h got no response in %0d cycles",
                       transfer.write ? "write" : "read", transfer.address, limit));
        return;
      end
    end
    if (!transfer.abandoned && !ram_window(transfer.address))
      latency_count[transfer.valid_cycle - transfer.accept_cycle > 15 ? 15
                    : transfer.valid_cycle - transfer.accept_cycle]++;
    if (check_latency && !transfer.abandoned && !ram_window(transfer.address)
        && transfer.valid_cycle - transfer.accept_cycle > 8)
      fail($sformatf("%s of 0x%04h took %0d cycles", transfer.write ? "write" : "read",
                     transfer.address, transfer.valid_cycle - transfer.accept_cycle));
  endtask

  // BUS OPERATIONS
  // Tests hand each operation to one agent process, so that the simulator does not copy the
  // transfer and checking code into every call site.
  typedef enum {OP_WRITE, OP_READ, OP_CHECK, OP_POLL} bus_op_t;

  bus_op_t     op_kind;
  logic [15:0] op_address;
  logic [31:0] op_data;
  logic [3:0]  op_strobe;
  logic [31:0] op_mask;
  logic [1:0]  op_expected;
  bit          op_check_response;
  int          op_limit;
  string       op_what;
  logic [31:0] op_result;
  logic [1:0]  op_response;
  bit          op_busy;

  initial begin
    op_busy = 0;
    forever begin
      etu_axi_transfer transfer;
      longint start;
      wait (op_busy);
      start = cycle;
      forever begin
        if (op_kind == OP_WRITE) transfer = axi_post_write(op_address, op_data, op_strobe);
        else transfer = axi_post_read(op_address);
        axi_wait(transfer);
        op_result = transfer.read_data;
        op_response = transfer.response;
        if (op_kind != OP_POLL || (op_result & op_mask) == op_data) break;
        if (cycle - start > op_limit) begin
          fail($sformatf("%s: 0x%04h still 0x%08h after %0d cycles", op_what, op_address, op_result,
                         op_limit));
          break;
        end
      end
      if (op_check_response && op_response !== op_expected)
        fail($sformatf("%s 0x%08h %s 0x%04h answered %0d, expected %0d",
                       op_kind == OP_WRITE ? "write" : "read", op_kind == OP_WRITE ? op_data : op_result,
                       op_kind == OP_WRITE ? "to" : "of", op_address, op_response, op_expected));
      if (op_kind == OP_CHECK && (op_result & op_mask) !== (op_data & op_mask))
        fail($sformatf("%s0x%04h reads 0x%08h, expected 0x%08h under mask 0x%08h",
                       op_what == "" ? "" : {op_what, " at "}, op_address, op_result, op_data, op_mask));
      op_busy = 0;
    end
  end

  task automatic bus(bus_op_t kind, logic [15:0] address, logic [31:0] data, logic [3:0] strobe,
                     logic [31:0] mask, logic [1:0] expected, bit check_response, int limit, string what);
    op_kind = kind;
    op_address = address;
    op_data = data;
    op_strobe = strobe;
    op_mask = mask;
    op_expected = expected;
    op_check_response = check_response;
    op_limit = limit;
    op_what = what;
    op_busy = 1;
    wait (!op_busy);
  endtask

  task automatic write_response(logic [15:0] address, logic [31:0] data, output logic [1:0] response,
                                input logic [3:0] strobe = 4'hF);
    bus(OP_WRITE, address, data, strobe, 0, OKAY, 0, 0, "");
    response = op_response;
  endtask

  task automatic read_response(logic [15:0] address, output logic [31:0] data,
                               output logic [1:0] response);
    bus(OP_READ, address, 0, 0, 0, OKAY, 0, 0, "");
    data = op_result;
    response = op_response;
  endtask

  task automatic write(logic [15:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF,
                       logic [1:0] expected = OKAY);
    bus(OP_WRITE, address, data, strobe, 0, expected, 1, 0, "");
  endtask

  task automatic read(logic [15:0] address, output logic [31:0] data, input logic [1:0] expected = OKAY);
    bus(OP_READ, address, 0, 0, 0, expected, 1, 0, "");
    data = op_result;
  endtask

  task automatic check(logic [15:0] address, logic [31:0] expected, logic [31:0] mask = '1,
                       string what = "");
    bus(OP_CHECK, address, expected, 0, mask, OKAY, 1, 0, what);
  endtask

  // polls a register until the masked value appears
  task automatic poll(logic [15:0] address, logic [31:0] mask, logic [31:0] value, int limit,
                      string what);
    bus(OP_POLL, address, value, 0, mask, OKAY, 1, limit, what);
  endtask
