// Unit testbench of the sequencer: host bus, router and table RAM models around etu_seq.
`timescale 1ns / 1ps

module tb_seq;

  parameter SEQUENCER_ID = 0;

  localparam [15:0] BASE = SEQUENCER_ID ? 16'h4000 : 16'h2000;
  localparam [15:0] SEQ_CTRL = BASE + 16'h0000;
  localparam [15:0] SEQ_STATUS = BASE + 16'h0004;
  localparam [15:0] SEQ_IRQ = BASE + 16'h0008;
  localparam [15:0] SEQ_IRQ_ENABLE = BASE + 16'h000C;
  localparam [15:0] SEQ_CYCLES = BASE + 16'h0010;
  localparam [15:0] SEQ_RETIRED = BASE + 16'h0014;
  localparam [15:0] SEQ_CYCLES_SNAP = BASE + 16'h0018;
  localparam [15:0] SEQ_RETIRED_SNAP = BASE + 16'h001C;
  localparam [15:0] SEQ_PC = BASE + 16'h0020;
  localparam [15:0] DATA_RAM = BASE + 16'h0400;
  localparam [15:0] PROGRAM_RAM = BASE + 16'h0800;
  localparam [15:0] REGISTER_RAM = BASE + 16'h1000;
  localparam [4:0]  FIRST_MAILBOX = 5'd16 + 5'd8 * SEQUENCER_ID;

  // CLOCK, RESET, TIME
  reg clk = 1'b0;
  reg rst_n = 1'b0;
  always #4.1665 clk = !clk;

  reg [31:0] cycle = 0;
  always @(posedge clk)
    cycle <= cycle + 1;

  wire [23:0] time_value = cycle[23:0];
  wire [23:0] angle_value = cycle[25:2];

  // DUT
  reg         bus_select = 0;
  reg         bus_write = 0;
  reg  [15:0] bus_address = 0;
  reg  [31:0] bus_write_data = 0;
  reg  [3:0]  bus_write_strobe = 0;
  wire        bus_ready;
  wire [31:0] bus_read_data;
  wire        bus_error;
  reg         snapshot = 0;
  wire        drained;
  wire        irq;
  wire [7:0]  event_valid;
  wire [39:0] event_dest;
  wire [423:0] event_word;
  reg  [7:0]  event_grant = 0;
  wire [7:0]  delivery_valid;
  wire [52:0] delivery_word;
  wire [4:0]  delivery_source;
  wire [7:0]  credit_return;
  wire        table_enable;
  wire [8:0]  table_address;
  reg  [31:0] table_read_data = 0;
  wire [3:0]  mbist_mismatch;
  reg  [4:0]  bist_lock = 0;

  etu_seq #(.sequencer_id(SEQUENCER_ID)) dut (
    .clk (clk), .rst_n (rst_n), .rst_sync_n (rst_n), .test_mode (1'b0),
    .bus_select (bus_select), .bus_write (bus_write), .bus_address (bus_address),
    .bus_write_data (bus_write_data), .bus_write_strobe (bus_write_strobe),
    .bus_ready (bus_ready), .bus_read_data (bus_read_data), .bus_error (bus_error),
    .time_value (time_value), .angle_value (angle_value), .snapshot (snapshot),
    .drained (drained), .irq (irq),
    .event_valid (event_valid), .event_dest (event_dest), .event_word (event_word),
    .event_grant (event_grant),
    .delivery_valid (delivery_valid), .delivery_word (delivery_word),
    .delivery_source (delivery_source), .credit_return (credit_return),
    .table_enable (table_enable), .table_address (table_address), .table_block (1'b0),
    .table_read_data (table_read_data),
    .mbist_command (14'b0), .mbist_select (4'b0), .mbist_mismatch (mbist_mismatch),
    .bist_lock (bist_lock)
  );

  int errors = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("ERROR at cycle %0d: %s", cycle, message);
    end
  endtask

  // TABLE RAM MODEL
  function automatic [31:0] table_word(input [8:0] index);
    table_word = ({23'b0, index} + 32'd1) * 32'h9E3779B1;
  endfunction

  always @(posedge clk)
    if (table_enable)
      table_read_data <= table_word(table_address);

  // ROUTER MODEL
  // Grant registered at edge 2, group register at edge 3, delivery into the mailbox input
  // register at edge 4. Destinations outside this sequencer are logged, or held back while
  // their bit in hold is set.
  reg  [31:0] hold = 0;
  int         credit [8];
  reg  [8:0]  grant = 0;               // bit 8 is the bench's own injection source
  reg         group_valid = 0;
  reg  [4:0]  group_dest = 0;
  reg  [4:0]  group_source = 0;
  reg  [52:0] group_word = 0;
  int         pointer = 0;

  int         inject_count = 0;         // written by the tests
  int         inject_served = 0;        // written by the router model
  reg  [4:0]  inject_dest = 0;
  reg  [4:0]  inject_source = 0;
  reg  [52:0] inject_word = 0;

  int         sink_count = 0;
  reg  [4:0]  sink_dest [256];
  reg  [4:0]  sink_source [256];
  reg  [52:0] sink_word [256];
  int         credit_returns [8];

  reg  [7:0]  override_valid = 0;
  reg  [52:0] override_word = 0;
  reg  [4:0]  override_source = 0;

  function automatic bit own(input [4:0] destination);
    own = destination >= FIRST_MAILBOX && destination < FIRST_MAILBOX + 8;
  endfunction

  function automatic [4:0] requester_dest(input int s);
    requester_dest = s == 8 ? inject_dest : event_dest[5*s +: 5];
  endfunction

  function automatic bit requester_valid(input int s);
    requester_valid = s == 8 ? inject_count != inject_served : event_valid[s];
  endfunction

  function automatic bit room(input [4:0] destination);
    if (own(destination))
      room = credit[destination - FIRST_MAILBOX] > 0;
    else
      room = !hold[destination];
  endfunction

  initial
    for (int t = 0; t < 8; t++) begin
      credit[t] = 1;
      credit_returns[t] = 0;
    end

  always @(posedge clk) begin
    int chosen;

    // group register
    group_valid <= |grant;
    for (int s = 0; s < 9; s++)
      if (grant[s]) begin
        group_dest <= requester_dest(s);
        group_source <= s == 8 ? inject_source : 5'd16 + 5'd8 * SEQUENCER_ID + s[4:0];
        group_word <= s == 8 ? inject_word : event_word[53*s +: 53];
        if (s == 8)
          inject_served <= inject_served + 1;
        if (!own(requester_dest(s))) begin
          sink_dest[sink_count] = requester_dest(s);
          sink_source[sink_count] = s == 8 ? inject_source : 5'd16 + 5'd8 * SEQUENCER_ID + s[4:0];
          sink_word[sink_count] = s == 8 ? inject_word : event_word[53*s +: 53];
          sink_count++;
        end
      end

    // arbiter
    chosen = -1;
    for (int k = 0; k < 9; k++) begin
      int s;
      s = (pointer + k) % 9;
      if (chosen < 0 && requester_valid(s) && !grant[s] && room(requester_dest(s)))
        chosen = s;
    end
    grant <= chosen >= 0 ? 9'b1 << chosen : 9'b0;
    if (chosen >= 0) begin
      pointer <= (chosen + 1) % 9;
      if (own(requester_dest(chosen)))
        credit[requester_dest(chosen) - FIRST_MAILBOX]--;
    end

    for (int t = 0; t < 8; t++)
      if (credit_return[t]) begin
        credit[t]++;
        credit_returns[t]++;
        check(credit[t] <= 1, "credit above capacity");
      end
  end

  always @(*)
    event_grant = grant[7:0];

  always @(posedge clk)
    if ($test$plusargs("trace") && (|grant || group_valid || |credit_return))
      $display("%0d grant %b group %b to %0d delivery %b credit return %b", cycle, grant,
               group_valid, group_dest, delivery_valid, credit_return);

  assign delivery_valid = override_valid
                        | (group_valid && own(group_dest) ? 8'b1 << (group_dest - FIRST_MAILBOX) : 8'b0);
  assign delivery_word = |override_valid ? override_word : group_word;
  assign delivery_source = |override_valid ? override_source : group_source;

  // HOST BUS
  bit outstanding = 0;

  always @(negedge clk) begin
    if (bus_ready) begin
      check(outstanding, "bus_ready without a request");
      outstanding = 0;
    end else begin
      check(bus_read_data == 0 && !bus_error, "bus read data or error outside bus_ready");
    end
  end

  task automatic access(input bit write, input [15:0] address, input [31:0] data,
                        input [3:0] strobe, output [31:0] read_data, output bit error);
    int waited;
    @(negedge clk);
    check(!outstanding, "request while another is outstanding");
    bus_select = 1;
    bus_write = write;
    bus_address = address;
    bus_write_data = data;
    bus_write_strobe = strobe;
    outstanding = 1;
    @(negedge clk);
    bus_select = 0;
    bus_write = 0;
    bus_write_data = 0;
    waited = 0;
    forever begin
      if (bus_ready) begin
        read_data = bus_read_data;
        error = bus_error;
        break;
      end
      if (waited > 40) begin
        check(0, $sformatf("no bus_ready for 0x%04x", address));
        read_data = 0;
        error = 1;
        break;
      end
      @(negedge clk);
      waited++;
    end
  endtask

  task automatic write_word(input [15:0] address, input [31:0] data);
    reg [31:0] unused;
    bit error;
    access(1, address, data, 4'hF, unused, error);
    check(!error, $sformatf("write to 0x%04x refused", address));
  endtask

  task automatic read_word(input [15:0] address, output [31:0] data);
    bit error;
    access(0, address, 0, 4'h0, data, error);
    check(!error, $sformatf("read of 0x%04x refused", address));
  endtask

  task automatic expect_refused(input bit write, input [15:0] address, input [31:0] data);
    reg [31:0] read_data;
    bit error;
    access(write, address, data, 4'hF, read_data, error);
    check(error, $sformatf("%s of 0x%04x not refused", write ? "write" : "read", address));
    check(read_data == 0, "refused access returned data");
  endtask

  task automatic expect_word(input [15:0] address, input [31:0] expected, input string what);
    reg [31:0] value;
    read_word(address, value);
    check(value == expected, $sformatf("%s: read 0x%08x, expected 0x%08x", what, value, expected));
  endtask

  // SET-UP AND RUN HELPERS
  reg [31:0] program_image [512];
  reg [31:0] data_image [256];
  reg [31:0] register_image [256];
  reg [31:0] pc_image [8];
  reg [7:0]  enable = 8'hFF;

  task automatic load_images();
    string path;
    for (int i = 0; i < 512; i++) program_image[i] = 32'h00000013;
    for (int i = 0; i < 256; i++) data_image[i] = 0;
    for (int i = 0; i < 256; i++) register_image[i] = 0;
    for (int i = 0; i < 8; i++) pc_image[i] = 0;
    if ($value$plusargs("program=%s", path)) $readmemh(path, program_image);
    if ($value$plusargs("data=%s", path)) $readmemh(path, data_image);
    if ($value$plusargs("registers=%s", path)) $readmemh(path, register_image);
    if ($value$plusargs("pcs=%s", path)) $readmemh(path, pc_image);
    void'($value$plusargs("enable=%h", enable));
    for (int i = 0; i < 512; i++) write_word(PROGRAM_RAM + 16'(4 * i), program_image[i]);
    for (int i = 0; i < 256; i++) write_word(DATA_RAM + 16'(4 * i), data_image[i]);
    for (int i = 0; i < 256; i++) write_word(REGISTER_RAM + 16'(4 * i), register_image[i]);
    for (int i = 0; i < 8; i++) write_word(SEQ_PC + 16'(4 * i), pc_image[i]);
  endtask

  task automatic start();
    write_word(SEQ_CTRL, {16'b0, enable, 8'h01});
  endtask

  task automatic halt();
    int waited = 0;
    write_word(SEQ_CTRL, {16'b0, enable, 8'h00});
    while (!drained && waited < 20) begin
      @(negedge clk);
      waited++;
    end
    check(drained, "not drained after halt");
  endtask

  task automatic wait_faults(input [7:0] threads, input int limit);
    reg [31:0] status;
    int start_cycle = cycle;
    do begin
      repeat (20) @(negedge clk);
      read_word(SEQ_STATUS, status);
    end while ((status[15:8] & threads) != threads && cycle - start_cycle < limit);
    check((status[15:8] & threads) == threads,
          $sformatf("threads 0x%02x did not stop, status 0x%08x", threads, status));
  endtask

  task automatic dump(input string path);
    int file;
    reg [31:0] value;
    file = $fopen(path, "w");
    for (int t = 0; t < 8; t++) begin
      read_word(SEQ_PC + 16'(4 * t), value);
      $fdisplay(file, "pc %0d %08x", t, value);
    end
    read_word(SEQ_STATUS, value);
    $fdisplay(file, "status %08x", value);
    read_word(SEQ_RETIRED, value);
    $fdisplay(file, "retired %08x", value);
    read_word(SEQ_IRQ, value);
    $fdisplay(file, "irq %08x", value);
    for (int i = 0; i < 256; i++) begin
      read_word(REGISTER_RAM + 16'(4 * i), value);
      $fdisplay(file, "register %0d %0d %08x", i / 32, i % 32, value);
    end
    for (int i = 0; i < 256; i++) begin
      read_word(DATA_RAM + 16'(4 * i), value);
      $fdisplay(file, "data %0d %08x", i, value);
    end
    for (int i = 0; i < sink_count; i++)
      $fdisplay(file, "sink %0d %0d %014x", sink_dest[i], sink_source[i], sink_word[i]);
    $fclose(file);
  endtask

  // DIRECTED TESTS
  task automatic test_model();
    string path;
    int limit = 20000;
    void'($value$plusargs("limit=%d", limit));
    load_images();
    start();
    wait_faults(enable, limit);
    halt();
    if ($value$plusargs("dump=%s", path))
      dump(path);
  endtask

  // Every slot retires: over 1000 cycles between two snapshots both counters move by 1000.
  task automatic test_throughput();
    reg [31:0] cycles_first, retired_first, cycles_second, retired_second, value;
    int first;
    load_images();
    start();
    repeat (100) @(negedge clk);
    snapshot = 1;
    @(negedge clk);
    snapshot = 0;
    first = cycle;
    read_word(SEQ_CYCLES_SNAP, cycles_first);
    read_word(SEQ_RETIRED_SNAP, retired_first);
    while (cycle < first + 999)
      @(negedge clk);
    snapshot = 1;
    @(negedge clk);
    snapshot = 0;
    read_word(SEQ_CYCLES_SNAP, cycles_second);
    read_word(SEQ_RETIRED_SNAP, retired_second);
    halt();
    read_word(SEQ_STATUS, value);
    check(value[15:8] == 0, "a thread faulted in the throughput loop");
    $display("throughput: %0d retired in %0d cycles", retired_second - retired_first,
             cycles_second - cycles_first);
    check(cycles_second - cycles_first == 1000, "snapshot cycle difference is not 1000");
    check(retired_second - retired_first == 1000, "not 1000 retired per 1000 cycles");

    // counters hold while halted
    read_word(SEQ_CYCLES, cycles_first);
    read_word(SEQ_RETIRED, retired_first);
    repeat (50) @(negedge clk);
    expect_word(SEQ_CYCLES, cycles_first, "cycle counter while halted");
    expect_word(SEQ_RETIRED, retired_first, "retired counter while halted");
  endtask

  // Host access rules while running and after halting.
  task automatic test_host();
    reg [31:0] value, first, second;
    load_images();
    start();
    repeat (200) @(negedge clk);

    read_word(DATA_RAM + 16'd4, first);
    repeat (40) @(negedge clk);
    read_word(DATA_RAM + 16'd4, second);
    check(first != 0 && second > first, "data RAM read while running does not follow thread 1");
    expect_word(PROGRAM_RAM + 16'd8, program_image[2], "program RAM read while running");
    read_word(REGISTER_RAM + 16'((32 * 1 + 10) * 4), value);
    check(value >= second && value <= second + 10,
          $sformatf("register a0 of thread 1 read while running: 0x%08x", value));
    expect_word(REGISTER_RAM + 16'((32 * 1 + 9) * 4), 32'd4, "register s1 of thread 1");
    expect_word(REGISTER_RAM + 16'(32 * 1 * 4), 32'd0, "register x0 of thread 1");

    expect_refused(1, DATA_RAM, 32'hDEAD0001);
    expect_refused(1, PROGRAM_RAM, 32'hDEAD0002);
    expect_refused(1, REGISTER_RAM + 16'd4, 32'hDEAD0003);
    expect_refused(1, SEQ_PC + 16'd12, 32'h40);
    read_word(SEQ_STATUS, value);
    check(value[0] && !value[1], "status while running");

    halt();
    expect_word(SEQ_STATUS, 32'h2, "status after halt");
    expect_word(PROGRAM_RAM, program_image[0], "program RAM untouched by the refused write");
    expect_word(REGISTER_RAM + 16'd4, register_image[1], "register RAM untouched");
    write_word(SEQ_PC + 16'd12, 32'h7FC);
    expect_word(SEQ_PC + 16'd12, 32'h7FC, "SEQ_PC write after halt");
    write_word(DATA_RAM + 16'h10, 32'h11223344);
    begin
      reg [31:0] unused;
      bit error;
      access(1, DATA_RAM + 16'h10, 32'hAABBCCDD, 4'b0101, unused, error);
      check(!error, "strobed data RAM write refused");
    end
    expect_word(DATA_RAM + 16'h10, 32'h11BB33DD, "byte strobes on the data RAM window");
    write_word(REGISTER_RAM, 32'h12345678);
    expect_word(REGISTER_RAM, 32'h0, "register 0 reads as zero through the window");
    expect_word(BASE + 16'h0100, 32'h0, "unused word");
    write_word(BASE + 16'h1400, 32'h1);
    expect_word(BASE + 16'h1400, 32'h0, "unused window word");
  endtask

  // Bus and lock rules that need no program.
  task automatic test_lock();
    reg [31:0] value;
    expect_word(SEQ_CTRL, 32'hFF00, "SEQ_CTRL reset value");
    expect_word(SEQ_STATUS, 32'h2, "SEQ_STATUS reset value");
    bist_lock = 5'b00010;
    expect_refused(0, DATA_RAM, 0);
    expect_refused(1, DATA_RAM, 1);
    read_word(PROGRAM_RAM, value);
    expect_refused(1, SEQ_CTRL, 32'h0000FF01);
    expect_word(SEQ_CTRL, 32'hFF00, "run set during BIST");
    write_word(SEQ_CTRL, 32'h00000F00);
    expect_word(SEQ_CTRL, 32'h0F00, "enable write during BIST");
    bist_lock = 5'b01000;
    expect_refused(0, REGISTER_RAM, 0);
    bist_lock = 5'b00001;
    expect_refused(0, PROGRAM_RAM, 0);
    bist_lock = 5'b10000;
    expect_refused(1, SEQ_CTRL, 32'h0000FF01);
    read_word(PROGRAM_RAM, value);
    bist_lock = 0;
    write_word(SEQ_CTRL, 32'h0000FF01);
    expect_word(SEQ_CTRL, 32'hFF01, "run set after BIST");
    begin
      reg [31:0] unused;
      bit error;
      access(1, SEQ_CTRL, 32'h0, 4'h0, unused, error);
      check(!error, "write without strobes refused");
    end
    expect_word(SEQ_CTRL, 32'hFF01, "write without strobes ignored");
  endtask

  // A send to a held destination blocks its thread until the router takes the word.
  task automatic test_send_block();
    reg [31:0] retired_held, value;
    hold[3] = 1;
    load_images();
    start();
    repeat (300) @(negedge clk);
    read_word(SEQ_RETIRED, retired_held);
    repeat (200) @(negedge clk);
    expect_word(SEQ_RETIRED, retired_held, "retired count while the send slot is full");
    check(event_valid[0], "send slot of thread 0 not full");
    check(sink_count == 0, "word left while held");
    hold[3] = 0;
    wait_faults(8'h01, 2000);
    check(sink_count == 3, $sformatf("%0d words sent, expected 3", sink_count));
    for (int i = 0; i < sink_count && i < 3; i++) begin
      check(sink_dest[i] == 3 && sink_source[i] == FIRST_MAILBOX,
            "destination or source of a sent word");
      check(sink_word[i] == {24'h123456, 24'h654321, 5'(i + 1)},
            $sformatf("sent word %0d is %014x", i, sink_word[i]));
    end
    halt();
    expect_word(SEQ_RETIRED, retired_held + 3, "retired count after the sends");
    read_word(SEQ_STATUS, value);
    check(value[15:8] == 8'h01, "only thread 0 stops");
  endtask

  // MBOX_POP on an empty mailbox blocks; the halt keeps it unretired and it issues again.
  task automatic test_pop_block();
    reg [31:0] retired_blocked, value;
    load_images();
    start();
    repeat (200) @(negedge clk);
    read_word(SEQ_RETIRED, retired_blocked);
    check(retired_blocked == 1, $sformatf("retired %0d before the pop", retired_blocked));
    expect_word(SEQ_PC + 16'd4, 32'h4, "PC of the blocked pop");
    halt();
    expect_word(SEQ_PC + 16'd4, 32'h4, "PC of the blocked pop after halt");
    expect_word(SEQ_RETIRED, retired_blocked, "blocked pop retired");
    start();
    repeat (100) @(negedge clk);
    @(negedge clk);
    inject_dest = FIRST_MAILBOX + 5'd1;
    inject_source = 5'd5;
    inject_word = {24'hA1B2C3, 24'h0D0E0F, 5'h15};
    inject_count++;
    wait_faults(8'h02, 2000);
    halt();
    expect_word(DATA_RAM + 16'h100, 32'h00000515, "popped info");
    expect_word(DATA_RAM + 16'h104, 32'h00A1B2C3, "mailbox time");
    expect_word(DATA_RAM + 16'h108, 32'h000D0E0F, "mailbox angle");
    expect_word(DATA_RAM + 16'h10C, 32'h0, "mailbox status after the pop");
    check(credit_returns[1] == 1, "credit returned once for mailbox 1");
    check(credit[1] == 1, "credit of mailbox 1 back");
  endtask

  // A word that enters the mailbox at the edge ending the M stage of a MBOX_STATUS load
  // is not seen by that load.
  bit race_armed = 0;
  bit race_early = 0;

  always @(negedge clk) begin
    override_valid <= 0;
    if (race_armed && (race_early ? dut.r_valid && dut.r_thread == 2 && dut.r_load
                                  : dut.x_valid && dut.x_thread == 2 && dut.x_load)) begin
      override_valid <= 8'b0000_0100;
      override_word <= {24'h1, 24'h2, 5'h3};
      override_source <= 5'd7;
      race_armed = 0;
    end
  end

  task automatic test_race();
    race_early = $test$plusargs("early");
    load_images();
    race_armed = 1;
    start();
    wait_faults(8'h04, 2000);
    halt();
    expect_word(DATA_RAM + 16'h200, {31'b0, race_early}, "status load in the delivery cycle");
    expect_word(DATA_RAM + 16'h204, 32'h1, "status load one slot later");
  endtask

  // Drain time, thread interrupts, fault clearing.
  task automatic test_control();
    reg [31:0] value;
    int waited;
    load_images();
    start();
    repeat (300) @(negedge clk);
    @(negedge clk);
    bus_select = 1;
    bus_write = 1;
    bus_address = SEQ_CTRL;
    bus_write_data = {16'b0, enable, 8'h00};
    bus_write_strobe = 4'hF;
    outstanding = 1;
    @(negedge clk);
    bus_select = 0;
    waited = 0;
    while (dut.run) begin
      @(negedge clk);
    end
    while (!drained) begin
      @(negedge clk);
      waited++;
    end
    $display("drained %0d cycles after run cleared", waited);
    check(waited <= 8, "drain took more than 8 cycles");

    read_word(SEQ_STATUS, value);
    check(value[15:8] == 8'h08, $sformatf("fault bits 0x%02x, expected thread 3", value[15:8]));
    expect_word(SEQ_PC + 16'd12, 32'h108, "PC of the faulting EBREAK");
    read_word(SEQ_IRQ, value);
    check(value == 32'h08, "thread 3 interrupt flag");
    check(!irq, "irq while disabled");
    write_word(SEQ_IRQ_ENABLE, 32'h08);
    repeat (3) @(negedge clk);
    check(irq, "irq not raised");
    write_word(SEQ_IRQ, 32'h08);
    repeat (3) @(negedge clk);
    check(!irq, "irq not cleared");
    expect_word(SEQ_IRQ, 32'h0, "SEQ_IRQ after W1C");
    write_word(SEQ_STATUS, 32'h0000_0800);
    expect_word(SEQ_STATUS, 32'h2, "fault bit after W1C");
  endtask

  // Host reads of all three RAMs while every thread counts in memory and in a register.
  // A thread that lost a store or loaded host data breaks the relation between the two.
  task automatic test_host_busy();
    reg [31:0] value, memory_count, register_count, pc;
    load_images();
    start();
    repeat (100) @(negedge clk);
    for (int i = 0; i < 200; i++) begin
      read_word(DATA_RAM + 16'(4 * (i % 8)), value);
      read_word(REGISTER_RAM + 16'((32 * (i % 8) + (i % 3 == 0 ? 5 : 11)) * 4), value);
      if (i % 4 == 0)
        expect_word(PROGRAM_RAM + 16'(4 * (i % 16)), program_image[i % 16], "program word");
    end
    halt();
    for (int t = 0; t < 8; t++) begin
      read_word(DATA_RAM + 16'(4 * t), memory_count);
      read_word(REGISTER_RAM + 16'((32 * t + 11) * 4), register_count);
      read_word(SEQ_PC + 16'(4 * t), pc);
      check(register_count > 40, $sformatf("thread %0d counted only %0d", t, register_count));
      check(memory_count == register_count - (pc == 32'h24 ? 1 : 0),
            $sformatf("thread %0d: memory count %0d, register count %0d, pc 0x%0x",
                      t, memory_count, register_count, pc));
      expect_word(REGISTER_RAM + 16'((32 * t + 5) * 4), 32'h5A5A0000 + t, "register x5");
    end
  endtask

  // The register RAM copies have no conflict handling: a read and a write of one address in
  // the same cycle must never happen.
  always @(negedge clk)
    if (dut.u_register_ram_a.a_enable && dut.u_register_ram_a.b_enable)
      check(dut.u_register_ram_a.a_address != dut.u_register_ram_a.b_address,
            "register RAM copy A read and written at one address");

  // TIME_NOW and ANGLE_NOW return the values at the ports one cycle before the load's M stage,
  // through the unit's distribution register.
  reg [23:0] time_seen = 0;
  reg [23:0] angle_seen = 0;
  reg [23:0] time_before = 0;
  reg [23:0] angle_before = 0;

  always @(posedge clk) begin
    time_before <= time_value;
    angle_before <= angle_value;
    if (dut.m_valid && dut.m_load && dut.m_result == 32'h2030)
      time_seen <= time_before;
    if (dut.m_valid && dut.m_load && dut.m_result == 32'h2034)
      angle_seen <= angle_before;
  end

  task automatic test_time();
    load_images();
    start();
    wait_faults(8'h01, 2000);
    halt();
    expect_word(DATA_RAM, {8'b0, time_seen}, "TIME_NOW");
    expect_word(DATA_RAM + 16'd4, {8'b0, angle_seen}, "ANGLE_NOW");
    check(time_seen != 0 && angle_seen != 0, "time or angle load not seen");
  endtask

  // HOST WRITE AND READ EDGES
  // The bus ports carry the host's request stage, high in the cycle that ends at edge 1.
  task automatic request_stage(input bit write, input [15:0] address, input [31:0] data);
    @(negedge clk);
    #1;
    request_now(write, address, data);
  endtask

  task automatic request_now(input bit write, input [15:0] address, input [31:0] data);
    check(!outstanding, "request while another is outstanding");
    bus_select = 1;
    bus_write = write;
    bus_address = address;
    bus_write_data = data;
    bus_write_strobe = 4'hF;
    outstanding = 1;
    @(posedge clk);
    #1;
    bus_select = 0;
    bus_write = 0;
    bus_write_data = 0;
  endtask

  task automatic answer_at_edge_2(input bit error, input string what);
    @(posedge clk);
    #1;
    check(bus_ready && bus_error == error,
          $sformatf("%s: no %s answer at edge 2", what, error ? "SLVERR" : "OKAY"));
  endtask

  task automatic test_edges();
    reg [31:0] cycles_held;
    int waited;
    load_images();

    request_stage(1, SEQ_PC + 16'd20, 32'h40);
    check(dut.program_counter[9*5 +: 9] == 9'd0, "SEQ_PC taken before edge 2");
    answer_at_edge_2(0, "SEQ_PC write");
    check(dut.program_counter[9*5 +: 9] == 9'h10, "SEQ_PC not taken at edge 2");

    request_stage(1, DATA_RAM + 16'h20, 32'h600D_0020);
    check(dut.u_data_ram.enable && dut.u_data_ram.write && dut.u_data_ram.address == 8'd8,
          "data RAM window write not in the cycle that ends at edge 2");
    answer_at_edge_2(0, "data RAM window write");
    @(negedge clk);
    expect_word(DATA_RAM + 16'h20, 32'h600D_0020, "data RAM window write");

    // run at edge 2, so the slot that starts there issues
    request_stage(1, SEQ_CTRL, {16'b0, enable, 8'h01});
    check(!dut.run, "SEQ_CTRL run taken before edge 2");
    answer_at_edge_2(0, "SEQ_CTRL write");
    check(dut.run && !dut.i_valid, "SEQ_CTRL run not taken at edge 2");
    @(posedge clk);
    #1;
    check(dut.i_valid, "no issue in the first slot after edge 2");

    request_stage(0, SEQ_CYCLES, 0);
    cycles_held = dut.cycles;
    answer_at_edge_2(0, "SEQ_CYCLES read");
    check(bus_read_data == cycles_held,
          $sformatf("SEQ_CYCLES read 0x%08x, held 0x%08x before edge 2", bus_read_data, cycles_held));

    request_stage(1, SEQ_PC + 16'd20, 32'h80);
    answer_at_edge_2(1, "SEQ_PC write while running");

    request_stage(1, SEQ_IRQ_ENABLE, 32'h5A);
    check(dut.irq_enable == 8'h00, "SEQ_IRQ_ENABLE taken before edge 2");
    answer_at_edge_2(0, "SEQ_IRQ_ENABLE write");
    check(dut.irq_enable == 8'h5A, "SEQ_IRQ_ENABLE not taken at edge 2");

    // A clear against a set in its own cycle leaves the flag set.
    @(negedge clk);
    force dut.irq_set = 8'h08;
    @(negedge clk);
    release dut.irq_set;
    request_stage(1, SEQ_IRQ, 32'h0C);
    force dut.irq_set = 8'h04;
    answer_at_edge_2(0, "SEQ_IRQ clear");
    release dut.irq_set;
    check(dut.irq_flags == 8'h04,
          $sformatf("SEQ_IRQ 0x%02x after a clear of 0x0C against a set of 0x04, expected 0x04",
                    dut.irq_flags));

    @(negedge clk);
    force dut.fault = 8'h10;
    @(negedge clk);
    release dut.fault;
    request_stage(1, SEQ_STATUS, 32'h1000);
    check(dut.fault == 8'h10, "SEQ_STATUS clear taken before edge 2");
    answer_at_edge_2(0, "SEQ_STATUS clear");
    check(dut.fault == 8'h00, "SEQ_STATUS clear not taken at edge 2");

    request_stage(1, SEQ_CTRL, {16'b0, enable, 8'h00});
    answer_at_edge_2(0, "SEQ_CTRL write");
    check(!dut.run, "SEQ_CTRL run clear not taken at edge 2");
    @(posedge clk);
    #1;
    check(!dut.i_valid, "issue in the first slot after edge 2 of a stop");

    // The drained state of the cycle that ends at edge 2 decides a refusal, so a SEQ_PC write
    // whose request stage is the last cycle before the drain is taken.
    waited = 0;
    do begin
      @(negedge clk);
      #1;
      waited++;
    end while (waited < 20 && (dut.run || drained || dut.i_valid || dut.d_valid || dut.r_valid
                               || dut.x_valid || dut.m_valid || dut.a_write));
    check(waited < 20, "no cycle before the drain seen");
    request_now(1, SEQ_PC + 16'd24, 32'h100);
    check(drained, "not drained in the cycle that ends at edge 2");
    answer_at_edge_2(0, "SEQ_PC write drained in the cycle that ends at edge 2");
    check(dut.program_counter[9*6 +: 9] == 9'h40, "SEQ_PC write drained at edge 2 not taken");
  endtask

  // MAIN
  initial begin
    string name;
    if (!$value$plusargs("test=%s", name))
      name = "model";
    repeat (3) @(negedge clk);
    rst_n = 1;
    repeat (3) @(negedge clk);

    case (name)
      "model": test_model();
      "throughput": test_throughput();
      "host": test_host();
      "host_busy": test_host_busy();
      "lock": test_lock();
      "send_block": test_send_block();
      "pop_block": test_pop_block();
      "race": test_race();
      "control": test_control();
      "time": test_time();
      "edges": test_edges();
      default: check(0, {"unknown test ", name});
    endcase

    repeat (5) @(negedge clk);
    if (errors != 0)
      $fatal(1, "tb_seq %s: %0d errors", name, errors);
    $display("tb_seq %s: passed", name);
    $finish;
  end

  initial begin
    #50ms;
    $fatal(1, "tb_seq: time-out");
  end

endmodule
