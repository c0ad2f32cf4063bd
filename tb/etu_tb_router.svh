  // ROUTER RUN

  localparam int FLOOD_AT = 128;        // program RAM word of the flood program

  task automatic route_edges(logic [15:0] channels, output longint driven);
    driven = cycle;
    cap_in = cap_in | channels;
    tick(10);
    cap_in = cap_in & ~channels;
    tick(40);
  endtask

  // every destination's credits at its capacity, for the destinations listed
  task automatic check_credits(string what, logic [31:0] destinations);
    for (int w = 0; w < 4; w++) begin
      logic [31:0] expected = 0;
      logic [31:0] mask = 0;
      for (int n = 0; n < 8; n++) begin
        expected[4 * n +: 4] = w < 2 ? 4'(depth) : 4'd1;
        mask[4 * n +: 4] = destinations[8 * w + n] ? 4'hF : 4'h0;
      end
      check(ROUTER_CREDIT + 16'(4 * w), expected, mask, $sformatf("%s: CREDIT_%0d", what, w));
    end
  endtask

  task automatic test_router();
    longint driven;
    longint latency [16];
    longint reference;
    logic [31:0] value;
    logic [31:0] count;
    logic [31:0] info [$];
    bit seen [longint];
    int last_control [32];
    watchdog_cycles = 80_000;
    check(ROUTER_SOURCE_VALID, 0, '1, "SOURCE_VALID at reset");
    check(ROUTER_DELIVERED, 0, '1, "DELIVERED at reset");
    check(ROUTER_ROUND_ACTIVE, 0, '1, "ROUND_ACTIVE at reset");
    check(ROUTER_ROUND_MEMBER, 0, '1, "ROUND_MEMBER at reset");
    check_credits("at reset", '1);

    // LATENCY WITHOUT CONTENTION
    for (int c = 0; c < 16; c++) begin
      write(cmp_register(c, CMP_CTRL), 32'h1);
      write(cap_register(c, CAP_CTRL), cap_control(1, 2'd1, c, word_control(MATCH_IMMEDIATE, ACTION_TOGGLE)));
    end
    tick(20);
    clear_output_log();
    for (int c = 0; c < 16; c++) begin
      route_edges(16'(1 << c), driven);
      latency[c] = first_change_since(c, driven) - driven;
      expect_equal($sformatf("toggles of route %0d", c), changes_since(c, driven), 1);
    end
    // The pin is driven one cycle before its sample at capture edge 1, and the word is sent at
    // edge N = 1. The input register holds the word at least COMPARE_EDGES edges before cmp_out.
    reference = latency[1];
    $display("cap_in to cmp_out through the router: %0d cycles, the word in the compare input register by edge %0d, %0d cycles after it was sent",
             reference, reference - COMPARE_EDGES, reference - 1 - COMPARE_EDGES);
    if (reference - 1 - COMPARE_EDGES > ROUTE_CYCLES)
      fail($sformatf("routing took up to %0d cycles, more than %0d", reference - 1 - COMPARE_EDGES, ROUTE_CYCLES));
    for (int c = 0; c < 16; c++)
      expect_equal($sformatf("latency of route %0d", c), latency[c], reference);

    // ONE WORD A CYCLE
    route_edges(16'hFFFF, driven);
    for (int c = 0; c < 16; c++) begin
      longint at = first_change_since(c, driven) - driven;
      if (at < reference || at > reference + 15)
        fail($sformatf("route %0d under full contention took %0d cycles", c, at));
      else if (seen.exists(at)) fail($sformatf("two words delivered %0d cycles after the edges", at));
      else seen[at] = 1;
    end
    for (int c = 0; c < 16; c++) write(cap_register(c, CAP_CTRL), 0);
    check(ROUTER_DELIVERED, 32, '1, "DELIVERED after the latency routes");
    check_credits("after the latency routes", '1);

    // ROUND ROBIN FOR ONE MAILBOX
    for (int s = 0; s < 2; s++) begin
      load_program(s, LOGGER);
      load_program(s, FLOOD, FLOOD_AT);
      for (int t = 0; t < 8; t++) set_pc(s, t, 4 * FLOOD_AT + FLOOD_PARK);
    end
    set_pc(0, 0, LOGGER_COMPACT);
    set_pc(0, 3, 4 * FLOOD_AT + FLOOD_STREAM);
    set_pc(1, 5, 4 * FLOOD_AT + FLOOD_STREAM);
    write_register(0, 3, 10, 16 << 8);
    write_register(1, 5, 10, 16 << 8);
    write(cap_register(2, CAP_CTRL), cap_control(1, 2'd3, 16));
    run_sequencer(0, 8'hFF);
    run_sequencer(1, 8'hFF);
    for (int i = 0; i < 500; i++) begin
      cap_in[2] = !cap_in[2];
      tick(6);
    end
    stop_sequencer(0);
    stop_sequencer(1);
    write(cap_register(2, CAP_CTRL), 0);
    read_data(0, 0, count);
    if (count < 40) fail($sformatf("the mailbox took only %0d words", count));
    for (int i = 0; i < 31; i++) begin
      read_data(0, 1 + (count + i) % 31, value);
      info.push_back(value);
    end
    for (int i = 0; i < 32; i++) last_control[i] = -1;
    foreach (info[i]) begin
      int source = info[i][12:8];
      if (!(source inside {2, 19, 29})) fail($sformatf("word %0d came from source %0d", i, source));
      if (source != 2) begin
        if (last_control[source] >= 0 && info[i][4:0] != 5'(last_control[source] + 1))
          fail($sformatf("source %0d sent %0d after %0d", source, info[i][4:0], last_control[source]));
        last_control[source] = info[i][4:0];
      end
      if (i >= 2 && (info[i][12:8] == info[i - 1][12:8] || info[i][12:8] == info[i - 2][12:8]))
        fail($sformatf("source %0d served again within three words (%0d, %0d, %0d)", source,
                       info[i - 2][12:8], info[i - 1][12:8], info[i][12:8]));
    end

    // STARVING PATTERN
    // Capture channel 0 and thread source 17 wait for mailbox 20 while source 16 keeps sending
    // compare words; plain round robin would hand every freed credit to 17.
    for (int s = 0; s < 2; s++)
      for (int t = 0; t < 8; t++) set_pc(s, t, 4 * FLOOD_AT + FLOOD_PARK);
    set_pc(0, 4, LOGGER_COMPACT);
    set_pc(0, 0, 4 * FLOOD_AT + FLOOD_STEADY);
    set_pc(0, 1, 4 * FLOOD_AT + FLOOD_STREAM);
    write_register(0, 0, 10, word_control(MATCH_IMMEDIATE, ACTION_TOGGLE));
    write_register(0, 1, 10, 20 << 8);
    write(cmp_register(0, CMP_CTRL), 32'h1);
    write(cap_register(0, CAP_CTRL), cap_control(1, 2'd3, 20));
    run_sequencer(0, 8'hFF);
    for (int i = 0; i < 500; i++) begin
      cap_in[0] = !cap_in[0];
      tick(6);
    end
    stop_sequencer(0);
    write(cap_register(0, CAP_CTRL), 0);
    read_data(0, 32 * 4, count);
    if (count < 40) fail($sformatf("mailbox 20 took only %0d words", count));
    info.delete();
    for (int i = 0; i < 31; i++) begin
      read_data(0, 32 * 4 + 1 + (count + i) % 31, value);
      info.push_back(value);
    end
    foreach (info[i]) begin
      if (!(info[i][12:8] inside {0, 17})) fail($sformatf("mailbox 20 got a word from source %0d", info[i][12:8]));
      if (i > 0 && info[i][12:8] == info[i - 1][12:8])
        fail($sformatf("source %0d served twice in a row while the other waited", info[i][12:8]));
    end
    if (changes_since(0, 0) < 50) fail("source 16 sent too few compare words to make the pattern");
    check_credits("after the starving pattern", 32'hFFEE_FFFF);

    // BACK-TO-BACK SENDS TO ONE COMPARE CHANNEL
    write(cmp_register(9, CMP_CTRL), 32'h1);
    write_register(1, 0, 10, (9 << 8) | word_control(MATCH_IMMEDIATE, ACTION_TOGGLE));
    set_pc(1, 0, 4 * FLOOD_AT + FLOOD_BURST);
    for (int t = 1; t < 8; t++) set_pc(1, t, 4 * FLOOD_AT + FLOOD_PARK);
    clear_output_log();
    read(ROUTER_DELIVERED, count);
    run_sequencer(1, 8'hFF);
    tick(600);
    expect_equal("toggles from sixteen back-to-back sends", changes_since(9, 0), 16);
    compare_status(9, 0, 32'hF, "after back-to-back sends");
    stop_sequencer(1);
    write(cmp_register(9, CMP_CTRL), 32'h0);
    set_pc(1, 0, 4 * FLOOD_AT + FLOOD_BURST);
    run_sequencer(1, 8'hFF);
    tick(600);
    compare_status(9, {28'b0, 2'(depth), 2'b10}, 32'hF, "disabled channel after a burst");
    check(ROUTER_CREDIT + 16'h4, 0, 32'hF0, "CREDIT_1 of a full compare channel");
    check(ROUTER_SOURCE_VALID, 32'h0100_0000, 32'h0100_0000, "SOURCE_VALID with a word held back");
    stop_sequencer(1);
    check(seq_base(1) + SEQ_PC, 4 * FLOOD_AT + FLOOD_BURST + 4 * (depth + 3), 32'h7FC,
          "thread waiting on a full send slot");
    write(cmp_register(9, CMP_CTRL), 32'h1);
    run_sequencer(1, 8'hFF);
    tick(600);
    expect_equal("toggles once the channel is enabled", changes_since(9, 0), 32);
    compare_status(9, 0, 32'hF, "credits back after the burst");
    check(ROUTER_DELIVERED, count + 32, '1, "DELIVERED after two bursts");
    check_credits("after the bursts", 32'h0000_FFFF);
    check(ROUTER_ROUND_ACTIVE, 0, 32'h0000_FFFF, "ROUND_ACTIVE at the end");
    stop_sequencer(1);
  endtask
