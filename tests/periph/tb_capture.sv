`timescale 1ns/1ps

module tb_capture;

    logic        clk = 1'b0;
    logic        rst_n = 1'b1;
    logic        bus_select = 1'b0;
    logic        bus_write = 1'b0;
    logic [15:0] bus_address = 16'h0;
    logic [31:0] bus_write_data = 32'h0;
    logic [3:0]  bus_write_strobe = 4'h0;
    logic        bus_ready;
    logic [31:0] bus_read_data;
    logic        bus_error;

    logic [23:0] time_value = 24'h000100;
    logic [23:0] angle_value = 24'hFFFF00;
    logic [15:0] cap_in = 16'h0;
    logic [15:0] event_valid;
    logic [16*5-1:0]  event_dest;
    logic [16*53-1:0] event_word;
    logic [15:0] event_grant = 16'h0;
    logic        crank_level;
    logic        crank_edge;
    logic        irq;

    always #5 clk = ~clk;

    initial #1 rst_n = 1'b0;

    etu_capture u_capture (
        .clk              (clk),
        .rst_n            (rst_n),
        .rst_sync_n       (rst_n),
        .scan_enable      (1'b0),
        .bus_select       (bus_select),
        .bus_write        (bus_write),
        .bus_address      (bus_address),
        .bus_write_data   (bus_write_data),
        .bus_write_strobe (bus_write_strobe),
        .bus_ready        (bus_ready),
        .bus_read_data    (bus_read_data),
        .bus_error        (bus_error),
        .time_value       (time_value),
        .angle_value      (angle_value),
        .cap_in           (cap_in),
        .event_valid      (event_valid),
        .event_dest       (event_dest),
        .event_word       (event_word),
        .event_grant      (event_grant),
        .crank_level      (crank_level),
        .crank_edge       (crank_edge),
        .irq              (irq)
    );

    `include "tb_common.svh"

    function automatic logic [15:0] channel_base(input int channel);
        return 16'h0400 + 16'(channel * 64);
    endfunction

    localparam logic [15:0] CAP_CTRL   = 16'h00;
    localparam logic [15:0] CAP_FILTER = 16'h04;
    localparam logic [15:0] CAP_STATUS = 16'h08;
    localparam logic [15:0] CAP_TIME   = 16'h0C;
    localparam logic [15:0] CAP_ANGLE  = 16'h10;
    localparam logic [15:0] CAP_COUNT  = 16'h14;

    // TIME AND ANGLE AS EVERY CONSUMER SEES THEM
    logic [23:0] consumer_time;
    logic [23:0] consumer_angle;

    always @(posedge clk) begin
        time_value     <= time_value + 24'd1;
        angle_value    <= angle_value + 24'd7;
        consumer_time  <= time_value;
        consumer_angle <= angle_value;
    end

    // ROUTER STAND-IN
    // With automatic grants on, one waiting word a cycle is granted one edge after it is seen,
    // and a granted source is not granted again in the next cycle, like the arbiter.
    logic [15:0] auto_grant = 16'h0;
    logic [15:0] manual_grant = 16'h0;
    logic [57:0] received [0:15][$];

    always @(posedge clk) begin
        for (int channel = 0; channel < 16; channel++) begin
            if (event_grant[channel]) begin
                check(event_valid[channel], $sformatf("granted channel %0d holds a word", channel));
                received[channel].push_back({event_dest[channel*5 +: 5], event_word[channel*53 +: 53]});
            end
        end
        event_grant <= manual_grant | lowest(auto_grant & event_valid & ~event_grant);
    end

    function automatic logic [15:0] lowest(input logic [15:0] requests);
        return requests & (~requests + 16'd1);
    endfunction

    // CRANK EDGE PULSE COUNT
    int crank_edges = 0;

    always @(posedge clk) begin
        if (crank_edge) begin
            crank_edges++;
        end
    end

    // Drive a level on a pin so that its port register takes it at the next edge (edge 1),
    // then check that the filtered level changes at edge N + 1 and not before.
    task automatic pin_step(input int channel, input logic value, input int length,
                            output logic [23:0] stamp_time, output logic [23:0] stamp_angle);
        int edges;
        int effective;
        effective = (length == 0) ? 1 : length;
        @(negedge clk);
        cap_in[channel] = value;
        for (edges = 1; edges <= effective; edges++) begin
            @(negedge clk);
            if (channel == 0) begin
                check(crank_level != value, $sformatf("level unchanged after edge %0d of %0d", edges, effective + 1));
            end
        end
        stamp_time  = consumer_time;
        stamp_angle = consumer_angle;
        @(negedge clk);
        if (channel == 0) begin
            check(crank_level == value, $sformatf("level changes at edge %0d", effective + 1));
            check(crank_edge, "crank edge pulse after the change");
        end
    endtask

    // Store a word whose request the unit registers at edge 1, while a pin changes so that its
    // port register takes the new level at edge `sampled` (0 or later). The channel acts on the
    // write at edge 2, so an edge sampled at edge 2 is judged with the new value.
    task automatic store_with_pin(input logic [15:0] address, input logic [31:0] data,
                                  input int channel, input logic value, input int sampled);
        fork
            begin
                @(negedge clk);
                bus_store(address, data);
            end
            begin
                repeat (sampled + 1) @(negedge clk);
                cap_in[channel] = value;
            end
        join
    endtask

    task automatic expect_stamps(input int channel, input logic [23:0] stamp_time,
                                 input logic [23:0] stamp_angle, input string what);
        bus_expect(channel_base(channel) + CAP_TIME, {8'h0, stamp_time}, {what, ": CAP_TIME"});
        bus_expect(channel_base(channel) + CAP_ANGLE, {8'h0, stamp_angle}, {what, ": CAP_ANGLE"});
    endtask

    initial begin
        logic [31:0] data;
        logic [23:0] stamp_time;
        logic [23:0] stamp_angle;
        logic [23:0] first_time;
        logic [23:0] first_angle;
        logic [57:0] word;
        int          count;

        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        repeat (2) @(negedge clk);

        // RESET VALUES
        bus_expect(channel_base(0) + CAP_CTRL, 32'h0, "CAP_CTRL reset");
        bus_expect(channel_base(0) + CAP_FILTER, 32'h1, "CAP_FILTER reset");
        bus_expect(channel_base(15) + CAP_FILTER, 32'h1, "CAP_FILTER reset, channel 15");
        bus_expect(channel_base(7) + CAP_STATUS, 32'h0, "CAP_STATUS reset");
        check_equal(bus_latency, 2, "capture channels answer at the second edge");
        bus_expect(channel_base(3) + 16'h18, 32'h0, "unused word reads zero");
        bus_expect(channel_base(3) + 16'h3C, 32'h0, "last word of a channel reads zero");

        // FILTER LENGTH 1, CHANNEL 0: level at edge 2, stamps of that cycle
        pin_step(0, 1'b1, 1, stamp_time, stamp_angle);
        @(negedge clk);
        check(!crank_edge, "crank edge pulse lasts one cycle");
        check_equal(crank_edges, 1, "one crank edge pulse");
        expect_stamps(0, stamp_time, stamp_angle, "channel 0 rising");
        bus_expect(channel_base(0) + CAP_STATUS, 32'h9, "level 1 and edge flag");
        bus_expect(channel_base(0) + CAP_COUNT, 32'h1, "one accepted edge");
        check(event_valid == 16'h0, "disabled channel sends nothing");

        // FILTER LENGTH 0 ACTS AS 1
        bus_store(channel_base(0) + CAP_FILTER, 32'h0);
        pin_step(0, 1'b0, 0, stamp_time, stamp_angle);
        expect_stamps(0, stamp_time, stamp_angle, "channel 0 falling, length 0");
        bus_expect(channel_base(0) + CAP_COUNT, 32'h2, "two accepted edges");

        // FILTER LENGTH 3: glitches of one and two cycles are ignored
        bus_store(channel_base(0) + CAP_FILTER, 32'h3);
        bus_load(channel_base(0) + CAP_TIME, data);
        first_time = data[23:0];
        crank_edges = 0;
        @(negedge clk);
        cap_in[0] = 1'b1;
        @(negedge clk);
        cap_in[0] = 1'b0;
        repeat (5) @(negedge clk);
        cap_in[0] = 1'b1;
        repeat (2) @(negedge clk);
        cap_in[0] = 1'b0;
        repeat (6) @(negedge clk);
        check_equal(crank_edges, 0, "glitches shorter than the filter are ignored");
        check(crank_level == 1'b0, "level unchanged by glitches");
        bus_expect(channel_base(0) + CAP_TIME, {8'h0, first_time}, "no stamp from a glitch");
        pin_step(0, 1'b1, 3, stamp_time, stamp_angle);
        expect_stamps(0, stamp_time, stamp_angle, "channel 0 after three cycles");

        // LONG FILTER
        bus_store(channel_base(0) + CAP_FILTER, 32'd100);
        pin_step(0, 1'b0, 100, stamp_time, stamp_angle);
        expect_stamps(0, stamp_time, stamp_angle, "channel 0, length 100");
        bus_store(channel_base(0) + CAP_FILTER, 32'h1);

        // EVENT TO A MAILBOX
        // Channel 5 sends rising edges to mailbox 21; the word leaves at edge N + 1.
        auto_grant[5] = 1'b1;
        bus_store(channel_base(5) + CAP_CTRL, 32'h001F_1503);
        @(negedge clk);
        cap_in[5] = 1'b1;
        @(negedge clk);
        check(!event_valid[5], "no event before edge 2");
        stamp_time  = consumer_time;
        stamp_angle = consumer_angle;
        @(negedge clk);
        check(event_valid[5], "event in the output register at edge 2");
        repeat (4) @(negedge clk);
        check_equal(received[5].size(), 1, "one word routed from channel 5");
        word = received[5].pop_front();
        check_equal(word, {5'd21, stamp_time, stamp_angle, 5'b00001}, "mailbox word: stamps, no overrun, level 1");
        check(!event_valid[5], "output register released after the grant");

        // falling edges do not match rising selection but still update the stamps
        pin_step(5, 1'b0, 1, stamp_time, stamp_angle);
        repeat (4) @(negedge clk);
        check_equal(received[5].size(), 0, "falling edge not sent with rising selection");
        expect_stamps(5, stamp_time, stamp_angle, "falling edge stamped");
        bus_expect(channel_base(5) + CAP_COUNT, 32'h2, "channel 5 counted both edges");

        // EVENT TO A COMPARE CHANNEL: control is the compare control field
        bus_store(channel_base(5) + CAP_CTRL, 32'h0015_0305);
        pin_step(5, 1'b1, 1, stamp_time, stamp_angle);
        repeat (2) @(negedge clk);
        check_equal(received[5].size(), 0, "rising edge not sent with falling selection");
        pin_step(5, 1'b0, 1, stamp_time, stamp_angle);
        repeat (4) @(negedge clk);
        check_equal(received[5].size(), 1, "falling edge sent");
        word = received[5].pop_front();
        check_equal(word, {5'd3, stamp_time, stamp_angle, 5'h15}, "compare word carries compare control");

        // EDGES NONE AND BOTH
        bus_store(channel_base(5) + CAP_CTRL, 32'h0000_1601);
        pin_step(5, 1'b1, 1, stamp_time, stamp_angle);
        pin_step(5, 1'b0, 1, stamp_time, stamp_angle);
        repeat (4) @(negedge clk);
        check_equal(received[5].size(), 0, "edge selection none sends nothing");
        bus_store(channel_base(5) + CAP_CTRL, 32'h0000_1607);
        pin_step(5, 1'b1, 1, stamp_time, stamp_angle);
        repeat (4) @(negedge clk);
        pin_step(5, 1'b0, 1, stamp_time, stamp_angle);
        repeat (4) @(negedge clk);
        check_equal(received[5].size(), 2, "edge selection both sends both");
        word = received[5].pop_front();
        check_equal(word[0], 1'b1, "first word level 1");
        word = received[5].pop_front();
        check_equal(word[4:0], 5'b00000, "second word level 0");
        check_equal(word[57:53], 5'd22, "destination 22");

        // OVERRUN
        // With no grant the first word waits, the second edge is dropped and the waiting
        // word is kept. The next event after the grant carries overrun.
        auto_grant[9] = 1'b0;
        bus_store(channel_base(9) + CAP_CTRL, 32'h0000_1E0F);
        pin_step(9, 1'b1, 1, first_time, first_angle);
        pin_step(9, 1'b0, 1, stamp_time, stamp_angle);
        @(negedge clk);
        check(event_valid[9], "first word still waiting");
        check_equal(event_word[9*53 +: 53], {first_time, first_angle, 5'b00001}, "waiting word kept");
        bus_expect(channel_base(9) + CAP_STATUS, 32'hE, "overrun, event waiting, edge flag");
        expect_stamps(9, stamp_time, stamp_angle, "dropped edge still stamped");
        check(irq, "overrun interrupt");
        auto_grant[9] = 1'b1;
        repeat (4) @(negedge clk);
        check_equal(received[9].size(), 1, "waiting word routed");
        word = received[9].pop_front();
        check_equal(word, {5'd30, first_time, first_angle, 5'b00001}, "first word unchanged");
        pin_step(9, 1'b1, 1, stamp_time, stamp_angle);
        repeat (4) @(negedge clk);
        word = received[9].pop_front();
        check_equal(word, {5'd30, stamp_time, stamp_angle, 5'b00011}, "next event carries overrun");
        pin_step(9, 1'b0, 1, stamp_time, stamp_angle);
        repeat (4) @(negedge clk);
        word = received[9].pop_front();
        check_equal(word, {5'd30, stamp_time, stamp_angle, 5'b00000}, "overrun carried once");
        bus_expect(channel_base(9) + CAP_STATUS, 32'hA, "host overrun stays until cleared");
        bus_store(channel_base(9) + CAP_STATUS, 32'h2);
        bus_expect(channel_base(9) + CAP_STATUS, 32'h8, "overrun cleared by W1C");
        bus_store(channel_base(9) + CAP_STATUS, 32'h8);
        bus_expect(channel_base(9) + CAP_STATUS, 32'h0, "edge flag cleared by W1C");
        repeat (2) @(negedge clk);
        check(!irq, "interrupt clears with the flags");

        // RELOAD IN THE GRANT CYCLE
        // An edge accepted at the edge that releases the word is loaded, not dropped.
        auto_grant[9] = 1'b0;
        pin_step(9, 1'b1, 1, first_time, first_angle);
        repeat (3) @(negedge clk);
        cap_in[9] = 1'b0;
        manual_grant[9] = 1'b1;
        @(negedge clk);
        manual_grant[9] = 1'b0;
        stamp_time  = consumer_time;
        stamp_angle = consumer_angle;
        @(negedge clk);
        check(event_valid[9], "new word loaded in the grant cycle");
        check_equal(event_word[9*53 +: 53], {stamp_time, stamp_angle, 5'b00000}, "reloaded word is the new edge");
        check_equal(received[9].size(), 1, "released word taken once");
        word = received[9].pop_front();
        check_equal(word, {5'd30, first_time, first_angle, 5'b00001}, "released word is the old edge");
        bus_expect(channel_base(9) + CAP_STATUS, 32'hC, "no overrun on a reload");
        auto_grant[9] = 1'b1;
        repeat (4) @(negedge clk);
        check_equal(received[9].size(), 1, "reloaded word routed");
        received[9].delete();

        // EDGE INTERRUPT ENABLE
        bus_store(channel_base(12) + CAP_CTRL, 32'h0000_0010);
        repeat (2) @(negedge clk);
        check(!irq, "no interrupt before an edge");
        pin_step(12, 1'b1, 1, stamp_time, stamp_angle);
        repeat (2) @(negedge clk);
        check(irq, "edge interrupt");
        bus_store(channel_base(12) + CAP_STATUS, 32'h8);
        repeat (2) @(negedge clk);
        check(!irq, "edge interrupt cleared");

        // ALL CHANNELS IN ONE CYCLE
        // Every channel sends a word on the same edge, and the stand-in takes them one a cycle.
        for (int channel = 0; channel < 16; channel++) begin
            bus_store(channel_base(channel) + CAP_FILTER, 32'h2);
            bus_store(channel_base(channel) + CAP_CTRL, 32'h0000_0007 | (channel << 8));
            received[channel].delete();
        end
        auto_grant = 16'h0;
        @(negedge clk);
        cap_in = ~cap_in;
        repeat (2) @(negedge clk);
        stamp_time  = consumer_time;
        stamp_angle = consumer_angle;
        @(negedge clk);
        check(event_valid == 16'hFFFF, "sixteen words waiting at edge 3");
        auto_grant = 16'hFFFF;
        repeat (24) @(negedge clk);
        for (int channel = 0; channel < 16; channel++) begin
            check_equal(received[channel].size(), 1, $sformatf("channel %0d word taken once", channel));
            word = received[channel].pop_front();
            check_equal(word[57:53], channel, "destination");
            check_equal(word[52:5], {stamp_time, stamp_angle}, "same stamps on every channel");
        end

        // STAMPS HOLD OVER IDLE CYCLES AND A REJECTED GLITCH
        auto_grant = 16'h0;
        bus_store(channel_base(6) + CAP_CTRL, 32'h0);
        bus_store(channel_base(6) + CAP_FILTER, 32'h3);
        pin_step(6, ~cap_in[6], 3, stamp_time, stamp_angle);
        bus_load(channel_base(6) + CAP_COUNT, data);
        count = data;
        repeat (20) @(negedge clk);
        expect_stamps(6, stamp_time, stamp_angle, "stamps hold over idle cycles");
        bus_expect(channel_base(6) + CAP_COUNT, count, "CAP_COUNT holds over idle cycles");
        cap_in[6] = ~cap_in[6];
        repeat (2) @(negedge clk);
        cap_in[6] = ~cap_in[6];
        repeat (6) @(negedge clk);
        expect_stamps(6, stamp_time, stamp_angle, "stamps hold over a rejected glitch");
        bus_expect(channel_base(6) + CAP_COUNT, count, "CAP_COUNT holds over a rejected glitch");

        // EVENT WORD AND DESTINATION LOAD ON A SEND ONLY
        // The waiting word keeps its destination over a host change of the destination and over
        // a dropped edge. A send at the edge of its grant loads the new word and destination.
        bus_store(channel_base(10) + CAP_CTRL, 32'h0);
        bus_store(channel_base(10) + CAP_FILTER, 32'h1);
        cap_in[10] = 1'b0;
        repeat (4) @(negedge clk);
        check(!event_valid[10], "channel 10 idle");
        received[10].delete();
        bus_store(channel_base(10) + CAP_CTRL, 32'h0000_1A07);
        pin_step(10, 1'b1, 1, first_time, first_angle);
        @(negedge clk);
        check(event_valid[10], "first word waiting");
        check_equal(event_dest[10*5 +: 5], 5'd26, "waiting destination");
        check_equal(event_word[10*53 +: 53], {first_time, first_angle, 5'b00001}, "waiting word");
        bus_store(channel_base(10) + CAP_CTRL, 32'h0014_0407);
        pin_step(10, 1'b0, 1, stamp_time, stamp_angle);
        repeat (5) @(negedge clk);
        check_equal(event_dest[10*5 +: 5], 5'd26, "destination kept over a host write and a dropped edge");
        check_equal(event_word[10*53 +: 53], {first_time, first_angle, 5'b00001}, "word kept over a dropped edge");
        cap_in[10] = 1'b1;
        manual_grant[10] = 1'b1;
        @(negedge clk);
        manual_grant[10] = 1'b0;
        stamp_time  = consumer_time;
        stamp_angle = consumer_angle;
        @(negedge clk);
        check(event_valid[10], "new word loaded at the edge of the grant");
        check_equal(event_dest[10*5 +: 5], 5'd4, "new destination loaded with the word");
        check_equal(event_word[10*53 +: 53], {stamp_time, stamp_angle, 5'h14}, "new word carries the new edge");
        check_equal(received[10].size(), 1, "old word granted once");
        word = received[10].pop_front();
        check_equal(word, {5'd26, first_time, first_angle, 5'b00001}, "granted word is the old one");
        bus_store(channel_base(10) + CAP_CTRL, 32'h0000_1B07);
        repeat (5) @(negedge clk);
        check_equal(event_dest[10*5 +: 5], 5'd4, "destination kept over a second host write");
        auto_grant[10] = 1'b1;
        repeat (4) @(negedge clk);
        check_equal(received[10].size(), 1, "new word routed");
        word = received[10].pop_front();
        check_equal(word, {5'd4, stamp_time, stamp_angle, 5'h14}, "routed word and destination");
        auto_grant[10] = 1'b0;

        // CONTROL AND FILTER LOAD ON THEIR OWN WRITES ONLY
        bus_store(channel_base(11) + CAP_CTRL, 32'h001A_1D0D);
        bus_store(channel_base(11) + CAP_FILTER, 32'h0000_0005);
        bus_store(channel_base(11) + CAP_STATUS, 32'hFFFF_FFFF);
        bus_store(channel_base(11) + 16'h18, 32'hFFFF_FFFF);
        bus_store(channel_base(11) + 16'h3C, 32'hFFFF_FFFF);
        bus_store(channel_base(12) + CAP_CTRL, 32'h001F_1F1F);
        bus_store(channel_base(12) + CAP_FILTER, 32'h0000_FFFF);
        bus_expect(channel_base(11) + CAP_CTRL, 32'h001A_1D0D, "CAP_CTRL holds over other writes");
        bus_expect(channel_base(11) + CAP_FILTER, 32'h0000_0005, "CAP_FILTER holds over other writes");
        bus_store(channel_base(11) + CAP_FILTER, 32'h0000_0009);
        bus_expect(channel_base(11) + CAP_CTRL, 32'h001A_1D0D, "CAP_CTRL holds over a filter write");
        bus_store(channel_base(11) + CAP_CTRL, 32'h0013_1B0B);
        bus_expect(channel_base(11) + CAP_FILTER, 32'h0000_0009, "CAP_FILTER holds over a control write");
        bus_expect(channel_base(11) + CAP_CTRL, 32'h0013_1B0B, "CAP_CTRL takes its write");
        bus_store(channel_base(12) + CAP_CTRL, 32'h0);
        bus_store(channel_base(12) + CAP_FILTER, 32'h1);

        // WRITE AND EDGE IN ONE CYCLE
        // CAP_CTRL applies to edges sampled at edge 2 and later. A W1C clear acts at edge 2, and
        // a set in the same cycle (an edge sampled at edge 1) wins.
        bus_store(channel_base(13) + CAP_FILTER, 32'h1);
        auto_grant[13] = 1'b1;
        for (int sampled = 1; sampled <= 2; sampled++) begin
            for (int enabling = 0; enabling <= 1; enabling++) begin
                int expected;
                cap_in[13] = 1'b0;
                bus_store(channel_base(13) + CAP_CTRL, enabling ? 32'h0 : 32'h0000_1D03);
                repeat (4) @(negedge clk);
                received[13].delete();
                store_with_pin(channel_base(13) + CAP_CTRL, enabling ? 32'h0000_1D03 : 32'h0, 13, 1'b1, sampled);
                repeat (6) @(negedge clk);
                expected = (sampled >= 2) ? enabling : !enabling;
                check_equal(received[13].size(), expected,
                            $sformatf("CAP_CTRL %s, edge sampled at edge %0d: words sent", enabling ? "enable" : "disable", sampled));
            end
        end
        cap_in[13] = 1'b0;
        bus_store(channel_base(13) + CAP_CTRL, 32'h0);
        repeat (4) @(negedge clk);
        received[13].delete();
        for (int sampled = 0; sampled <= 1; sampled++) begin
            pin_step(13, ~cap_in[13], 1, stamp_time, stamp_angle);
            bus_expect(channel_base(13) + CAP_STATUS, {28'h0, 1'b1, 2'b00, cap_in[13]}, "edge flag set before its clear");
            store_with_pin(channel_base(13) + CAP_STATUS, 32'h8, 13, ~cap_in[13], sampled);
            repeat (2) @(negedge clk);
            bus_load(channel_base(13) + CAP_STATUS, data);
            check_equal(data[3], sampled == 1, $sformatf("CAP_STATUS[3] after its clear, edge sampled at edge %0d", sampled));
        end
        auto_grant[13] = 1'b0;
        bus_store(channel_base(13) + CAP_CTRL, 32'h0000_1D07);
        for (int sampled = 0; sampled <= 1; sampled++) begin
            pin_step(13, ~cap_in[13], 1, stamp_time, stamp_angle);
            pin_step(13, ~cap_in[13], 1, stamp_time, stamp_angle);
            bus_load(channel_base(13) + CAP_STATUS, data);
            check_equal(data[2:1], 2'b11, "word waiting and overrun before the clear");
            store_with_pin(channel_base(13) + CAP_STATUS, 32'h2, 13, ~cap_in[13], sampled);
            repeat (2) @(negedge clk);
            bus_load(channel_base(13) + CAP_STATUS, data);
            check_equal(data[1], sampled == 1, $sformatf("CAP_STATUS[1] after its clear, edge dropped at edge %0d", sampled));
            auto_grant[13] = 1'b1;
            repeat (4) @(negedge clk);
            auto_grant[13] = 1'b0;
            received[13].delete();
            bus_store(channel_base(13) + CAP_STATUS, 32'hA);
        end
        bus_store(channel_base(13) + CAP_CTRL, 32'h0);

        // RESET IN MID-TRAFFIC
        // Every channel sends on both edges while its pin toggles, and the reset falls in the
        // middle of it. Control and filter come back at their reset values. The stand-in stops
        // granting two cycles before, since a grant over the reset would meet no word.
        for (int channel = 0; channel < 16; channel++) begin
            bus_store(channel_base(channel) + CAP_FILTER, 32'(2 + channel % 3));
            bus_store(channel_base(channel) + CAP_CTRL, 32'h0015_0017 | (channel << 8));
        end
        auto_grant = 16'hFFFF;
        for (int step = 0; step < 60; step++) begin
            @(negedge clk);
            cap_in = 16'($urandom);
            if (step == 28) begin
                auto_grant = 16'h0;
            end
            if (step == 30) begin
                rst_n = 1'b0;
            end
            if (step == 33) begin
                rst_n = 1'b1;
            end
        end
        cap_in = 16'h0;
        auto_grant = 16'h0;
        repeat (8) @(negedge clk);
        for (int channel = 0; channel < 16; channel++) begin
            bus_expect(channel_base(channel) + CAP_CTRL, 32'h0, $sformatf("channel %0d CAP_CTRL reset in mid-traffic", channel));
            bus_expect(channel_base(channel) + CAP_FILTER, 32'h1, $sformatf("channel %0d CAP_FILTER reset in mid-traffic", channel));
        end
        check(event_valid == 16'h0, "no word waiting after the reset");
        crank_edges = 0;
        pin_step(0, 1'b1, 1, stamp_time, stamp_angle);
        repeat (4) @(negedge clk);
        check_equal(crank_edges, 1, "filter length 1 after the reset");
        check(event_valid == 16'h0, "disabled after the reset, nothing sent");

        finish_test("tb_capture");
    end

endmodule
