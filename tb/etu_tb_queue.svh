  // QUEUE RUN

  localparam logic [23:0] EARLY = 24'h00_0100;   // time and angle held here lie before every target

  typedef struct {
    bit          on_angle;
    logic [23:0] target;
  } queued_word_t;

  queued_word_t words_sent [32][$];              // by source, in the order sent

  function automatic void expect_word(int source, bit on_angle, logic [23:0] target);
    queued_word_t entry;
    entry.on_angle = on_angle;
    entry.target = target;
    words_sent[source].push_back(entry);
  endfunction

  task automatic check_credit(int channel, int expected, string what);
    check(ROUTER_CREDIT + 16'(4 * (channel / 8)), 32'(expected) << (4 * (channel % 8)),
          32'hF << (4 * (channel % 8)), $sformatf("%s: credits of compare channel %0d", what, channel));
  endtask

  task automatic check_queue(int channel, bit active, int queued, string what);
    compare_status(channel, {28'b0, 2'(queued), active, 1'b0}, 32'hE, what);
  endtask

  // Matches the active word of an enabled channel one word at a time, by moving the held time or
  // angle onto its target and back. Every word must come once, in the order its source sent it.
  task automatic walk_channel(int channel, int total, ref int order [$], input string what);
    logic [31:0] value;
    logic [31:0] control;
    logic [31:0] target_time;
    logic [31:0] target_angle;
    longint since = cycle;
    order.delete();
    for (int k = 0; k < total; k++) begin
      int source;
      bit on_angle;
      queued_word_t front;
      tick(200);
      check_queue(channel, 1, total - k - 1 < depth ? total - k - 1 : depth,
                  $sformatf("%s, before match %0d", what, k));
      read(cmp_register(channel, CMP_ACTIVE_CONTROL), control);
      read(cmp_register(channel, CMP_ACTIVE_TIME), target_time);
      read(cmp_register(channel, CMP_ACTIVE_ANGLE), target_angle);
      source = control[12:8];
      on_angle = control[1:0] == MATCH_ANGLE;
      if (words_sent[source].size() == 0) begin
        fail($sformatf("%s: active word %0d from source %0d, which has nothing left to deliver", what, k, source));
        return;
      end
      front = words_sent[source].pop_front();
      if (front.on_angle != on_angle || front.target != (on_angle ? target_angle[23:0] : target_time[23:0])) begin
        fail($sformatf("%s: active word %0d from source %0d targets %s 0x%06h, expected %s 0x%06h", what, k,
                       source, on_angle ? "angle" : "time", on_angle ? target_angle : target_time,
                       front.on_angle ? "angle" : "time", front.target));
        return;
      end
      order.push_back(source);

      if (on_angle) begin
        write(ANGLE_VALUE, front.target);
        tick(12);
        write(ANGLE_VALUE, EARLY);
      end else begin
        write(TB_TIME, front.target);
        tick(12);
        write(TB_TIME, EARLY);
      end
      check(cmp_register(channel, CMP_MATCH_TIME), on_angle ? EARLY : front.target, '1,
            $sformatf("%s: CMP_MATCH_TIME of match %0d", what, k));
      expect_equal($sformatf("%s: changes of cmp_out[%0d] after match %0d", what, channel, k),
                   changes_since(channel, since), k + 1);
    end
    tick(200);
    check_queue(channel, 0, 0, $sformatf("%s, at the end", what));
    for (int s = 0; s < 32; s++)
      if (words_sent[s].size() > 0) fail($sformatf("%s: %0d words of source %0d never matched", what,
                                                   words_sent[s].size(), s));
    check_credit(channel, depth, $sformatf("%s, at the end", what));
  endtask

  // Flush and force-level commands against a time match, swept over the match cycle. Word A
  // (drive high, notify) is timed so that, left alone, it drives cmp_out at cycle P + offset, with
  // the command posted at P. Word B waits behind it with a target that is never reached.
  int sweep_history [int];                       // 0 none, 1 "1", 2 "10"
  bit sweep_flag [int];

  task automatic command_sweep(int channel, int thread, logic [31:0] command, int first, int last,
                               longint lag, string what);
    bit flushes = command[0];
    sweep_history.delete();
    sweep_flag.delete();
    for (int offset = first; offset <= last; offset++) begin
      etu_axi_transfer post;
      logic [31:0] value;
      logic [23:0] target;
      logic [31:0] progress;
      longint posted;
      longint since;
      string history;
      write(cmp_register(channel, CMP_COMMAND), 32'h3);
      write(cmp_register(channel, CMP_STATUS), 32'h10);
      axi_tick();
      tick();
      posted = cycle + 1200;
      target = 24'(posted + offset - lag);
      clear_plans();
      plan_word(thread, channel, word_control(MATCH_TIME, ACTION_HIGH, 1), target, 0);
      plan_word(thread, channel, word_control(MATCH_TIME, ACTION_HIGH), target + 24'h40_0000, 0);
      start_senders(thread / 8, 8'(1 << (thread % 8)));
      wait_sent(thread, 2, 1000, progress);
      since = cycle;
      if (cycle > posted - 100) fail($sformatf("%s: offset %0d set up too late", what, offset));
      while (cycle < posted) tick();
      post = axi_post_write(cmp_register(channel, CMP_COMMAND), command);
      axi_wait(post);
      tick(40);

      history = level_history(channel, since);
      read(cmp_register(channel, CMP_STATUS), value);
      sweep_flag[offset] = value[4];
      sweep_history[offset] = history == "" ? 0 : history == "1" ? 1 : history == "10" ? 2 : -1;
      if (sweep_history[offset] < 0) fail($sformatf("%s, offset %0d: cmp_out went %s", what, offset, history));
      if (history != "" && first_change_since(channel, since) != posted + offset)
        fail($sformatf("%s, offset %0d: word A drove cmp_out at %0d, expected %0d", what, offset,
                       first_change_since(channel, since) - posted, offset));
      if (flushes && value[3:1] != 3'b000)
        fail($sformatf("%s, offset %0d: CMP_STATUS 0x%02h after the flush", what, offset, value));
      if (!flushes) begin
        if (value[3:1] != 3'b001)
          fail($sformatf("%s, offset %0d: CMP_STATUS 0x%02h with word B left", what, offset, value));
        check(cmp_register(channel, CMP_ACTIVE_TIME), target + 24'h40_0000, '1,
              $sformatf("%s, offset %0d: word B active", what, offset));
      end
      read(cmp_register(channel, CMP_MATCH_TIME), value);
      if ((value[23:0] == target) != sweep_flag[offset])
        fail($sformatf("%s, offset %0d: match flag %0d with CMP_MATCH_TIME 0x%06h for a target 0x%06h", what,
                       offset, sweep_flag[offset], value, target));
      if (history != "" && !sweep_flag[offset])
        fail($sformatf("%s, offset %0d: the action was applied without the match flag", what, offset));
      check_credit(channel, depth, $sformatf("%s, offset %0d", what, offset));
    end
  endtask

  // A capture word pushed around the cycle in which word B moves into the active word after word A
  // matched, with a force level written in the cycle of the move. B must end as the active word
  // and the capture word queued behind it. B (target 0) and the capture word (0xBFFFFF) match on
  // angle, held at 0xBFFFFF where B is not reached. Moving the angle to 0x7FFFFF then reaches B but
  // not the capture word, which lies a quarter of the range ahead.
  task automatic push_sweep(int channel, int thread, int capture, int first, int last, longint lag,
                            int command_cycle);
    localparam logic [23:0] CAPTURE_ANGLE = 24'hBF_FFFF;
    localparam logic [4:0] B_CONTROL = 5'(word_control(MATCH_ANGLE, ACTION_TOGGLE));
    for (int offset = first; offset <= last; offset++) begin
      etu_axi_transfer post;
      logic [23:0] target;
      logic [31:0] progress;
      logic [31:0] stamp;
      longint posted;
      longint since;
      string what = $sformatf("push at offset %0d", offset);
      write(cmp_register(channel, CMP_COMMAND), 32'h3);
      write(ANGLE_VALUE, CAPTURE_ANGLE);
      axi_tick();
      tick();
      posted = cycle + 1200;
      target = 24'(posted + command_cycle - 1 - lag);
      clear_plans();
      plan_word(thread, channel, word_control(MATCH_TIME, ACTION_HIGH), target, 0);
      plan_word(thread, channel, B_CONTROL, 0, 0, 0, 0);
      start_senders(thread / 8, 8'(1 << (thread % 8)));
      wait_sent(thread, 2, 1000, progress);
      since = cycle;
      if (cycle > posted - 100) fail($sformatf("%s: set up too late", what));
      post = null;
      while (post == null || cycle <= posted + offset) begin
        if (cycle == posted + offset) cap_in[capture] = 1;
        if (cycle == posted) post = axi_post_write(cmp_register(channel, CMP_COMMAND), 32'h2);
        tick();
      end
      axi_wait(post);
      tick(20);
      read(cap_register(capture, CAP_TIME), stamp);
      cap_in[capture] = 0;
      tick(20);
      expect_history(channel, since, "10", what);
      check_queue(channel, 1, 1, what);
      check(cmp_register(channel, CMP_ACTIVE_CONTROL), {19'b0, 5'(16 + thread), 3'b0, B_CONTROL}, '1,
            {what, ": word B active"});

      write(ANGLE_VALUE, 24'h7F_FFFF);
      tick(20);
      expect_history(channel, since, "101", {what, ", B matched"});
      check_queue(channel, 1, 0, {what, ", B matched"});
      check(cmp_register(channel, CMP_ACTIVE_CONTROL), {19'b0, 5'(capture), 3'b0,
            word_control(MATCH_ANGLE, ACTION_TOGGLE)}, '1, {what, ": capture word active"});
      check(cmp_register(channel, CMP_ACTIVE_ANGLE), CAPTURE_ANGLE, '1, {what, ": capture word active"});
      check(cmp_register(channel, CMP_ACTIVE_TIME), stamp, '1, {what, ": time stamp of the capture word"});
    end
    write(cmp_register(channel, CMP_COMMAND), 32'h3);
    write(ANGLE_VALUE, EARLY);
  endtask

  task automatic test_queue();
    logic [31:0] value;
    logic [31:0] progress;
    logic [31:0] delivered;
    logic [31:0] waiting;
    longint since;
    longint lag;
    int order [$];
    int same_cycle;
    int loser;
    watchdog_cycles = 200_000;

    for (int s = 0; s < 2; s++) begin
      load_program(s, SENDER);
      start_senders(s, 8'h00);
    end
    write(TB_CTRL, 32'h0);
    write(TB_TIME, EARLY);
    write(ANGLE_VALUE, EARLY);
    for (int c = 0; c < 16; c++) check_credit(c, depth, "at reset");

    // ONE SOURCE AND A DISABLED CHANNEL
    // A disabled channel moves its first word into the active word and returns the credit, so a
    // single word then meets depth credits, and a second grant of it would show in the queue.
    write(cmp_register(2, CMP_CTRL), 32'h0);
    read(ROUTER_DELIVERED, delivered);
    clear_plans();
    plan_word(1, 2, word_control(MATCH_TIME, ACTION_TOGGLE), 24'h1000, 0);
    start_senders(0, 8'h02);
    wait_sent(1, 1, 3000, progress);
    tick(60);
    check_queue(2, 1, 0, "disabled channel after its first word");
    check_credit(2, depth, "disabled channel after its first word");
    check(cmp_register(2, CMP_ACTIVE_TIME), 32'h1000, '1, "active word of a disabled channel");

    clear_plans();
    plan_word(1, 2, word_control(MATCH_TIME, ACTION_TOGGLE), 24'h1001, 0);
    start_senders(0, 8'h02);
    wait_sent(1, 1, 3000, progress);
    tick(60);
    check_queue(2, 1, 1, "one word sent with depth credits");
    check_credit(2, depth - 1, "one word sent with depth credits");
    check(ROUTER_DELIVERED, delivered + 2, '1, "DELIVERED after two single words");
    expect_word(17, 0, 24'h1000);
    expect_word(17, 0, 24'h1001);

    // THREADS OF BOTH SEQUENCERS ON THE REMAINING CREDITS
    // Source 16 sends time words and source 24 angle words, so that matching one never reaches a
    // word of the other, whichever order the router takes.
    clear_plans();
    for (int i = 0; i < 3; i++) begin
      plan_word(0, 2, word_control(MATCH_TIME, ACTION_TOGGLE), 24'h1100 + i, 0);
      plan_word(8, 2, word_control(MATCH_ANGLE, ACTION_TOGGLE), 0, 0, 24'h1100 + i, 0);
      expect_word(16, 0, 24'h1100 + i);
      expect_word(24, 1, 24'h1100 + i);
    end
    start_senders(0, 8'h01);
    start_senders(1, 8'h01);
    tick(600);
    check_queue(2, 1, depth, "after the threads of both sequencers sent");
    check_credit(2, 0, "after the threads of both sequencers sent");
    check(ROUTER_DELIVERED, delivered + depth + 1, '1, "DELIVERED with the channel full");
    check(ROUTER_SOURCE_VALID, 32'h0101_0000, 32'h0101_0000, "both threads waiting");
    write(cmp_register(2, CMP_CTRL), 32'h1);
    walk_channel(2, 8, order, "two sources and two threads");
    expect_equal("first source matched", order[0], 17);
    expect_equal("second source matched", order[1], 17);
    check(ROUTER_DELIVERED, delivered + 8, '1, "DELIVERED after the threads");

    // THE CAPACITY AGAIN, BACK TO BACK
    write(cmp_register(2, CMP_CTRL), 32'h0);
    clear_plans();
    for (int i = 0; i < depth + 2; i++) begin
      plan_word(1, 2, word_control(MATCH_TIME, ACTION_TOGGLE), 24'h1200 + i, 0);
      expect_word(17, 0, 24'h1200 + i);
    end
    start_senders(0, 8'h02);
    wait_sent(1, depth + 2, 3000, progress);
    tick(100);
    read_data(0, 32 * 1 + 1, progress);
    expect_equal("sender progress and SEND_STATUS with the channel full", progress, 32'h1_0000 | (depth + 2));
    check_queue(2, 1, depth, "full after back-to-back sends");
    check_credit(2, 0, "full after back-to-back sends");
    check(ROUTER_SOURCE_VALID, 32'h0002_0000, 32'h0103_0000, "one word left at its source");
    write(cmp_register(2, CMP_CTRL), 32'h1);
    walk_channel(2, depth + 2, order, "back-to-back words");
    check(ROUTER_DELIVERED, delivered + 8 + depth + 2, '1, "DELIVERED after the back-to-back words");

    // TWO CAPTURE CHANNELS ON THE LAST CREDIT
    // Channel 9 leaves one credit, and channels 7 and 8 take an edge in the same cycle.
    write(cmp_register(3, CMP_CTRL), 32'h0);
    write(cap_register(9, CAP_CTRL), cap_control(1, 2'd1, 3, word_control(MATCH_TIME, ACTION_TOGGLE)));
    write(cap_register(7, CAP_CTRL), cap_control(1, 2'd1, 3, word_control(MATCH_TIME, ACTION_TOGGLE)));
    write(cap_register(8, CAP_CTRL), cap_control(1, 2'd1, 3, word_control(MATCH_ANGLE, ACTION_TOGGLE)));
    for (int i = 0; i < depth; i++) begin
      write(TB_TIME, 24'h0F00 + i);
      capture_edge(9);
      tick(30);
      expect_word(9, 0, 24'h0F00 + i);
    end
    check_queue(3, 1, depth - 1, "one credit left");
    check_credit(3, 1, "one credit left");
    write(TB_TIME, 24'h1000);
    write(ANGLE_VALUE, 24'h1000);
    cap_in[7] = 1;
    cap_in[8] = 1;
    tick(6);
    cap_in[7] = 0;
    cap_in[8] = 0;
    tick(40);
    write(TB_TIME, EARLY);
    write(ANGLE_VALUE, EARLY);
    check_queue(3, 1, depth, "after the race");
    check_credit(3, 0, "after the race");
    read(cap_register(7, CAP_STATUS), waiting);
    read(cap_register(8, CAP_STATUS), value);
    if (waiting[2] == value[2]) fail($sformatf("capture channels 7 and 8 waiting: %0d and %0d", waiting[2], value[2]));
    loser = waiting[2] ? 7 : 8;
    expect_word(7, 0, 24'h1000);
    expect_word(8, 1, 24'h1000);
    write(cmp_register(3, CMP_CTRL), 32'h1);
    walk_channel(3, depth + 2, order, "the race for the last credit");
    if (order.size() == depth + 2) expect_equal("source matched last", order[depth + 1], loser);
    for (int c = 7; c <= 9; c++) write(cap_register(c, CAP_CTRL), 0);

    // RELEASE OF A FULL DISABLED CHANNEL
    // A word that moves into the active word matches in the following cycle at the earliest.
    write(cmp_register(5, CMP_CTRL), 32'h0);
    clear_plans();
    for (int i = 0; i < depth + 1; i++) plan_word(2, 5, word_control(MATCH_IMMEDIATE, ACTION_TOGGLE), 0);
    start_senders(0, 8'h04);
    wait_sent(2, depth + 1, 3000, progress);
    tick(60);
    check_queue(5, 1, depth, "full before the release");
    since = cycle;
    write(cmp_register(5, CMP_CTRL), 32'h1);
    tick(40);
    expect_equal("changes of a released channel", changes_since(5, since), depth + 1);
    for (int i = 1; i < cmp_change_cycle[5].size(); i++)
      expect_equal($sformatf("cycles between released matches %0d and %0d", i - 1, i),
                   cmp_change_cycle[5][i] - cmp_change_cycle[5][i - 1], 2);
    check_queue(5, 0, 0, "after the release");
    check_credit(5, depth, "after the release");

    // ORDER IN EVERY CHANNEL
    // Each capture channel fills its own compare channel with words that drive high and low in
    // turn, one more than the channel holds. A word lost or doubled in the queue breaks the pattern.
    for (int c = 0; c < 16; c++) begin
      write(cmp_register(c, CMP_CTRL), 32'h0);
      write(cmp_register(c, CMP_COMMAND), 32'h3);
    end
    tick(10);
    since = cycle;
    for (int i = 0; i < depth + 2; i++) begin
      for (int c = 0; c < 16; c++)
        write(cap_register(c, CAP_CTRL), cap_control(1, 2'd1, c, word_control(MATCH_IMMEDIATE, i % 2 ? ACTION_LOW : ACTION_HIGH)));
      cap_in = 16'hFFFF;
      tick(6);
      cap_in = 0;
      tick(40);
    end
    for (int c = 0; c < 16; c++) check_queue(c, 1, depth, $sformatf("channel %0d filled from its capture channel", c));
    for (int c = 0; c < 16; c++) write(cmp_register(c, CMP_CTRL), 32'h1);
    tick(60);
    for (int c = 0; c < 16; c++) begin
      string pattern = "";
      for (int i = 0; i < depth + 2; i++) pattern = {pattern, i % 2 ? "0" : "1"};
      expect_history(c, since, pattern, $sformatf("words queued in channel %0d", c));
      check_queue(c, 0, 0, $sformatf("channel %0d after its words", c));
      write(cap_register(c, CAP_CTRL), 0);
      write(cmp_register(c, CMP_COMMAND), 32'h3);
    end
    check_credits("after every channel was filled", 32'h0000_FFFF);

    // COMMANDS AGAINST A MATCH
    // The time base runs at one unit a cycle. A first word measures the lag from its target to
    // the change of cmp_out.
    write(TB_CTRL, 32'h1);
    write(cmp_register(4, CMP_CTRL), 32'h1);
    read(TB_TIME, value);
    clear_plans();
    plan_word(3, 4, word_control(MATCH_TIME, ACTION_HIGH), value[23:0] + 24'd800, 0);
    since = cycle;
    start_senders(0, 8'h08);
    tick(1000);
    expect_equal("changes of the lag word", changes_since(4, since), 1);
    lag = first_change_since(4, since) - longint'(value[23:0] + 24'd800);

    // Flush and force together: the offset at which the force hides the action while the match
    // flag is still set is the match in the command's cycle.
    command_sweep(4, 3, 32'h3, -4, 20, lag, "flush and force");
    same_cycle = -100;
    for (int offset = -4; offset <= 20; offset++) begin
      if (sweep_history[offset] == 0 && sweep_flag[offset]) begin
        if (same_cycle != -100) fail($sformatf("flush and force: a hidden match at offsets %0d and %0d", same_cycle, offset));
        same_cycle = offset;
      end
    end
    if (same_cycle == -100 || same_cycle <= -3 || same_cycle >= 19)
      fail($sformatf("flush and force: no match in the command's cycle in the sweep (%0d)", same_cycle));
    else begin
      $display("a match at offset %0d falls in the cycle of the command", same_cycle);
      for (int offset = -4; offset <= 20; offset++) begin
        if (offset < same_cycle && !(sweep_history[offset] == 2 && sweep_flag[offset]))
          fail($sformatf("flush and force, offset %0d before the command: history %0d, flag %0d", offset,
                         sweep_history[offset], sweep_flag[offset]));
        if (offset > same_cycle && !(sweep_history[offset] == 0 && !sweep_flag[offset]))
          fail($sformatf("flush and force, offset %0d after the command: history %0d, flag %0d", offset,
                         sweep_history[offset], sweep_flag[offset]));
      end

      // flush alone: a match in the flush cycle drives the output
      command_sweep(4, 3, 32'h1, same_cycle - 2, same_cycle + 2, lag, "flush");
      for (int offset = same_cycle - 2; offset <= same_cycle + 2; offset++) begin
        bit applied = offset <= same_cycle;
        if (sweep_history[offset] != (applied ? 1 : 0) || sweep_flag[offset] != applied)
          fail($sformatf("flush, offset %0d: history %0d, flag %0d, expected the match %s", offset,
                         sweep_history[offset], sweep_flag[offset], applied ? "applied" : "flushed"));
      end

      // force alone: the forced level hides a match in its cycle, which still takes the word
      command_sweep(4, 3, 32'h2, same_cycle - 1, same_cycle + 1, lag, "force");
      for (int offset = same_cycle - 1; offset <= same_cycle + 1; offset++) begin
        int history = offset < same_cycle ? 2 : offset == same_cycle ? 0 : 1;
        if (sweep_history[offset] != history || !sweep_flag[offset])
          fail($sformatf("force, offset %0d: history %0d, flag %0d, expected history %0d with the flag",
                         offset, sweep_history[offset], sweep_flag[offset], history));
      end

      // pushes swept over the match of A, the move of B and the force write
      write(cap_register(10, CAP_CTRL), cap_control(1, 2'd1, 4, word_control(MATCH_ANGLE, ACTION_TOGGLE)));
      push_sweep(4, 3, 10, same_cycle - 12, same_cycle, lag, same_cycle);
      write(cap_register(10, CAP_CTRL), 0);
    end
    write(cmp_register(4, CMP_COMMAND), 32'h3);
    write(cmp_register(4, CMP_STATUS), 32'h10);
  endtask
