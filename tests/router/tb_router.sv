`timescale 1ns / 1ps

module tb_router;

  parameter int DEPTH = 2;

  localparam int SOURCES = 32;
  localparam int DESTS = 32;
  localparam int BOUND = 2 * SOURCES - 3;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;

  always #4.1665 clk = ~clk;

  always @(posedge clk)
    cycle <= cycle + 1;

  // DEVICE UNDER TEST
  logic [31:0]       source_valid;
  logic [32*5-1:0]   source_dest;
  logic [32*53-1:0]  source_word;
  wire  [31:0]       source_grant;
  wire  [31:0]       delivery_valid;
  wire  [52:0]       delivery_word;
  wire  [4:0]        delivery_source;
  logic [31:0]       credit_return;
  logic              bus_select;
  logic              bus_write;
  logic [15:0]       bus_address;
  logic [31:0]       bus_write_data;
  logic [3:0]        bus_write_strobe;
  wire               bus_ready;
  wire  [31:0]       bus_read_data;
  wire               bus_error;

  etu_router #(
    .COMPARE_QUEUE_DEPTH(DEPTH)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .rst_sync_n(rst_n),
    .source_valid(source_valid),
    .source_dest(source_dest),
    .source_word(source_word),
    .source_grant(source_grant),
    .delivery_valid(delivery_valid),
    .delivery_word(delivery_word),
    .delivery_source(delivery_source),
    .credit_return(credit_return),
    .bus_select(bus_select),
    .bus_write(bus_write),
    .bus_address(bus_address),
    .bus_write_data(bus_write_data),
    .bus_write_strobe(bus_write_strobe),
    .bus_ready(bus_ready),
    .bus_read_data(bus_read_data),
    .bus_error(bus_error)
  );

  function automatic int capacity(int d);
    return d < 16 ? DEPTH : 1;
  endfunction

  // RESULTS
  string test_name;
  int    errors;
  int    total_words;

  task automatic fail(string message);
    errors++;
    if (errors <= 10)
      $display("  error at cycle %0d: %s", cycle, message);
  endtask

  // SOURCES
  // Each source sends its queued words in order. The register is released
  // or reloaded at the edge after the grant, as the capture channels and
  // sequencer send slots do.
  logic [4:0]  pending_dest [SOURCES][$];
  logic [52:0] pending_word [SOURCES][$];
  logic [4:0]  expect_dest  [SOURCES][$];
  logic [52:0] expect_word  [SOURCES][$];
  bit          hold_load    [SOURCES];
  int          load_cycle   [SOURCES];
  int          grant_count  [SOURCES];
  int          grant_cycle  [SOURCES];
  int          last_latency;
  int          grant_log_source [$];
  int          grant_log_dest   [$];

  task automatic send(int s, int d, logic [52:0] word);
    pending_dest[s].push_back(d[4:0]);
    pending_word[s].push_back(word);
    total_words++;
  endtask

  task automatic cancel_pending(int s);
    total_words -= pending_dest[s].size();
    pending_dest[s].delete();
    pending_word[s].delete();
  endtask

  function automatic logic [52:0] make_word(int s, int number);
    return {number[23:0], 19'(s), 10'(number)};
  endfunction

  task automatic load_next(int s);
    logic [4:0]  d;
    logic [52:0] w;
    d = pending_dest[s].pop_front();
    w = pending_word[s].pop_front();
    source_valid[s] <= 1'b1;
    source_dest[5*s +: 5] <= d;
    source_word[53*s +: 53] <= w;
    expect_dest[s].push_back(d);
    expect_word[s].push_back(w);
    load_cycle[s] = cycle;
  endtask

  always @(posedge clk) begin : sources
    if (rst_n) begin
      for (int s = 0; s < SOURCES; s++) begin
        if (source_grant[s]) begin
          grant_count[s]++;
          grant_cycle[s] = cycle;
          grant_log_source.push_back(s);
          grant_log_dest.push_back(int'(source_dest[5*s +: 5]));
          if (!source_valid[s])
            fail($sformatf("grant to idle source %0d", s));
          if (pending_dest[s].size() > 0 && !hold_load[s])
            load_next(s);
          else
            source_valid[s] <= 1'b0;
        end else if (!source_valid[s] && pending_dest[s].size() > 0 && !hold_load[s]) begin
          load_next(s);
        end
      end
    end
  end

  // WAITING AND OVERTAKING
  // A source is overtaken when another source is granted for its
  // destination while it waits.
  logic [31:0] last_waiting;
  logic [4:0]  last_dest [SOURCES];
  int          overtaken [SOURCES];
  int          most_overtaken [SOURCES];
  int          second_pass [SOURCES];
  bit          passed [SOURCES][SOURCES];

  always @(posedge clk) begin : overtaking
    if (rst_n) begin
      for (int t = 0; t < SOURCES; t++) begin
        if (source_grant[t]) begin
          for (int s = 0; s < SOURCES; s++) begin
            if (s != t && last_waiting[s] && source_valid[s] && !source_grant[s]
                && last_dest[s] == source_dest[5*t +: 5]) begin
              overtaken[s]++;
              if (overtaken[s] > most_overtaken[s])
                most_overtaken[s] = overtaken[s];
              if (passed[s][t])
                second_pass[s]++;
              passed[s][t] = 1'b1;
            end
          end
          overtaken[t] = 0;
          for (int u = 0; u < SOURCES; u++)
            passed[t][u] = 1'b0;
        end
      end
      for (int s = 0; s < SOURCES; s++)
        last_dest[s] <= source_dest[5*s +: 5];
      last_waiting <= source_valid & ~source_grant;
    end
  end

  // DESTINATIONS
  // The destination takes the word into its input register at the edge
  // after delivery_valid and frees the entry after its own delay.
  int free_delay   [DESTS];
  bit free_block   [DESTS];
  int arrival      [DESTS][$];
  int delivered    [DESTS];
  int most_held    [DESTS];
  int delivery_total;

  always @(posedge clk) begin : destinations
    logic [4:0]  d;
    logic [4:0]  s;
    logic [4:0]  want_dest;
    logic [52:0] want_word;
    credit_return <= 32'd0;
    if (rst_n) begin
      for (int i = 0; i < DESTS; i++) begin
        if (arrival[i].size() > 0 && !free_block[i] && cycle - arrival[i][0] >= free_delay[i]) begin
          void'(arrival[i].pop_front());
          credit_return[i] <= 1'b1;
        end
      end

      if (delivery_valid != 32'd0) begin
        if ((delivery_valid & (delivery_valid - 32'd1)) != 32'd0)
          fail("delivery_valid is not one-hot");
        d = 5'(onehot_index(delivery_valid));
        s = delivery_source;
        delivery_total++;
        delivered[d]++;
        if (expect_dest[s].size() == 0) begin
          fail($sformatf("unexpected word from source %0d to %0d", s, d));
        end else begin
          want_dest = expect_dest[s].pop_front();
          want_word = expect_word[s].pop_front();
          if (want_dest != d || want_word != delivery_word)
            fail($sformatf("source %0d: word %h to %0d, expected %h to %0d",
                           s, delivery_word, d, want_word, want_dest));
        end
        last_latency = cycle - load_cycle[s];
        arrival[d].push_back(cycle + 1);
        if (arrival[d].size() > capacity(d))
          fail($sformatf("destination %0d holds %0d words", d, arrival[d].size()));
        if (arrival[d].size() > most_held[d])
          most_held[d] = arrival[d].size();
      end
    end
  end

  function automatic int onehot_index(logic [31:0] bits);
    for (int i = 0; i < 32; i++)
      if (bits[i])
        return i;
    return -1;
  endfunction

  // REGISTER BUS
  always @(posedge clk) begin : bus_rules
    if (rst_n && !bus_ready && bus_read_data != 32'd0)
      fail("read data outside bus_ready");
    if (rst_n && bus_error)
      fail("bus_error asserted");
  end

  task automatic bus_access(input bit write, input logic [15:0] address,
                            input logic [31:0] data, output logic [31:0] value);
    int wait_cycles;
    @(negedge clk);
    bus_select = 1'b1;
    bus_write = write;
    bus_address = address;
    bus_write_data = data;
    bus_write_strobe = 4'hf;
    @(negedge clk);
    bus_select = 1'b0;
    bus_write = 1'b0;
    wait_cycles = 0;
    while (!bus_ready && wait_cycles < 8) begin
      @(negedge clk);
      wait_cycles++;
    end
    if (!bus_ready)
      fail($sformatf("no bus_ready for %h", address));
    value = bus_read_data;
    @(negedge clk);
    if (bus_ready)
      fail("bus_ready longer than one cycle");
  endtask

  task automatic bus_read(input logic [15:0] address, output logic [31:0] value);
    bus_access(1'b0, address, 32'd0, value);
  endtask

  function automatic int credit_of(logic [31:0] field, int d);
    return int'(field[4*(d%8) +: 4]);
  endfunction

  task automatic read_credit(int d, output int value);
    logic [31:0] field;
    bus_read(16'h0e10 + 16'(4 * (d / 8)), field);
    value = credit_of(field, d);
  endtask

  function automatic string grants_to(int d);
    string text = "";
    foreach (grant_log_source[i])
      if (grant_log_dest[i] == d)
        text = {text, $sformatf(" %0d", grant_log_source[i])};
    return text;
  endfunction

  // TEST FRAME
  task automatic start(string name);
    test_name = name;
    errors = 0;
    total_words = 0;
    delivery_total = 0;
    rst_n = 1'b0;
    source_valid = 32'd0;
    source_dest = '0;
    source_word = '0;
    bus_select = 1'b0;
    bus_write = 1'b0;
    bus_address = 16'd0;
    bus_write_data = 32'd0;
    bus_write_strobe = 4'd0;
    last_latency = 0;
    grant_log_source.delete();
    grant_log_dest.delete();
    for (int s = 0; s < SOURCES; s++) begin
      pending_dest[s].delete();
      pending_word[s].delete();
      expect_dest[s].delete();
      expect_word[s].delete();
      hold_load[s] = 1'b0;
      grant_count[s] = 0;
      grant_cycle[s] = -1;
      load_cycle[s] = 0;
      overtaken[s] = 0;
      most_overtaken[s] = 0;
      second_pass[s] = 0;
      for (int t = 0; t < SOURCES; t++)
        passed[s][t] = 1'b0;
    end
    for (int d = 0; d < DESTS; d++) begin
      free_delay[d] = 1;
      free_block[d] = 1'b0;
      arrival[d].delete();
      delivered[d] = 0;
      most_held[d] = 0;
    end
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
  endtask

  // Waits until every word is delivered and freed, then checks that every
  // credit is back and the delivered count matches.
  task automatic drain(int limit);
    int   waited;
    bit   busy;
    int   credit;
    logic [31:0] value;
    for (int d = 0; d < DESTS; d++)
      free_block[d] = 1'b0;
    waited = 0;
    busy = 1'b1;
    while (busy && waited < limit) begin
      @(negedge clk);
      waited++;
      busy = (source_valid != 32'd0) || (delivery_total != total_words);
      for (int d = 0; d < DESTS; d++)
        busy = busy || arrival[d].size() > 0;
    end
    repeat (4) @(negedge clk);
    if (busy)
      fail($sformatf("not drained after %0d cycles: %0d of %0d words delivered",
                     limit, delivery_total, total_words));
    for (int d = 0; d < DESTS; d++) begin
      read_credit(d, credit);
      if (credit != capacity(d))
        fail($sformatf("destination %0d has %0d credits after draining", d, credit));
    end
    bus_read(16'h0e04, value);
    if (value != 32'(delivery_total))
      fail($sformatf("delivered count %0d, bench counted %0d", value, delivery_total));
  endtask

  int passes = 0;
  int failures = 0;

  task automatic finish_test(string note = "");
    if (errors == 0) begin
      passes++;
      $display("TEST %s PASS %s", test_name, note);
    end else begin
      failures++;
      $display("TEST %s FAIL %s", test_name, note);
    end
  endtask

  // TESTS
  // One word from capture channel 3 to compare channel 5 must reach the
  // destination input register three edges after the source loads it.
  task automatic test_latency();
    start("latency");
    send(3, 5, make_word(3, 1));
    drain(50);
    if (last_latency != 3)
      fail($sformatf("latency %0d edges after loading, expected 3", last_latency));
    finish_test($sformatf("(%0d edges from load to destination)", last_latency));
  endtask

  // A lone thread word to a compare channel with two credits is granted
  // once. Its request is still visible in the cycle after the grant.
  task automatic test_double_grant();
    int credit;
    start("double_grant");
    free_block[2] = 1'b1;
    send(16, 2, make_word(16, 1));
    repeat (8) @(negedge clk);
    if (grant_count[16] != 1)
      fail($sformatf("source 16 granted %0d times for one word", grant_count[16]));
    if (delivered[2] != 1)
      fail($sformatf("compare channel 2 received %0d words", delivered[2]));
    read_credit(2, credit);
    if (credit != DEPTH - 1)
      fail($sformatf("compare channel 2 has %0d credits, expected %0d", credit, DEPTH - 1));
    drain(50);
    finish_test();
  endtask

  // A source that reloads at once is granted every other cycle at most.
  task automatic test_back_to_back();
    int previous;
    start("back_to_back");
    for (int i = 0; i < 6; i++)
      send(24, 4, make_word(24, i));
    previous = -10;
    repeat (40) begin
      @(negedge clk);
      if (source_grant[24]) begin
        if (cycle - previous < 2)
          fail("source 24 granted in consecutive cycles");
        previous = cycle;
      end
    end
    drain(100);
    finish_test();
  endtask

  // Capture channel 0 and thread source 17 wait for mailbox 20, which is
  // full. Source 16 sends to compare channel 0 all the time, which would
  // start a plain round-robin search at 17 after each of its grants.
  task automatic test_fairness();
    int words;
    start("fairness");
    words = 12;
    free_block[20] = 1'b1;
    for (int i = 0; i < 200; i++)
      send(16, 0, make_word(16, i));
    send(24, 20, make_word(24, 0));
    repeat (6) @(negedge clk);
    for (int i = 0; i < words; i++) begin
      send(0, 20, make_word(0, i));
      send(17, 20, make_word(17, i));
    end
    repeat (10) @(negedge clk);
    free_delay[20] = 6;
    free_block[20] = 1'b0;
    repeat (words * 2 * 16) @(negedge clk);
    if (most_overtaken[0] > 1 || most_overtaken[17] > 1)
      fail($sformatf("overtaken %0d and %0d times, at most once expected",
                     most_overtaken[0], most_overtaken[17]));
    cancel_pending(16);
    drain(2000);
    if (grant_count[0] != words || grant_count[17] != words)
      fail($sformatf("sources 0 and 17 granted %0d and %0d times of %0d", grant_count[0], grant_count[17], words));
    finish_test($sformatf("(sources 0 and 17 granted %0d and %0d times)", grant_count[0], grant_count[17]));
  endtask

  // A credit returned in the cycle in which the arbiter spends one must
  // be counted as well.
  task automatic test_same_cycle_credit();
    start("same_cycle_credit");
    for (int d = 0; d < 4; d++)
      free_delay[d] = 1 + d;
    for (int i = 0; i < 30; i++) begin
      send(1, i % 4, make_word(1, i));
      send(2, (i + 1) % 4, make_word(2, i));
      send(18, (i + 2) % 4, make_word(18, i));
    end
    drain(1000);
    for (int d = 0; d < 4; d++)
      if (most_held[d] > DEPTH)
        fail($sformatf("compare channel %0d held %0d", d, most_held[d]));
    finish_test();
  endtask

  // Two sources load for a mailbox with one credit at the same edge. One is
  // granted and the other only after the mailbox frees its entry.
  task automatic test_last_credit();
    start("last_credit");
    free_block[21] = 1'b1;
    send(0, 21, make_word(0, 1));
    send(24, 21, make_word(24, 1));
    repeat (10) @(negedge clk);
    if (grant_count[0] + grant_count[24] != 1)
      fail($sformatf("%0d grants for a mailbox with one credit", grant_count[0] + grant_count[24]));
    if (delivered[21] != 1)
      fail($sformatf("mailbox 21 received %0d words", delivered[21]));
    drain(100);
    finish_test();
  endtask

  // Threads 25 and 27 of the second sequencer wait for a full mailbox and
  // form a round. Thread 26 arrives later. Design review finding R2 asks that a
  // source granted while 26 waits is not granted again before 26.
  task automatic test_strict_order();
    start("strict_order");
    free_block[22] = 1'b1;
    send(24, 22, make_word(24, 0));
    repeat (6) @(negedge clk);
    hold_load[25] = 1'b1;
    hold_load[27] = 1'b1;
    send(25, 22, make_word(25, 0));
    send(25, 22, make_word(25, 1));
    send(27, 22, make_word(27, 0));
    @(negedge clk);
    hold_load[25] = 1'b0;
    hold_load[27] = 1'b0;
    repeat (4) @(negedge clk);
    send(26, 22, make_word(26, 0));
    repeat (4) @(negedge clk);
    free_delay[22] = 4;
    free_block[22] = 1'b0;
    repeat (60) @(negedge clk);
    if (second_pass[26] > 0)
      fail("thread 25 was granted twice for mailbox 22 while thread 26 waited");
    if (most_overtaken[26] > BOUND)
      fail($sformatf("thread 26 overtaken %0d times", most_overtaken[26]));
    drain(200);
    finish_test($sformatf("(grants to mailbox 22:%s)", grants_to(22)));
  endtask

  // Status registers, unused words, writes and the bus handshake.
  task automatic test_status();
    logic [31:0] value;
    int credit;
    start("status");
    free_block[7] = 1'b1;
    free_block[30] = 1'b1;
    send(9, 7, make_word(9, 1));
    send(25, 30, make_word(25, 1));
    send(26, 30, make_word(26, 1));
    repeat (10) @(negedge clk);
    bus_read(16'h0e00, value);
    if (value != 32'h0400_0000)
      fail($sformatf("SOURCE_VALID %h, expected 04000000", value));
    bus_read(16'h0e04, value);
    if (value != 32'd2)
      fail($sformatf("DELIVERED %0d, expected 2", value));
    bus_read(16'h0e08, value);
    if (value != 32'h4000_0000)
      fail($sformatf("ROUND_ACTIVE %h, expected 40000000", value));
    bus_read(16'h0e0c, value);
    if (value != 32'h0400_0000)
      fail($sformatf("ROUND_MEMBER %h, expected 04000000", value));
    read_credit(7, credit);
    if (credit != DEPTH - 1)
      fail($sformatf("compare 7 credit %0d", credit));
    read_credit(30, credit);
    if (credit != 0)
      fail($sformatf("mailbox 30 credit %0d", credit));
    bus_access(1'b1, 16'h0e10, 32'hffff_ffff, value);
    read_credit(0, credit);
    if (credit != DEPTH)
      fail("a write changed CREDIT_0");
    bus_read(16'h0e20, value);
    if (value != 32'd0)
      fail($sformatf("unused word reads %h", value));
    bus_read(16'h0ffc, value);
    if (value != 32'd0)
      fail($sformatf("last word of the range reads %h", value));
    drain(100);
    finish_test();
  endtask

  // A reset in the middle of traffic returns every credit.
  task automatic test_reset();
    int credit;
    start("reset");
    for (int d = 0; d < 8; d++)
      free_block[d] = 1'b1;
    for (int s = 0; s < 8; s++)
      for (int i = 0; i < 3; i++)
        send(s, s, make_word(s, i));
    repeat (20) @(negedge clk);
    rst_n = 1'b0;
    source_valid = 32'd0;
    for (int s = 0; s < SOURCES; s++) begin
      pending_dest[s].delete();
      pending_word[s].delete();
      expect_dest[s].delete();
      expect_word[s].delete();
    end
    for (int d = 0; d < DESTS; d++)
      arrival[d].delete();
    total_words = 0;
    delivery_total = 0;
    @(negedge clk);
    if (source_grant != 32'd0 || delivery_valid != 32'd0)
      fail("grant or delivery during reset");
    rst_n = 1'b1;
    @(negedge clk);
    for (int d = 0; d < 8; d++) begin
      read_credit(d, credit);
      if (credit != capacity(d))
        fail($sformatf("destination %0d has %0d credits after reset", d, credit));
    end
    drain(50);
    finish_test();
  endtask

  // Every source sends to random destinations, which free their entries
  // after random delays.
  task automatic test_random(int words_each);
    int most;
    start($sformatf("random_seed%0d", seed));
    for (int d = 0; d < DESTS; d++)
      free_delay[d] = 1 + $urandom_range(0, 12);
    for (int s = 0; s < SOURCES; s++)
      for (int i = 0; i < words_each; i++)
        send(s, $urandom_range(0, DESTS - 1), make_word(s, i));
    drain(words_each * SOURCES * 20);
    most = 0;
    for (int s = 0; s < SOURCES; s++)
      if (most_overtaken[s] > most)
        most = most_overtaken[s];
    if (most > BOUND)
      fail($sformatf("a source was overtaken %0d times", most));
    finish_test($sformatf("(%0d words, most overtaken %0d)", total_words, most));
  endtask

  int seed = 1;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    test_latency();
    test_double_grant();
    test_back_to_back();
    test_fairness();
    test_same_cycle_credit();
    test_last_credit();
    test_strict_order();
    test_status();
    test_reset();
    test_random(40);
    $display("DONE %0d passed, %0d failed", passes, failures);
    $finish;
  end

endmodule
