  // SEQUENCER AND BIST EDGES
  // Each flag case is run twice with the same timing: once with a timed read, which takes its data at
  // edge 2, and once with the timed write. The read tells on which side of edge 2 the event fell, so
  // the write's outcome is known in every attempt, including the one that meets the event.

  localparam int EDGE_FIRST = 16;        // host access at run start + d
  localparam int EDGE_LAST = 56;

  // the first clk_axi edge at least lead cycles ahead whose cycle number is phase modulo 8
  function automatic longint edge0_phase(int lead, int phase);
    longint at = edge0_after(lead);
    while (at % 8 != phase) at += 2;
    return at;
  endfunction

  function automatic int ones(logic [7:0] bits);
    int count = 0;
    for (int i = 0; i < 8; i++) count += bits[i];
    return count;
  endfunction

  // tests/cases/seq_edges.s in one sequencer, with s0 on the I/O words and s1 on each thread's data words
  task automatic edges_load(int sequencer);
    stop_sequencer(sequencer);
    load_program(sequencer, SEQ_EDGES);
    for (int t = 0; t < 8; t++) begin
      write_register(sequencer, t, 8, 32'h2000);
      write_register(sequencer, t, 9, 32'(128 * t));
    end
  endtask

  // halts a sequencer, points every thread at an entry and clears both kinds of flag
  task automatic edges_park(int sequencer, int entry, logic [7:0] enables = 8'hFF);
    write(seq_base(sequencer) + SEQ_CTRL, {16'b0, enables, 8'h00});
    poll(seq_base(sequencer) + SEQ_STATUS, 32'h3, 32'h2, 60, "drained before an edge case");
    for (int t = 0; t < 8; t++) set_pc(sequencer, t, entry);
    write(seq_base(sequencer) + SEQ_IRQ, 32'hFF);
    write(seq_base(sequencer) + SEQ_STATUS, 32'hFF00);
  endtask

  // SEQ_IRQ
  // Every thread runs the same straight-line code from a run write at edge r, so the eight threads
  // store to IRQ in eight consecutive cycles at a fixed distance from r. In the read pass, bit t of a
  // read at r + d is set when thread t's flag was set at edge r + d + 1 or before. In the clear pass,
  // a flag set at r + d + 2 or later must stay set, so every bit ends as the inverse of the read.
  // Whenever two threads straddle the read's edge 2, one of them sets its flag at r + d + 2 and meets
  // the clear.
  task automatic seq_irq_edges(int sequencer);
    logic [15:0] address = seq_base(sequencer) + SEQ_IRQ;
    logic [31:0] host_flag = 32'h20 << sequencer;  // IRQ_STATUS bit 5 or 6
    string label = $sformatf("SEQ_IRQ of sequencer %0d", sequencer);
    logic [7:0] seen [int];
    logic [7:0] after [int];
    int meetings = 0;
    string pattern = "";
    etu_axi_transfer transfer;
    logic [31:0] value;

    edges_load(sequencer);
    write(seq_base(sequencer) + SEQ_IRQ_ENABLE, 32'h0F);
    write(HOST_IRQ_ENABLE, host_flag);
    for (int kind = 0; kind < 2; kind++) begin
      for (int d = EDGE_FIRST; d <= EDGE_LAST; d += 2) begin
        longint r;
        edges_park(sequencer, SEQ_EDGES_IRQ);
        r = edge0_phase(12, axi_parity);
        timed_write(r, seq_base(sequencer) + SEQ_CTRL, 32'hFF01, r + 1, transfer, {label, ": run"});
        if (kind == 0) begin
          timed_access(0, r + d, address, 0, r + d + 1, transfer, {label, ": read"});
          seen[d] = transfer.read_data[7:0];
          tick(30);
        end else begin
          timed_write(r + d, address, 32'hFF, r + d + 1, transfer, {label, ": clear"});
          tick(60);
          read(address, value);
          after[d] = value[7:0];
          check(HOST_IRQ_STATUS, (after[d] & 8'h0F) != 0 ? host_flag : 32'h0, host_flag,
                $sformatf("%s: IRQ_STATUS after a clear at run + %0d", label, d));
          expect_equal($sformatf("%s: irq after a clear at run + %0d", label, d), irq, (after[d] & 8'h0F) != 0);
        end
      end
    end
    edges_park(sequencer, SEQ_EDGES_PARK);
    write(seq_base(sequencer) + SEQ_IRQ_ENABLE, 0);
    write(HOST_IRQ_ENABLE, 0);

    // the flags rise over the sweep, one thread a cycle
    for (int d = EDGE_FIRST; d + 2 <= EDGE_LAST; d += 2) begin
      logic [7:0] straddle = ~seen[d] & seen[d + 2];
      if ((seen[d] & ~seen[d + 2]) != 0 || !(ones(straddle) inside {0, 2}))
        fail($sformatf("%s: flags read at run + %0d and + %0d are %02h and %02h, not one thread a cycle",
                       label, d, d + 2, seen[d], seen[d + 2]));
      if (ones(straddle) == 2) meetings++;
    end
    if (seen[EDGE_FIRST] != 0 || seen[EDGE_LAST] != 8'hFF)
      fail($sformatf("%s: the sweep does not span the stores (%02h at run + %0d, %02h at run + %0d)",
                     label, seen[EDGE_FIRST], EDGE_FIRST, seen[EDGE_LAST], EDGE_LAST));
    if (meetings == 0) fail({label, ": no clear met a store"});

    for (int d = EDGE_FIRST; d <= EDGE_LAST; d += 2) begin
      pattern = {pattern, $sformatf(" %0d:%02h/%02h", d, seen[d], after[d])};
      if (after[d] != ~seen[d])
        fail($sformatf("%s: clear at run + %0d leaves %02h, expected %02h from a read at run + %0d (%02h)",
                       label, d, after[d], ~seen[d], d, seen[d]));
    end
    $display("%s: %0d clears met a store; run + d: read/after clear%s", label, meetings, pattern);
  endtask

  // SEQ_CTRL
  // Every thread loads TIME_NOW as its first instruction and stores it. With the prescaler at 0, time
  // advances at every edge, and a read of TB_TIME gives its offset from the bench's cycle count. The
  // load takes the time in its M stage, five cycles after the issue in F (the plan's sequencer pipeline),
  // so each thread's first issue cycle is known. A write at r must start the eight threads in the
  // cycles that start at edges r + 2 to r + 9, one each. A stop at B must let through every slot
  // that starts before edge B + 2, which SEQ_RETIRED counts once the threads are quiet.
  task automatic seq_ctrl_edges(int sequencer);
    etu_axi_transfer transfer;
    logic [31:0] value;
    longint base;
    longint edge0;
    int cases = 0;
    string label = $sformatf("SEQ_CTRL of sequencer %0d", sequencer);

    edges_load(sequencer);
    edge0 = edge0_after(12);
    timed_access(0, edge0, TB_TIME, 0, edge0 + 1, transfer, "TB_TIME read");
    base = longint'(transfer.read_data[23:0]) - (edge0 + 1);

    for (int kind = 0; kind < 2; kind++) begin
      for (int step = 0; step < 4; step++) begin
        for (int length = 18; length <= 24; length += 6) begin
          string name = kind == 0 ? "run" : "thread enables";
          logic [31:0] retired_before;
          logic [31:0] retired_after;
          logic [31:0] cycles_before;
          logic [31:0] cycles_after;
          longint r;
          longint stop;
          longint issue [8];
          bit taken [int];
          int expected = 0;
          string offsets = "";
          edges_park(sequencer, SEQ_EDGES_STAMP, kind == 0 ? 8'hFF : 8'h00);
          for (int t = 0; t < 8; t++) write_data(sequencer, 32 * t, 32'hFFFF_FFFF);
          if (kind == 1) write(seq_base(sequencer) + SEQ_CTRL, 32'h0001);
          read(seq_base(sequencer) + SEQ_RETIRED, retired_before);
          read(seq_base(sequencer) + SEQ_CYCLES, cycles_before);
          r = edge0_phase(12, (axi_parity + 2 * step) % 8);
          stop = r + length;
          timed_write(r, seq_base(sequencer) + SEQ_CTRL, 32'hFF01, r + 1, transfer, {label, ": start by ", name});
          timed_write(stop, seq_base(sequencer) + SEQ_CTRL, kind == 0 ? 32'hFF00 : 32'h0001, stop + 1, transfer,
                      {label, ": stop by ", name});
          // with run set and no thread enabled the sequencer is running, not drained
          if (kind == 0) poll(seq_base(sequencer) + SEQ_STATUS, 32'h3, 32'h2, 60, "drained after the stop");
          else tick(40);
          read(seq_base(sequencer) + SEQ_RETIRED, retired_after);
          read(seq_base(sequencer) + SEQ_CYCLES, cycles_after);

          for (int t = 0; t < 8; t++) begin
            read_data(sequencer, 32 * t, value);
            issue[t] = longint'(value[23:0]) - base - 5;
            offsets = {offsets, $sformatf(" %0d", issue[t] - r)};
            if (issue[t] - r < 2 || issue[t] - r > 9 || taken.exists((issue[t] - r) % 8))
              fail($sformatf("%s: start by %s at r (r %% 8 = %0d): thread %0d first issues at r + %0d, expected one thread in each cycle from r + 2 to r + 9",
                             label, name, r % 8, t, issue[t] - r));
            taken[(issue[t] - r) % 8] = 1;
            if (issue[t] <= stop + 1) expected += int'((stop + 1 - issue[t]) / 8) + 1;
          end
          if (retired_after - retired_before != expected)
            fail($sformatf("%s: stop by %s at r + %0d: %0d retired, expected %0d from the slots before edge %0d (first issues at r +%s)",
                           label, name, length, retired_after - retired_before, expected, length + 2, offsets));
          if (kind == 0 && (cycles_after - cycles_before < length || cycles_after - cycles_before > length + 8))
            fail($sformatf("%s: run from r to r + %0d: SEQ_CYCLES advanced by %0d, expected %0d to %0d",
                           label, length, cycles_after - cycles_before, length, length + 8));
          if (cases == 0 || kind == 0 && step == 1)
            $display("%s by %s, r %% 8 = %0d, stop at r + %0d: first issues at r +%s, %0d retired, SEQ_CYCLES + %0d",
                     label, name, r % 8, length, offsets, retired_after - retired_before, cycles_after - cycles_before);
          cases++;
        end
      end
    end
    edges_park(sequencer, SEQ_EDGES_PARK);
    $display("%s: %0d start and stop cases", label, cases);
  endtask

  // BIST_STATUS
  // A clear status at s + d after a start at s is refused, and leaves done set, exactly when a read at
  // s + d finds the test still busy, since both look at the cycle that ends at edge 2. Polled reads
  // first bracket the end, and the two passes then sweep that bracket. Every host access is accepted
  // on a clk_axi edge, so one attempt meets the end only when the test's length from its start edge
  // is even, which no port shows; the check holds for both.
  task automatic bist_clear_edges(logic [9:0] select, string what);
    etu_axi_transfer transfer;
    logic [31:0] value;
    longint start;
    longint last_busy;
    longint first_done;
    logic [31:0] seen [int];
    int low;
    int high;
    string pattern = "";

    write(BIST_CTRL, 32'h2);
    write(BIST_SELECT, {22'b0, select});
    start = edge0_after(12);
    timed_write(start, BIST_CTRL, 32'h1, start + 1, transfer, {what, ": start"});
    last_busy = start;
    first_done = -1;
    while (first_done < 0 && cycle - start < 40_000) begin
      transfer = axi_post_read(BIST_STATUS);
      axi_wait(transfer);
      if (transfer.read_data[0]) last_busy = transfer.accept_cycle;
      else first_done = transfer.accept_cycle;
    end
    if (first_done < 0) begin
      fail({what, ": BIST never done"});
      return;
    end
    low = int'(last_busy - start);
    high = int'(first_done - start);

    for (int kind = 0; kind < 2; kind++) begin
      for (int d = low; d <= high; d += 2) begin
        write(BIST_CTRL, 32'h2);
        start = edge0_after(12);
        timed_write(start, BIST_CTRL, 32'h1, start + 1, transfer, {what, ": start"});
        while (cycle < start + d - 40) tick(32);
        if (kind == 0) begin
          timed_access(0, start + d, BIST_STATUS, 0, start + d + 1, transfer, {what, ": read"});
          seen[d] = transfer.read_data;
          if (transfer.read_data[3:0] != 4'h1 && transfer.read_data[3:0] != 4'h2)
            fail($sformatf("%s: BIST_STATUS read at start + %0d is 0x%0h, expected busy or done", what, d,
                           transfer.read_data));
        end else begin
          bit busy = seen[d][0];
          timed_access(1, start + d, BIST_CTRL, 32'h2, start + d + 1, transfer, {what, ": clear status"});
          while (cycle < start + high + 10) tick();
          read(BIST_STATUS, value);
          pattern = {pattern, $sformatf(" %0d:%0h/%0d/%0h", d, seen[d][3:0], transfer.response, value[3:0])};
          if (transfer.response != (busy ? SLVERR : OKAY) || value[3:0] != (busy ? 4'h2 : 4'h0))
            fail($sformatf("%s: clear status at start + %0d answered %0d and left BIST_STATUS 0x%0h; a read there found 0x%0h, so expected %0d and 0x%0h",
                           what, d, transfer.response, value[3:0], seen[d][3:0], busy ? SLVERR : OKAY,
                           busy ? 4'h2 : 4'h0));
        end
      end
    end
    if (seen[low][0] != 1 || seen[high][0] != 0) fail($sformatf("%s: the sweep does not span the end", what));
    $display("%s: the reads find the end between start + %0d and start + %0d; start + d: read/clear response/after%s",
             what, low, high, pattern);
    write(BIST_CTRL, 32'h2);
  endtask

  task automatic test_seq_edges();
    watchdog_cycles = 200_000;
    calibrate_accept();
    for (int sequencer = 0; sequencer < 2; sequencer++) begin
      $display("@%0d SEQ_CTRL of sequencer %0d", cycle, sequencer);
      seq_ctrl_edges(sequencer);
      $display("@%0d SEQ_IRQ of sequencer %0d", cycle, sequencer);
      seq_irq_edges(sequencer);
    end
  endtask

  task automatic test_bist_edges();
    watchdog_cycles = 250_000;
    calibrate_accept();
    bist_clear_edges(10'h200, "tooth RAM");
  endtask
