  // BIST WITH A LOST WRITE
  // While test_mode is 1 the collars hold every macro enable low, so one scan clock edge in a run
  // moves the March on by one operation that no macro carries out. A lost w1 leaves a 0 that the
  // next element reads as 1, the same result as a cell that failed to write, and only the macros
  // that take that operation report it. Edges count from the AXI handshake of the start (edge 0):
  // the test controller accepts at edge 2, enters for four cycles and loads the first March command
  // at edge 7, which the macros take two edges later.
  localparam int MARCH_FIRST_EDGE = 9;

  // the edge at which the macros take the w1 of the second element (up r0 w1) at an address
  function automatic longint march_w1_edge(bit port_b, int address);
    return MARCH_FIRST_EDGE + (port_b ? 5120 : 0) + 512 + 2 * address + 1;
  endfunction

  task automatic bist_run_losing(logic [9:0] selected, bit port_b, int address, string what);
    etu_axi_transfer start;
    longint target;
    longint took;
    write(BIST_SELECT, selected);
    start = axi_post_write(BIST_CTRL, 32'h1);
    axi_wait(start);
    expect_equal({what, ": start"}, start.response, OKAY);
    target = group_edges - (cycle - start.accept_cycle) + march_w1_edge(port_b, address);
    while (group_edges < target - 1) tick();
    #(period_ns / 4);
    test_mode = 1;
    scan_pulse();
    set_test_mode(0);
    bist_wait_done(20_000, took);
  endtask

  task automatic bist_expect(string what, logic [9:0] failing, logic [31:0] address);
    check(BIST_STATUS, 32'h6, 32'hF, {what, ": BIST_STATUS"});
    check(BIST_FAIL, failing, '1, {what, ": BIST_FAIL"});
    for (int m = 0; m < 10; m++)
      check(BIST_FAIL_ADDRESS + 16'(4 * m), failing[m] ? address : 0, '1,
            $sformatf("%s: BIST_FAIL_ADDRESS %0d", what, m));
    check(HOST_IRQ_STATUS, 32'h10, 32'h10, {what, ": test interrupt"});
  endtask

  task automatic test_bist_fault();
    watchdog_cycles = 70_000;

    // Only the two-port 512-word table RAM takes a port B operation above word 255.
    bist_run_losing(10'h3FF, 1, 'h1A7, "port B write of word 0x1A7 lost");
    bist_expect("port B write of word 0x1A7 lost", 10'h100, 32'h8000_03A7);
    write(BIST_CTRL, 32'h2);
    check(BIST_STATUS, 0, 32'hF, "BIST_STATUS after clear status");
    bist_results("after clear status");
    check(HOST_IRQ_STATUS, 0, 32'h10, "test interrupt after clear status");

    // every macro takes port A operations below word 256
    bist_run_losing(10'h3FF, 0, 'h035, "port A write of word 0x035 lost");
    bist_expect("port A write of word 0x035 lost", 10'h3FF, 32'h8000_0035);

    // macros left out of the selection report nothing
    bist_run_losing(10'h2AA, 0, 'h0C3, "port A write of word 0x0C3 lost, five macros selected");
    bist_expect("port A write of word 0x0C3 lost, five macros selected", 10'h2AA, 32'h8000_00C3);

    // the 512-word macros alone above word 255
    bist_run_losing(10'h3FF, 0, 'h1E8, "port A write of word 0x1E8 lost");
    bist_expect("port A write of word 0x1E8 lost", 10'h111, 32'h8000_01E8);

    // the two-port macros alone on port B
    bist_run_losing(10'h3FF, 1, 'h035, "port B write of word 0x035 lost");
    bist_expect("port B write of word 0x035 lost", 10'h1CC, 32'h8000_0235);

    write(BIST_CTRL, 32'h2);
    write_table(5, 32'h0F0F_5A5A);
    check(TABLE_WINDOW + 16'h14, 32'h0F0F_5A5A, '1, "table RAM after the BIST");
  endtask
