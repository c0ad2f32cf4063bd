  // CRANK WHEEL ON cap_in[0]
  // Rising edges at the listed cycles (the input changes after that cycle's falling clock edge),
  // each followed by a low level after tooth_high cycles.
  longint tooth_rise [$];
  longint tooth_fall;
  int     tooth_high;
  longint wheel_edges;

  initial begin
    tooth_fall = 0;
    tooth_high = 100;
    wheel_edges = 0;
    forever begin
      tick();
      if (tooth_rise.size() > 0 && cycle >= tooth_rise[0]) begin
        void'(tooth_rise.pop_front());
        cap_in[0] = 1;
        tooth_fall = cycle + tooth_high;
        wheel_edges++;
      end else if (tooth_fall != 0 && cycle >= tooth_fall) begin
        cap_in[0] = 0;
        tooth_fall = 0;
      end
    end
  end

  // real teeth 0 to 57; the two missing teeth make the edge after tooth 57 three pitches late
  function automatic longint add_teeth(longint rise, int position, int count, longint pitch);
    for (int i = 0; i < count; i++) begin
      tooth_rise.push_back(rise);
      rise += position % 60 == 57 ? 3 * pitch : pitch;
      position = position % 60 == 57 ? 0 : position + 1;
    end
    return rise;
  endfunction

  // WORKLOAD RUN
  // The wheel starts at tooth 56, so that it synchronizes at tooth 0 after four pitches, and
  // every injection lies within tooth 1, after the catch-up at its edge.
  task automatic test_workload();
    longint pitch = longint'(60.0e9 / 3500.0 / 60.0 / period_ns + 0.5);
    longint first_rise = 400;
    longint sync_rise = first_rise + 4 * pitch;
    longint tooth1_rise = sync_rise + pitch;
    longint at [2];
    logic [31:0] cycles [2][2];
    logic [31:0] retired [2][2];
    logic [31:0] value;
    longint window_ns [2];
    longint crank_from;
    int per_kcycle = 1000;
    watchdog_cycles = sync_rise + 2 * pitch + 20_000;
    tooth_high = int'(pitch / 2);
    write(ANGLE_CTRL, 32'h1);
    void'(add_teeth(first_rise, 56, 5, pitch));

    for (int s = 0; s < 2; s++) load_program(s, WORKLOAD);
    for (int k = 0; k < 16; k++) begin
      write_table(64 + k, 256 + 24 + 10 * k);
      write_table(80 + k, 24 + 2 * k);
      write_table(96 + k, 256);
      write_table(112 + k, 1);
      write(cmp_register(k, CMP_CTRL), 32'h1);
    end

    poll(ANGLE_STATUS, 32'h1, 32'h1, int'(sync_rise + 500 - cycle), "synchronized at tooth 0");
    if (cycle < sync_rise) fail("synchronized before the first tooth after the gap");
    start_threads(0, 8'hFF, 0);
    start_threads(1, 8'hFF, 0);
    crank_from = wheel_edges;
    write(cap_register(0, CAP_CTRL), cap_control(1, 2'd1, 16));
    clear_output_log();

    // MEASURED WINDOW
    tick(1000);
    window_ns[0] = longint'($realtime);
    snapshot(at[0], cycles[0], retired[0]);
    while (cycle < tooth1_rise + pitch - 1000) tick(100);
    window_ns[1] = longint'($realtime);
    snapshot(at[1], cycles[1], retired[1]);
    for (int s = 0; s < 2; s++) begin
      longint counted = cycles[1][s] - cycles[0][s];
      longint done = retired[1][s] - retired[0][s];
      int rate = int'(1000 * done / counted);
      $display("sequencer %0d: %0d retired in %0d cycles", s, done, counted);
      expect_equal($sformatf("sequencer %0d cycles in the window", s), counted, at[1] - at[0]);
      if (done != counted) fail($sformatf("sequencer %0d retired %0d in %0d cycles", s, done, counted));
      if (rate < per_kcycle) per_kcycle = rate;
    end
    $display("FIGURE window_start_ns %0d", window_ns[0]);
    $display("FIGURE window_end_ns %0d", window_ns[1]);
    $display("FIGURE retired_per_kcycle %0d", per_kcycle);

    // INJECTIONS
    tick(1000);
    for (int s = 0; s < 2; s++) stop_sequencer(s);
    for (int k = 0; k < 16; k++) begin
      int s = k / 8;
      int t = k % 8;
      real tick_cycles = real'(pitch) / 256.0;
      longint rise = first_change_since(k, 0);
      longint expected_rise = tooth1_rise + longint'((24 + 10 * k) * tick_cycles);
      longint width = 24 + 2 * k;
      if (cmp_change_cycle[k].size() != 2) begin
        fail($sformatf("injector %0d switched %0d times, expected on and off once", k,
                       cmp_change_cycle[k].size()));
        continue;
      end
      if (cmp_change_level[k][0] != 1 || cmp_change_level[k][1] != 0)
        fail($sformatf("injector %0d switched off before on", k));
      expect_range($sformatf("injector %0d on cycle", k), rise,
                   expected_rise - longint'(tick_cycles) - 4, expected_rise + longint'(tick_cycles) + 40);
      expect_range($sformatf("injector %0d on time in cycles", k), cmp_change_cycle[k][1] - rise,
                   longint'((width - 1) * tick_cycles) - 4, longint'((width + 1) * tick_cycles) + 4);
      check(seq_base(s) + SEQ_DATA + 16'(4 * (32 * t + 1)), 1, '1, $sformatf("injections of thread %0d", k));
      check(seq_base(s) + SEQ_DATA + 16'(4 * (32 * t + 2)), 1, '1, $sformatf("ring words to thread %0d", k));
      check(seq_base(s) + SEQ_DATA + 16'(4 * (32 * t + 4)), {19'b0, 5'(16 + (k + 15) % 16), 8'h00},
            '1, $sformatf("last ring word to thread %0d", k));
      check(cmp_register(k, CMP_STATUS), 0, 32'h3F, $sformatf("compare channel %0d at the end", k));
    end
    check(seq_base(0) + SEQ_DATA + 16'(4 * 3), 32'(wheel_edges - crank_from), '1, "crank words to thread 0");
    check(ANGLE_STATUS, 32'h1, 32'hF, "angle status at the end");
    check(ANGLE_TOOTH, 2, '1, "tooth position at the end");
  endtask
