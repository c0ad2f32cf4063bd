  // CAPTURE RUN

  localparam longint NO_LATENCY = -(64'd1 << 40);

  // reads the mailbox log of a full logger thread: {time, angle, info} of word n
  task automatic logged_word(int thread, int index, output logic [31:0] stamp_time,
                             output logic [31:0] stamp_angle, output logic [31:0] info);
    int base = 32 * (thread % 8) + 1 + 3 * (index % 10);
    read_data(thread / 8, base, stamp_time);
    read_data(thread / 8, base + 1, stamp_angle);
    read_data(thread / 8, base + 2, info);
  endtask

  // One case a channel, driven on all sixteen inputs together. Channel c starts 20c cycles late
  // so that the words of different channels seldom meet at the router. Edges that send words are
  // spaced well apart, since an edge that finds the previous word not yet taken is dropped.
  bit         case_levels [16][$];
  int         case_lengths [16][$];
  int         case_filter [16];
  logic [1:0] case_edges [16];
  bit         case_enabled [16];

  function automatic void capture_case(int channel, int length, logic [1:0] edges, bit enabled,
                                       bit [31:0] levels [], int lengths []);
    case_levels[channel].delete();
    case_lengths[channel].delete();
    case_levels[channel].push_back(0);
    case_lengths[channel].push_back(20 * channel);
    foreach (levels[i]) begin
      case_levels[channel].push_back(levels[i][0]);
      case_lengths[channel].push_back(lengths[i]);
    end
    case_filter[channel] = length;
    case_edges[channel] = edges;
    case_enabled[channel] = enabled;
  endfunction

  // the logged words and registers of every channel against the filter model
  task automatic check_all_channels(inout longint latency);
    accepted_edge_t edges [16][$];
    accepted_edge_t sent [$];
    bit wave [16][$];
    logic [31:0] count [16];
    logic [31:0] stamp_time;
    logic [31:0] stamp_angle;
    logic [31:0] info;
    longint start;
    int steps = 0;
    for (int c = 0; c < 16; c++) begin
      write(cap_register(c, CAP_FILTER), case_filter[c]);
      write(cap_register(c, CAP_CTRL), cap_control(case_enabled[c], case_edges[c], 16 + c));
      read_data(c / 8, 32 * (c % 8), count[c]);
      edges[c] = filter_model(case_levels[c], case_lengths[c], case_filter[c]);
      foreach (case_levels[c][i])
        for (int k = 0; k < case_lengths[c][i]; k++) wave[c].push_back(case_levels[c][i]);
      if (wave[c].size() > steps) steps = wave[c].size();
    end
    start = cycle;
    for (int k = 0; k < steps; k++) begin
      for (int c = 0; c < 16; c++) cap_in[c] = k < wave[c].size() ? wave[c][k] : 1'b0;
      tick();
    end
    cap_in = 0;
    tick(800);
    for (int c = 0; c < 16; c++) begin
      string what = $sformatf("channel %0d, filter %0d", c, case_filter[c]);
      sent.delete();
      foreach (edges[c][i])
        if (case_enabled[c] && ((edges[c][i].level && case_edges[c][0]) || (!edges[c][i].level && case_edges[c][1])))
          sent.push_back(edges[c][i]);
      check(cap_register(c, CAP_COUNT), edges[c].size(), '1, {what, ": CAP_COUNT"});
      check(cap_register(c, CAP_STATUS), {28'b0, edges[c].size() > 0, 3'b0}, 32'hF, {what, ": CAP_STATUS"});
      check(seq_base(c / 8) + SEQ_DATA + 16'(4 * 32 * (c % 8)), count[c] + sent.size(), '1,
            {what, ": words logged"});
      for (int i = 0; i < sent.size() && i < 10; i++) begin
        logged_word(c, count[c] + i, stamp_time, stamp_angle, info);
        expect_equal({what, ": event control"}, info, {19'b0, 5'(c), 7'b0, sent[i].level});
        expect_equal({what, ": event angle"}, stamp_angle, 32'h00AB_CDEF);
        if (latency == NO_LATENCY) latency = longint'(stamp_time) - (start + sent[i].offset);
        expect_equal($sformatf("%s: time stamp of edge %0d less the driven cycle", what, i),
                     longint'(stamp_time) - (start + sent[i].offset), latency);
      end
      if (edges[c].size() > 0 && latency != NO_LATENCY)
        check(cap_register(c, CAP_TIME), 32'(start + edges[c][edges[c].size() - 1].offset + latency) & 32'hFF_FFFF,
              '1, {what, ": CAP_TIME of the last edge"});
      check(cap_register(c, CAP_ANGLE), edges[c].size() > 0 ? 32'h00AB_CDEF : 0, '1, {what, ": CAP_ANGLE"});
      write(cap_register(c, CAP_STATUS), 32'h8);
      check(cap_register(c, CAP_STATUS), 0, 32'hF, {what, ": CAP_STATUS after clearing the edge flag"});
    end
  endtask

  // one edge on every input at once
  task automatic all_inputs(bit level, int hold);
    cap_in = level ? 16'hFFFF : 16'h0000;
    tick(hold);
  endtask

  task automatic test_capture();
    logic [31:0] value;
    logic [31:0] stamp_time [4];
    logic [31:0] stamp_angle;
    logic [31:0] info;
    logic [31:0] count [16];
    logic [31:0] edge_count [16];
    longint latency = NO_LATENCY;
    longint start;
    longint since;
    watchdog_cycles = 120_000;

    // time and angle patterns that set every stamp bit one way here and the other way in the
    // overrun phase
    write(ANGLE_VALUE, 32'hFFAB_CDEF);
    write(TB_TIME, 32'h5A_5A00);
    for (int s = 0; s < 2; s++) begin
      load_program(s, LOGGER);
      start_threads(s, 8'hFF, LOGGER_FULL);
    end
    tick(400);

    // FILTER LENGTHS AND EDGE SELECTION ON EVERY CHANNEL
    capture_case(0, 1, 2'b01, 1, '{1, 0, 1, 0, 1, 0}, '{37, 300, 1, 300, 2, 300});
    capture_case(1, 5, 2'b11, 1, '{1, 0, 1, 0, 1, 0, 1, 0, 1, 0}, '{4, 300, 5, 300, 3, 1, 3, 300, 9, 300});
    capture_case(2, 0, 2'b01, 1, '{1, 0, 1, 0}, '{1, 300, 2, 300});
    capture_case(3, 3, 2'b01, 1, '{1, 0, 1, 0, 1, 0}, '{12, 2, 6, 7, 5, 300});
    capture_case(4, 1, 2'b10, 1, '{1, 0, 1, 0}, '{10, 10, 10, 300});
    capture_case(5, 1, 2'b00, 1, '{1, 0}, '{10, 10});
    capture_case(6, 1, 2'b11, 0, '{1, 0}, '{10, 10});
    capture_case(7, 300, 2'b11, 1, '{1, 0, 1, 0}, '{299, 400, 300, 300});
    capture_case(8, 2, 2'b11, 1, '{1, 0, 1, 0, 1, 0}, '{1, 300, 5, 300, 6, 300});
    capture_case(9, 4, 2'b01, 1, '{1, 0, 1, 0, 1, 0, 1, 0}, '{3, 300, 2, 1, 2, 300, 4, 300});
    capture_case(10, 7, 2'b10, 1, '{1, 0, 1, 0}, '{7, 300, 6, 300});
    capture_case(11, 6, 2'b11, 1, '{1, 0, 1, 0}, '{6, 300, 20, 300});
    capture_case(12, 8, 2'b01, 1, '{1, 0, 1, 0, 1, 0}, '{8, 7, 8, 300, 20, 300});
    capture_case(13, 2, 2'b11, 1, '{1, 0, 1, 0, 1, 0}, '{50, 1, 20, 300, 40, 300});
    capture_case(14, 2, 2'b10, 1, '{1, 0, 1, 0, 1, 0}, '{10, 1, 10, 300, 30, 300});
    capture_case(15, 3, 2'b11, 1, '{1, 0, 1, 0, 1, 0}, '{3, 300, 2, 300, 9, 300});
    check_all_channels(latency);
    $display("capture stamps are %0d time units after the driven cycle", latency);

    // OVERRUN ON EVERY CHANNEL
    // The loggers stop, so each mailbox takes one word and each channel holds the next one.
    for (int c = 0; c < 16; c++) begin
      write(cap_register(c, CAP_FILTER), 1);
      write(cap_register(c, CAP_CTRL), cap_control(1, 2'd3, 16 + c, 0, c == 10));
      read_data(c / 8, 32 * (c % 8), count[c]);
      read(cap_register(c, CAP_COUNT), edge_count[c]);
    end
    stop_sequencer(0);
    stop_sequencer(1);
    write(HOST_IRQ_ENABLE, 32'h1);
    write(ANGLE_VALUE, 32'h54_3210);
    write(TB_TIME, 32'hA5_A500);
    for (int i = 0; i < 4; i++) all_inputs(i % 2 == 0, 40);
    for (int c = 0; c < 16; c++) begin
      check(cap_register(c, CAP_STATUS), 32'h6, 32'h7, $sformatf("channel %0d: CAP_STATUS after dropped edges", c));
      check(cap_register(c, CAP_COUNT), edge_count[c] + 4, '1, $sformatf("channel %0d: CAP_COUNT with dropped edges", c));
    end
    for (int w = 0; w < 4; w++)
      check(ROUTER_CREDIT + 16'(4 * w), w < 2 ? {8{4'(depth)}} : 0, '1, "credits with every mailbox full");
    check(HOST_IRQ_STATUS, 32'h1, 32'h1, "capture overrun interrupt");
    tick(4);
    expect_equal("irq from a capture overrun", irq, 1);
    run_sequencer(0, 8'hFF);
    run_sequencer(1, 8'hFF);
    tick(400);
    for (int c = 0; c < 16; c++)
      check(cap_register(c, CAP_STATUS), 32'h2, 32'h7, $sformatf("channel %0d: CAP_STATUS once the waiting word left", c));
    all_inputs(1, 200);
    all_inputs(0, 600);
    for (int c = 0; c < 16; c++) begin
      check(seq_base(c / 8) + SEQ_DATA + 16'(4 * 32 * (c % 8)), count[c] + 4, '1,
            $sformatf("channel %0d: words through the full mailbox", c));
      for (int i = 0; i < 4; i++) begin
        logged_word(c, count[c] + i, stamp_time[0], stamp_angle, info);
        expect_equal($sformatf("channel %0d: control of overrun word %0d", c, i), info,
                     {19'b0, 5'(c), 6'b0, i == 2, i % 2 == 0});
        expect_equal($sformatf("channel %0d: angle of overrun word %0d", c, i), stamp_angle, 32'h54_3210);
        expect_range($sformatf("channel %0d: time of overrun word %0d", c, i), stamp_time[0],
                     32'hA5_A500, 32'hA5_A500 + 2000);
      end
      check(cap_register(c, CAP_ANGLE), 32'h54_3210, '1, $sformatf("channel %0d: CAP_ANGLE", c));
      read(cap_register(c, CAP_TIME), value);
      expect_range($sformatf("channel %0d: CAP_TIME", c), value, 32'hA5_A500, 32'hA5_A500 + 2000);
      write(cap_register(c, CAP_STATUS), 32'hA);
      check(cap_register(c, CAP_STATUS), 0, 32'hF, $sformatf("channel %0d: CAP_STATUS after clearing", c));
    end
    check(HOST_IRQ_STATUS, 0, 32'h1, "capture interrupt after clearing overrun");
    write(HOST_IRQ_ENABLE, 0);

    // A WAITING WORD KEEPS ITS DESTINATION
    for (int c = 0; c < 16; c++) begin
      write(cmp_register(c, CMP_CTRL), 32'h1);
      read_data(c / 8, 32 * (c % 8), count[c]);
    end
    stop_sequencer(0);
    stop_sequencer(1);
    all_inputs(1, 40);
    all_inputs(0, 40);
    for (int c = 0; c < 16; c++)
      write(cap_register(c, CAP_CTRL), cap_control(1, 2'd3, c, word_control(MATCH_IMMEDIATE, ACTION_TOGGLE)));
    clear_output_log();
    run_sequencer(0, 8'hFF);
    run_sequencer(1, 8'hFF);
    tick(400);
    all_inputs(1, 60);
    for (int c = 0; c < 16; c++) begin
      check(seq_base(c / 8) + SEQ_DATA + 16'(4 * 32 * (c % 8)), count[c] + 2, '1,
            $sformatf("channel %0d: words to the old destination", c));
      expect_equal($sformatf("channel %0d: toggles from the new destination", c), changes_since(c, 0), 1);
      write(cap_register(c, CAP_CTRL), 0);
    end
    cap_in = 0;
    tick(40);
    for (int c = 0; c < 16; c++) begin
      write(cap_register(c, CAP_CTRL), cap_control(1, 2'd3, 16 + c));
      write(cmp_register(c, CMP_COMMAND), 32'h2);
    end

    // PRESCALER
    write(TB_CTRL, 32'h0301);
    since = cycle;
    tick(3);
    for (int i = 0; i < 4; i++) begin
      cap_in[9] = !cap_in[9];
      tick(40 * (i + 1));
    end
    tick(300);
    read_data(1, 32 * 1, value);
    for (int i = 0; i < 4; i++) logged_word(9, value - 4 + i, stamp_time[i], stamp_angle, info);
    expect_equal("stamps 40 cycles apart at prescaler 3", stamp_time[1] - stamp_time[0], 10);
    expect_equal("stamps 80 cycles apart at prescaler 3", stamp_time[2] - stamp_time[1], 20);
    expect_equal("stamps 120 cycles apart at prescaler 3", stamp_time[3] - stamp_time[2], 30);
    write(TB_CTRL, 32'h0001);

    // EDGE INTERRUPT
    write(HOST_IRQ_ENABLE, 32'h1);
    write(cap_register(11, CAP_CTRL), cap_control(1, 2'd2, 27, 0, 0, 1));
    write(cap_register(11, CAP_STATUS), 32'hA);
    check(HOST_IRQ_STATUS, 0, 32'h1, "capture interrupt with the flags clear");
    cap_in[11] = 1;
    tick(20);
    check(HOST_IRQ_STATUS, 32'h1, 32'h1, "edge interrupt for an edge that sends no word");
    check(cap_register(11, CAP_STATUS), 32'h9, 32'hF, "CAP_STATUS after a rising edge");
    write(cap_register(11, CAP_STATUS), 32'h8);
    check(HOST_IRQ_STATUS, 0, 32'h1, "capture interrupt after clearing the edge flag");
    cap_in[11] = 0;
    tick(20);
    check(HOST_IRQ_STATUS, 32'h1, 32'h1, "capture edge interrupt");
    write(cap_register(11, CAP_STATUS), 32'h8);
    check(HOST_IRQ_STATUS, 0, 32'h1, "capture interrupt after clearing the edge flag");
    write(HOST_IRQ_ENABLE, 0);

    // DIRECT ROUTING TO A COMPARE CHANNEL
    write(cmp_register(12, CMP_CTRL), 32'h1);
    write(cap_register(12, CAP_CTRL), cap_control(1, 2'd1, 12, word_control(MATCH_IMMEDIATE, ACTION_TOGGLE)));
    read(cap_register(12, CAP_COUNT), value);
    since = cycle;
    for (int i = 0; i < 6; i++) begin
      cap_in[12] = !cap_in[12];
      tick(15);
    end
    tick(30);
    expect_history(12, since, "101", "compare channel toggled by rising capture edges");
    compare_status(12, 32'h1, 32'hF, "after immediate toggles");
    check(cap_register(12, CAP_COUNT), value + 6, '1, "CAP_COUNT of the routed channel");
  endtask
