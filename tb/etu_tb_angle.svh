  // ANGLE RUN

  localparam int ANGLE_PITCH = 400;
  localparam longint NO_LAG = -1000;

  longint angle_edges [$];               // cycle of each tooth edge from the synchronizing one
  int     angle_positions [$];           // tooth position that each edge starts

  // appends one interval of the given length after the last edge
  function automatic void angle_interval(longint length, int position);
    angle_edges.push_back(angle_edges[angle_edges.size() - 1] + length);
    angle_positions.push_back(position);
  endfunction

  task automatic wait_edge(int index, longint after);
    while (cycle < angle_edges[index] + after) tick();
  endtask

  task automatic angle_state(int index, longint after, logic [31:0] status, logic [31:0] mask,
                             int tooth, string what);
    wait_edge(index, after);
    check(ANGLE_STATUS, status, mask, {what, ": ANGLE_STATUS"});
    if (tooth >= 0) check(ANGLE_TOOTH, tooth, '1, {what, ": ANGLE_TOOTH"});
  endtask

  task automatic test_angle();
    longint pitch = ANGLE_PITCH;
    longint start;
    logic [31:0] value;
    logic [31:0] edge_time;
    logic [31:0] sample_time;
    logic [31:0] sample_angle;
    int position;
    int sync_index;
    int wrong_gap;
    longint lag;
    int missing_gap;
    int expected_tooth [120];
    bit written [120];
    watchdog_cycles = 120_000;

    write(ANGLE_CTRL, 32'h1);
    write(ANGLE_VALUE, 32'hFF00_0100);
    check(ANGLE_VALUE, 32'h100, '1, "ANGLE_VALUE after a load");
    tooth_high = 100;

    // SCHEDULE
    start = cycle + 200;
    angle_edges.push_back(start);
    angle_positions.push_back(-1);
    angle_interval(pitch, -1);
    angle_interval(pitch, -1);
    angle_interval(3 * pitch, 0);
    sync_index = 3;
    position = 0;
    for (int round = 0; round < 2; round++) begin
      for (int p = 0; p < 58; p++) begin
        int at = 60 * round + p;
        longint length = pitch;
        if (round == 0 && (p == 0 || p == 5 || p == 11)) length = 3 * pitch / 2;
        if (round == 0 && p == 8) length = 3 * pitch / 5;
        if (p == 57) length = 3 * pitch;
        angle_interval(length, (at + (p == 57 ? 3 : 1)) % 120);
      end
    end
    for (int p = 0; p < 10; p++) angle_interval(pitch, p + 1);
    angle_interval(5 * pitch / 2, 0);
    wrong_gap = angle_edges.size() - 1;
    for (int p = 0; p < 57; p++) angle_interval(pitch, p + 1);
    angle_interval(pitch, -1);
    missing_gap = angle_edges.size() - 1;
    foreach (angle_edges[i]) tooth_rise.push_back(angle_edges[i]);

    // SYNCHRONIZATION
    angle_state(2, 100, 0, 32'h1, -1, "before the gap");
    angle_state(sync_index, 100, 32'h1, 32'h9, 0, "first tooth after the gap");

    // PAUSE, CATCHING UP AND INTERPOLATION
    // The tooth after the gap is forecast from the gap period per pitch, so its ticks are all out
    // after one pitch.
    angle_state(sync_index, pitch * 5 / 4, 32'h3, 32'hF, 0, "pause after the first tooth");
    check(ANGLE_VALUE, 256, '1, "angle at a pause after the first tooth");
    check(ANGLE_PERIOD, 3 * pitch, '1, "ANGLE_PERIOD of the gap");
    angle_state(sync_index + 5, pitch * 5 / 4, 32'h3, 32'hF, 5, "pause after tooth 5");
    check(ANGLE_VALUE, 256 * 6, '1, "angle at a pause");
    check(ANGLE_PERIOD, pitch, '1, "ANGLE_PERIOD");
    angle_state(sync_index + 7, 30, 32'h5, 32'hF, 7, "early tooth 7");
    check(ANGLE_PERIOD, pitch, '1, "ANGLE_PERIOD after a slow tooth and a normal one");
    angle_state(sync_index + 11, pitch * 5 / 4, 32'h3, 32'hF, 11, "pause after tooth 11");
    check(ANGLE_VALUE, 256 * 12, '1, "angle at a pause after catching up");

    // host traffic on unused tooth RAM words while the unit writes its history at each edge
    for (int p = 120; p < 200; p++) begin
      write(TOOTH_WINDOW + 16'(4 * p), mix(9000 + p));
      check(TOOTH_WINDOW + 16'(4 * p), mix(9000 + p), '1, $sformatf("tooth RAM word %0d under angle traffic", p));
    end
    // Samples across one interval each: the angle unit starts an interval a few cycles after the
    // capture stamp of its edge, so the first sample sets that lag and the others must keep it.
    tooth_high = 300;
    lag = NO_LAG;
    for (int p = 20; p < 26; p++) begin
      longint offset = 20 + 50 * (p - 20);
      longint expected;
      wait_edge(sync_index + p, offset);
      cap_in[1] = !cap_in[1];
      tick(6);
      read(cap_register(0, CAP_TIME), edge_time);
      read(cap_register(1, CAP_TIME), sample_time);
      read(cap_register(1, CAP_ANGLE), sample_angle);
      expected = 256 * p + (256 * longint'(sample_time - edge_time)) / pitch;
      if (lag == NO_LAG) begin
        lag = expected - sample_angle;
        $display("the angle lags the stamp of its tooth edge by %0d ticks", lag);
        expect_range("ticks the angle lags its tooth edge's stamp", lag, -1, 8);
      end
      expect_range($sformatf("interpolated angle %0d time units after tooth %0d",
                             sample_time - edge_time, p), sample_angle, expected - lag - 1, expected - lag + 1);
    end

    // Byte writes from the host to the position that each edge's history write goes to, at
    // offsets from 8 cycles before the edge to 11 after. Either write may come last, but the
    // history's low bytes must never be lost to the host's read-modify-write.
    for (int p = 30; p < 50; p++) begin
      wait_edge(sync_index + p + 1, p - 38);
      write(TOOTH_WINDOW + 16'(4 * p), 32'hA500_0000, 4'b1000);
    end

    // BOTH EXPECTED GAPS
    angle_state(sync_index + 58, 100, 32'h1, 32'h9, 60, "first tooth of the second revolution");
    angle_state(sync_index + 116, 100, 32'h1, 32'h9, 0, "first tooth of the third revolution");
    for (int p = 0; p < 120; p++) written[p] = 0;
    for (int i = sync_index; i < sync_index + 116; i++) begin
      expected_tooth[angle_positions[i]] = int'(angle_edges[i + 1] - angle_edges[i]);
      written[angle_positions[i]] = 1;
    end
    for (int p = 0; p < 120; p++) begin
      if (!written[p]) continue;
      read(TOOTH_WINDOW + 16'(4 * p), value);
      expect_equal($sformatf("tooth RAM position %0d", p), value[23:0], expected_tooth[p]);
      if (value[31:24] != 0 && !(p >= 30 && p < 50 && value[31:24] == 8'hA5))
        fail($sformatf("tooth RAM position %0d has 0x%02h in its top byte", p, value[31:24]));
    end
    write(TOOTH_WINDOW + 16'(4 * 200), 32'h1234_5678);
    check(TOOTH_WINDOW + 16'(4 * 200), 32'h1234_5678, '1, "tooth RAM word written by the host");
    write(TOOTH_WINDOW + 16'(4 * 200), 32'hAABB_CCDD, 4'b0101);
    check(TOOTH_WINDOW + 16'(4 * 200), 32'h12BB_56DD, '1, "tooth RAM word after a byte write");
    write(TOOTH_WINDOW + 16'(4 * 200), 32'h0099_0000, 4'b0000);
    check(TOOTH_WINDOW + 16'(4 * 200), 32'h12BB_56DD, '1, "tooth RAM word after a write with no strobe");
    write(TOOTH_WINDOW + 16'(4 * 200), 32'hEE00_0011, 4'b1001);
    check(TOOTH_WINDOW + 16'(4 * 200), 32'hEEBB_5611, '1, "tooth RAM word after a second byte write");
    write(TOOTH_WINDOW + 16'(4 * 201), 32'h0000_7700, 4'b0010);
    write(TOOTH_WINDOW + 16'(4 * 201), 32'h3300_0000, 4'b1000);
    read(TOOTH_WINDOW + 16'(4 * 201), value);
    expect_equal("tooth RAM bytes written one at a time", value[31:8] & 24'hFF_00FF, 24'h33_0077);

    // GAP AT A WRONG POSITION
    write(ANGLE_STATUS, 32'h10);
    write(HOST_IRQ_ENABLE, 32'h8);
    angle_state(wrong_gap, 100, 32'h19, 32'h19, 0, "gap after tooth 10");
    check(HOST_IRQ_STATUS, 32'h8, 32'h8, "angle interrupt");
    expect_equal("irq from a gap error", irq, 1);
    write(ANGLE_STATUS, 32'h18);
    check(ANGLE_STATUS, 32'h11, 32'h1F, "ANGLE_STATUS after clearing the gap error");
    check(HOST_IRQ_STATUS, 0, 32'h8, "angle interrupt after clearing the gap error");
    write(HOST_IRQ_ENABLE, 0);

    // MISSING GAP
    angle_state(missing_gap, 100, 32'h18, 32'h19, -1, "normal tooth where the gap was due");

    // FALLING EDGES
    write(ANGLE_CTRL, 32'h3);
    tick(50);
    start = cycle;
    tooth_high = 100;
    tooth_rise.push_back(start + 10);
    tick(20);
    tooth_high = 250;
    tooth_rise.push_back(start + 10 + pitch);
    tooth_rise.push_back(start + 10 + 2 * pitch);
    while (cycle < start + 10 + 2 * pitch + 50) tick();
    check(ANGLE_PERIOD, pitch + 150, '1, "ANGLE_PERIOD between falling edges");
    write(ANGLE_CTRL, 0);
  endtask
