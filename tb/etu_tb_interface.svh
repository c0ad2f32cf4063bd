  // HOST WRITES AND EVENTS
  // Edges are counted on clk_core from the clk_axi edge that accepts a request (edge 0), as in the
  // interface specification's section "Host writes and events". A timed access is posted so that an
  // idle bus accepts it at a chosen edge 0, and pin changes are placed on the edges that sample them.
  // A pin set after the falling clock edge that ends cycle e - 1 is sampled at edge e.

  int     accept_delay;                  // from a request posted in a cycle without a clk_axi edge to its edge 0
  int     axi_parity;                    // clk_core edges with a clk_axi edge have this parity
  bit     iface_log;
  longint irq_change_cycle [$];
  bit     irq_change_level [$];
  logic   irq_before;

  initial begin
    iface_log = 0;
    irq_before = 0;
    forever begin
      tick();
      if (iface_log && irq !== irq_before) begin
        irq_change_cycle.push_back(cycle);
        irq_change_level.push_back(irq);
      end
      irq_before = irq;
    end
  end

  typedef struct {
    longint sampled;                     // the edge that samples the new level
    bit     scd;                         // scd_in, else cap_in
    int     index;
    bit     value;
  } pin_step_t;

  pin_step_t pin_steps [$];

  function automatic void pin_at(longint sampled, bit scd, int index, bit value);
    pin_step_t step;
    step.sampled = sampled;
    step.scd = scd;
    step.index = index;
    step.value = value;
    pin_steps.push_back(step);
  endfunction

  // a one-cycle pulse sampled at one edge, or a high level from that edge for some cycles
  function automatic void pulse_at(longint sampled, bit scd, int index, int width = 1);
    pin_at(sampled, scd, index, 1);
    pin_at(sampled + width, scd, index, 0);
  endfunction

  function automatic bit axi_edge(longint at);
    return at % 2 == axi_parity;
  endfunction

  // the first clk_axi edge at least lead cycles ahead
  function automatic longint edge0_after(int lead);
    longint at = cycle + lead;
    if (!axi_edge(at)) at++;
    return at;
  endfunction

  // the first clk_axi edge at or after an edge
  function automatic longint axi_edge_from(longint at);
    return axi_edge(at) ? at : at + 1;
  endfunction

  task automatic calibrate_accept();
    etu_axi_transfer transfer;
    longint posted;
    do tick(); while (!axi_phase);
    axi_parity = int'(cycle % 2);
    tick();
    posted = cycle;
    transfer = axi_post_write(HOST_SCRATCH, 32'h1234_0000);
    axi_wait(transfer);
    accept_delay = int'(transfer.accept_cycle - posted);
    $display("a request posted in a cycle without a clk_axi edge is accepted %0d edges later", accept_delay);
    if (accept_delay % 2 != 1 || accept_delay > 7) fail($sformatf("accept delay of an idle bus is %0d", accept_delay));
  endtask

  // One access accepted at edge0, with the pin steps applied on their edges; runs until the response
  // and at least until edge `until`.
  task automatic timed_access(bit is_write, longint edge0, logic [15:0] address, logic [31:0] data,
                              longint run_to, output etu_axi_transfer transfer, input string what);
    longint post_at = edge0 - accept_delay;
    longint last_step = 0;
    transfer = null;
    if (!axi_edge(edge0)) fail($sformatf("%s: edge 0 at %0d has no clk_axi edge", what, edge0));
    if (post_at <= cycle) begin
      fail($sformatf("%s: edge 0 at %0d is too close", what, edge0));
      post_at = cycle;
    end
    foreach (pin_steps[i])
      if (pin_steps[i].sampled - 1 < cycle) fail($sformatf("%s: a pin step at edge %0d is already past", what, pin_steps[i].sampled));
    foreach (pin_steps[i]) if (pin_steps[i].sampled > last_step) last_step = pin_steps[i].sampled;
    while (transfer == null || !transfer.done || cycle < run_to || cycle < last_step) begin
      foreach (pin_steps[i])
        if (pin_steps[i].sampled - 1 == cycle) begin
          if (pin_steps[i].scd) scd_in[pin_steps[i].index] = pin_steps[i].value;
          else cap_in[pin_steps[i].index] = pin_steps[i].value;
        end
      if (cycle == post_at) transfer = is_write ? axi_post_write(address, data) : axi_post_read(address);
      tick();
      if (transfer != null && !transfer.done && cycle - post_at > 400) begin
        fail($sformatf("%s: no response", what));
        break;
      end
    end
    pin_steps.delete();
    if (transfer.accept_cycle != edge0)
      fail($sformatf("%s: accepted at %0d, expected edge 0 at %0d", what, transfer.accept_cycle, edge0));
  endtask

  task automatic timed_write(longint edge0, logic [15:0] address, logic [31:0] data, longint run_to,
                             output etu_axi_transfer transfer, input string what);
    timed_access(1, edge0, address, data, run_to, transfer, what);
    if (transfer.response != OKAY) fail($sformatf("%s: write answered %0d", what, transfer.response));
  endtask

  // the first change of irq to a level at or after an edge, -1 for none
  function automatic longint irq_change_since(longint since, bit level);
    foreach (irq_change_cycle[i])
      if (irq_change_cycle[i] >= since && irq_change_level[i] == level) return irq_change_cycle[i];
    return -1;
  endfunction

  // REVISION RUN
  // ID and SCD_STATUS[7:4], the input levels as the port register sampled them at edge 1 of the read.

  function automatic logic [31:0] scd_status_word(logic [15:0] forced, logic [3:0] levels, logic [3:0] flags);
    return {forced, 8'h00, levels, flags};
  endfunction

  task automatic scd_levels(logic [3:0] levels, logic [3:0] flags, string what);
    check(SCD_STATUS, scd_status_word(0, levels, flags), '1, what);
  endtask

  task automatic test_revision();
    logic [31:0] value;
    logic [3:0] pattern;
    logic [3:0] patterns [6] = '{4'b0101, 4'b1010, 4'b0011, 4'b1100, 4'b0110, 4'b1111};
    etu_axi_transfer transfer;
    longint edge0;
    longint released;
    watchdog_cycles = 30_000;
    calibrate_accept();

    // IDENTIFICATION
    read(HOST_ID, value);
    expect_equal("ID", value, 32'h4554_5504);
    expect_equal("ID [31:8]", value[31:8], 24'h45_5455);
    expect_equal("ID layout revision [7:0]", value[7:0], 8'h04);
    write(HOST_ID, 32'h4554_5501);
    check(HOST_ID, 32'h4554_5504, '1, "ID after a write");

    // The masks are zero, so no input forces an output and only levels and flags show.
    scd_levels(0, 0, "SCD_STATUS after reset with scd_in low");
    for (int i = 0; i < 4; i++) begin
      logic [3:0] one = 4'(1 << i);
      scd_in = one;
      tick(4);
      scd_levels(one, one, $sformatf("scd_in[%0d] alone high", i));
      write(SCD_STATUS, 32'hFF);
      scd_levels(one, one, $sformatf("scd_in[%0d] alone high after a write of ones to [7:0]", i));
      scd_in = 0;
      tick(4);
      scd_levels(0, one, $sformatf("scd_in[%0d] low again, its flag set", i));
      write(SCD_STATUS, 32'hF0);
      scd_levels(0, one, $sformatf("scd_in[%0d] low after a write of ones to [7:4]", i));
      write(SCD_STATUS, 32'h0F);
      scd_levels(0, 0, $sformatf("scd_in[%0d] low after clearing the flags", i));
      scd_in = ~one;
      tick(4);
      scd_levels(~one, ~one, $sformatf("scd_in[%0d] alone low", i));
      write(SCD_STATUS, 32'h00);
      scd_levels(~one, ~one, $sformatf("scd_in[%0d] alone low after a write of zeros", i));
      scd_in = 0;
      tick(4);
      write(SCD_STATUS, 32'h0F);
      scd_levels(0, 0, $sformatf("after scd_in[%0d] alone low", i));
    end

    // several inputs together
    foreach (patterns[p]) begin
      scd_in = patterns[p];
      tick(4);
      scd_levels(patterns[p], patterns[p], $sformatf("scd_in 0x%h", patterns[p]));
      write(SCD_STATUS, {24'h0, ~patterns[p], 4'h0});
      scd_levels(patterns[p], patterns[p], $sformatf("scd_in 0x%h after a write of the other level bits", patterns[p]));
      scd_in = 0;
      tick(4);
      scd_levels(0, patterns[p], $sformatf("scd_in 0x%h fallen", patterns[p]));
      write(SCD_STATUS, 32'hFF);
      scd_levels(0, 0, $sformatf("scd_in 0x%h fallen and the flags cleared", patterns[p]));
    end

    // the levels follow the inputs while the flags stay set until cleared
    scd_in = 4'b0001;
    tick(4);
    scd_levels(4'b0001, 4'b0001, "levels follow: scd_in[0]");
    scd_in = 4'b0100;
    tick(4);
    scd_levels(4'b0100, 4'b0101, "levels follow: scd_in[2] after scd_in[0]");
    scd_in = 4'b1100;
    tick(4);
    scd_levels(4'b1100, 4'b1101, "levels follow: scd_in[3:2]");
    scd_in = 0;
    tick(4);
    scd_levels(0, 4'b1101, "levels follow: all low");
    write(SCD_STATUS, 32'h1);
    scd_levels(0, 4'b1100, "flag 0 cleared");
    write(SCD_STATUS, 32'hC);
    scd_levels(0, 0, "flags 3:2 cleared");

    // The level read is the one sampled at edge 1 of the read: a one-cycle pulse sampled at edge k
    // shows only for k = 1, and a level that rises at edge k shows for k up to 1.
    for (int k = -3; k <= 4; k++) begin
      edge0 = edge0_after(12);
      pulse_at(edge0 + k, 1, 1);
      timed_access(0, edge0, SCD_STATUS, 0, edge0 + 8, transfer, "SCD_STATUS read around a pulse");
      expect_equal($sformatf("SCD_STATUS[7:4] with scd_in[1] high only at edge %0d of the read", k),
                   transfer.read_data[7:4], k == 1 ? 4'b0010 : 4'b0000);
      write(SCD_STATUS, 32'hF);
      edge0 = edge0_after(12);
      pin_at(edge0 + k, 1, 2, 1);
      pin_at(edge0 + 12, 1, 2, 0);
      timed_access(0, edge0, SCD_STATUS, 0, edge0 + 14, transfer, "SCD_STATUS read around a rise");
      expect_equal($sformatf("SCD_STATUS[7:4] with scd_in[2] rising at edge %0d of the read", k),
                   transfer.read_data[7:4], k <= 1 ? 4'b0100 : 4'b0000);
      tick(4);
      write(SCD_STATUS, 32'hF);
    end
    scd_levels(0, 0, "after the sampling edge sweep");

    // CORE RESET
    // during: a read cut by the core reset with every input high answers SLVERR and 0
    scd_in = 4'hF;
    tick(4);
    scd_levels(4'hF, 4'hF, "all inputs high before a core reset");
    transfer = axi_post_read(SCD_STATUS);
    reset_after_accept(transfer, 1, 1, 8);
    axi_wait(transfer);
    expect_equal("SCD_STATUS read cut by a core reset: response", transfer.response, SLVERR);
    expect_equal("SCD_STATUS read cut by a core reset: data", transfer.read_data, 0);
    // right after: the inputs high through the reset and until the edge at which the core leaves
    // it, then low; a read presented during the reset is served first and reads 0
    for (int late = 0; late < 3; late++) begin
      scd_in = 4'hF;
      set_resets(0, 1);
      tick(3);
      transfer = axi_post_read(SCD_STATUS);
      tick(3);
      set_resets(1, 1);
      released = cycle;                  // the pin rose after the falling edge that ends this cycle
      while (cycle < released + 2 + late) tick();
      if (late < 2) scd_in = 0;         // last sampled high at edge 2 (late 0) or 3 (late 1) after the pin rose
      axi_wait(transfer);
      expect_equal($sformatf("SCD_STATUS read presented in a core reset, inputs low from edge %0d after it", 3 + late),
                   transfer.response, OKAY);
      case (late)
        0: expect_equal("SCD_STATUS right after a core reset, inputs high until the core left it", transfer.read_data, 0);
        1: expect_equal("SCD_STATUS right after a core reset, inputs high one edge longer", transfer.read_data,
                        scd_status_word(0, 4'h0, 4'hF));
        default: expect_equal("SCD_STATUS right after a core reset, inputs still high", transfer.read_data,
                              scd_status_word(0, 4'hF, 4'hF));
      endcase
      $display("SCD_STATUS read presented in a core reset: accepted %0d edges after the pin rose, 0x%08h",
               transfer.accept_cycle - released, transfer.read_data);
      scd_in = 0;
      tick(4);
      write(SCD_STATUS, 32'hF);
      scd_levels(0, 0, "after the core reset case");
    end
  endtask

  // INTERFACE RUN

  int k_route;                           // cap_in sample to the cmp_out change of an immediate word
  int k_trigger;                         // cap_in sample to the trig_out pulse of an immediate trigger word

  // capture channel c sends immediate words to compare channel c
  task automatic route_pair(int c, logic [4:0] control, logic [1:0] edges = 2'd1);
    write(cap_register(c, CAP_FILTER), 1);
    write(cap_register(c, CAP_CTRL), cap_control(1, edges, 5'(c), control));
  endtask

  // cmp_out change and trig_out pulse of an immediate word, well away from any write
  task automatic calibrate_route(int c);
    longint sampled;
    write(cmp_register(c, CMP_CTRL), 32'h1 | (1 << 4) | (1 << 2));
    route_pair(c, word_control(MATCH_IMMEDIATE, ACTION_TOGGLE));
    tick(3);
    clear_output_log();
    sampled = cycle + 1;
    cap_in[c] = 1;
    tick(3);
    cap_in[c] = 0;
    tick(30);
    k_route = int'(first_change_since(c, sampled) - sampled);
    route_pair(c, word_control(MATCH_IMMEDIATE, ACTION_TRIGGER));
    tick(3);
    clear_output_log();
    sampled = cycle + 1;
    cap_in[c] = 1;
    tick(3);
    cap_in[c] = 0;
    tick(30);
    k_trigger = int'(first_pulse_since(1, sampled) - sampled);
    $display("an immediate word drives cmp_out %0d edges and trig_out %0d edges after the cap_in sample",
             k_route, k_trigger);
    if (k_route < 4 || k_route > 12 || k_trigger < k_route) fail($sformatf("route latencies %0d and %0d", k_route, k_trigger));
    write(cmp_register(c, CMP_COMMAND), 32'h3);
    write(cmp_register(c, CMP_STATUS), 32'h10);
  endtask

  // The irq path from a flag: a flag that sets at edge X with its enables on raises irq at the first
  // clk_axi edge from X + d. The depth d is found from flags set at two consecutive edges, and an
  // enable written at edge 2 must raise irq as a flag set at edge 2 would.
  function automatic longint irq_after(longint from, int depth_cycles);
    return axi_edge_from(from + depth_cycles);
  endfunction

  task automatic irq_depth_capture(int c, output int depth_cycles);
    depth_cycles = 1000;
    write(cap_register(c, CAP_CTRL), cap_control(0, 2'd1, 5'(c), 0, 0, 1));
    write(HOST_IRQ_ENABLE, 32'h1);
    for (int j = 0; j < 2; j++) begin
      longint flag_edge;
      longint rise;
      write(cap_register(c, CAP_STATUS), 32'hA);
      tick(8 + j);
      irq_change_cycle.delete();
      irq_change_level.delete();
      cap_in[c] = !cap_in[c];
      flag_edge = cycle + 2;             // sampled at cycle + 1, accepted in the cycle that ends at cycle + 2
      tick(30);
      rise = irq_change_since(flag_edge - 1, 1);
      if (rise < 0) fail("capture edge flag raised no irq");
      else if (rise - flag_edge < depth_cycles) depth_cycles = int'(rise - flag_edge);
    end
    $display("irq rises at the first clk_axi edge %0d or more edges after a capture edge flag sets", depth_cycles);
    write(HOST_IRQ_ENABLE, 0);
    write(cap_register(c, CAP_STATUS), 32'hA);
  endtask

  task automatic irq_depth_compare(int c, output int depth_cycles);
    depth_cycles = 1000;
    write(cmp_register(c, CMP_CTRL), 32'h1 | (1 << 5));
    route_pair(c, word_control(MATCH_IMMEDIATE, ACTION_TOGGLE, 1));
    write(HOST_IRQ_ENABLE, 32'h2);
    for (int j = 0; j < 2; j++) begin
      longint flag_edge;
      longint rise;
      write(cmp_register(c, CMP_STATUS), 32'h10);
      tick(8 + j);
      irq_change_cycle.delete();
      irq_change_level.delete();
      clear_output_log();
      cap_in[c] = 1;
      tick(3);
      cap_in[c] = 0;
      tick(30);
      flag_edge = first_change_since(c, 0) - 1;    // the match sets the level and the flag one edge before cmp_out
      rise = irq_change_since(flag_edge - 1, 1);
      if (rise < 0 || flag_edge < 0) fail("compare match flag raised no irq");
      else if (rise - flag_edge < depth_cycles) depth_cycles = int'(rise - flag_edge);
    end
    $display("irq rises at the first clk_axi edge %0d or more edges after a compare match flag sets", depth_cycles);
    write(HOST_IRQ_ENABLE, 0);
    write(cmp_register(c, CMP_STATUS), 32'h10);
    write(cmp_register(c, CMP_CTRL), 32'h1);
    write(cap_register(c, CAP_CTRL), 0);
  endtask

  // CMP_COMMAND force level: the level at edge 2, cmp_out at edge 3
  task automatic iface_force_level(int c);
    etu_axi_transfer transfer;
    longint edge0;
    for (int level = 1; level >= 0; level--) begin
      edge0 = edge0_after(10);
      clear_output_log();
      timed_write(edge0, cmp_register(c, CMP_COMMAND), {29'b0, 1'(level), 2'b10}, edge0 + 10, transfer,
                  "CMP_COMMAND force level");
      expect_equal($sformatf("CMP_COMMAND force level %0d: cmp_out[%0d] changes", level, c), changes_since(c, edge0), 1);
      expect_equal($sformatf("CMP_COMMAND force level %0d: edge of the cmp_out[%0d] change", level, c),
                   first_change_since(c, edge0) - edge0, 3);
    end
  endtask

  // An immediate drive-high word with notify meets a write at an offset: its match would set the
  // level at edge M = 2 + offset (cmp_out at M + 1) with no write. Returns what happened.
  typedef struct {
    string  history;
    longint first;                       // first cmp_out change from edge 0, or -1
    longint second;
    logic [31:0] status;
    longint sampled;
  } meet_t;

  task automatic meet_match(int c, int offset, logic [15:0] address, logic [31:0] data, bit enable_before,
                            logic [4:0] control, output meet_t outcome, input string what);
    etu_axi_transfer transfer;
    longint edge0;
    write(cmp_register(c, CMP_COMMAND), 32'h3);
    write(cmp_register(c, CMP_STATUS), 32'h10);
    write(cmp_register(c, CMP_CTRL), {31'b0, enable_before} | (1 << 4) | (1 << 2));
    route_pair(c, control);
    edge0 = edge0_after(20);
    outcome.sampled = edge0 + 2 + offset + 1 - k_route;
    pulse_at(outcome.sampled, 0, c, 3);
    tick(1);
    clear_output_log();
    timed_write(edge0, address, data, edge0 + 30, transfer, what);
    outcome.history = level_history(c, edge0 - 20);
    outcome.first = first_change_since(c, edge0 - 20);
    if (outcome.first >= 0) outcome.first -= edge0;
    outcome.second = cmp_change_cycle[c].size() > 1 ? cmp_change_cycle[c][1] - edge0 : -1;
    read(cmp_register(c, CMP_STATUS), outcome.status);
  endtask

  task automatic expect_meet(meet_t outcome, string history, longint first, longint second, logic [31:0] status,
                             logic [31:0] mask, string what);
    if (outcome.history != history || outcome.first != first || (second >= 0 && outcome.second != second)
        || (outcome.status & mask) != (status & mask))
      fail($sformatf("%s: cmp_out went \"%s\" from edge %0d (then %0d), CMP_STATUS 0x%02h; expected \"%s\" from edge %0d (then %0d), CMP_STATUS 0x%02h under 0x%02h",
                     what, outcome.history, outcome.first, outcome.second, outcome.status, history, first,
                     second, status, mask));
  endtask

  task automatic iface_compare(int c);
    meet_t outcome;
    etu_axi_transfer transfer;
    longint edge0;
    logic [4:0] high_notify = word_control(MATCH_IMMEDIATE, ACTION_HIGH, 1);
    int depth_cycles;

    // match and flush: a match in the cycle of the write takes effect; the word that moves in that
    // cycle is discarded; a word pushed in that cycle or later is kept
    for (int offset = -3; offset <= 3; offset++) begin
      int m = 2 + offset;
      meet_match(c, offset, cmp_register(c, CMP_COMMAND), 32'h1, 1, high_notify, outcome, "flush");
      if (m == 3) expect_meet(outcome, "", -1, -1, 32'h00, 32'h1E, $sformatf("flush, match due at edge %0d", m));
      else expect_meet(outcome, "1", m + 1, -1, 32'h10, 32'h1E, $sformatf("flush, match due at edge %0d", m));
    end

    // match and force level low: the forced level wins in the cycle of the write, the match still
    // consumes the word and sets its flag
    for (int offset = -3; offset <= 3; offset++) begin
      int m = 2 + offset;
      meet_match(c, offset, cmp_register(c, CMP_COMMAND), 32'h2, 1, high_notify, outcome, "force level");
      if (m < 2) expect_meet(outcome, "10", m + 1, 3, 32'h10, 32'h1E, $sformatf("force level, match due at edge %0d", m));
      else if (m == 2) expect_meet(outcome, "", -1, -1, 32'h10, 32'h1E, $sformatf("force level, match due at edge %0d", m));
      else expect_meet(outcome, "1", m + 1, -1, 32'h10, 32'h1E, $sformatf("force level, match due at edge %0d", m));
    end

    // CMP_CTRL enable: no match in the cycle of the write, the waiting word matches in the cycle that
    // starts at edge 2 (level at 3, cmp_out at 4)
    for (int offset = -8; offset <= 3; offset++) begin
      int m = 2 + offset;
      if (offset < -3 && offset != -8) continue;
      meet_match(c, offset, cmp_register(c, CMP_CTRL), 32'h1 | (1 << 4) | (1 << 2), 0, high_notify, outcome, "enable");
      expect_meet(outcome, "1", (m < 3 ? 3 : m) + 1, -1, 32'h10, 32'h1E, $sformatf("CMP_CTRL enable, match due at edge %0d", m));
    end

    // CMP_CTRL disable: a match in the cycle of the write takes effect, later ones wait
    for (int offset = -3; offset <= 3; offset++) begin
      int m = 2 + offset;
      meet_match(c, offset, cmp_register(c, CMP_CTRL), (1 << 4) | (1 << 2), 1, high_notify, outcome, "disable");
      if (m <= 2) expect_meet(outcome, "1", m + 1, -1, 32'h10, 32'h1E, $sformatf("CMP_CTRL disable, match due at edge %0d", m));
      else expect_meet(outcome, "", -1, -1, 32'h02, 32'h1E, $sformatf("CMP_CTRL disable, match due at edge %0d", m));
    end

    // CMP_STATUS[4] W1C: a match with notify in the cycle of the clear leaves the flag set
    for (int offset = -3; offset <= 3; offset++) begin
      int m = 2 + offset;
      meet_match(c, offset, cmp_register(c, CMP_STATUS), 32'h10, 1, high_notify, outcome, "match flag clear");
      expect_meet(outcome, "1", m + 1, -1, m >= 2 ? 32'h10 : 32'h00, 32'h1E,
                  $sformatf("CMP_STATUS[4] clear, match with notify due at edge %0d", m));
    end

    // CMP_CTRL trigger output 1 to 2: a trigger word matching in the cycle of the write uses output 1
    for (int offset = -3; offset <= 3; offset++) begin
      int m = 2 + offset;
      longint pulse_1;
      longint pulse_2;
      write(cmp_register(c, CMP_CTRL), 32'h1 | (1 << 4) | (1 << 2));
      route_pair(c, word_control(MATCH_IMMEDIATE, ACTION_TRIGGER));
      edge0 = edge0_after(20);
      pulse_at(edge0 + m + 1 - k_route, 0, c, 3);
      tick(1);
      clear_output_log();
      timed_write(edge0, cmp_register(c, CMP_CTRL), 32'h1 | (1 << 4) | (2 << 2), edge0 + 30, transfer, "trigger output");
      pulse_1 = first_pulse_since(1, edge0 - 20);
      pulse_2 = first_pulse_since(2, edge0 - 20);
      if (m <= 2) begin
        if (pulse_1 != edge0 + m + 1 - k_route + k_trigger || pulse_2 != -1)
          fail($sformatf("CMP_CTRL trigger output 1 to 2, match due at edge %0d: pulses at %0d on 1 and %0d on 2 from edge 0, expected %0d on 1",
                         m, pulse_1 < 0 ? -1 : pulse_1 - edge0, pulse_2 < 0 ? -1 : pulse_2 - edge0, m + 1 - k_route + k_trigger));
      end else if (pulse_2 != edge0 + m + 1 - k_route + k_trigger || pulse_1 != -1)
        fail($sformatf("CMP_CTRL trigger output 1 to 2, match due at edge %0d: pulses at %0d on 1 and %0d on 2 from edge 0, expected %0d on 2",
                       m, pulse_1 < 0 ? -1 : pulse_1 - edge0, pulse_2 < 0 ? -1 : pulse_2 - edge0, m + 1 - k_route + k_trigger));
    end
    write(cmp_register(c, CMP_CTRL), 32'h1);

    // CMP_CTRL match interrupt enable, with the flag set: IRQ_STATUS follows from edge 2, so irq
    // changes as it does for a flag that sets at edge 2
    irq_depth_compare(c, depth_cycles);
    route_pair(c, high_notify);
    write(cmp_register(c, CMP_COMMAND), 32'h3);
    capture_edge(c, 3);
    tick(30);
    compare_status(c, 32'h10, 32'h10, "match flag before the interrupt enable");
    write(HOST_IRQ_ENABLE, 32'h2);
    for (int on = 1; on >= 0; on--) begin
      edge0 = edge0_after(10);
      irq_change_cycle.delete();
      irq_change_level.delete();
      timed_write(edge0, cmp_register(c, CMP_CTRL), 32'h1 | (on << 5), edge0 + 16, transfer, "match interrupt enable");
      expect_equal($sformatf("irq edge after CMP_CTRL match interrupt enable %0d, from edge 0", on),
                   irq_change_since(edge0, 1'(on)) - edge0, irq_after(edge0 + 2, depth_cycles) - edge0);
    end
    write(HOST_IRQ_ENABLE, 0);
    write(cmp_register(c, CMP_STATUS), 32'h10);
    write(cap_register(c, CAP_CTRL), 0);
    write(cmp_register(c, CMP_COMMAND), 32'h3);
  endtask

  // CMP_CTRL safe level of a forced output: the forced output follows from edge 2, cmp_out at 3
  task automatic iface_safe_level(int c);
    etu_axi_transfer transfer;
    longint edge0;
    write(cmp_register(c, CMP_CTRL), 32'h1);
    write(cmp_register(c, CMP_COMMAND), 32'h2);
    write(SCD_MASK + 16'h4, 32'(1 << c));
    scd_in[1] = 1;
    tick(1);
    scd_in[1] = 0;
    tick(10);
    check(SCD_STATUS, 32'(1 << c) << 16, 32'hFFFF_0000, "output forced for the safe level case");
    for (int level = 1; level >= 0; level--) begin
      edge0 = edge0_after(10);
      clear_output_log();
      timed_write(edge0, cmp_register(c, CMP_CTRL), 32'h1 | (level << 1), edge0 + 10, transfer, "safe level");
      expect_equal($sformatf("forced cmp_out[%0d] after CMP_CTRL safe level %0d: changes", c, level), changes_since(c, edge0), 1);
      expect_equal($sformatf("forced cmp_out[%0d] after CMP_CTRL safe level %0d: edge of the change", c, level),
                   first_change_since(c, edge0) - edge0, 3);
    end
    write(SCD_MASK + 16'h4, 0);
    write(SCD_RELEASE, 32'hFFFF);
    write(SCD_STATUS, 32'hF);
  endtask

  // CAP_CTRL around an edge sampled at edge k: the edge is accepted in the cycle that ends at k + 1,
  // so it sees the new value when k >= 2.
  task automatic iface_capture(int c, int other);
    etu_axi_transfer transfer;
    longint edge0;
    logic [31:0] count;
    logic [31:0] value;
    logic [4:0] toggle = word_control(MATCH_IMMEDIATE, ACTION_TOGGLE);
    logic [4:0] trigger = word_control(MATCH_IMMEDIATE, ACTION_TRIGGER);
    int depth_cycles;
    write(cmp_register(c, CMP_CTRL), 32'h1 | (1 << 4) | (1 << 2));
    write(cmp_register(other, CMP_CTRL), 32'h1);
    write(cap_register(c, CAP_FILTER), 1);
    for (int kind = 0; kind < 5; kind++) begin
      logic [31:0] old_value;
      logic [31:0] new_value;
      string name;
      case (kind)
        0: begin old_value = cap_control(0, 2'd1, 5'(c), toggle); new_value = cap_control(1, 2'd1, 5'(c), toggle); name = "enable"; end
        1: begin old_value = cap_control(1, 2'd1, 5'(c), toggle); new_value = cap_control(0, 2'd1, 5'(c), toggle); name = "disable"; end
        2: begin old_value = cap_control(1, 2'd1, 5'(c), toggle); new_value = cap_control(1, 2'd2, 5'(c), toggle); name = "edges rising to falling"; end
        3: begin old_value = cap_control(1, 2'd1, 5'(c), toggle); new_value = cap_control(1, 2'd1, 5'(other), toggle); name = "destination"; end
        default: begin old_value = cap_control(1, 2'd1, 5'(c), toggle); new_value = cap_control(1, 2'd1, 5'(c), trigger); name = "compare control"; end
      endcase
      for (int k = -2; k <= 4; k++) begin
        bit is_new = k >= 2;
        logic [31:0] used = is_new ? new_value : old_value;
        bit sends = used[0] && used[1];
        int dest = used[12:8];
        bit trig = used[20:16] == trigger;
        int toggles_c;
        int toggles_other;
        int pulses;
        write(cap_register(c, CAP_CTRL), old_value);
        write(cap_register(c, CAP_STATUS), 32'hA);
        read(cap_register(c, CAP_COUNT), count);
        edge0 = edge0_after(16);
        pin_at(edge0 + k, 0, c, 1);
        tick(1);
        clear_output_log();
        timed_write(edge0, cap_register(c, CAP_CTRL), new_value, edge0 + 30, transfer, {"CAP_CTRL ", name});
        write(cap_register(c, CAP_CTRL), 0);
        toggles_c = changes_since(c, 0);
        toggles_other = changes_since(other, 0);
        pulses = pulses_since(1, 0);
        if (toggles_c != (sends && dest == c && !trig) || toggles_other != (sends && dest == other)
            || pulses != (sends && trig))
          fail($sformatf("CAP_CTRL %s, edge sampled at edge %0d: %0d toggles of channel %0d, %0d of channel %0d, %0d trigger pulses; expected the %s value",
                         name, k, toggles_c, c, toggles_other, other, pulses, is_new ? "new" : "old"));
        check(cap_register(c, CAP_COUNT), (count + 1) & 32'hFFFF, '1, $sformatf("CAP_CTRL %s, edge at %0d: CAP_COUNT", name, k));
        check(cap_register(c, CAP_STATUS), 32'h9, 32'hF, $sformatf("CAP_CTRL %s, edge at %0d: CAP_STATUS", name, k));
        cap_in[c] = 0;
        tick(6);
      end
    end
    write(cmp_register(other, CMP_CTRL), 0);

    // edge interrupt enable with the edge flag set: irq as for a flag that sets at edge 2
    irq_depth_capture(c, depth_cycles);
    write(cap_register(c, CAP_CTRL), 0);
    capture_edge(c, 3);
    tick(6);
    check(cap_register(c, CAP_STATUS), 32'h8, 32'h8, "edge flag before the edge interrupt enable");
    write(HOST_IRQ_ENABLE, 32'h1);
    for (int on = 1; on >= 0; on--) begin
      edge0 = edge0_after(10);
      irq_change_cycle.delete();
      irq_change_level.delete();
      timed_write(edge0, cap_register(c, CAP_CTRL), cap_control(0, 2'd1, 5'(c), 0, 0, 1'(on)), edge0 + 16, transfer,
                  "edge interrupt enable");
      expect_equal($sformatf("irq edge after CAP_CTRL edge interrupt enable %0d, from edge 0", on),
                   irq_change_since(edge0, 1'(on)) - edge0, irq_after(edge0 + 2, depth_cycles) - edge0);
    end
    write(HOST_IRQ_ENABLE, 0);
    write(cap_register(c, CAP_STATUS), 32'hA);
    write(cmp_register(c, CMP_COMMAND), 32'h3);
  endtask

  // CAP_STATUS[3] and [1] W1C against an accepted edge, and an edge dropped as overrun, in the
  // cycle of the clear: an edge sampled at edge k is accepted in the cycle that ends at k + 1, the
  // cycle of the write for k = 1, so the flag must end set for k >= 1.
  task automatic iface_capture_flags(int c, int full);
    etu_axi_transfer transfer;
    longint edge0;
    logic [31:0] value;
    bit level = 0;
    // edge flag alone, channel disabled
    write(cap_register(c, CAP_CTRL), 0);
    for (int k = -2; k <= 3; k++) begin
      write(cap_register(c, CAP_STATUS), 32'hA);
      edge0 = edge0_after(12);
      level = !level;
      pin_at(edge0 + k, 0, c, level);
      timed_write(edge0, cap_register(c, CAP_STATUS), 32'h8, edge0 + 10, transfer, "edge flag clear");
      read(cap_register(c, CAP_STATUS), value);
      expect_equal($sformatf("CAP_STATUS[3] after its clear, edge sampled at edge %0d", k), value[3], k >= 1);
    end
    // overrun: the compare channel is disabled and full, and one word waits in the capture channel
    write(cmp_register(full, CMP_CTRL), 0);
    write(cmp_register(full, CMP_COMMAND), 32'h1);
    write(cap_register(c, CAP_CTRL), cap_control(1, 2'd3, 5'(full), word_control(MATCH_IMMEDIATE, ACTION_TOGGLE)));
    for (int i = 0; i < depth + 2; i++) begin
      level = !level;
      cap_in[c] = level;
      tick(12);
    end
    check(cap_register(c, CAP_STATUS), 32'h4, 32'h4, "a word waiting for the full compare channel");
    for (int k = -2; k <= 3; k++) begin
      write(cap_register(c, CAP_STATUS), 32'hA);
      check(cap_register(c, CAP_STATUS), 32'h4, 32'hE, "before the overrun clear");
      edge0 = edge0_after(12);
      level = !level;
      pin_at(edge0 + k, 0, c, level);
      timed_write(edge0, cap_register(c, CAP_STATUS), 32'h2, edge0 + 10, transfer, "overrun clear");
      read(cap_register(c, CAP_STATUS), value);
      expect_equal($sformatf("CAP_STATUS[1] after its clear, edge dropped as overrun sampled at edge %0d", k), value[1], k >= 1);
      expect_equal($sformatf("CAP_STATUS[2] after the overrun clear at edge %0d", k), value[2], 1);
    end
    write(cap_register(c, CAP_CTRL), 0);
    write(cmp_register(full, CMP_COMMAND), 32'h1);
    tick(20);
    write(cmp_register(full, CMP_COMMAND), 32'h1);
    cap_in[c] = 0;
    tick(10);
    write(cap_register(c, CAP_STATUS), 32'hA);
  endtask

  // SHUTDOWN PATH
  // An input sampled at edge s reaches the force register at s + 3 and cmp_out at s + 4.
  task automatic iface_shutdown(int c);
    etu_axi_transfer transfer;
    logic [31:0] value;
    longint edge0;
    string history;
    write(cmp_register(c, CMP_CTRL), 32'h1 | (1 << 1));
    write(cmp_register(c, CMP_COMMAND), 32'h2);
    write(SCD_MASK, 32'(1 << c));
    tick(10);

    // SCD_RELEASE, with a one-cycle pulse sampled at edge k; k = -1 reaches the force register at edge 2
    for (int k = -6; k <= 2; k++) begin
      string expected;
      scd_in[0] = 1;
      tick(1);
      scd_in[0] = 0;
      tick(10);
      expect_equal("forced before a release", cmp_out[c], 1);
      edge0 = edge0_after(14);
      pulse_at(edge0 + k, 1, 0);
      tick(1);
      clear_output_log();
      timed_write(edge0, SCD_RELEASE, 32'(1 << c), edge0 + 14, transfer, "SCD_RELEASE");
      history = level_history(c, 0);
      if (k + 3 < 2) expected = "0";
      else if (k + 3 == 2) expected = "";
      else expected = "01";
      if (history != expected || (expected != "" && first_change_since(c, 0) - edge0 != 3)
          || (expected == "01" && cmp_change_cycle[c][1] - edge0 != k + 4))
        fail($sformatf("SCD_RELEASE with scd_in[0] sampled at edge %0d: cmp_out[%0d] went \"%s\" from edge %0d%s; expected \"%s\" from edge 3%s",
                       k, c, history, first_change_since(c, 0) < 0 ? -1 : first_change_since(c, 0) - edge0,
                       cmp_change_cycle[c].size() > 1 ? $sformatf(" then %0d", cmp_change_cycle[c][1] - edge0) : "",
                       expected, expected == "01" ? $sformatf(" then %0d", k + 4) : ""));
      write(SCD_STATUS, 32'hF);
    end
    write(SCD_RELEASE, 32'hFFFF);
    tick(6);

    // SCD_MASK0 from 0 to the channel and back; the new mask applies to samples from edge 2 on
    for (int on = 1; on >= 0; on--) begin
      for (int k = -2; k <= 4; k++) begin
        bit forced = on ? k >= 2 : k <= 1;
        write(SCD_MASK, on ? 32'h0 : 32'(1 << c));
        write(SCD_RELEASE, 32'hFFFF);
        write(SCD_STATUS, 32'hF);
        edge0 = edge0_after(12);
        pulse_at(edge0 + k, 1, 0);
        tick(1);
        clear_output_log();
        timed_write(edge0, SCD_MASK, on ? 32'(1 << c) : 32'h0, edge0 + 16, transfer, "SCD_MASK0");
        history = level_history(c, 0);
        if (history != (forced ? "1" : "") || (forced && first_change_since(c, 0) - edge0 != k + 4))
          fail($sformatf("SCD_MASK0 %s channel %0d, scd_in[0] sampled at edge %0d: cmp_out went \"%s\" from edge %0d; expected %s",
                         on ? "set to" : "cleared of", c, k, history,
                         first_change_since(c, 0) < 0 ? -1 : first_change_since(c, 0) - edge0,
                         forced ? $sformatf("\"1\" at edge %0d", k + 4) : "no change"));
      end
    end
    write(SCD_MASK, 0);
    write(SCD_RELEASE, 32'hFFFF);

    // SCD_STATUS[3:0] W1C: a high sample at edge k is in the cycle that ends at k + 1, the cycle of the
    // write for k = 1, so the flag must end set for k >= 1
    for (int k = -2; k <= 3; k++) begin
      write(SCD_STATUS, 32'hF);
      edge0 = edge0_after(12);
      pulse_at(edge0 + k, 1, 1);
      timed_write(edge0, SCD_STATUS, 32'h2, edge0 + 8, transfer, "detect flag clear");
      read(SCD_STATUS, value);
      expect_equal($sformatf("SCD_STATUS[1] after its clear, scd_in[1] sampled high at edge %0d", k), value[1], k >= 1);
    end
    write(SCD_STATUS, 32'hF);
    write(cmp_register(c, CMP_CTRL), 32'h0);
  endtask

  // TB_TIME: the stamps of sixteen disabled capture channels, one edge each on consecutive edges,
  // give the time of each cycle around the write. An edge sampled at edge s is stamped with the
  // time of the cycle that ends at s + 1, that is the value held from edge s on.
  task automatic iface_time(int prescaler, int rounds);
    etu_axi_transfer transfer;
    logic [31:0] stamp [16];
    longint edge0;
    int first = -8;                      // channel n is sampled at edge first + n
    int phase = -1;                      // an advance edge, modulo P + 1, known from the last round
    write(TB_CTRL, {16'b0, 8'(prescaler), 8'h01});
    for (int c = 0; c < 16; c++) begin
      write(cap_register(c, CAP_CTRL), 0);
      write(cap_register(c, CAP_FILTER), 1);
    end
    for (int round = 0; round < rounds; round++) begin
      logic [23:0] loaded = 24'h40_0000 + 24'(round * 24'h1_0000);
      longint advances [$];
      bit known [longint];
      logic [31:0] time_at [longint];    // value held from an edge on
      edge0 = edge0_after(30);
      if (phase >= 0 && prescaler > 0)
        while ((edge0 + 2 - phase) % (prescaler + 1) != round % (prescaler + 1)) edge0 += 2;
      for (int c = 0; c < 16; c++) pin_at(edge0 + first + c, 0, c, 1);
      timed_write(edge0, TB_TIME, {8'h00, loaded}, edge0 + first + 20, transfer, "TB_TIME");
      for (int c = 0; c < 16; c++) read(cap_register(c, CAP_TIME), stamp[c]);
      cap_in = 0;
      // before the write: the time held from edge first + n, consecutive advances every P + 1 cycles
      for (int c = 1; c < 16 && first + c <= 1; c++) begin
        logic [31:0] step = stamp[c] - stamp[c - 1];
        if (step > 1) fail($sformatf("TB_TIME round %0d: old stamps at edges %0d and %0d differ by %0d", round,
                                     first + c - 1, first + c, step));
        if (step == 1) advances.push_back(first + c);
      end
      for (int i = 1; i < advances.size(); i++)
        if (advances[i] - advances[i - 1] != prescaler + 1)
          fail($sformatf("TB_TIME round %0d: advances at edges %0d and %0d before the write", round, advances[i - 1], advances[i]));
      if (advances.size() == 0) begin
        fail($sformatf("TB_TIME round %0d: no advance seen before the write", round));
        continue;
      end
      // after: the written value from edge 2, an advance due at edge 2 lost, the prescaler's count kept
      begin
        logic [23:0] expected = loaded;
        bit lost = ((2 - advances[0]) % (prescaler + 1) + (prescaler + 1)) % (prescaler + 1) == 0;
        string seen = "";
        string wanted = "";
        bit wrong = 0;
        for (int e = 0; first + 15 >= e; e++) begin
          if (e > 2 && ((e - advances[0]) % (prescaler + 1) + (prescaler + 1)) % (prescaler + 1) == 0) expected++;
          seen = {seen, $sformatf(" %0d:%0d", e, $signed(stamp[e - first][23:0] - loaded))};
          wanted = {wanted, e < 2 ? $sformatf(" %0d:old", e) : $sformatf(" %0d:%0d", e, expected - loaded)};
          if (e >= 2 && stamp[e - first][23:0] != expected) wrong = 1;
          if (e < 2 && stamp[e - first][23:0] - loaded < 24'h1000) wrong = 1;
        end
        if (wrong)
          fail($sformatf("TB_TIME write at P %0d, round %0d (an advance due at edge 2: %0d; old advances at edge %0d + %0d n): stamps less the written value by sampling edge%s; expected%s",
                         prescaler, round, lost, advances[0], prescaler + 1, seen, wanted));
        else $display("TB_TIME write at P %0d, round %0d (an advance due at edge 2: %0d): stamps less the written value by sampling edge%s",
                      prescaler, round, lost, seen);
      end
      // an advance edge after the write, in absolute edges, aims the next round
      for (int c = 4 - first; c < 16; c++)
        if (stamp[c] != stamp[c - 1]) phase = int'((edge0 + first + c) % (prescaler + 1));
      tick(10);
    end
    write(TB_CTRL, 32'h1);
  endtask

  // TB_TIME read after a load. A read accepted d edges after the write's edge 0 takes its data at
  // d + 2, so it returns the time held from edge d + 1 on, which is also the stamp of an edge sampled
  // at d + 1. Channels 0 to 7 are sampled at edges -8 to -1 for the advances before the write, and
  // channels 8 to 15 at edges d - 6 to d + 1. The host serves one transaction at a time, so the
  // shortest d is the write's response time, and d is even because both are accepted on clk_axi edges.
  task automatic iface_time_read(int prescaler);
    etu_axi_transfer write_transfer;
    etu_axi_transfer read_transfer;
    logic [31:0] stamp [16];
    longint edge0;
    int shortest;
    write(TB_CTRL, {16'b0, 8'(prescaler), 8'h01});
    for (int c = 0; c < 16; c++) begin
      write(cap_register(c, CAP_CTRL), 0);
      write(cap_register(c, CAP_FILTER), 1);
    end

    // shortest distance, with the read posted together with the write
    edge0 = edge0_after(20);
    while (cycle < edge0 - accept_delay) tick();
    write_transfer = axi_post_write(TB_TIME, 32'h0);
    read_transfer = axi_post_read(TB_TIME);
    axi_wait(read_transfer);
    shortest = int'(read_transfer.accept_cycle - write_transfer.accept_cycle);

    for (int lag = 0; lag < 4; lag++) begin
      logic [23:0] loaded = 24'h60_0000 + 24'(lag * 24'h1_0000);
      int d = shortest + 2 * lag;
      longint write_post;
      longint read_post;
      longint first_advance = -100;
      logic [23:0] expected;
      string what = $sformatf("TB_TIME read at P %0d, d %0d after a load", prescaler, d);
      edge0 = edge0_after(30);
      write_post = edge0 - accept_delay;
      read_post = lag == 0 ? write_post : edge0 + d - accept_delay;
      for (int c = 0; c < 8; c++) pin_at(edge0 - 8 + c, 0, c, 1);
      for (int c = 8; c < 16; c++) pin_at(edge0 + d - 14 + c, 0, c, 1);
      write_transfer = null;
      read_transfer = null;
      while (read_transfer == null || !read_transfer.done || cycle < edge0 + d + 4) begin
        foreach (pin_steps[i])
          if (pin_steps[i].sampled - 1 == cycle) cap_in[pin_steps[i].index] = pin_steps[i].value;
        if (cycle == write_post) write_transfer = axi_post_write(TB_TIME, {8'h00, loaded});
        if (cycle == read_post) read_transfer = axi_post_read(TB_TIME);
        tick();
        if (cycle - write_post > 400) begin
          fail({what, ": no response"});
          break;
        end
      end
      pin_steps.delete();
      for (int c = 0; c < 16; c++) read(cap_register(c, CAP_TIME), stamp[c]);
      cap_in = 0;
      if (write_transfer.accept_cycle != edge0 || read_transfer.accept_cycle != edge0 + d)
        fail($sformatf("%s: write accepted at %0d and read at %0d, expected %0d and %0d", what,
                       write_transfer.accept_cycle, read_transfer.accept_cycle, edge0, edge0 + d));

      // the time from edge 2, one advance every P + 1 edges in the phase of the old advances, none at edge 2
      for (int c = 1; c < 8; c++)
        if (first_advance < 0 && stamp[c] != stamp[c - 1]) first_advance = c - 8;
      if (first_advance < -8) begin
        fail({what, ": no advance seen before the write"});
        continue;
      end
      expected = loaded;
      for (int e = 3; e <= d + 1; e++)
        if (((e - first_advance) % (prescaler + 1)) == 0) expected++;
      if (read_transfer.read_data !== {8'h00, expected})
        fail($sformatf("%s: read 0x%06h, the written value + %0d, expected + %0d", what,
                       read_transfer.read_data[23:0], $signed(read_transfer.read_data[23:0] - loaded),
                       expected - loaded));
      if (read_transfer.read_data[23:0] !== stamp[15][23:0])
        fail($sformatf("%s: read 0x%06h, while an edge accepted in the read's cycle is stamped 0x%06h", what,
                       read_transfer.read_data[23:0], stamp[15][23:0]));
      $display("%s: read the written value + %0d, stamps of edges %0d to %0d + %0d to + %0d", what,
               $signed(read_transfer.read_data[23:0] - loaded), d - 6, d + 1,
               $signed(stamp[8][23:0] - loaded), $signed(stamp[15][23:0] - loaded));
      tick(10);
    end
    write(TB_CTRL, 32'h1);
  endtask

  // ANGLE_CTRL
  // An edge sampled at edge k is accepted in the cycle that ends at k + 1, so it is judged with the
  // new value when k >= 2. Each tooth whose counting is in question ends a period that differs from
  // the periods around it, so ANGLE_PERIOD, ANGLE_TOOTH and ANGLE_STATUS show whether it counted.
  task automatic tooth(longint sampled, int high = 10);
    if (cycle > sampled - 1) fail($sformatf("a tooth sampled at edge %0d is already past", sampled));
    while (cycle < sampled - 1) tick();
    cap_in[0] = 1;
    tick(high);
    cap_in[0] = 0;
  endtask

  // teeth 100, 300 and 120 cycles apart on a freshly enabled unit: the gap synchronizes it at
  // position 0 and the last tooth, sampled at edge `last`, moves it to 1
  task automatic angle_synchronize(longint last, string what);
    tooth(last - 520);
    tooth(last - 420);
    tooth(last - 120);
    tooth(last);
    tick(10);
    check(ANGLE_STATUS, 32'h1, 32'h9, {what, ": ANGLE_STATUS before the write"});
    check(ANGLE_TOOTH, 1, '1, {what, ": ANGLE_TOOTH before the write"});
    check(ANGLE_PERIOD, 120, '1, {what, ": ANGLE_PERIOD before the write"});
  endtask

  function automatic string tooth_edge_verdict(bit counts);
    string verdict = "is no tooth edge";
    if (counts) verdict = "counts";
    return verdict;
  endfunction

  function automatic void expect_tooth_edge(string what, string register, logic [31:0] actual, logic [31:0] expected,
                                            bit counts);
    if (actual !== expected)
      fail($sformatf("%s: %s is %0d, expected %0d as the edge %s", what, register, actual, expected,
                     tooth_edge_verdict(counts)));
  endfunction

  // Disable: a synchronized unit at position 1 after a period of 120, and an edge 170 cycles later,
  // or 290 cycles later for a gap at the wrong position. Falling: the same edge is a rise with its fall
  // 50 cycles on, so the fall alone ends a period of 220 and both end 170 and 50. Enable: after the
  // edge come teeth 150, 400, 250 and 200 cycles apart, and the gap of 400 synchronizes the unit only
  // if the edge started the timing.
  task automatic iface_angle_control();
    etu_axi_transfer transfer;
    logic [31:0] period;
    logic [31:0] position;
    logic [31:0] status;
    write(cap_register(0, CAP_CTRL), 0);
    write(cap_register(0, CAP_FILTER), 1);
    for (int kind = 0; kind < 4; kind++) begin
      string name;
      string counted = "";
      logic [31:0] new_value;
      int spacing;
      case (kind)
        0: begin name = "disable"; new_value = 32'h0; spacing = 170; end
        1: begin name = "disable at a gap"; new_value = 32'h0; spacing = 290; end
        2: begin name = "enable"; new_value = 32'h1; spacing = 0; end
        default: begin name = "tooth edge rising to falling"; new_value = 32'h3; spacing = 170; end
      endcase
      for (int k = -2; k <= 4; k++) begin
        bit counts = kind == 2 ? k >= 2 : k <= 1;
        string what = $sformatf("ANGLE_CTRL %s, edge sampled at edge %0d", name, k);
        logic [31:0] position_before;
        longint edge0;
        longint at;
        write(ANGLE_CTRL, 32'h0);
        write(ANGLE_STATUS, 32'h08);
        write(ANGLE_CTRL, 32'h1);
        if (kind == 2) begin
          angle_synchronize(cycle + 530, what);
          write(ANGLE_CTRL, 32'h0);
          check(ANGLE_STATUS, 32'h0, 32'h1, {what, ": ANGLE_STATUS[0] once disabled"});
          read(ANGLE_TOOTH, position_before);
          if (position_before == 2) fail({what, ": ANGLE_TOOTH is 2 before the write, so the case cannot tell"});
          edge0 = edge0_after(12);
        end else begin
          edge0 = axi_edge_from(cycle + 530 + spacing - k);
          angle_synchronize(edge0 + k - spacing, what);
        end
        at = edge0 + k;
        pulse_at(at, 0, 0, kind == 3 ? 50 : 10);
        timed_write(edge0, ANGLE_CTRL, new_value, edge0 + 20, transfer, what);

        // the unit is enabled now, so the next tooth gives a period only if the edge counted
        if (kind == 2) begin
          tooth(at + 150);
          tick(20);
          read(ANGLE_PERIOD, period);
          if ((period == 150) != counts)
            fail($sformatf("%s: ANGLE_PERIOD is %0d after a tooth 150 cycles on, so the edge %s, expected that it %s", what,
                           period, tooth_edge_verdict(period == 150), tooth_edge_verdict(counts)));
          if (period == 150) counted = {counted, $sformatf(" %0d", k)};
          tooth(at + 550);
          tooth(at + 800);
          tooth(at + 1000);
        end
        tick(20);
        read(ANGLE_PERIOD, period);
        read(ANGLE_TOOTH, position);
        read(ANGLE_STATUS, status);
        case (kind)
          0: begin
            expect_tooth_edge(what, "ANGLE_PERIOD", period, counts ? 170 : 120, counts);
            expect_tooth_edge(what, "ANGLE_TOOTH", position, counts ? 2 : 1, counts);
            expect_tooth_edge(what, "ANGLE_STATUS[3]", status[3], 0, counts);
            if (period == 170) counted = {counted, $sformatf(" %0d", k)};
          end
          1: begin
            expect_tooth_edge(what, "ANGLE_PERIOD", period, counts ? 290 : 120, counts);
            expect_tooth_edge(what, "ANGLE_TOOTH", position, counts ? 0 : 1, counts);
            expect_tooth_edge(what, "ANGLE_STATUS[3]", status[3], counts, counts);
            if (period == 290) counted = {counted, $sformatf(" %0d", k)};
          end
          2: begin
            expect_tooth_edge(what, "ANGLE_PERIOD", period, 200, counts);
            expect_tooth_edge(what, "ANGLE_TOOTH", position, counts ? 2 : position_before, counts);
            expect_tooth_edge(what, "ANGLE_STATUS[0]", status[0], counts, counts);
            expect_tooth_edge(what, "ANGLE_STATUS[3]", status[3], 0, counts);
          end
          default: begin
            expect_tooth_edge(what, "ANGLE_PERIOD", period, counts ? 50 : 220, counts);
            expect_tooth_edge(what, "ANGLE_TOOTH", position, counts ? 3 : 2, counts);
            expect_tooth_edge(what, "ANGLE_STATUS[0]", status[0], 1, counts);
            expect_tooth_edge(what, "ANGLE_STATUS[3]", status[3], 0, counts);
            if (period == 50) counted = {counted, $sformatf(" %0d", k)};
          end
        endcase
        write(ANGLE_CTRL, 32'h0);
      end
      $display("ANGLE_CTRL %s: the edges sampled at edges%s counted", name, counted == "" ? " (none)" : counted);
    end
  endtask

  // ANGLE_CTRL disable against the first synchronizing edge. A unit synchronized at position 1 is
  // disabled and enabled again, which drops synchronization and keeps the position, and its angle is
  // loaded. Teeth 100 cycles apart are then followed by a gap of 300 sampled at edge k of the
  // disable. An edge that counts synchronizes the unit, so the position and the angle become 0 and
  // the disabled unit keeps them. A later edge leaves both.
  task automatic iface_angle_disable_sync();
    localparam logic [23:0] LOADED_ANGLE = 24'h50_0000;
    etu_axi_transfer transfer;
    logic [31:0] angle;
    logic [31:0] position;
    logic [31:0] period;
    logic [31:0] position_before;
    string counted = "";
    for (int k = -4; k <= 3; k++) begin
      bit counts = k <= 1;
      string what = $sformatf("ANGLE_CTRL disable, first synchronizing edge sampled at edge %0d", k);
      longint edge0;
      longint at;
      write(ANGLE_CTRL, 32'h0);
      write(ANGLE_STATUS, 32'h08);
      write(ANGLE_CTRL, 32'h1);
      angle_synchronize(cycle + 530, what);
      write(ANGLE_CTRL, 32'h0);
      write(ANGLE_CTRL, 32'h1);
      write(ANGLE_VALUE, {8'h00, LOADED_ANGLE});
      check(ANGLE_STATUS, 32'h0, 32'h1, {what, ": ANGLE_STATUS[0] after the enable"});
      read(ANGLE_TOOTH, position_before);
      if (position_before == 0) fail({what, ": ANGLE_TOOTH is 0 before the write, so the case cannot tell"});

      edge0 = axi_edge_from(cycle + 520 - k);
      at = edge0 + k;
      tooth(at - 500);
      tooth(at - 400);
      tooth(at - 300);
      pulse_at(at, 0, 0, 10);
      timed_write(edge0, ANGLE_CTRL, 32'h0, edge0 + 20, transfer, what);
      tick(20);
      read(ANGLE_VALUE, angle);
      read(ANGLE_TOOTH, position);
      read(ANGLE_PERIOD, period);
      expect_tooth_edge(what, "ANGLE_TOOTH", position, counts ? 0 : position_before, counts);
      expect_tooth_edge(what, "ANGLE_PERIOD", period, counts ? 300 : 100, counts);
      if (counts && angle !== 0)
        fail($sformatf("%s: ANGLE_VALUE is 0x%06h, expected 0 as the edge counts", what, angle));
      if (!counts && (angle[31:24] !== 0 || angle[23:0] < LOADED_ANGLE))
        fail($sformatf("%s: ANGLE_VALUE is 0x%06h, expected the loaded 0x%06h or more as the edge %s", what,
                       angle, LOADED_ANGLE, tooth_edge_verdict(counts)));
      if (angle == 0 && position == 0) counted = {counted, $sformatf(" %0d", k)};
    end
    write(ANGLE_CTRL, 32'h0);
    $display("ANGLE_CTRL disable at the first synchronizing edge: the edges sampled at edges%s set the angle and the position to 0",
             counted == "" ? " (none)" : counted);
  endtask

  // ANGLE_STATUS[3] W1C
  task automatic iface_angle_status();
    etu_axi_transfer transfer;
    logic [31:0] value;
    longint edge0;
    longint last;
    // a gap error at an edge accepted in the cycle that ends at F is judged in
    // the cycle that ends at F + 3 (the angle unit's gap test), so an edge sampled at k = F - 1 meets
    // the clear for k = -2; the flag must end set for k >= -2
    for (int k = -5; k <= 1; k++) begin
      write(ANGLE_CTRL, 32'h0);
      write(ANGLE_STATUS, 32'h08);
      write(ANGLE_CTRL, 32'h1);
      last = cycle + 10;
      tooth(last);
      tooth(last + 40);
      tooth(last + 80);
      tooth(last + 200);                 // three pitches: the gap synchronizes the unit at position 0
      tooth(last + 240);                 // position 1
      tick(10);
      check(ANGLE_STATUS, 32'h1, 32'h9, "synchronized before the wrong gap");
      edge0 = edge0_after(12);
      if (edge0 + k - (last + 240) < 100) edge0 = axi_edge_from(last + 240 + 100 - k);
      pulse_at(edge0 + k, 0, 0, 10);
      timed_write(edge0, ANGLE_STATUS, 32'h08, edge0 + 20, transfer, "gap error clear");
      read(ANGLE_STATUS, value);
      expect_equal($sformatf("ANGLE_STATUS[3] after its clear, gap at an edge sampled at edge %0d", k), value[3], k >= -2);
      tick(10);
    end
    write(ANGLE_CTRL, 0);
    write(ANGLE_STATUS, 32'h08);
  endtask

  // SEQ_CTRL: thread 0 alone runs a jump to itself and retires one instruction in each of its slots.
  // Between a write at A that starts it and one at B that stops it, it issues in its slots in the
  // cycles that start at edges A + 2 to B + 1. The slot cycles are those of one residue modulo 8;
  // every window must agree with one residue.
  task automatic iface_sequencer();
    etu_axi_transfer transfer;
    logic [31:0] retired_before;
    logic [31:0] retired_after;
    logic [31:0] cycles_before;
    logic [31:0] cycles_after;
    longint edge0;
    longint stop;
    bit fits [8];
    int windows = 0;
    bit [31:0] park [1] = '{JUMP_TO_SELF};
    load_program(0, park);
    set_pc(0, 0, 0);
    for (int g = 0; g < 8; g++) fits[g] = 1;
    for (int kind = 0; kind < 2; kind++) begin
      for (int start = 0; start < 8; start += 2) begin
        for (int length = 2; length <= 6; length += 2) begin
          int count;
          string name = kind == 0 ? "run" : "thread enable";
          write(seq_base(0) + SEQ_CTRL, kind == 0 ? 32'h0100 : 32'h0001);
          read(seq_base(0) + SEQ_RETIRED, retired_before);
          read(seq_base(0) + SEQ_CYCLES, cycles_before);
          edge0 = edge0_after(12);
          while (edge0 % 8 != (start + axi_parity) % 8) edge0 += 2;
          stop = edge0 + length;
          // the stop write is posted behind the start; the idle bus accepts it at the planned edge only if
          // the start has answered by then, so the pair is spaced by the response time and the window is
          // the difference of their accepting edges
          timed_write(edge0, seq_base(0) + SEQ_CTRL, 32'h0101, edge0 + 1, transfer, {"SEQ_CTRL start by ", name});
          begin
            longint started = transfer.accept_cycle;
            etu_axi_transfer second;
            edge0 = edge0_after(accept_delay + 3);
            while ((edge0 - started) % 8 != length % 8) edge0 += 2;
            timed_write(edge0, seq_base(0) + SEQ_CTRL, kind == 0 ? 32'h0100 : 32'h0001, edge0 + 1, second,
                        {"SEQ_CTRL stop by ", name});
            stop = second.accept_cycle;
            count = 0;
            // with run set and no thread enabled the sequencer is running, not drained
            if (kind == 0) poll(seq_base(0) + SEQ_STATUS, 32'h2, 32'h2, 60, "drained after the stop");
            else tick(40);
            read(seq_base(0) + SEQ_RETIRED, retired_after);
            read(seq_base(0) + SEQ_CYCLES, cycles_after);
            count = int'(retired_after - retired_before);
            for (int g = 0; g < 8; g++) begin
              int slots = 0;
              for (longint e = started + 2; e < stop + 2; e++) if (e % 8 == g) slots++;
              if (slots != count) fits[g] = 0;
            end
            windows++;
          end
        end
      end
    end
    begin
      string residues = "";
      for (int g = 0; g < 8; g++) if (fits[g]) residues = {residues, $sformatf(" %0d", g)};
      $display("SEQ_CTRL: %0d windows agree with thread 0 slots at residues%s modulo 8", windows, residues);
      if (residues == "") fail("SEQ_CTRL: the retired counts of the start and stop windows fit no slot residue of thread 0");
    end
    write(seq_base(0) + SEQ_CTRL, 32'hFF00);
  endtask

  // The rows that the RTL meets, and in a run of their own the rows that it misses, which stay as
  // listed misses until the next base-layer revision.
  task automatic test_interface();
    watchdog_cycles = 150_000;
    iface_log = 1;
    calibrate_accept();
    calibrate_route(5);
    $display("@%0d CMP_COMMAND and CMP_CTRL", cycle);
    iface_force_level(5);
    iface_compare(5);
    $display("@%0d SCD_RELEASE, SCD_MASK0 and SCD_STATUS", cycle);
    iface_shutdown(11);
    $display("@%0d ANGLE_STATUS", cycle);
    iface_angle_status();
    $display("@%0d SEQ_CTRL", cycle);
    iface_sequencer();
  endtask

  task automatic test_write_edges();
    watchdog_cycles = 150_000;
    iface_log = 1;
    calibrate_accept();
    calibrate_route(5);
    $display("@%0d CMP_CTRL safe level", cycle);
    iface_safe_level(6);
    $display("@%0d CAP_CTRL and CAP_STATUS", cycle);
    iface_capture(7, 8);
    iface_capture_flags(9, 10);
    $display("@%0d TB_TIME", cycle);
    iface_time(0, 2);
    iface_time(2, 6);
    iface_time_read(0);
    iface_time_read(2);
    $display("@%0d ANGLE_CTRL enable, disable and tooth edge", cycle);
    iface_angle_control();
    iface_angle_disable_sync();
  endtask
