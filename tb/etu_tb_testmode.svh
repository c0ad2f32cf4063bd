  // TEST MODE
  longint group_edges = 0;               // rising edges at the root of clock group 0

  always @(posedge clk_core) if (!test_mode) group_edges++;
  always @(posedge scan_clk0) if (test_mode) group_edges++;

  // All four scan clocks pulse together, so that the groups of a scan netlist act as one clock.
  task automatic scan_pulse(int count = 1);
    repeat (count) begin
      {scan_clk3, scan_clk2, scan_clk1, scan_clk0} = 4'hF;
      #20;
      {scan_clk3, scan_clk2, scan_clk1, scan_clk0} = 4'h0;
      #20;
    end
  endtask

  // irq is sampled 1 ns after the rising edge, before any clk_axi edge can follow it
  task automatic scan_pulse_irq(output bit level);
    {scan_clk3, scan_clk2, scan_clk1, scan_clk0} = 4'hF;
    #1;
    level = irq;
    #19;
    {scan_clk3, scan_clk2, scan_clk1, scan_clk0} = 4'h0;
    #20;
  endtask

  // test_mode changes while clk_core and clk_axi are both low, so that no clock root sees an edge
  task automatic set_test_mode(bit level);
    do @(negedge clk_core); while (clk_axi);
    #(period_ns / 4);
    test_mode = level;
  endtask

  task automatic test_testmode();
    logic [31:0] value;
    logic [31:0] stamp [16];
    longint mark [16];
    longint released;
    longint func_offset;
    longint test_offset;
    logic [15:0] outputs;
    int pulses;
    bit level;
    etu_axi_transfer first;
    etu_axi_transfer second;
    watchdog_cycles = 30_000;

    // CORE RESET RELEASE IN FUNCTIONAL MODE
    // The stamp of an input change counts the edges since the core left reset, two edges after
    // the pin rose.
    set_resets(0, 1);
    tick(4);
    set_resets(1, 1);
    released = group_edges;
    tick(20);
    #(period_ns / 4);
    cap_in[3] = 1;
    mark[3] = group_edges;
    tick(30);
    read(cap_register(3, CAP_TIME), value);
    func_offset = mark[3] - released - longint'(value);

    // SET-UP: both sequencers running, compare output 0 forced high, an edge interrupt armed
    for (int s = 0; s < 2; s++) begin
      load_program(s, '{JUMP_TO_SELF});
      start_threads(s, 8'hFF, 0);
    end
    write(cmp_register(0, CMP_COMMAND), 32'h6);
    write(cap_register(2, CAP_CTRL), cap_control(0, 2'd0, 0, 0, 0, 1));
    write(HOST_IRQ_ENABLE, 32'h1);
    tick(10);
    expect_equal("cmp_out[0] forced before test mode", cmp_out[0], 1);
    expect_equal("irq before test mode", irq, 0);
    #(period_ns / 4);
    cap_in[4] = 1;
    mark[4] = group_edges;
    tick(20);

    // CAPTURE MODE: GROUP 0 RUNS ON scan_clk0 ALONE
    set_test_mode(1);
    outputs = cmp_out;
    tick(40);
    if (cmp_out !== outputs || irq !== 0 || trig_out !== 0)
      fail("an output changed in test mode without a scan clock edge");
    scan_pulse(3);
    cap_in[5] = 1;
    mark[5] = group_edges;
    scan_pulse(8);

    // The irq port register is on the clk_axi root, which follows scan_clk0 as well.
    cap_in[2] = 1;
    pulses = 0;
    do begin
      scan_pulse_irq(level);
      tick(3);
      pulses++;
      if (irq !== level) fail("irq changed away from a scan clock edge in test mode");
    end while (irq !== 1 && pulses < 12);
    if (irq !== 1) fail("irq did not rise within 12 scan clock edges of a capture edge in test mode");
    $display("irq rose at scan clock edge %0d after the capture input", pulses);

    // The reset pins bypass the synchronizers: the host domain leaves reset as its pin rises.
    tick(2);
    #(period_ns / 4);
    rst_axi_n = 0;
    #(period_ns / 4);
    expect_equal("irq while rst_axi_n is low in test mode", irq, 0);
    rst_axi_n = 1;
    #(period_ns / 4);
    scan_pulse_irq(level);
    expect_equal("irq at the first scan clock edge after rst_axi_n rose in test mode", level, 1);

    // BACK TO FUNCTIONAL MODE
    set_test_mode(0);
    tick(10);
    for (int c = 4; c <= 5; c++) read(cap_register(c, CAP_TIME), stamp[c]);
    expect_equal("time base edges from a stamp in functional mode to one in test mode",
                 32'(stamp[5] - stamp[4]), mark[5] - mark[4]);
    expect_equal("irq after test mode", irq, 1);
    write(cap_register(2, CAP_STATUS), 32'h8);
    tick(10);
    expect_equal("irq after the edge flag is cleared", irq, 0);
    cap_in = 0;
    tick(10);

    // RESET PINS IN TEST MODE
    // Both pins pulse with no scan clock edge, so every register with a reset must clear at
    // once. The sequencers were running, so a pipeline valid that missed the reset would retire
    // an instruction afterwards.
    set_test_mode(1);
    rst_core_n = 0;
    rst_axi_n = 0;
    #(period_ns / 4);
    if (cmp_out !== 0 || trig_out !== 0 || irq !== 0)
      fail("outputs not cleared at once by the reset pins in test mode");
    rst_core_n = 1;
    rst_axi_n = 1;
    released = group_edges;
    #(period_ns / 4);
    scan_pulse(20);
    cap_in[3] = 1;
    mark[3] = group_edges;
    scan_pulse(10);
    set_test_mode(0);
    tick(10);
    read(cap_register(3, CAP_TIME), value);
    test_offset = mark[3] - released - longint'(value);
    expect_equal("edges the synchronizers add to a core reset in functional mode over test mode",
                 func_offset - test_offset, 2);
    for (int s = 0; s < 2; s++) begin
      check(seq_base(s) + SEQ_CTRL, 32'hFF00, '1, "SEQ_CTRL after a reset in test mode");
      check(seq_base(s) + SEQ_STATUS, 32'h2, '1, "SEQ_STATUS after a reset in test mode");
      check(seq_base(s) + SEQ_RETIRED, 0, '1, "SEQ_RETIRED after a reset in test mode");
      for (int t = 0; t < 8; t++)
        check(seq_base(s) + SEQ_PC + 16'(4 * t), 0, '1, "SEQ_PC after a reset in test mode");
    end
    check(cmp_register(0, CMP_STATUS), 0, '1, "CMP_STATUS after a reset in test mode");
    check(HOST_IRQ_ENABLE, 0, '1, "IRQ_ENABLE after a reset in test mode");

    // SHIFT
    // scan_en has no load in the RTL. A scan netlist shifts here, its outputs carry chain data
    // until the reset that follows, and that reset has scan clock edges, so that the
    // synchronously reset flops clear as well.
    set_test_mode(1);
    scan_shift = 1;
    scan_en = 1;
    scan_pulse(16);
    scan_en = 0;
    rst_core_n = 0;
    rst_axi_n = 0;
    scan_pulse(3);
    rst_core_n = 1;
    rst_axi_n = 1;
    scan_pulse(4);
    scan_shift = 0;
    set_test_mode(0);
    tick(10);
    check(HOST_ID, ID_VALUE, '1, "ID after the shift and a reset in test mode");
    check(seq_base(0) + SEQ_STATUS, 32'h2, '1, "SEQ_STATUS after the shift and a reset in test mode");

    // FUNCTIONAL MODE AGAIN
    first = axi_post_read(TB_TIME);
    axi_wait(first);
    tick(100);
    second = axi_post_read(TB_TIME);
    axi_wait(second);
    expect_equal("TB_TIME advance over core cycles after test mode", 32'(second.read_data - first.read_data),
                 second.accept_cycle - first.accept_cycle);
    load_program(0, '{JUMP_TO_SELF});
    start_threads(0, 8'hFF, 0);
    tick(200);
    stop_sequencer(0);
    read(seq_base(0) + SEQ_RETIRED, value);
    expect_range("instructions retired after test mode", value, 150, 400);
    write(cmp_register(0, CMP_COMMAND), 32'h6);
    tick(10);
    expect_equal("cmp_out[0] forced after test mode", cmp_out[0], 1);
  endtask
