  // SHUTDOWN RUN

  localparam logic [15:0] SCD_MASKS [4] = '{16'h010F, 16'h00F0, 16'h0F01, 16'hF000};
  localparam logic [15:0] SAFE_LEVELS = 16'b1001_0010_0100_1001;

  task automatic force_levels(logic [15:0] channels, logic [15:0] levels);
    for (int c = 0; c < 16; c++)
      if (channels[c]) write(cmp_register(c, CMP_COMMAND), {29'b0, levels[c], 2'b10});
  endtask

  // pulses scd_in for one cycle and checks every output; returns the sampling edge
  task automatic pulse_scd(logic [3:0] inputs, logic [15:0] expected_forced, int width = 1);
    longint sampled;
    logic [15:0] levels_before;
    tick(10);
    levels_before = cmp_out;
    clear_output_log();
    scd_in = inputs;
    sampled = cycle + 1;
    tick(width);
    scd_in = 0;
    tick(10);
    for (int c = 0; c < 16; c++) begin
      if (expected_forced[c] && levels_before[c] != SAFE_LEVELS[c]) begin
        if (cmp_change_cycle[c].size() != 1)
          fail($sformatf("scd_in 0x%h: cmp_out[%0d] changed %0d times", inputs, c,
                         cmp_change_cycle[c].size()));
        else begin
          expect_equal($sformatf("scd_in 0x%h: edge forcing cmp_out[%0d] after the sampling edge",
                                 inputs, c), cmp_change_cycle[c][0] - sampled, 4);
          expect_equal($sformatf("scd_in 0x%h: forced level of cmp_out[%0d]", inputs, c),
                       cmp_change_level[c][0], SAFE_LEVELS[c]);
        end
      end else if (cmp_change_cycle[c].size() != 0) begin
        fail($sformatf("scd_in 0x%h: cmp_out[%0d] changed, not in the masks or already safe",
                       inputs, c));
      end
    end
  endtask

  task automatic test_shutdown();
    logic [15:0] all_masked;
    watchdog_cycles = 60_000;
    for (int i = 0; i < 4; i++) check(SCD_MASK + 16'(4 * i), 0, '1, "SCD_MASK reset");
    check(SCD_STATUS, 0, '1, "SCD_STATUS reset");
    check(SCD_CTRL, 0, '1, "SCD_CTRL reset");

    for (int c = 0; c < 16; c++) write(cmp_register(c, CMP_CTRL), {30'b0, SAFE_LEVELS[c], 1'b1});
    for (int i = 0; i < 4; i++) begin
      write(SCD_MASK + 16'(4 * i), {16'hFFFF, SCD_MASKS[i]});
      check(SCD_MASK + 16'(4 * i), SCD_MASKS[i], '1, "SCD_MASK");
    end

    // an unmasked input forces nothing
    force_levels(16'hFFFF, ~SAFE_LEVELS);
    write(SCD_MASK + 4, 0);
    pulse_scd(4'b0010, 0);
    check(SCD_STATUS, 32'h0000_0002, '1, "detect flag of an input with an empty mask");
    write(SCD_STATUS, 32'h2);
    write(SCD_MASK + 4, SCD_MASKS[1]);

    // each input alone, one-cycle pulses
    for (int i = 0; i < 4; i++) begin
      force_levels(16'hFFFF, ~SAFE_LEVELS);
      pulse_scd(4'(1 << i), SCD_MASKS[i]);
      check(SCD_STATUS, {SCD_MASKS[i], 12'b0, 4'(1 << i)}, '1, "SCD_STATUS after one input");
      for (int c = 0; c < 16; c++)
        check(cmp_register(c, CMP_STATUS), {26'b0, SCD_MASKS[i][c], 5'b0}, 32'h20,
              $sformatf("forced bit of channel %0d", c));

      // the compare logic goes on underneath a forced output
      force_levels(SCD_MASKS[i], SAFE_LEVELS);
      force_levels(SCD_MASKS[i], ~SAFE_LEVELS);
      tick(10);
      expect_equal("forced outputs after force level commands", cmp_out & SCD_MASKS[i],
                   SAFE_LEVELS & SCD_MASKS[i]);
      clear_output_log();
      write(SCD_RELEASE, {16'h0, SCD_MASKS[i]});
      tick(12);
      expect_equal("outputs after release", cmp_out, 16'(~SAFE_LEVELS));
      check(SCD_STATUS, 32'(1 << i), '1, "SCD_STATUS after release");
      write(SCD_STATUS, 32'hF);
      check(SCD_STATUS, 0, '1, "SCD_STATUS after clearing the flags");
    end

    // two inputs in one cycle, and a longer pulse
    force_levels(16'hFFFF, ~SAFE_LEVELS);
    pulse_scd(4'b1010, SCD_MASKS[1] | SCD_MASKS[3], 3);
    check(SCD_STATUS, {SCD_MASKS[1] | SCD_MASKS[3], 12'b0, 4'b1010}, '1, "SCD_STATUS after two inputs");
    write(SCD_RELEASE, 32'hFFFF);
    write(SCD_STATUS, 32'hF);
    tick(12);
    expect_equal("outputs after releasing all", cmp_out, 16'(~SAFE_LEVELS));

    // a release while the input is still high is overridden
    all_masked = SCD_MASKS[0];
    tick(2);
    clear_output_log();
    scd_in = 4'b0001;
    tick(20);
    write(SCD_RELEASE, 32'hFFFF);
    tick(20);
    for (int c = 0; c < 16; c++)
      if (all_masked[c] && cmp_change_cycle[c].size() != 1)
        fail($sformatf("cmp_out[%0d] changed %0d times around a release with scd_in[0] high", c,
                       cmp_change_cycle[c].size()));
    // scd_in[0] is still high, so the input level in [7:4] reads 1 beside its detect flag
    check(SCD_STATUS, {all_masked, 8'h00, 4'b0001, 4'b0001}, '1, "SCD_STATUS after an overridden release");
    scd_in = 0;
    tick(8);
    write(SCD_RELEASE, 32'hFFFF);
    write(SCD_STATUS, 32'hF);
    tick(12);
    expect_equal("outputs after the input fell and a release", cmp_out, 16'(~SAFE_LEVELS));

    // interrupt per input
    write(SCD_CTRL, 32'h4);
    write(HOST_IRQ_ENABLE, 32'h4);
    pulse_scd(4'b0010, SCD_MASKS[1]);
    check(HOST_IRQ_STATUS, 0, 32'h4, "shutdown interrupt of a disabled input");
    expect_equal("irq with a disabled input", irq, 0);
    write(SCD_RELEASE, 32'hFFFF);
    write(SCD_STATUS, 32'hF);
    pulse_scd(4'b0100, SCD_MASKS[2]);
    check(HOST_IRQ_STATUS, 32'h4, 32'h4, "shutdown interrupt");
    tick(4);
    expect_equal("irq from the shutdown path", irq, 1);
    write(SCD_STATUS, 32'h4);
    check(HOST_IRQ_STATUS, 0, 32'h4, "shutdown interrupt after clearing the flag");
    tick(4);
    expect_equal("irq after clearing the flag", irq, 0);
    write(SCD_RELEASE, 32'hFFFF);
    write(SCD_CTRL, 0);
    check(SCD_CTRL, 0, '1, "SCD_CTRL");
    write(HOST_IRQ_ENABLE, 0);
  endtask
