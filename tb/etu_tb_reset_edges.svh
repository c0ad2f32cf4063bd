  // RESET EDGES RUN
  // Resets of one domain that assert around a transfer's clk_axi edges. A request posted by a test
  // in a cycle without a clk_axi edge is accepted accept_delay edges later (edge 0), and its ready
  // signals rise at the clk_axi edge before, the offer edge.

  // waits for the clk_core edge numbered at, then for a fraction of a period past it
  task automatic wait_past(longint at, real fraction);
    while (cycle < at) tick();
    #(period_ns * (fraction - 0.5));
  endtask

  // posts a request so that an idle bus accepts it at edge0
  task automatic post_at(bit is_write, longint edge0, logic [15:0] address, logic [31:0] data,
                         output etu_axi_transfer transfer);
    while (cycle < edge0 - accept_delay) tick();
    if (cycle != edge0 - accept_delay) fail($sformatf("edge 0 at %0d is too close", edge0));
    transfer = is_write ? axi_post_write(address, data) : axi_post_read(address);
  endtask

  // HOST RESET AROUND AN OFFER
  // The reset asserts a fraction of a period past a clk_core edge counted from the offer edge:
  // before it, the write never reaches the core; after it, with the ready signals high, the write
  // takes effect whole.
  task automatic host_reset_offer(logic [15:0] address, logic [31:0] old_value, logic [31:0] new_value,
                                  int from_offer, real fraction);
    etu_axi_transfer transfer;
    longint edge0;
    longint offer;
    bit ready;
    bit taken = from_offer >= 0;
    string side = from_offer < 0 ? "before" : "after";
    string what = $sformatf("write of 0x%04h with rst_axi_n falling %.2f periods %s the offer edge", address,
                            from_offer + fraction < 0 ? -(from_offer + fraction) : from_offer + fraction, side);
    write(address, old_value);
    edge0 = edge0_after(accept_delay + 2);
    offer = edge0 - 2;
    post_at(1, edge0, address, new_value, transfer);
    wait_past(offer + from_offer, fraction);
    ready = s_axi_awready && s_axi_wready;
    rst_axi_n = 0;
    if (ready != taken) fail($sformatf("%s: ready signals %0d when the reset asserted", what, ready));
    tick(6);
    #(period_ns / 4);
    rst_axi_n = 1;
    if (transfer.accepted) fail($sformatf("%s: accepted at %0d", what, transfer.accept_cycle));
    check(address, taken ? new_value : old_value, '1, what);
  endtask

  // CORE RESET AROUND A UNIT'S ANSWER
  // A read answered at edge `answer` gets its whole answer when that edge is at or before the first
  // clk_axi edge after the core reset asserts, else SLVERR with data 0.
  task automatic core_reset_answer(logic [15:0] address, logic [31:0] value, int answer, int offset);
    etu_axi_transfer transfer;
    longint edge0;
    int first_axi = offset + 1 + (offset + 1) % 2;
    bit whole = answer <= first_axi;
    string what = $sformatf("read of 0x%04h with rst_core_n falling after its edge %0d", address, offset);
    write(address, value);
    edge0 = edge0_after(accept_delay + 2);
    post_at(0, edge0, address, 0, transfer);
    wait_past(edge0 + offset, 0.75);
    rst_core_n = 0;
    tick(8);
    #(period_ns / 4);
    rst_core_n = 1;
    axi_wait(transfer, 300);
    if (transfer.accept_cycle != edge0) fail($sformatf("%s: accepted at %0d, edge 0 at %0d", what, transfer.accept_cycle, edge0));
    expect_equal({what, ": response"}, transfer.response, whole ? OKAY : SLVERR);
    expect_equal({what, ": data"}, transfer.read_data, whole ? value : 0);
  endtask

  // CORE RESET AT A HANDSHAKE
  // The test drives the AXI pins as a master whose flops sample ready 0.2 ns before each clk_axi
  // edge. rst_core_n falls 0.1 ns before the edge of a write's handshake, between the master's
  // sample and the edge.
  task automatic before_axi_edge();
    do @(negedge clk_core); while (clk_axi);
    #(period_ns / 2 - 0.2);
  endtask

  // the response of the transfer in progress, taken at the first edge with its valid sampled high
  task automatic direct_response(bit is_write, output bit seen, output logic [1:0] response,
                                 output logic [31:0] data);
    seen = 0;
    response = 0;
    data = 0;
    for (int e = 0; e < 60 && !seen; e++) begin
      before_axi_edge();
      if (is_write ? s_axi_bvalid : s_axi_rvalid) begin
        seen = 1;
        response = is_write ? s_axi_bresp : s_axi_rresp;
        data = s_axi_rdata;
        s_axi_bready = is_write;
        s_axi_rready = !is_write;
      end
      @(posedge clk_axi);
      @(negedge clk_core);
      s_axi_bready = 0;
      s_axi_rready = 0;
    end
  endtask

  // handshake of the request on the pins, at the first edge with ready sampled high. With cut set,
  // the core reset pin falls between that sample and the edge, and rises again after pulse ns
  // unless pulse is 0.
  task automatic direct_handshake(bit is_write, bit cut, real pulse, output longint handshake);
    bit ready;
    handshake = -1;
    for (int e = 0; e < 30; e++) begin
      before_axi_edge();
      ready = is_write ? s_axi_awready && s_axi_wready : s_axi_arready;
      if (ready && cut) begin
        #0.1;
        rst_core_n = 0;
        if (pulse > 0) fork
          begin
            #(pulse);
            rst_core_n = 1;
          end
        join_none
      end
      @(posedge clk_axi);
      if (ready) begin
        handshake = cycle;
        break;
      end
    end
    @(negedge clk_core);
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    s_axi_arvalid = 0;
  endtask

  task automatic core_reset_handshake(int index, logic [31:0] old_value, logic [31:0] new_value, bit cut,
                                      real pulse = 0);
    logic [15:0] address = TABLE_WINDOW + 16'(4 * index);
    string what = $sformatf("table write with ready sampled 0.2 ns before the edge%s",
                            !cut ? "" : pulse > 0 ? $sformatf(" and a %.2f ns core reset from 0.1 ns before it", pulse)
                                                  : " and rst_core_n falling 0.1 ns before it");
    longint handshake;
    longint left;
    bit seen;
    logic [1:0] response;
    logic [31:0] data;
    write_table(index, old_value);
    tick(6);
    direct_drive = 1;
    s_axi_bready = 0;
    s_axi_rready = 0;
    s_axi_awaddr = address;
    s_axi_wdata = new_value;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1;
    s_axi_wvalid = 1;
    direct_handshake(1, cut, pulse, handshake);
    if (handshake < 0) fail($sformatf("%s: no handshake", what));
    direct_response(1, seen, response, data);
    if (!seen) fail($sformatf("%s: no response", what));
    else expect_equal({what, ": response"}, response, cut ? SLVERR : OKAY);

    // a read presented in the core reset waits until the core has left it
    if (cut && pulse == 0) begin
      s_axi_araddr = address;
      s_axi_arvalid = 1;
      while (cycle < handshake + 10) begin
        tick();
        if (axi_edge(cycle) && cycle >= handshake + 2 && (s_axi_awready || s_axi_wready || s_axi_arready))
          fail($sformatf("%s: a ready signal is high at edge %0d of the core reset", what, cycle - handshake));
      end
      #(period_ns / 4);
      rst_core_n = 1;
      left = cycle + 2;
      while (cycle < left) begin
        tick();
        if (axi_edge(cycle) && cycle < left && (s_axi_awready || s_axi_wready || s_axi_arready))
          fail($sformatf("%s: a ready signal is high before the core left its reset", what));
      end
      direct_handshake(0, 0, 0, handshake);
      if (handshake < 0) fail($sformatf("%s: the read presented in the core reset was not accepted", what));
      direct_response(0, seen, response, data);
      if (!seen) fail($sformatf("%s: no response to the read presented in the core reset", what));
      expect_equal({what, ": read presented in the core reset, response"}, response, OKAY);
      expect_equal({what, ": read presented in the core reset, data"}, data, old_value);
      $display("read presented in a core reset accepted %0d cycles after the core left it", handshake - left);
    end
    while (!rst_core_n) tick();
    tick(6);
    s_axi_bready = 1;
    s_axi_rready = 1;
    direct_drive = 0;
    check(address, cut ? old_value : new_value, '1, what);
  endtask

  task automatic test_reset_edges();
    real pulses [6] = '{0.05, 0.15, period_ns / 2, period_ns, 1.5 * period_ns, 2.5 * period_ns};
    int answer;
    etu_axi_transfer transfer;
    watchdog_cycles = 60_000;
    calibrate_accept();

    // HOST RESET AROUND AN OFFER
    for (int k = 0; k < 4; k++) begin
      logic [15:0] mask = SCD_MASK + 16'(4 * k);
      host_reset_offer(mask, 32'h0, 32'(16'hA5C3 ^ 16'(k)), -1, 0.75);
      host_reset_offer(mask, 32'h0, 32'(16'h5A3C ^ 16'(k)), -1, 1.0 - 0.1 / period_ns);
      host_reset_offer(mask, 32'h0, 32'(16'hC35A ^ 16'(k)), 0, 0.75);
      host_reset_offer(mask, 32'h0, 32'(16'h3CA5 ^ 16'(k)), 1, 0.75);
      host_reset_offer(mask, 32'h0, 32'(16'h9669 ^ 16'(k)), 1, 1.0 - 0.1 / period_ns);
    end
    host_reset_offer(HOST_SCRATCH, 32'h0, 32'hDEAD_BEEF, -1, 0.75);
    host_reset_offer(HOST_SCRATCH, 32'h0, 32'hFEED_F00D, 0, 0.75);
    host_reset_offer(HOST_SCRATCH, 32'h0, 32'h0BAD_CAFE, 1, 1.0 - 0.1 / period_ns);

    // CORE RESET AROUND A UNIT'S ANSWER
    write(SCD_MASK + 16'h4, 32'h6B1D);
    transfer = axi_post_read(SCD_MASK + 16'h4);
    axi_wait(transfer);
    answer = int'(transfer.valid_cycle - transfer.accept_cycle);
    $display("a register read is answered at edge %0d", answer);
    for (int offset = 0; offset < 6; offset++) begin
      core_reset_answer(SCD_MASK + 16'h4, 32'(16'h6B1D + offset), answer, offset);
      core_reset_answer(HOST_SCRATCH, 32'hC0DE_0000 + offset, answer, offset);
      core_reset_answer(cmp_register(3, CMP_CTRL), 32'h20 + 2 * offset, answer, offset);
    end

    // CORE RESET AT A HANDSHAKE
    core_reset_handshake(21, 32'h1357_9BDF, 32'h2468_ACE0, 0);
    core_reset_handshake(22, 32'h0246_8ACE, 32'h9BDF_1357, 1);
    core_reset_handshake(23, 32'h7777_1111, 32'h8888_2222, 1);
    foreach (pulses[i]) core_reset_handshake(24 + i, mix(300 + i), mix(400 + i), 1, pulses[i]);
  endtask
