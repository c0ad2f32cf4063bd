  // SEQUENCER RUN

  task automatic check_sequencer_reset(int s);
    check(seq_base(s) + SEQ_CTRL, 32'hFF00, '1, "SEQ_CTRL reset");
    check(seq_base(s) + SEQ_STATUS, 32'h0002, '1, "SEQ_STATUS reset");
    check(seq_base(s) + SEQ_IRQ, 0, '1, "SEQ_IRQ reset");
    check(seq_base(s) + SEQ_IRQ_ENABLE, 0, '1, "SEQ_IRQ_ENABLE reset");
    check(seq_base(s) + SEQ_CYCLES, 0, '1, "SEQ_CYCLES reset");
    check(seq_base(s) + SEQ_RETIRED, 0, '1, "SEQ_RETIRED reset");
    check(seq_base(s) + SEQ_CYCLES_SNAP, 0, '1, "SEQ_CYCLES_SNAP reset");
    check(seq_base(s) + SEQ_RETIRED_SNAP, 0, '1, "SEQ_RETIRED_SNAP reset");
    check(seq_base(s) + SEQ_PC + 16'h1C, 0, '1, "SEQ_PC reset");
  endtask

  // retirements of a sequencer over a counted window, given the threads that never retire
  task automatic check_retired(string what, longint cycles, longint retired, int idle_threads);
    longint low = cycles - (idle_threads * cycles + 7) / 8;
    longint high = cycles - (idle_threads * cycles) / 8;
    if (retired < low || retired > high)
      fail($sformatf("%s: %0d retired in %0d cycles, expected %0d to %0d", what, retired, cycles,
                     low, high));
  endtask

  task automatic sequencer_refusals(int s);
    logic [31:0] value;
    write(seq_base(s) + SEQ_DATA + 16'(4 * 30), 32'h0BAD0BAD, 4'hF, SLVERR);
    write(seq_base(s) + SEQ_PROGRAM + 16'(4 * 500), 32'h0BAD0BAD, 4'hF, SLVERR);
    write(seq_base(s) + SEQ_REGISTERS + 16'(4 * 27), 32'h0BAD0BAD, 4'hF, SLVERR);
    write(seq_base(s) + SEQ_PC + 16'h08, 32'h100, 4'hF, SLVERR);
    read(seq_base(s) + SEQ_DATA + 16'(4 * 31), value);
    expect_equal("data word 31 read while running", value, model.data_ram[s][31]);
    read(seq_base(s) + SEQ_STATUS, value);
    expect_equal("SEQ_STATUS running and drained", value & 3, 1);
  endtask

  task automatic test_sequencer();
    logic [31:0] value;
    longint at [2];
    logic [31:0] cycles [2][2];
    logic [31:0] retired [2][2];
    longint length;
    watchdog_cycles = 200_000;

    for (int s = 0; s < 2; s++) check_sequencer_reset(s);

    // INSTRUCTION KINDS
    for (int i = 0; i < 64; i++) begin
      logic [31:0] word = mix(i);
      if (i % 8 == 1) word = model.table_ram[i - 1];
      if (i % 4 == 2) word = {27'b0, word[4:0]};
      write_table(i, word);
    end
    for (int s = 0; s < 2; s++) begin
      load_program(s, SEQ_ALU);
      for (int t = 0; t < 8; t++) begin
        write_data(s, 32 * t + 30, mix(1000 + 32 * s + t));
        write_data(s, 32 * t + 31, mix(2000 + 32 * s + t));
        write_register(s, t, 0, 32'hDEADBEEF);
        write_register(s, t, 27, mix(3000 + 32 * s + t));
      end
    end
    for (int i = 0; i < 30; i += 7) write_data(1, 32 * 7 + i, mix(4000 + i));
    write(seq_base(0) + SEQ_DATA + 16'(4 * 30), 32'h11223344, 4'b0101);
    model.data_ram[0][30][23:16] = 8'h22;
    model.data_ram[0][30][7:0] = 8'h44;

    for (int t = 0; t < 8; t += 7)
      check(seq_base(1) + SEQ_REGISTERS + 16'(4 * 32 * t), 0, '1, "register 0 through the window");
    start_threads(0, 8'hFF, 0);
    start_threads(1, 8'h7F, 0);
    length = model.run(100_000);
    if (model.problem != "") fail({"model: ", model.problem});
    sequencer_refusals(0);
    sequencer_refusals(1);

    // halting and resuming must not change any result
    for (int round = 0; round < 3; round++) begin
      tick(300 + 411 * round);
      write(seq_base(0) + SEQ_CTRL, 32'hFF00);
      read(seq_base(0) + SEQ_CYCLES, value);
      tick(20);
      check(seq_base(0) + SEQ_STATUS, 32'h0002, 32'h3, "stopped sequencer");
      read(seq_base(0) + SEQ_CYCLES, cycles[0][0]);
      tick(30);
      check(seq_base(0) + SEQ_CYCLES, cycles[0][0], '1, "SEQ_CYCLES while stopped");
      if (value > cycles[0][0] || cycles[0][0] - value > 8)
        fail($sformatf("SEQ_CYCLES went from %0d to %0d after run was cleared", value, cycles[0][0]));
      run_sequencer(0, 8'hFF);
    end
    tick(int'(length) + 500);
    stop_sequencer(0);
    stop_sequencer(1, 8'h7F);
    for (int s = 0; s < 2; s++) compare_sequencer(s, "instruction kinds");

    // COUNTERS
    run_sequencer(0, 8'hFF);
    run_sequencer(1, 8'h7F);
    tick(50);
    snapshot(at[0], cycles[0], retired[0]);
    tick(333);
    snapshot(at[1], cycles[1], retired[1]);
    for (int s = 0; s < 2; s++) begin
      expect_equal($sformatf("sequencer %0d snapshot cycles", s), cycles[1][s] - cycles[0][s],
                   at[1] - at[0]);
      check_retired($sformatf("sequencer %0d parked threads", s), cycles[1][s] - cycles[0][s],
                    retired[1][s] - retired[0][s], s);
      read(seq_base(s) + SEQ_CYCLES, value);
      if (value - cycles[1][s] > 200 || value == cycles[1][s])
        fail($sformatf("SEQ_CYCLES %0d against the snapshot %0d", value, cycles[1][s]));
    end
    stop_sequencer(0);
    stop_sequencer(1, 8'h7F);

    // MAILBOXES AND SEND SLOTS
    for (int s = 0; s < 2; s++) begin
      load_program(s, SEQ_MSG);
      for (int t = 0; t < 8; t++) write_data(s, 32 * t + 31, 0);
    end
    write(seq_base(0) + SEQ_IRQ_ENABLE, 32'h04);
    write(HOST_IRQ_ENABLE, 32'h20);
    start_threads(0, 8'hFF, 0);
    start_threads(1, 8'hFF, 0);
    length = model.run(100_000);
    if (model.problem != "") fail({"model: ", model.problem});
    tick(int'(length) + 300);
    for (int s = 0; s < 2; s++)
      for (int t = 0; t < 8; t++)
        check(seq_base(s) + SEQ_DATA + 16'(4 * (32 * t + 31)), 1, '1,
              $sformatf("sequencer %0d thread %0d finished", s, t));
    check(seq_base(0) + SEQ_IRQ, 32'h04, '1, "SEQ_IRQ after the interrupt store");
    check(seq_base(1) + SEQ_IRQ, 32'h04, '1, "SEQ_IRQ after the interrupt store");
    check(HOST_IRQ_STATUS, 32'h20, 32'h60, "IRQ_STATUS with one sequencer enable");
    tick(4);
    expect_equal("irq pin", irq, 1);
    write(seq_base(1) + SEQ_IRQ_ENABLE, 32'h04);
    check(HOST_IRQ_STATUS, 32'h60, 32'h60, "IRQ_STATUS with both enables");
    write(seq_base(0) + SEQ_IRQ, 32'h04);
    check(seq_base(0) + SEQ_IRQ, 0, '1, "SEQ_IRQ after a clear");
    check(HOST_IRQ_STATUS, 32'h40, 32'h60, "IRQ_STATUS after a clear");
    tick(4);
    expect_equal("irq pin with sequencer 1 masked at the host", irq, 0);
    write(seq_base(1) + SEQ_IRQ, 32'h04);
    write(HOST_IRQ_ENABLE, 0);

    // thread 0 now waits for good on an empty mailbox and never retires
    snapshot(at[0], cycles[0], retired[0]);
    tick(257);
    snapshot(at[1], cycles[1], retired[1]);
    for (int s = 0; s < 2; s++)
      check_retired($sformatf("sequencer %0d with one thread blocked", s),
                    cycles[1][s] - cycles[0][s], retired[1][s] - retired[0][s], 1);
    stop_sequencer(0);
    stop_sequencer(1);
    for (int s = 0; s < 2; s++) compare_sequencer(s, "mailboxes", 0);

    // FAULTS
    for (int s = 0; s < 2; s++) begin
      load_program(s, SEQ_FAULT);
      for (int t = 0; t < 8; t++) write_data(s, 32 * t + 31, 0);
    end
    start_threads(0, 8'hFF, 0);
    start_threads(1, 8'hFF, 0);
    length = model.run(10_000);
    tick(int'(length) + 200);
    // a fault bit cleared while running restarts the thread on its faulting instruction
    write(seq_base(0) + SEQ_STATUS, 32'h0100);
    tick(40);
    check(seq_base(0) + SEQ_STATUS, 32'hFF01, 32'hFF03, "fault bit after a restart on ECALL");
    for (int s = 0; s < 2; s++) begin
      check(seq_base(s) + SEQ_STATUS, 32'hFF00, 32'hFF00, "fault bits");
      stop_sequencer(s);
      compare_sequencer(s, "faults", 0);
      write(seq_base(s) + SEQ_STATUS, 32'h0000_5A00);
      check(seq_base(s) + SEQ_STATUS, 32'hA502, 32'hFF03, "fault bits after a partial clear");
      write(seq_base(s) + SEQ_STATUS, 32'h0000_FF00);
      check(seq_base(s) + SEQ_STATUS, 32'h0002, 32'hFF03, "fault bits after a clear");
    end
  endtask
