  // TABLE WAIT RUN
  // Every thread loads a table word in each of its slots (tests/cases/table_word0.s and
  // table_word5.s), so that the sequencers hold their table ports in every cycle. Response cycles
  // are counted from edge 0 to the clk_axi edge that presents bvalid or rvalid.

  int table_worst [2];                   // table window reads and writes, worst seen
  int window_worst [3];                  // program, data and register RAM windows

  task automatic table_threads(int sequencer, input bit [31:0] image [], logic [31:0] base = 32'h1000);
    load_program(sequencer, image);
    for (int t = 0; t < 8; t++) begin
      write_register(sequencer, t, 2, base);
      set_pc(sequencer, t, 256 * t);
    end
  endtask

  // one table access; returns 0 when it got no response
  task automatic table_access(bit is_write, int index, logic [31:0] data, string what,
                              output logic [31:0] read_data, output bit answered);
    etu_axi_transfer transfer;
    int bound = is_write ? 12 : 14;
    longint cycles;
    transfer = is_write ? axi_post_write(TABLE_WINDOW + 16'(4 * index), data)
                        : axi_post_read(TABLE_WINDOW + 16'(4 * index));
    axi_wait(transfer, 300);
    answered = transfer.done;
    read_data = transfer.read_data;
    if (!answered) return;
    cycles = transfer.valid_cycle - transfer.accept_cycle;
    if (cycles > table_worst[is_write]) table_worst[is_write] = int'(cycles);
    if (cycles > bound)
      fail($sformatf("%s: table %s of word %0d answered %0d cycles after edge 0, bound %0d", what,
                     is_write ? "write" : "read", index, cycles, bound));
    if (transfer.response != OKAY)
      fail($sformatf("%s: table %s of word %0d answered %0d", what, is_write ? "write" : "read", index,
                     transfer.response));
  endtask

  // retirements lost to blocked instructions between two snapshots, for each sequencer
  task automatic lost_slots(input longint cycles_before [2], input longint retired_before [2],
                            output longint lost [2]);
    longint accepted;
    logic [31:0] cycles [2];
    logic [31:0] retired [2];
    snapshot(accepted, cycles, retired);
    for (int s = 0; s < 2; s++) lost[s] = (cycles[s] - cycles_before[s]) - (retired[s] - retired_before[s]);
  endtask

  task automatic take_snapshot(output longint cycles_now [2], output longint retired_now [2]);
    longint accepted;
    logic [31:0] cycles [2];
    logic [31:0] retired [2];
    snapshot(accepted, cycles, retired);
    for (int s = 0; s < 2; s++) begin
      cycles_now[s] = cycles[s];
      retired_now[s] = retired[s];
    end
  endtask

  // x5 of every thread of a stopped sequencer
  task automatic check_loaded(int sequencer, logic [31:0] expected, string what);
    for (int t = 0; t < 8; t++)
      check(seq_base(sequencer) + SEQ_REGISTERS + 16'(4 * (32 * t + 5)), expected, '1,
            $sformatf("%s: sequencer %0d thread %0d x5", what, sequencer, t));
  endtask

  // program, data and register RAM reads of both sequencers at eight phases
  task automatic window_reads(string what);
    int bounds [3] = '{6, 6, 14};
    string names [3] = '{"program RAM", "data RAM", "register RAM"};
    for (int phase = 0; phase < 8; phase++)
      for (int s = 0; s < 2; s++)
        for (int kind = 0; kind < 3; kind++) begin
          etu_axi_transfer transfer;
          logic [15:0] offset = kind == 0 ? SEQ_PROGRAM + 16'(4 * (64 * phase + 3))
                              : kind == 1 ? SEQ_DATA + 16'(4 * (32 * phase + 7))
                              : SEQ_REGISTERS + 16'(4 * (32 * phase + 5));
          longint cycles;
          tick(phase);
          transfer = axi_post_read(seq_base(s) + offset);
          axi_wait(transfer, 300);
          if (!transfer.done) return;
          cycles = transfer.valid_cycle - transfer.accept_cycle;
          if (cycles > window_worst[kind]) window_worst[kind] = int'(cycles);
          if (cycles > bounds[kind] || transfer.response != OKAY)
            fail($sformatf("%s: sequencer %0d %s read at 0x%04h answered %0d after %0d cycles, bound %0d", what, s,
                           names[kind], seq_base(s) + offset, transfer.response, cycles, bounds[kind]));
        end
  endtask

  task automatic test_table_wait();
    logic [31:0] value;
    logic [31:0] word0 = 32'h0F0F_1234;
    logic [31:0] word5 = 32'h5A5A_0005;
    longint cycles [2];
    longint retired [2];
    longint lost [2];
    longint released;
    int reference;
    bit answered;
    etu_axi_transfer transfer;
    watchdog_cycles = 120_000;
    table_worst = '{0, 0};
    window_worst = '{0, 0, 0};

    // ID read after a host reset of an idle block, the reference for the one after case A
    set_resets(1, 0);
    tick(4);
    set_resets(1, 1);
    released = cycle;
    transfer = axi_post_read(HOST_ID);
    axi_wait(transfer, 300);
    reference = int'(transfer.accept_cycle - released);

    // CASE A: BOTH PORTS BUSY
    write_table(0, word0);
    write_table(5, word5);
    for (int s = 0; s < 2; s++) table_threads(s, TABLE_WORD0);
    write(seq_base(0) + SEQ_CTRL, 32'hFF01);
    write(seq_base(1) + SEQ_CTRL, 32'hFF01);
    tick(50);
    table_access(0, 5, 0, "both ports busy", value, answered);
    if (answered) expect_equal("table word 5 read with both ports busy", value, word5);

    // every forced read blocks one load of sequencer 0, every forced write one of each sequencer
    if (answered) begin
      take_snapshot(cycles, retired);
      lost_slots(cycles, retired, lost);
      expect_equal("slots lost by sequencer 0 without table accesses", lost[0], 0);
      expect_equal("slots lost by sequencer 1 without table accesses", lost[1], 0);
      take_snapshot(cycles, retired);
      for (int i = 0; i < 8 && answered; i++) begin
        tick(i);
        table_access(0, 5, 0, "both ports busy", value, answered);
        if (answered) expect_equal("table word 5 read with both ports busy", value, word5);
      end
      lost_slots(cycles, retired, lost);
      expect_equal("loads of sequencer 0 blocked by eight forced table reads", lost[0], 8);
      expect_equal("loads of sequencer 1 blocked by eight forced table reads", lost[1], 0);
      take_snapshot(cycles, retired);
      for (int i = 0; i < 8 && answered; i++) begin
        tick(i);
        table_access(1, 8 + i, mix(100 + i), "both ports busy", value, answered);
        table_access(1, 0, word0 + i, "both ports busy", value, answered);
      end
      lost_slots(cycles, retired, lost);
      expect_equal("loads of sequencer 0 blocked by sixteen forced table writes", lost[0], 16);
      expect_equal("loads of sequencer 1 blocked by sixteen forced table writes", lost[1], 16);
      for (int i = 0; i < 8 && answered; i++)
        table_access(0, 8 + i, 0, "both ports busy", value, answered);
    end

    // the host reset finds no request in progress
    set_resets(1, 0);
    tick(4);
    set_resets(1, 1);
    released = cycle;
    transfer = axi_post_read(HOST_ID);
    axi_wait(transfer, 300);
    if (!transfer.accepted)
      fail("ID read after a host reset that followed case A was not accepted");
    else if (transfer.accept_cycle - released > reference)
      fail($sformatf("ID read after a host reset that followed case A accepted %0d cycles after the pin rose, %0d when idle",
                     transfer.accept_cycle - released, reference));
    else begin
      expect_equal("ID after case A and a host reset", transfer.read_data, ID_VALUE);
      $display("ID read after case A and a host reset accepted %0d cycles after the pin rose (idle block %0d)",
               transfer.accept_cycle - released, reference);
    end

    if (answered) begin
      for (int i = 0; i < 8; i++) check(TABLE_WINDOW + 16'(4 * (8 + i)), mix(100 + i), '1, "table word written in case A");
      check(TABLE_WINDOW, word0 + 7, '1, "table word 0 written in case A");
      $display("@%0d sequencer windows with both sequencers running", cycle);
      window_reads("running");
      stop_sequencer(0);
      stop_sequencer(1);
      check_loaded(0, word0 + 7, "case A");
      check_loaded(1, word0 + 7, "case A");
      window_reads("stopped");
    end

    // CASE B: ONE PORT BUSY
    // Sequencer 1 reads word 5 on port B in every cycle, so a write of that word waits for it.
    reset_both();
    write_table(5, 32'h1111);
    table_threads(1, TABLE_WORD5);
    write(seq_base(1) + SEQ_CTRL, 32'hFF01);
    tick(50);
    take_snapshot(cycles, retired);
    table_access(1, 5, 32'h5678, "sequencer 1 reads the word", value, answered);
    if (answered) begin
      check(TABLE_WINDOW + 16'h14, 32'h5678, '1, "table word 5 written while sequencer 1 reads it");
      for (int i = 0; i < 7 && answered; i++) begin
        tick(i);
        table_access(1, 5, 32'h5678 + 16'(i + 1), "sequencer 1 reads the word", value, answered);
        table_access(0, 5, 0, "sequencer 1 reads the word", value, answered);
        expect_equal("table word 5 read while sequencer 1 reads it", value, 32'h5678 + 16'(i + 1));
      end
      lost_slots(cycles, retired, lost);
      expect_equal("loads of sequencer 1 blocked by eight forced table writes", lost[1], 8);
      stop_sequencer(1);
      check_loaded(1, 32'h567F, "case B");
    end
    if (!answered) reset_both();

    $display("FIGURE table_response_cycles %0d", table_worst[0] > table_worst[1] ? table_worst[0] : table_worst[1]);
    $display("FIGURE table_write_response_cycles %0d", table_worst[1]);
    $display("FIGURE program_read_cycles %0d", window_worst[0]);
    $display("FIGURE data_read_cycles %0d", window_worst[1]);
    $display("FIGURE register_ram_read_cycles %0d", window_worst[2]);
  endtask
