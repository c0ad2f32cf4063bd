  // BIST RUN

  task automatic bist_wait_done(longint limit, output longint took);
    longint begun = cycle;
    logic [31:0] status;
    do begin
      tick(200);
      read(BIST_STATUS, status);
    end while (!status[1] && cycle - begun < limit);
    took = cycle - begun;
    if (!status[1]) fail($sformatf("BIST not done after %0d cycles", took));
  endtask

  task automatic bist_results(string what);
    check(BIST_FAIL, 0, '1, {what, ": BIST_FAIL"});
    for (int m = 0; m < 10; m++)
      check(BIST_FAIL_ADDRESS + 16'(4 * m), 0, '1, $sformatf("%s: BIST_FAIL_ADDRESS %0d", what, m));
  endtask

  task automatic test_bist();
    logic [31:0] value;
    longint took;
    etu_axi_transfer start;
    watchdog_cycles = 100_000;

    for (int s = 0; s < 2; s++) load_program(s, '{JUMP_TO_SELF});
    for (int s = 0; s < 2; s++)
      for (int t = 0; t < 8; t++) set_pc(s, t, 0);

    // REFUSED STARTS
    run_sequencer(0, 8'hFF);
    write(BIST_SELECT, 32'hFFFF_FFFF);
    check(BIST_SELECT, 32'h3FF, '1, "BIST_SELECT");
    write(BIST_CTRL, 32'h1, 4'hF, SLVERR);
    check(BIST_STATUS, 32'h8, 32'hF, "start refused with sequencer 0 running");
    write(BIST_CTRL, 32'h2);
    check(BIST_STATUS, 0, 32'hF, "BIST_STATUS after clear");
    stop_sequencer(0);
    write(BIST_SELECT, 0);
    write(BIST_CTRL, 32'h1, 4'hF, SLVERR);
    check(BIST_STATUS, 32'h8, 32'hF, "start refused with no macro selected");
    write(BIST_CTRL, 32'h2);
    write(ANGLE_CTRL, 32'h1);
    write(BIST_SELECT, 32'h200);
    write(BIST_CTRL, 32'h1, 4'hF, SLVERR);
    check(BIST_STATUS, 32'h8, 32'hF, "start refused with the angle unit enabled");
    write(BIST_CTRL, 32'h2);
    run_sequencer(1, 8'hFF);
    write(BIST_SELECT, 32'h100);
    write(BIST_CTRL, 32'h1, 4'hF, SLVERR);
    check(BIST_STATUS, 32'h8, 32'hF, "table RAM start refused with sequencer 1 running");
    write(BIST_CTRL, 32'h2);
    stop_sequencer(1);

    // SEQUENCER 0 MACROS WHILE SEQUENCER 1 AND THE ANGLE UNIT RUN
    write(BIST_SELECT, 32'h00F);
    run_sequencer(1, 8'hFF);
    write(BIST_CTRL, 32'h1);
    check(BIST_STATUS, 32'h1, 32'hF, "busy");
    write(seq_base(0) + SEQ_CTRL, 32'hFF01, 4'hF, SLVERR);
    check(seq_base(0) + SEQ_CTRL, 32'hFF00, '1, "SEQ_CTRL after a refused run command");
    read(seq_base(0) + SEQ_DATA, value, SLVERR);
    write(seq_base(0) + SEQ_PROGRAM, 32'h0, 4'hF, SLVERR);
    read(seq_base(0) + SEQ_REGISTERS + 16'h84, value, SLVERR);
    read(seq_base(1) + SEQ_DATA, value);
    write(TABLE_WINDOW + 16'h40, 32'h0BAD_CAFE);
    check(TABLE_WINDOW + 16'h40, 32'h0BAD_CAFE, '1, "table RAM during a BIST of other macros");
    write(BIST_CTRL, 32'h1, 4'hF, SLVERR);
    bist_wait_done(20_000, took);
    $display("BIST of sequencer 0's macros: about %0d cycles", took);
    check(BIST_STATUS, 32'hA, 32'hF, "done after a partial run with a refused second start");
    bist_results("sequencer 0 macros");
    write(BIST_CTRL, 32'h2);
    check(BIST_STATUS, 0, 32'hF, "BIST_STATUS after clear");
    stop_sequencer(1);
    write(ANGLE_CTRL, 0);

    // TABLE RAM ALONE: both sequencers own it, the angle unit does not
    write(BIST_SELECT, 32'h100);
    write(BIST_CTRL, 32'h1);
    write(seq_base(0) + SEQ_CTRL, 32'hFF01, 4'hF, SLVERR);
    write(seq_base(1) + SEQ_CTRL, 32'hFF01, 4'hF, SLVERR);
    check(seq_base(0) + SEQ_STATUS, 32'h2, 32'h3, "sequencer 0 during a table RAM test");
    check(seq_base(1) + SEQ_STATUS, 32'h2, 32'h3, "sequencer 1 during a table RAM test");
    write(ANGLE_CTRL, 32'h1);
    check(ANGLE_CTRL, 32'h1, '1, "ANGLE_CTRL during a table RAM test");
    write(ANGLE_CTRL, 32'h0);
    read(seq_base(0) + SEQ_DATA, value);
    bist_wait_done(20_000, took);
    check(BIST_STATUS, 32'h2, 32'hF, "done after a table RAM test");
    write(BIST_CTRL, 32'h2);

    // TOOTH RAM ALONE: the angle unit owns it
    write(BIST_SELECT, 32'h200);
    write(BIST_CTRL, 32'h1);
    write(ANGLE_CTRL, 32'h1, 4'hF, SLVERR);
    check(ANGLE_CTRL, 0, '1, "ANGLE_CTRL after a refused enable during a tooth RAM test");
    run_sequencer(0, 8'hFF);
    stop_sequencer(0);
    bist_wait_done(20_000, took);
    check(BIST_STATUS, 32'h2, 32'hF, "done after a tooth RAM test");
    write(BIST_CTRL, 32'h2);

    // ALL TEN MACROS
    write(BIST_SELECT, 32'h3FF);
    start = axi_post_write(BIST_CTRL, 32'h1);
    axi_wait(start);
    expect_equal("start of all ten macros", start.response, OKAY);
    check(BIST_STATUS, 32'h1, 32'hF, "busy");
    read(TABLE_WINDOW, value, SLVERR);
    write(TABLE_WINDOW, 32'h1, 4'hF, SLVERR);
    read(TOOTH_WINDOW + 16'h10, value, SLVERR);
    write(TOOTH_WINDOW + 16'h10, 32'h1, 4'hF, SLVERR);
    write(seq_base(1) + SEQ_DATA + 16'h20, 32'h1, 4'hF, SLVERR);
    write(seq_base(1) + SEQ_CTRL, 32'hFF01, 4'hF, SLVERR);
    write(ANGLE_CTRL, 32'h1, 4'hF, SLVERR);
    check(ANGLE_CTRL, 0, '1, "ANGLE_CTRL after a refused enable");
    check(seq_base(1) + SEQ_CTRL, 32'hFF00, '1, "SEQ_CTRL after a refused run command");
    check(HOST_ID, ID_VALUE, '1, "ID during the BIST");
    write(BIST_CTRL, 32'h2, 4'hF, SLVERR);
    write(BIST_SELECT, 32'h1, 4'hF, SLVERR);
    check(BIST_SELECT, 32'h3FF, '1, "BIST_SELECT after a refused write");
    check(HOST_IRQ_STATUS, 0, 32'h10, "test interrupt while busy");
    bist_wait_done(20_000, took);
    took = cycle - start.accept_cycle;
    $display("BIST of all ten macros: %0d cycles", took);
    expect_range("cycles of a BIST of all ten macros", took, 9_300, 11_300);
    check(BIST_STATUS, 32'h2, 32'hF, "done");
    bist_results("all macros");
    check(HOST_IRQ_STATUS, 32'h10, 32'h10, "test interrupt when done");

    // start and clear in one write: the clear acts first, and a start keeps refused
    write(BIST_SELECT, 32'h200);
    write(BIST_CTRL, 32'h3);
    check(BIST_STATUS, 32'h1, 32'hF, "busy after start and clear together");
    check(HOST_IRQ_STATUS, 0, 32'h10, "test interrupt after a new start");
    write(BIST_CTRL, 32'h1, 4'hF, SLVERR);
    bist_wait_done(20_000, took);
    check(BIST_STATUS, 32'hA, 32'hF, "done with refused from the start during the run");
    write(BIST_CTRL, 32'h1);
    check(BIST_STATUS, 32'h9, 32'hF, "an accepted start keeps refused and clears done");
    bist_wait_done(20_000, took);
    bist_results("tooth RAM");

    // WINDOWS AND OWNERS ARE FREE AGAIN
    write_table(7, 32'h5EED_0007);
    check(TABLE_WINDOW + 16'h1C, 32'h5EED_0007, '1, "table RAM after the BIST");
    load_program(0, '{JUMP_TO_SELF});
    run_sequencer(0, 8'hFF);
    check(seq_base(0) + SEQ_STATUS, 32'h1, 32'h3, "sequencer running after the BIST");
    stop_sequencer(0);
    write(BIST_CTRL, 32'h2);
    check(BIST_STATUS, 0, 32'hF, "BIST_STATUS after the final clear");
  endtask
