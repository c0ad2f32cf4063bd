  // COMPARE RUN

  function automatic logic [4:0] word_control(logic [1:0] match, logic [1:0] action, bit notify = 0);
    return {notify, action, match};
  endfunction

  // levels of one output after a cycle, in order
  function automatic string level_history(int channel, longint since);
    string text = "";
    foreach (cmp_change_cycle[channel][i])
      if (cmp_change_cycle[channel][i] >= since) text = {text, cmp_change_level[channel][i] ? "1" : "0"};
    return text;
  endfunction

  task automatic expect_history(int channel, longint since, string expected, string what);
    string seen = level_history(channel, since);
    if (seen != expected) fail($sformatf("%s: cmp_out[%0d] went %s, expected %s", what, channel,
                                         seen == "" ? "nowhere" : seen, expected));
  endtask

  task automatic compare_status(int channel, logic [31:0] expected, logic [31:0] mask, string what);
    check(cmp_register(channel, CMP_STATUS), expected, mask, $sformatf("%s: CMP_STATUS %0d", what, channel));
  endtask

  // the capture channel sends one word to the compare channel for each rising edge
  task automatic capture_edge(int channel, int high = 6);
    cap_in[channel] = 1;
    tick(high);
    cap_in[channel] = 0;
  endtask

  task automatic test_compare();
    logic [31:0] value;
    logic [31:0] progress;
    logic [23:0] start;
    longint since;
    longint rise;
    int boundary;
    watchdog_cycles = 150_000;

    write(TB_CTRL, 32'h0301);
    for (int s = 0; s < 2; s++) begin
      load_program(s, SENDER);
      start_senders(s, 8'h00);
    end
    for (int c = 0; c < 16; c++) write(cmp_register(c, CMP_CTRL), 32'h1);

    // IMMEDIATE ACTIONS
    clear_plans();
    since = cycle;
    write(cmp_register(0, CMP_CTRL), 32'h1 | (2 << 2) | (1 << 4));
    plan_word(0, 0, word_control(MATCH_IMMEDIATE, ACTION_HIGH), 0);
    plan_word(0, 0, word_control(MATCH_IMMEDIATE, ACTION_LOW), 0);
    plan_word(0, 0, word_control(MATCH_IMMEDIATE, ACTION_TOGGLE), 0);
    plan_word(0, 0, word_control(MATCH_IMMEDIATE, ACTION_TRIGGER), 0);
    plan_word(0, 0, word_control(MATCH_IMMEDIATE, ACTION_TOGGLE, 1), 0);
    start_senders(0, 8'h01);
    wait_sent(0, 5, 3000, progress);
    tick(40);
    expect_history(0, since, "1010", "immediate words");
    expect_equal("trigger pulses of an immediate word", pulses_since(2, since), 1);
    compare_status(0, 32'h10, 32'h3F, "after a notify word");
    write(cmp_register(0, CMP_STATUS), 32'h10);
    compare_status(0, 0, 32'h3F, "after clearing the match flag");

    // TIME MATCHES, EXACT SPACING
    clear_plans();
    since = cycle;
    plan_word(1, 4, word_control(MATCH_TIME, ACTION_HIGH), 400);
    plan_word(1, 5, word_control(MATCH_TIME, ACTION_HIGH), 400);
    plan_word(1, 4, word_control(MATCH_TIME, ACTION_LOW), 420);
    plan_word(1, 5, word_control(MATCH_TIME, ACTION_LOW), 401);
    start_senders(0, 8'h02);
    wait_sent(1, 4, 3000, progress);
    sender_start_time(1, start);
    tick(1500);
    expect_history(4, since, "10", "time words");
    expect_history(5, since, "10", "time words");
    rise = first_change_since(4, since);
    expect_equal("same target on two channels", first_change_since(5, since), rise);
    if (cmp_change_cycle[4].size() == 2 && cmp_change_cycle[5].size() == 2) begin
      expect_equal("cycles between time targets 20 apart", cmp_change_cycle[4][1] - rise, 80);
      expect_equal("cycles between time targets 1 apart", cmp_change_cycle[5][1] - rise, 4);
    end
    check(cmp_register(4, CMP_MATCH_TIME), 32'(start + 24'd420), '1, "CMP_MATCH_TIME of channel 4");
    check(cmp_register(5, CMP_MATCH_TIME), 32'(start + 24'd401), '1, "CMP_MATCH_TIME of channel 5");

    // LATE WORDS
    clear_plans();
    since = cycle;
    plan_word(2, 8, word_control(MATCH_TIME, ACTION_HIGH), -50);
    plan_word(3, 9, word_control(MATCH_TIME, ACTION_HIGH), 100);
    plan_word(3, 9, word_control(MATCH_TIME, ACTION_LOW), 120, 1, 0, 1, 300);
    plan_word(4, 10, word_control(MATCH_TIME, ACTION_HIGH), 400);
    plan_word(4, 10, word_control(MATCH_TIME, ACTION_LOW), 20);
    plan_word(4, 10, word_control(MATCH_TIME, ACTION_HIGH), 30);
    start_senders(0, 8'h1C);
    wait_sent(3, 2, 3000, progress);
    wait_sent(4, 3, 3000, progress);
    tick(1200);
    expect_history(8, since, "1", "a word with a passed target");
    expect_history(9, since, "10", "an off word delivered late");
    if (cmp_change_cycle[9].size() == 2)
      expect_range("cycles from on to a late off word", cmp_change_cycle[9][1] - cmp_change_cycle[9][0],
                   195 * 4, 240 * 4);
    sender_start_time(3, start);
    read(cmp_register(9, CMP_MATCH_TIME), value);
    expect_range("CMP_MATCH_TIME of a late off word", value, start + 300, start + 340);
    expect_history(10, since, "101", "queued words whose targets passed");
    if (cmp_change_cycle[10].size() == 3)
      expect_range("cycles from the first match to the last queued one",
                   cmp_change_cycle[10][2] - cmp_change_cycle[10][0], 2, 12);
    sender_start_time(4, start);
    read(cmp_register(10, CMP_MATCH_TIME), value);
    expect_range("CMP_MATCH_TIME of queued words", value, start + 400, start + 402);

    // FULL QUEUE OF A DISABLED CHANNEL
    clear_plans();
    write(cmp_register(11, CMP_CTRL), 32'h0 | (1 << 2) | (1 << 4));
    since = cycle;
    plan_word(5, 11, word_control(MATCH_IMMEDIATE, ACTION_HIGH), 24'h123456, 0, 24'h654321, 0);
    plan_word(5, 11, word_control(MATCH_IMMEDIATE, ACTION_LOW), 0);
    for (int i = 1; i < depth; i++) plan_word(5, 11, word_control(MATCH_IMMEDIATE, ACTION_TOGGLE), 0);
    plan_word(5, 11, word_control(MATCH_IMMEDIATE, ACTION_TRIGGER), 0);
    plan_word(5, 11, word_control(MATCH_IMMEDIATE, ACTION_LOW), 0);
    start_senders(0, 8'h20);
    wait_sent(5, depth + 2, 3000, progress);
    tick(100);
    read_data(0, 32 * 5 + 1, progress);
    expect_equal("sender progress and SEND_STATUS with the queue full", progress, 32'h1_0000 | (depth + 2));
    compare_status(11, {28'b0, 2'(depth), 2'b10}, 32'h3F, "disabled channel with a full queue");
    check(cmp_register(11, CMP_ACTIVE_TIME), 32'h123456, '1, "CMP_ACTIVE_TIME");
    check(cmp_register(11, CMP_ACTIVE_ANGLE), 32'h654321, '1, "CMP_ACTIVE_ANGLE");
    check(cmp_register(11, CMP_ACTIVE_CONTROL), {19'b0, 5'd21, 3'b0, word_control(MATCH_IMMEDIATE, ACTION_HIGH)},
          '1, "CMP_ACTIVE_CONTROL");
    expect_equal("changes of a disabled channel", changes_since(11, since), 0);
    write(cmp_register(11, CMP_CTRL), 32'h1 | (1 << 2) | (1 << 4));
    wait_sent(5, depth + 3, 3000, progress);
    tick(60);
    expect_history(11, since, depth == 1 ? "10" : "1010", "words released by enabling");
    expect_equal("trigger pulses of the released words", pulses_since(1, since), 1);
    compare_status(11, 32'h0, 32'h0F, "after the queue drained");

    // FLUSH
    clear_plans();
    write(cmp_register(12, CMP_CTRL), 32'h0);
    for (int i = 0; i < depth + 3; i++)
      plan_word(6, 12, word_control(MATCH_IMMEDIATE, ACTION_TOGGLE), i, 0);
    start_senders(0, 8'h40);
    wait_sent(6, depth + 2, 3000, progress);
    tick(40);
    compare_status(12, {28'b0, 2'(depth), 2'b10}, 32'h0F, "before a flush");
    write(cmp_register(12, CMP_COMMAND), 32'h1);
    wait_sent(6, depth + 3, 3000, progress);
    tick(40);
    compare_status(12, 32'h6, 32'h0F, "after a flush with two words waiting");
    check(cmp_register(12, CMP_ACTIVE_TIME), depth + 1, '1, "active word after a flush");
    write(cmp_register(12, CMP_COMMAND), 32'h1);
    tick(10);
    compare_status(12, 32'h0, 32'h0F, "after a second flush");

    // flush in the cycle a capture word arrives, swept over the arrival cycle
    write(cap_register(13, CAP_CTRL), cap_control(1, 2'd1, 13, word_control(MATCH_IMMEDIATE, ACTION_TOGGLE)));
    write(cmp_register(13, CMP_CTRL), 32'h0);
    boundary = -100;
    for (int offset = -24; offset < 8; offset++) begin
      etu_axi_transfer flush;
      longint posted;
      write(cmp_register(13, CMP_COMMAND), 32'h1);
      tick(8);
      axi_tick();
      tick();
      posted = cycle + 30;
      flush = null;
      while (flush == null || cycle < posted + offset + 3) begin
        if (cycle == posted + offset) cap_in[13] = 1;
        if (cycle == posted + offset + 2) cap_in[13] = 0;
        if (cycle == posted) flush = axi_post_write(cmp_register(13, CMP_COMMAND), 32'h1);
        tick();
      end
      axi_wait(flush);
      tick(30);
      read(cmp_register(13, CMP_STATUS), value);
      if (value[3:0] == 4'b0010 && boundary == -100) boundary = offset;
      else if (value[3:0] != (boundary == -100 ? 4'b0000 : 4'b0010))
        fail($sformatf("flush with an edge %0d cycles after it: CMP_STATUS 0x%02h", offset, value));

      // credits are all back: the channel takes exactly depth + 1 words
      write(cmp_register(13, CMP_COMMAND), 32'h1);
      for (int i = 0; i < depth + 2; i++) begin
        capture_edge(13);
        tick(30);
      end
      compare_status(13, {28'b0, 2'(depth), 2'b10}, 32'h0F, $sformatf("refilled after sweep step %0d", offset));
      check(cap_register(13, CAP_STATUS), 32'h4, 32'h4, "capture word waiting for credit");
      write(cmp_register(13, CMP_COMMAND), 32'h1);
      tick(30);
      compare_status(13, 32'h2, 32'h0F, "waiting capture word after a flush");
      write(cmp_register(13, CMP_COMMAND), 32'h1);
    end
    if (boundary == -100 || boundary == -24) fail($sformatf("no flush boundary in the sweep (%0d)", boundary));
    else $display("a capture edge %0d cycles after the flush write arrives after the flush", boundary);
    write(cap_register(13, CAP_CTRL), 0);

    // ANGLE AND EITHER MATCHES ON A MOVING ANGLE
    clear_plans();
    tooth_high = 200;
    void'(add_teeth(cycle + 100, 10, 40, 512));
    write(ANGLE_CTRL, 32'h1);
    tick(1200);
    since = cycle;
    plan_word(7, 6, word_control(MATCH_ANGLE, ACTION_HIGH), 0, 1, 600);
    plan_word(7, 7, word_control(MATCH_EITHER, ACTION_HIGH), 5000, 1, 600);
    plan_word(7, 6, word_control(MATCH_ANGLE, ACTION_LOW), 0, 1, 650);
    plan_word(7, 7, word_control(MATCH_EITHER, ACTION_LOW), 400, 1, 100_000);
    start_senders(0, 8'h80);
    wait_sent(7, 4, 3000, progress);
    tick(3000);
    expect_history(6, since, "10", "angle words");
    expect_history(7, since, "10", "either words");
    expect_equal("angle and either words on the same angle", first_change_since(7, since),
                 first_change_since(6, since));
    if (cmp_change_cycle[6].size() == 2)
      expect_range("cycles for 50 ticks at 2 cycles a tick", cmp_change_cycle[6][1] - cmp_change_cycle[6][0],
                   94, 106);
    sender_start_time(7, start);
    check(cmp_register(7, CMP_MATCH_TIME), 32'(start + 24'd400), '1, "CMP_MATCH_TIME of an either word on time");
    write(ANGLE_CTRL, 0);
    tooth_rise.delete();

    // TRIGGERS AND THEIR OR
    clear_plans();
    write(cmp_register(14, CMP_CTRL), 32'h1 | (3 << 2) | (1 << 4));
    write(cmp_register(15, CMP_CTRL), 32'h1 | (3 << 2) | (1 << 4) | (1 << 5));
    write(cmp_register(3, CMP_CTRL), 32'h1 | (3 << 2));
    write(HOST_IRQ_ENABLE, 32'h2);
    since = cycle;
    plan_word(8, 14, word_control(MATCH_TIME, ACTION_TRIGGER), 400);
    plan_word(8, 15, word_control(MATCH_TIME, ACTION_TRIGGER, 1), 400);
    plan_word(8, 3, word_control(MATCH_TIME, ACTION_TRIGGER), 400);
    plan_word(8, 14, word_control(MATCH_TIME, ACTION_TRIGGER), 410);
    plan_word(8, 15, word_control(MATCH_TIME, ACTION_TRIGGER), 411);
    start_senders(1, 8'h01);
    wait_sent(8, 5, 3000, progress);
    tick(1000);
    expect_equal("pulses on trig_out[3]", pulses_since(3, since), 3);
    if (pulses_since(3, since) == 3) begin
      longint first = first_pulse_since(3, since);
      expect_equal("second trigger pulse", trig_pulse_cycle[3][trig_pulse_cycle[3].size() - 2] - first, 40);
      expect_equal("third trigger pulse", trig_pulse_cycle[3][trig_pulse_cycle[3].size() - 1] - first, 44);
    end
    for (int t = 0; t < 3; t++) expect_equal($sformatf("pulses on trig_out[%0d]", t), pulses_since(t, since), 0);
    expect_equal("output changes from trigger words", changes_since(14, since) + changes_since(15, since)
                 + changes_since(3, since), 0);
    compare_status(15, 32'h10, 32'h10, "match flag of a notify trigger");
    compare_status(14, 32'h00, 32'h10, "match flag without notify");
    check(HOST_IRQ_STATUS, 32'h2, 32'h2, "compare interrupt");
    tick(4);
    expect_equal("irq from a compare match", irq, 1);
    write(cmp_register(15, CMP_STATUS), 32'h10);
    check(HOST_IRQ_STATUS, 0, 32'h2, "compare interrupt after clearing the flag");
    write(HOST_IRQ_ENABLE, 0);

    // TIME MATCHES ON EVERY CHANNEL
    // Two rounds from time bases that set every match time bit one way and then the other.
    for (int round = 0; round < 2; round++) begin
      clear_plans();
      write(TB_TIME, round == 0 ? 32'h5A_5A00 : 32'hA5_A5F0);
      for (int c = 0; c < 16; c++) begin
        write(cmp_register(c, CMP_CTRL), 32'h1);
        write(cmp_register(c, CMP_COMMAND), 32'h7);
        plan_word(c < 8 ? 0 : 8, c, word_control(MATCH_TIME, ACTION_LOW), 500 + 2 * (c % 8));
      end
      tick(10);
      clear_output_log();
      start_senders(0, 8'h01);
      start_senders(1, 8'h01);
      wait_sent(0, 8, 3000, progress);
      wait_sent(8, 8, 3000, progress);
      tick(1500);
      for (int g = 0; g < 16; g += 8) begin
        sender_start_time(g, start);
        for (int c = g; c < g + 8; c++) begin
          expect_equal($sformatf("changes of channel %0d on its time", c), changes_since(c, 0), 1);
          expect_equal($sformatf("cycles from channel %0d to channel %0d", g, c),
                       first_change_since(c, 0) - first_change_since(g, 0), 8 * (c - g));
          check(cmp_register(c, CMP_MATCH_TIME), 32'(start + 24'(500 + 2 * (c - g))), '1,
                $sformatf("CMP_MATCH_TIME of channel %0d", c));
        end
      end
    end
    write(TB_CTRL, 32'h1);

    // TRIGGERS AND MATCH FLAGS ON EVERY CHANNEL
    for (int c = 0; c < 16; c++) begin
      longint driven;
      write(cmp_register(c, CMP_CTRL), {26'b0, 1'b0, 1'b1, 2'(c % 4), 1'b0, 1'b1});
      write(cap_register(c, CAP_CTRL), cap_control(1, 2'd1, c, word_control(MATCH_IMMEDIATE, ACTION_TRIGGER, 1)));
      tick(4);
      clear_output_log();
      driven = cycle;
      cap_in[c] = 1;
      tick(30);
      cap_in[c] = 0;
      expect_equal($sformatf("trigger pulses of channel %0d", c), pulses_since(c % 4, driven), 1);
      expect_equal($sformatf("cycles to the trigger pulse of channel %0d", c),
                   first_pulse_since(c % 4, driven) - driven, 1 + ROUTE_CYCLES + COMPARE_EDGES);
      for (int t = 0; t < 4; t++)
        if (t != c % 4) expect_equal($sformatf("pulses on trig_out[%0d] from channel %0d", t, c), pulses_since(t, driven), 0);
      expect_equal($sformatf("output changes from the trigger of channel %0d", c), changes_since(c, driven), 0);
      compare_status(c, 32'h10, 32'h1F, "after a notify trigger");
      write(cmp_register(c, CMP_STATUS), 32'h10);
      compare_status(c, 32'h00, 32'h10, "after clearing the match flag");
    end

    // READS OF WRITE-ONLY REGISTERS
    // The write data of the previous transfer is all ones, which as a command would flush the word
    // and force the output high.
    for (int c = 0; c < 16; c++) begin
      write(cmp_register(c, CMP_CTRL), 32'h0);
      write(cap_register(c, CAP_CTRL), cap_control(1, 2'd1, c, word_control(MATCH_IMMEDIATE, ACTION_TOGGLE)));

      // the active word registers with every bit one way and then the other
      for (int round = 0; round < 2; round++) begin
        logic [23:0] pattern = round == 0 ? 24'h5A_5A5A : 24'hA5_A5A5;
        logic [23:0] inverse = ~pattern;
        write(ANGLE_VALUE, pattern);
        write(TB_TIME, inverse);
        capture_edge(c);
        tick(20);
        check(cmp_register(c, CMP_ACTIVE_ANGLE), pattern, '1, $sformatf("CMP_ACTIVE_ANGLE of channel %0d", c));
        read(cmp_register(c, CMP_ACTIVE_TIME), value);
        expect_range($sformatf("CMP_ACTIVE_TIME of channel %0d", c), value, inverse, inverse + 40);
        check(cmp_register(c, CMP_ACTIVE_CONTROL), {19'b0, 5'(c), 3'b0, word_control(MATCH_IMMEDIATE, ACTION_TOGGLE)},
              '1, $sformatf("CMP_ACTIVE_CONTROL of channel %0d", c));
        if (round == 0) write(cmp_register(c, CMP_COMMAND), 32'h1);
      end
      write(HOST_SCRATCH, 32'hFFFF_FFFF);
      read(cmp_register(c, CMP_COMMAND), value);
      compare_status(c, 32'h2, 32'hF, "after a read of CMP_COMMAND");

      // fill the queue, then one more word waits at the capture channel without a credit
      for (int i = 0; i < depth + 1; i++) begin
        capture_edge(c);
        tick(20);
      end
      compare_status(c, {28'b0, 2'(depth), 2'b10}, 32'hF, "with a full queue");
      check(cap_register(c, CAP_STATUS), 32'h4, 32'h4, $sformatf("capture channel %0d waiting for credit", c));
      check(ROUTER_CREDIT + 16'(4 * (c / 8)), 0, 32'hF << (4 * (c % 8)), $sformatf("credits of compare channel %0d", c));
      write(cmp_register(c, CMP_COMMAND), 32'h1);
      tick(20);
      compare_status(c, 32'h2, 32'hF, "after a flush let the waiting word in");
      write(cmp_register(c, CMP_COMMAND), 32'h1);
      write(cap_register(c, CAP_CTRL), 0);
    end
    write(HOST_SCRATCH, 32'hFFFF_FFFF);
    read(BIST_CTRL, value);
    check(BIST_STATUS, 0, '1, "BIST_STATUS after a read of BIST_CTRL");
    write(HOST_SCRATCH, 32'hFFFF_FFFF);
    read(HOST_SNAPSHOT, value);
    check(seq_base(0) + SEQ_CYCLES_SNAP, 0, '1, "SEQ_CYCLES_SNAP after a read of SNAPSHOT");
  endtask
