  // CAPTURE RUN
  // Filter lengths and glitches, edge selection, stamps against the driven input timing at
  // prescalers 0 and 3, CAP_COUNT, the event words in the mailboxes, the overrun rule, direct
  // routing to a compare channel and the capture interrupts.

  typedef struct {
    longint offset;              // clk_core edge of the change, from the first driven cycle
    bit     level;
  } accepted_edge_t;

  // filtered edges of a waveform of (level, cycles) steps, starting low
  function automatic void filter_model(const ref bit levels [$], const ref int lengths [$], input int length,
                                       ref accepted_edge_t edges [$]);
    bit port = 0;
    bit filtered = 0;
    int held = 1000;
    longint step = 0;
    int span = length == 0 ? 1 : length;
    edges.delete();
    foreach (levels[i]) begin
      for (int k = 0; k < lengths[i]; k++) begin
        step++;
        if (levels[i] == port) held++;
        else begin
          port = levels[i];
          held = 1;
        end
        if (port != filtered && held >= span) begin
          accepted_edge_t entry;
          filtered = port;
          entry.offset = step;
          entry.level = port;
          edges.push_back(entry);
        end
      end
    end
  endfunction

  // drives a waveform on one capture input, from low, and returns the cycle before the first step
  task automatic drive_waveform(int channel, const ref bit levels [$], const ref int lengths [$],
                                output longint start);
    start = cycle;
    foreach (levels[i]) begin
      cap_in[channel] = levels[i];
      tick(lengths[i]);
    end
    cap_in[channel] = 0;
  endtask

  // reads the mailbox log of a full logger thread: {time, angle, info} of word n
  task automatic logged_word(int thread, int index, output logic [31:0] stamp_time,
                             output logic [31:0] stamp_angle, output logic [31:0] info);
    int base = 32 * (thread % 8) + 1 + 3 * (index % 10);
    read_data(thread / 8, base, stamp_time);
    read_data(thread / 8, base + 1, stamp_angle);
    read_data(thread / 8, base + 2, info);
  endtask

  // the logged words and registers of one channel against the filter model
  task automatic check_channel(string what, int channel, int length, logic [1:0] edges_sent, bit enabled,
                               bit [31:0] levels_in [], int lengths_in [], inout longint latency);
    bit levels [$];
    int lengths [$];
    accepted_edge_t edges [$];
    accepted_edge_t sent [$];
    longint start;
    logic [31:0] count;
    logic [31:0] stamp_time;
    logic [31:0] stamp_angle;
    logic [31:0] info;
    logic [31:0] first_time;
    foreach (levels_in[i]) begin
      levels.push_back(levels_in[i][0]);
      lengths.push_back(lengths_in[i]);
    end
    filter_model(levels, lengths, length, edges);
    foreach (edges[i])
      if ((edges[i].level && edges_sent[0]) || (!edges[i].level && edges_sent[1])) sent.push_back(edges[i]);
    if (!enabled) sent.delete();

    read_data(channel / 8, 32 * (channel % 8), count);
    drive_waveform(channel, levels, lengths, start);
    tick(100);
    check(cap_register(channel, CAP_COUNT), edges.size(), '1, {what, ": CAP_COUNT"});
    check(cap_register(channel, CAP_STATUS), {28'b0, edges.size() > 0, 3'b0}, 32'hF, {what, ": CAP_STATUS"});
    check(seq_base(channel / 8) + SEQ_DATA + 16'(4 * 32 * (channel % 8)), count + sent.size(), '1,
          {what, ": words logged"});
    for (int i = 0; i < sent.size() && i < 10; i++) begin
      logged_word(channel, count + i, stamp_time, stamp_angle, info);
      expect_equal({what, ": event control"}, info, {19'b0, 5'(channel), 7'b0, sent[i].level});
      expect_equal({what, ": event angle"}, stamp_angle, 32'h00AB_CDEF);
      if (latency < 0) latency = longint'(stamp_time) - (start + sent[i].offset);
      expect_equal($sformatf("%s: time stamp of edge %0d less the driven cycle", what, i),
                   longint'(stamp_time) - (start + sent[i].offset), latency);
      if (i == sent.size() - 1 && sent[i].offset == edges[edges.size() - 1].offset)
        check(cap_register(channel, CAP_TIME), stamp_time, '1, {what, ": CAP_TIME"});
    end
    check(cap_register(channel, CAP_ANGLE), edges.size() > 0 ? 32'h00AB_CDEF : 0, '1, {what, ": CAP_ANGLE"});
    write(cap_register(channel, CAP_STATUS), 32'h8);
    check(cap_register(channel, CAP_STATUS), 0, 32'hF, {what, ": CAP_STATUS after clearing the edge flag"});
  endtask

  task automatic test_capture();
    logic [31:0] value;
    logic [31:0] stamp_time [4];
    logic [31:0] stamp_angle;
    logic [31:0] info;
    longint latency = -1;
    longint start;
    longint since;
    watchdog_cycles = 120_000;

    write(ANGLE_VALUE, 32'hFFAB_CDEF);
    for (int s = 0; s < 2; s++) begin
      load_program(s, LOGGER);
      start_threads(s, 8'hFF, LOGGER_FULL);
    end
    for (int c = 1; c < 16; c++) write(cap_register(c, CAP_CTRL), cap_control(1, 2'd3, 16 + c));
    tick(400);

    // FILTER LENGTHS AND EDGE SELECTION
    check_channel("filter 1", 1, 1, 2'b11, 1, '{1, 0, 1, 0, 1, 0}, '{37, 63, 1, 20, 2, 30}, latency);
    write(cap_register(2, CAP_FILTER), 5);
    check_channel("filter 5", 2, 5, 2'b11, 1, '{1, 0, 1, 0, 1, 0, 1, 0, 1, 0},
                  '{4, 20, 5, 20, 3, 1, 3, 20, 9, 5}, latency);
    write(cap_register(3, CAP_FILTER), 0);
    check_channel("filter 0", 3, 0, 2'b11, 1, '{1, 0, 1, 0}, '{1, 9, 2, 9}, latency);
    write(cap_register(4, CAP_FILTER), 32'hFFFF_0003);
    check(cap_register(4, CAP_FILTER), 3, '1, "CAP_FILTER");
    write(cap_register(4, CAP_CTRL), cap_control(1, 2'd1, 20));
    check_channel("rising edges", 4, 3, 2'b01, 1, '{1, 0, 1, 0, 1, 0}, '{12, 2, 6, 7, 5, 3}, latency);
    write(cap_register(5, CAP_CTRL), cap_control(1, 2'd2, 21));
    check_channel("falling edges", 5, 1, 2'b10, 1, '{1, 0, 1, 0}, '{10, 10, 10, 10}, latency);
    write(cap_register(6, CAP_CTRL), cap_control(1, 2'd0, 22));
    check_channel("no edges", 6, 1, 2'b00, 1, '{1, 0}, '{10, 10}, latency);
    write(cap_register(7, CAP_CTRL), cap_control(0, 2'd3, 23));
    check_channel("disabled channel", 7, 1, 2'b11, 0, '{1, 0}, '{10, 10}, latency);
    write(cap_register(8, CAP_FILTER), 300);
    check_channel("filter 300", 8, 300, 2'b11, 1, '{1, 0, 1, 0}, '{299, 400, 300, 300}, latency);
    $display("capture stamps are %0d time units after the driven cycle", latency);

    // PRESCALER
    write(TB_CTRL, 32'h0301);
    since = cycle;
    tick(3);
    for (int i = 0; i < 4; i++) begin
      cap_in[9] = !cap_in[9];
      tick(i == 3 ? 44 : 40 * (i + 1));
    end
    tick(40);
    read_data(1, 32 * 1, value);
    for (int i = 0; i < 4; i++) logged_word(9, value - 4 + i, stamp_time[i], stamp_angle, info);
    expect_equal("stamps 40 cycles apart at prescaler 3", stamp_time[1] - stamp_time[0], 10);
    expect_equal("stamps 80 cycles apart at prescaler 3", stamp_time[2] - stamp_time[1], 20);
    expect_equal("stamps 120 cycles apart at prescaler 3", stamp_time[3] - stamp_time[2], 30);
    write(TB_CTRL, 32'h0001);

    // OVERRUN
    write(seq_base(1) + SEQ_CTRL, 32'hFB01);
    write(cap_register(10, CAP_CTRL), cap_control(1, 2'd3, 26, 0, 1));
    write(HOST_IRQ_ENABLE, 32'h1);
    for (int i = 0; i < 4; i++) begin
      cap_in[10] = !cap_in[10];
      tick(20);
    end
    check(cap_register(10, CAP_STATUS), 32'h6, 32'h7, "CAP_STATUS after dropped edges");
    check(cap_register(10, CAP_COUNT), 4, '1, "CAP_COUNT with dropped edges");
    check(HOST_IRQ_STATUS, 32'h1, 32'h1, "capture overrun interrupt");
    tick(4);
    expect_equal("irq from a capture overrun", irq, 1);
    write(seq_base(1) + SEQ_CTRL, 32'hFF01);
    tick(200);
    check(cap_register(10, CAP_STATUS), 32'h2, 32'h7, "CAP_STATUS once the waiting word left");
    for (int i = 0; i < 2; i++) begin
      cap_in[10] = !cap_in[10];
      tick(100);
    end
    read_data(1, 32 * 2, value);
    expect_equal("words through the full mailbox", value, 4);
    for (int i = 0; i < 4; i++) begin
      logic [31:0] expected = {19'b0, 5'd10, 6'b0, i == 2, i % 2 == 0};
      logged_word(10, i, stamp_time[0], stamp_angle, info);
      expect_equal($sformatf("control of overrun word %0d", i), info, expected);
    end
    write(cap_register(10, CAP_STATUS), 32'h2);
    check(cap_register(10, CAP_STATUS), 0, 32'h7, "CAP_STATUS after clearing overrun");
    check(HOST_IRQ_STATUS, 0, 32'h1, "capture interrupt after clearing overrun");
    write(cap_register(11, CAP_CTRL), cap_control(1, 2'd2, 27, 0, 0, 1));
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
    since = cycle;
    for (int i = 0; i < 6; i++) begin
      cap_in[12] = !cap_in[12];
      tick(15);
    end
    tick(30);
    expect_history(12, since, "101", "compare channel toggled by rising capture edges");
    check(cmp_register(12, CMP_ACTIVE_CONTROL), 0, '1, "no active word after immediate toggles");
    check(cap_register(12, CAP_COUNT), 6, '1, "CAP_COUNT of the routed channel");
  endtask
