  // HOST RUN

  typedef struct {
    logic [15:0] address;
    logic [31:0] reset_value;
    logic [31:0] writable;
  } host_register_t;

  host_register_t registers [$];

  function automatic void add_register(logic [15:0] address, logic [31:0] reset_value,
                                       logic [31:0] writable);
    host_register_t entry;
    entry.address = address;
    entry.reset_value = reset_value;
    entry.writable = writable;
    registers.push_back(entry);
  endfunction

  function automatic void list_registers();
    registers.delete();
    add_register(HOST_ID, ID_VALUE, 0);
    add_register(HOST_CONFIG, {8'd0, 8'd16, 8'd16, 6'd0, 2'(QUEUE_DEPTH)}, 0);
    add_register(HOST_SCRATCH, 0, '1);
    add_register(HOST_IRQ_STATUS, 0, 0);
    add_register(HOST_IRQ_ENABLE, 0, 32'h7F);
    add_register(TB_CTRL, 32'h1, 32'hFF01);
    add_register(BIST_SELECT, 0, 32'h3FF);
    add_register(BIST_STATUS, 0, 0);
    add_register(BIST_FAIL, 0, 0);
    for (int m = 0; m < 10; m++) add_register(BIST_FAIL_ADDRESS + 16'(4 * m), 0, 0);
    for (int c = 0; c < 16; c++) begin
      add_register(cap_register(c, CAP_CTRL), 0, 32'h001F_1F1F);
      add_register(cap_register(c, CAP_FILTER), 1, 32'hFFFF);
      add_register(cap_register(c, CAP_STATUS), 0, 0);
      add_register(cap_register(c, CAP_TIME), 0, 0);
      add_register(cap_register(c, CAP_ANGLE), 0, 0);
      add_register(cap_register(c, CAP_COUNT), 0, 0);
      add_register(cmp_register(c, CMP_CTRL), 0, 32'h3F);
      add_register(cmp_register(c, CMP_STATUS), 0, 0);
      add_register(cmp_register(c, CMP_ACTIVE_TIME), 0, 0);
      add_register(cmp_register(c, CMP_ACTIVE_ANGLE), 0, 0);
      add_register(cmp_register(c, CMP_ACTIVE_CONTROL), 0, 0);
      add_register(cmp_register(c, CMP_MATCH_TIME), 0, 0);
    end
    for (int i = 0; i < 4; i++) add_register(SCD_MASK + 16'(4 * i), 0, 32'hFFFF);
    add_register(SCD_STATUS, 0, 0);
    add_register(SCD_CTRL, 0, 32'hF);
    add_register(ANGLE_CTRL, 0, 32'h3);
    add_register(ANGLE_STATUS, 0, 32'h10);
    add_register(ANGLE_VALUE, 0, 32'hFF_FFFF);
    add_register(ANGLE_TOOTH, 0, 0);
    add_register(ANGLE_PERIOD, 0, 0);
    for (int s = 0; s < 2; s++) begin
      add_register(seq_base(s) + SEQ_CTRL, 32'hFF00, 32'hFF00);
      add_register(seq_base(s) + SEQ_STATUS, 32'h2, 0);
      add_register(seq_base(s) + SEQ_IRQ, 0, 0);
      add_register(seq_base(s) + SEQ_IRQ_ENABLE, 0, 32'hFF);
      add_register(seq_base(s) + SEQ_CYCLES, 0, 0);
      add_register(seq_base(s) + SEQ_RETIRED, 0, 0);
      add_register(seq_base(s) + SEQ_CYCLES_SNAP, 0, 0);
      add_register(seq_base(s) + SEQ_RETIRED_SNAP, 0, 0);
      for (int t = 0; t < 8; t++) add_register(seq_base(s) + SEQ_PC + 16'(4 * t), 0, 32'h7FC);
    end
  endfunction

  task automatic register_sweep();
    list_registers();
    foreach (registers[i]) check(registers[i].address, registers[i].reset_value, '1, "reset value");
    foreach (registers[i]) begin
      host_register_t entry = registers[i];
      logic [31:0] ones = entry.address[12:0] == SEQ_CTRL[12:0] && entry.address >= 16'h2000
                          ? 32'hFFFF_FFFE : 32'hFFFF_FFFF;
      if (entry.writable == 0) begin
        write(entry.address, ones);
        check(entry.address, entry.reset_value, '1, "read-only register after a write");
        continue;
      end
      write(entry.address, ones);
      check(entry.address, (ones & entry.writable) | (entry.reset_value & ~entry.writable), '1,
            "writable bits");
      write(entry.address, 32'h5A5A_5A5A & ones, 4'b0000);
      check(entry.address, (ones & entry.writable) | (entry.reset_value & ~entry.writable), '1,
            "a write with no strobe");
      write(entry.address, 32'h0, 4'b0100);
      if (entry.address == HOST_SCRATCH)
        check(entry.address, 32'hFF00_FFFF, '1, "SCRATCH byte 2 cleared");
      else
        check(entry.address, entry.reset_value & ~entry.writable, '1, "a write with one strobe");
      write(entry.address, entry.reset_value);
    end
    // a write that also lands on another register shows here
    foreach (registers[i]) check(registers[i].address, registers[i].reset_value, '1, "after the write sweep");
  endtask

  // a reset pin pulses a given number of cycles after the edge that accepted a write
  task automatic reset_after_accept(etu_axi_transfer transfer, int offset, bit core, int length = 6);
    longint start = cycle;
    while (!transfer.accepted) begin
      tick();
      if (cycle - start > 20000) begin
        fail("a write was never accepted");
        return;
      end
    end
    while (cycle < transfer.accept_cycle + offset) tick();
    #(period_ns / 4);
    if (core) rst_core_n = 0;
    else rst_axi_n = 0;
    tick(length);
    #(period_ns / 4);
    rst_core_n = 1;
    rst_axi_n = 1;
  endtask

  task automatic start_hammer(int address);
    for (int s = 0; s < 2; s++)
      for (int t = 0; t < 8; t++) set_pc(s, t, address);
    write(seq_base(0) + SEQ_CTRL, 32'hFF01);
    write(seq_base(1) + SEQ_CTRL, 32'hFF01);
  endtask

  task automatic test_host();
    logic [31:0] value;
    logic [31:0] later;
    longint released;
    logic [15:0] undecoded [7] = '{16'h0B00, 16'h0BFC, 16'h1C00, 16'h1FFC, 16'h6000, 16'h8000, 16'hFFFC};
    logic [15:0] unused [16] = '{16'h00FC, 16'h000C, 16'h01FC, 16'h03FC, 16'h0418, 16'h07FC, 16'h081C,
                                 16'h09FC, 16'h0A1C, 16'h0AFC, 16'h0C14, 16'h0DFC, 16'h20FC, 16'h23FC,
                                 16'h3FFC, 16'h5FFC};
    etu_axi_transfer first;
    etu_axi_transfer second;
    watchdog_cycles = 150_000;

    register_sweep();

    // STROBES AND TIME BASE LOAD
    write(HOST_SCRATCH, 32'h1122_3344);
    write(HOST_SCRATCH, 32'hAABB_CCDD, 4'b0101);
    check(HOST_SCRATCH, 32'h11BB_33DD, '1, "SCRATCH byte strobes");
    write(HOST_SCRATCH, 32'hEEFF_0000, 4'b1000);
    check(HOST_SCRATCH, 32'hEEBB_33DD, '1, "SCRATCH top byte");
    write(TB_TIME, 32'hFF12_3456);
    read(TB_TIME, value);
    expect_range("TB_TIME after a load", value, 32'h12_3456, 32'h12_3456 + 20);
    check(TB_CTRL, 32'h1, '1, "TB_CTRL after a load of TB_TIME");
    write(TB_CTRL, 32'h0000_0300);
    read(TB_TIME, value);
    tick(40);
    check(TB_TIME, value, '1, "TB_TIME while disabled");
    write(TB_CTRL, 32'h0000_0000);
    read(TB_TIME, value);
    tick(40);
    check(TB_TIME, value, '1, "TB_TIME while disabled at prescaler 0");
    write(TB_CTRL, 32'h0000_0301);
    first = axi_post_read(TB_TIME);
    axi_wait(first);
    tick(400);
    second = axi_post_read(TB_TIME);
    axi_wait(second);
    expect_range("TB_TIME advance at prescaler 3", 32'(second.read_data - first.read_data),
                 (second.accept_cycle - first.accept_cycle) / 4, (second.accept_cycle - first.accept_cycle) / 4 + 1);
    write(TB_CTRL, 32'h1);

    // MAP
    foreach (undecoded[i]) begin
      read(undecoded[i], value, DECERR);
      write(undecoded[i], 32'h1, 4'hF, DECERR);
    end
    foreach (unused[i]) begin
      write(unused[i], 32'hFFFF_FFFF);
      check(unused[i], 0, '1, "unused word");
    end

    // WRITE BEFORE READ
    first = axi_post_write(HOST_SCRATCH, 32'hC0FF_EE00);
    second = axi_post_read(HOST_SCRATCH);
    axi_wait(second);
    expect_equal("SCRATCH read presented with a write", second.read_data, 32'hC0FF_EE00);
    if (second.accept_cycle < first.accept_cycle) fail("the read went before the write");
    second = axi_post_read(HOST_SCRATCH);
    axi_tick();
    first = axi_post_write(HOST_SCRATCH, 32'h0000_BEEF);
    axi_wait(first);
    axi_wait(second);
    expect_equal("SCRATCH read presented before a write", second.read_data, 32'hC0FF_EE00);

    // TABLE WRITES UNDER SEQUENCER LOAD LAND ONCE
    for (int s = 0; s < 2; s++) load_program(s, HAMMER);
    start_hammer(HAMMER_LIGHT);
    for (int i = 0; i < 24; i++) begin
      write_table(300 + i, mix(5000 + i));
      write_table(300 + i, mix(6000 + i));
      write(TABLE_WINDOW + 16'(4 * (340 + i)), 32'hFFFF_FFFF);
      write(TABLE_WINDOW + 16'(4 * (340 + i)), mix(7000 + i), 4'b0110);
      check(TABLE_WINDOW + 16'(4 * (300 + i)), mix(6000 + i), '1, "table word under load");
    end
    for (int i = 0; i < 24; i++) begin
      logic [31:0] merged = {8'hFF, mix(7000 + i)[23:8], 8'hFF};
      check(TABLE_WINDOW + 16'(4 * (300 + i)), mix(6000 + i), '1, "table word after the load");
      check(TABLE_WINDOW + 16'(4 * (340 + i)), merged, '1, "table word with strobes");
    end

    // RESPONSE PORTS THROUGH A HOST RESET
    // The response fields hold between responses; the reset must clear them.
    write(16'h6000, 32'h1, 4'hF, DECERR);
    check(HOST_SCRATCH, 32'h0000_BEEF, '1, "SCRATCH before a host reset");
    set_resets(1, 0);
    tick(4);
    set_resets(1, 1);
    read(16'h6000, value, DECERR);
    set_resets(1, 0);
    tick(4);
    set_resets(1, 1);

    // HOST RESET IN MID-TRANSFER
    for (int offset = 2; offset < 6; offset++) begin
      first = axi_post_write(TABLE_WINDOW + 16'(4 * (400 + offset)), mix(8000 + offset));
      reset_after_accept(first, offset, 0);
      check(HOST_ID, ID_VALUE, '1, "ID right after a host reset");
      check(TABLE_WINDOW + 16'(4 * (400 + offset)), mix(8000 + offset), '1,
            $sformatf("table write %0d cycles before a host reset", offset));
      first = axi_post_write(SCD_MASK + 16'(4 * (offset % 4)), 32'(16'h1111 * offset));
      reset_after_accept(first, offset, 0);
      check(SCD_MASK + 16'(4 * (offset % 4)), 32'(16'h1111 * offset), '1,
            $sformatf("shutdown mask write %0d cycles before a host reset", offset));
    end
    write(HOST_SCRATCH, 32'h600D_F00D);
    hold_rready = 1;
    first = axi_post_read(HOST_SCRATCH);
    while (!s_axi_rvalid) tick();
    tick(3);
    set_resets(1, 0);
    hold_rready = 0;
    tick(4);
    set_resets(1, 1);
    check(HOST_SCRATCH, 32'h600D_F00D, '1, "SCRATCH after a host reset during its read response");
    check(HOST_ID, ID_VALUE, '1, "ID after a host reset during a read response");

    // STALE RESPONSE
    stop_sequencer(0);
    stop_sequencer(1);
    start_hammer(HAMMER_HEAVY);
    read(TABLE_WINDOW + 16'h20, value);
    tick(100);
    // The read waits for a port under the heavy hammer, for up to 14 cycles from its edge 0; the
    // host reset asserts between its edges 4 and 5, while it waits.
    first = axi_post_read(TABLE_WINDOW + 16'h24);
    while (!first.accepted) tick();
    while (cycle < first.accept_cycle + 3) tick();
    if (first.done || s_axi_rvalid) fail("the table read under the hammer was answered before the host reset");
    set_resets(1, 0);
    tick(6);
    set_resets(1, 1);
    released = cycle;
    second = axi_post_read(HOST_ID);
    axi_wait(second);
    expect_equal("ID read after a host reset that cut a waiting table read", second.read_data, ID_VALUE);
    expect_equal("ID read response", second.response, OKAY);
    $display("ID read accepted %0d cycles after the host reset", second.accept_cycle - released);

    // CORE RESET IN MID-TRANSFER
    // The core reset asserts between edges 2 and 3 of a table write that waits for its port, so
    // the unit's answer cannot reach the AXI side at edge 4, the first clk_axi edge after the
    // assertion, and the write is answered SLVERR. A write alone shows that the wait lasts.
    first = axi_post_write(TABLE_WINDOW + 16'h28, 32'h1234_5678);
    axi_wait(first);
    if (first.valid_cycle - first.accept_cycle <= 4)
      fail($sformatf("a table write under the hammer was answered at edge %0d, so a core reset at edge 2 does not cut it",
                     first.valid_cycle - first.accept_cycle));
    first = axi_post_write(TABLE_WINDOW + 16'h28, 32'h8765_4321);
    second = axi_post_read(HOST_ID);
    reset_after_accept(first, 2, 1, 10);
    axi_wait(first);
    expect_equal("table write cut by a core reset", first.response, SLVERR);
    axi_wait(second);
    expect_equal("ID read presented during the core reset", second.read_data, ID_VALUE);
    expect_equal("ID read response after the core reset", second.response, OKAY);
    // the core reset cut both sequencers in mid-run: every register is back at its reset value,
    // and no instruction in flight retired afterwards
    foreach (registers[i])
      if (registers[i].address != HOST_SCRATCH)
        check(registers[i].address, registers[i].reset_value, '1, "after a core reset");
    check(ROUTER_DELIVERED, 0, '1, "DELIVERED after a core reset");
    // CORE RESET UNDER LOAD
    // Threads store the time and send words, captures route to compares, scd_in pulses and a
    // register window read is in flight when the core reset asserts, at a different offset in
    // each round. Afterwards every register is back at reset and no store came after the reset.
    for (int round = 0; round < 4; round++) begin
      etu_axi_transfer window_read;
      for (int s = 0; s < 2; s++) begin
        load_program(s, BUSY);
        start_threads(s, 8'hFF, 0);
      end
      for (int c = 0; c < 16; c++) begin
        write(cmp_register(c, CMP_CTRL), 32'h1);
        write(cap_register(c, CAP_CTRL), cap_control(1, 2'd3, c, word_control(MATCH_IMMEDIATE, ACTION_TOGGLE)));
      end
      write(SCD_MASK, 32'hFFFF);
      write(TB_TIME, 32'h10_0000);
      tick(300);
      window_read = axi_post_read(seq_base(round % 2) + SEQ_REGISTERS + 16'(4 * 7 * round));
      while (!window_read.accepted) tick();
      while (cycle < window_read.accept_cycle + round + 1) tick();
      cap_in = 16'hFFFF;
      scd_in = 4'hF;
      #(period_ns / 4);
      rst_core_n = 0;
      tick();
      scd_in = 0;
      cap_in = 0;
      tick(8);
      #(period_ns / 4);
      rst_core_n = 1;
      axi_wait(window_read);
      expect_equal("register window read cut by a core reset", window_read.response, SLVERR);
      check(HOST_ID, ID_VALUE, '1, "ID after a core reset under load");
      foreach (registers[i])
        if (registers[i].address != HOST_SCRATCH)
          check(registers[i].address, registers[i].reset_value, '1, $sformatf("after core reset %0d under load", round));
      for (int g = 0; g < 16; g++) begin
        read_data(g / 8, 32 * (g % 8), value);
        expect_range($sformatf("time stored by thread %0d before core reset %0d", g, round), value,
                     32'h10_0000, 32'h10_0000 + 100_000);
      end
    end

    // Inputs high through the core reset and until the edge at which the core leaves it are not
    // seen: the port registers are still in reset at that edge.
    cap_in = 16'hFFFF;
    scd_in = 4'hF;
    set_resets(0, 1);
    tick(6);
    set_resets(1, 1);
    tick(2);
    scd_in = 0;
    cap_in = 0;
    tick(30);
    check(SCD_STATUS, 0, '1, "SCD_STATUS after scd_in high through a core reset");
    for (int c = 0; c < 16; c++)
      check(cap_register(c, CAP_COUNT), 0, '1, "CAP_COUNT after cap_in high through a core reset");

    first = axi_post_write(SCD_MASK, 32'hABCD);
    reset_after_accept(first, 2, 1);
    axi_wait(first);
    second = axi_post_read(SCD_MASK);
    axi_wait(second);
    expect_equal("SCD_MASK0 written just before a core reset", second.read_data, 0);
    write(HOST_SCRATCH, 32'h5555_AAAA);
    hold_rready = 1;
    first = axi_post_read(HOST_SCRATCH);
    while (!s_axi_rvalid) tick();
    set_resets(0, 1);
    tick(3);
    hold_rready = 0;
    tick(6);
    set_resets(1, 1);
    axi_wait(first);
    check(HOST_SCRATCH, 0, '1, "SCRATCH after a core reset");
    check(HOST_ID, ID_VALUE, '1, "ID after a core reset during a read response");
  endtask
