`timescale 1ns/1ps

module tb_compare #(
    parameter QUEUE_DEPTH = 2
);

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

    logic [23:0] time_value = 24'h000010;
    logic [23:0] angle_value = 24'h000000;
    logic        time_running = 1'b1;
    logic [15:0] delivery_valid = 16'h0;
    logic [52:0] delivery_word = 53'h0;
    logic [4:0]  delivery_source = 5'h0;
    logic [15:0] credit_return;
    logic [15:0] shutdown_force = 16'h0;
    logic [15:0] cmp_out;
    logic [3:0]  trig_out;
    logic        irq;

    always #5 clk = ~clk;

    initial #1 rst_n = 1'b0;

    etu_compare #(
        .COMPARE_QUEUE_DEPTH (QUEUE_DEPTH)
    ) u_compare (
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
        .delivery_valid   (delivery_valid),
        .delivery_word    (delivery_word),
        .delivery_source  (delivery_source),
        .credit_return    (credit_return),
        .shutdown_force   (shutdown_force),
        .cmp_out          (cmp_out),
        .trig_out         (trig_out),
        .irq              (irq)
    );

    `include "tb_common.svh"

    function automatic logic [15:0] channel_base(input int channel);
        return 16'h0800 + 16'(channel * 32);
    endfunction

    localparam logic [15:0] CMP_CTRL           = 16'h00;
    localparam logic [15:0] CMP_STATUS         = 16'h04;
    localparam logic [15:0] CMP_COMMAND        = 16'h08;
    localparam logic [15:0] CMP_ACTIVE_TIME    = 16'h0C;
    localparam logic [15:0] CMP_ACTIVE_ANGLE   = 16'h10;
    localparam logic [15:0] CMP_ACTIVE_CONTROL = 16'h14;
    localparam logic [15:0] CMP_MATCH_TIME     = 16'h18;

    localparam logic [1:0] MATCH_TIME      = 2'd0;
    localparam logic [1:0] MATCH_ANGLE     = 2'd1;
    localparam logic [1:0] MATCH_EITHER    = 2'd2;
    localparam logic [1:0] MATCH_IMMEDIATE = 2'd3;
    localparam logic [1:0] ACTION_LOW      = 2'd0;
    localparam logic [1:0] ACTION_HIGH     = 2'd1;
    localparam logic [1:0] ACTION_TOGGLE   = 2'd2;
    localparam logic [1:0] ACTION_TRIGGER  = 2'd3;

    function automatic logic [4:0] control(input logic [1:0] match, input logic [1:0] action,
                                           input logic notify);
        return {notify, action, match};
    endfunction

    // TIME AND ANGLE AS EVERY CONSUMER SEES THEM
    logic [23:0] consumer_time;
    logic [23:0] consumer_angle;

    always @(posedge clk) begin
        if (time_running) begin
            time_value <= time_value + 24'd1;
        end
        consumer_time  <= time_value;
        consumer_angle <= angle_value;
    end

    // ROUTER CREDITS
    // The stand-in holds one credit count per channel, as the arbiter does, and checks that
    // the channel never returns more than it was given.
    int credits [0:15];
    int deliveries [0:15];
    int returns [0:15];

    initial begin
        for (int channel = 0; channel < 16; channel++) begin
            credits[channel] = QUEUE_DEPTH;
            deliveries[channel] = 0;
            returns[channel] = 0;
        end
    end

    always @(posedge clk) begin
        if (rst_n) begin
            for (int channel = 0; channel < 16; channel++) begin
                if (credit_return[channel]) begin
                    credits[channel]++;
                    returns[channel]++;
                    if (credits[channel] > QUEUE_DEPTH) begin
                        checks_failed++;
                        $display("FAIL at %0t: channel %0d returned a credit it did not hold", $time, channel);
                    end
                end
            end
        end
    end

    // Drive one delivery cycle after a falling edge: the word is in the input register at the
    // next rising edge (edge 4 of the route). Returns after the falling edge that follows it.
    task automatic deliver(input int channel, input logic [23:0] target_time,
                           input logic [23:0] target_angle, input logic [4:0] word_control,
                           input logic [4:0] source);
        int waited;
        waited = 0;
        while (credits[channel] == 0 && waited < 200) begin
            @(negedge clk);
            waited++;
        end
        check(credits[channel] > 0, $sformatf("credit for channel %0d", channel));
        if (!(credits[channel] > 0)) begin
            @(negedge clk);
        end
        credits[channel]--;
        deliveries[channel]++;
        delivery_valid = 16'h0;
        delivery_valid[channel] = 1'b1;
        delivery_word = {target_time, target_angle, word_control};
        delivery_source = source;
        @(negedge clk);
        delivery_valid = 16'h0;
        delivery_word = 53'h0;
        delivery_source = 5'h0;
    endtask

    task automatic wait_edges(input int count);
        repeat (count) @(negedge clk);
    endtask

    task automatic expect_status(input int channel, input logic [31:0] expected, input string what);
        bus_expect(channel_base(channel) + CMP_STATUS, expected, what);
    endtask

    task automatic wait_time(input logic [23:0] when);
        int waited;
        waited = 0;
        while (consumer_time != when && waited < 20000) begin
            @(negedge clk);
            waited++;
        end
        check(consumer_time == when, $sformatf("time 0x%06h reached", when));
    endtask

    task automatic expect_active(input int channel, input logic [23:0] target_time,
                                 input logic [23:0] target_angle, input logic [4:0] word_control,
                                 input logic [4:0] source, input string what);
        bus_expect(channel_base(channel) + CMP_ACTIVE_TIME, {8'h0, target_time}, {what, ": CMP_ACTIVE_TIME"});
        bus_expect(channel_base(channel) + CMP_ACTIVE_ANGLE, {8'h0, target_angle}, {what, ": CMP_ACTIVE_ANGLE"});
        bus_expect(channel_base(channel) + CMP_ACTIVE_CONTROL, {19'h0, source, 3'h0, word_control},
                   {what, ": CMP_ACTIVE_CONTROL"});
    endtask

    task automatic wait_credits(input int channel);
        int waited;
        waited = 0;
        while (credits[channel] != QUEUE_DEPTH && waited < 50) begin
            @(negedge clk);
            waited++;
        end
        check_equal(credits[channel], QUEUE_DEPTH, $sformatf("all credits of channel %0d back", channel));
    endtask

    // TRIGGER PULSE LOG
    int trigger_pulses [0:3];
    int trigger_cycle [0:3];
    int cycle = 0;

    initial begin
        for (int output_index = 0; output_index < 4; output_index++) begin
            trigger_pulses[output_index] = 0;
        end
    end

    always @(posedge clk) begin
        cycle++;
        for (int output_index = 0; output_index < 4; output_index++) begin
            if (trig_out[output_index]) begin
                trigger_pulses[output_index]++;
                trigger_cycle[output_index] = cycle;
            end
        end
    end

    initial begin
        logic [31:0] data;
        logic [23:0] target;
        int          start_cycle;
        int          channel;

        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        repeat (2) @(negedge clk);

        // RESET VALUES
        check(cmp_out == 16'h0 && trig_out == 4'h0, "outputs low after reset");
        bus_expect(channel_base(0) + CMP_CTRL, 32'h0, "CMP_CTRL reset");
        expect_status(15, 32'h0, "CMP_STATUS reset");
        bus_expect(channel_base(3) + 16'h1C, 32'h0, "unused word reads zero");
        bus_expect(channel_base(3) + CMP_COMMAND, 32'h0, "CMP_COMMAND reads zero");

        for (channel = 0; channel < 16; channel++) begin
            bus_store(channel_base(channel) + CMP_CTRL, 32'h1);
        end

        // IMMEDIATE WORD: input register at edge 4, level at edge 7, output at edge 8, credit after edge 6
        deliver(2, 24'h0, 24'h0, control(MATCH_IMMEDIATE, ACTION_HIGH, 1'b0), 5'd17);
        check(!cmp_out[2], "output unchanged after edge 4");
        wait_edges(1);
        check(!cmp_out[2], "output unchanged after edge 5");
        check(!credit_return[2], "no credit before the word leaves the queue");
        wait_edges(1);
        check(!cmp_out[2], "output unchanged after edge 6");
        check(credit_return[2], "credit returned as the word becomes active");
        wait_edges(1);
        check(!cmp_out[2], "output unchanged after edge 7");
        check(!credit_return[2], "credit pulse lasts one cycle");
        wait_edges(1);
        check(cmp_out[2], "output high at edge 8");
        expect_status(2, 32'h1, "output level 1, active word empty");
        bus_expect(channel_base(2) + CMP_ACTIVE_CONTROL, 32'h0000_1107, "active control and source");

        // TIME MATCH AHEAD: output changes one edge after the end of the target cycle
        target = consumer_time + 24'd40;
        deliver(2, target, 24'h0, control(MATCH_TIME, ACTION_LOW, 1'b1), 5'd18);
        while (consumer_time != target) begin
            check(cmp_out[2], "output holds before the target time");
            @(negedge clk);
        end
        check(cmp_out[2], "output holds in the target cycle");
        @(negedge clk);
        check(cmp_out[2], "output holds at the end of the target cycle");
        @(negedge clk);
        check(!cmp_out[2], "output low one edge after the end of the target cycle");
        bus_expect(channel_base(2) + CMP_MATCH_TIME, {8'h0, target}, "CMP_MATCH_TIME");
        bus_expect(channel_base(2) + CMP_ACTIVE_TIME, {8'h0, target}, "CMP_ACTIVE_TIME keeps the last word");
        expect_status(2, 32'h10, "match flag");
        check(!irq, "no interrupt without its enable");
        bus_store(channel_base(2) + CMP_CTRL, 32'h21);
        wait_edges(2);
        check(irq, "match interrupt");
        bus_store(channel_base(2) + CMP_STATUS, 32'h10);
        wait_edges(2);
        check(!irq, "match interrupt cleared");
        expect_status(2, 32'h0, "match flag cleared");

        // LATE WORD: a target that has passed matches at once, output at edge 8
        deliver(2, consumer_time - 24'd1000, 24'h0, control(MATCH_TIME, ACTION_HIGH, 1'b0), 5'd18);
        wait_edges(3);
        check(!cmp_out[2], "late word, output unchanged after edge 7");
        wait_edges(1);
        check(cmp_out[2], "late word shows at edge 8");

        // HALF RANGE: just under 2^23 ahead waits, just over 2^23 ahead has passed
        deliver(3, consumer_time + 24'h7FFF00, 24'h0, control(MATCH_TIME, ACTION_HIGH, 1'b0), 5'd19);
        wait_edges(20);
        check(!cmp_out[3], "target just under half the range ahead waits");
        expect_status(3, 32'h2, "word still active");
        bus_store(channel_base(3) + CMP_COMMAND, 32'h1);
        deliver(3, consumer_time + 24'h800100, 24'h0, control(MATCH_TIME, ACTION_HIGH, 1'b0), 5'd19);
        wait_edges(4);
        check(cmp_out[3], "target over half the range ahead counts as passed");
        wait_credits(3);

        // ANGLE MATCH
        angle_value = 24'hFFFFF0;
        wait_edges(2);
        deliver(4, 24'h0, 24'h000004, control(MATCH_ANGLE, ACTION_HIGH, 1'b0), 5'd20);
        wait_edges(6);
        check(!cmp_out[4], "angle target ahead waits");
        while (consumer_angle != 24'h000004) begin
            @(negedge clk);
            angle_value = angle_value + 24'd1;
            check(!cmp_out[4] || consumer_angle == 24'h000005, "output holds before the target angle");
        end
        wait_edges(2);
        check(cmp_out[4], "angle match across the wrap of the angle");

        // EITHER: time far ahead, angle reached
        deliver(4, consumer_time + 24'h400000, consumer_angle + 24'd3, control(MATCH_EITHER, ACTION_LOW, 1'b0), 5'd20);
        wait_edges(6);
        check(cmp_out[4], "either: neither reached yet");
        angle_value = angle_value + 24'd3;
        wait_edges(3);
        check(!cmp_out[4], "either: angle reached first");
        // EITHER: angle far ahead, time reached
        deliver(4, consumer_time + 24'd12, consumer_angle + 24'h400000, control(MATCH_EITHER, ACTION_HIGH, 1'b0), 5'd20);
        wait_edges(6);
        check(!cmp_out[4], "either: time not reached yet");
        wait_edges(10);
        check(cmp_out[4], "either: time reached first");

        // TOGGLE AND FORCE LEVEL
        deliver(5, 24'h0, 24'h0, control(MATCH_IMMEDIATE, ACTION_TOGGLE, 1'b0), 5'd21);
        wait_edges(4);
        check(cmp_out[5], "toggle from low");
        deliver(5, 24'h0, 24'h0, control(MATCH_IMMEDIATE, ACTION_TOGGLE, 1'b0), 5'd21);
        wait_edges(4);
        check(!cmp_out[5], "toggle from high");
        bus_store(channel_base(5) + CMP_COMMAND, 32'h6);
        check(!cmp_out[5], "force level high: output unchanged at the response edge");
        wait_edges(1);
        check(cmp_out[5], "force level high at the edge after the response");
        bus_store(channel_base(5) + CMP_COMMAND, 32'h2);
        check(cmp_out[5], "force level low: output unchanged at the response edge");
        wait_edges(1);
        check(!cmp_out[5], "force level low at the edge after the response");

        // TRIGGERS: pulse at edge 8 like an output change, output level untouched
        bus_store(channel_base(6) + CMP_CTRL, 32'h1D);
        bus_store(channel_base(7) + CMP_CTRL, 32'h1D);
        bus_store(channel_base(8) + CMP_CTRL, 32'h15);
        bus_store(channel_base(9) + CMP_CTRL, 32'h0D);
        deliver(6, 24'h0, 24'h0, control(MATCH_IMMEDIATE, ACTION_TRIGGER, 1'b0), 5'd22);
        wait_edges(3);
        check(trig_out == 4'h0, "no trigger at edge 7");
        wait_edges(1);
        check(trig_out == 4'b1000, "trigger 3 pulses at edge 8");
        wait_edges(1);
        check(trig_out == 4'h0, "trigger pulse lasts one cycle");
        check(!cmp_out[6], "trigger leaves the output level");

        // two channels matching in one cycle on one output give one pulse
        for (int index = 0; index < 4; index++) begin
            trigger_pulses[index] = 0;
        end
        target = consumer_time + 24'd30;
        deliver(6, target, 24'h0, control(MATCH_TIME, ACTION_TRIGGER, 1'b0), 5'd22);
        deliver(7, target, 24'h0, control(MATCH_TIME, ACTION_TRIGGER, 1'b0), 5'd23);
        deliver(8, target, 24'h0, control(MATCH_TIME, ACTION_TRIGGER, 1'b0), 5'd23);
        deliver(9, target, 24'h0, control(MATCH_TIME, ACTION_TRIGGER, 1'b0), 5'd23);
        while (consumer_time != target) begin
            @(negedge clk);
        end
        wait_edges(3);
        check_equal(trigger_pulses[3], 1, "channels 6 and 7 in one cycle give one pulse on trigger 3");
        check_equal(trigger_pulses[1], 1, "channel 8 pulses trigger 1");
        check_equal(trigger_cycle[1], trigger_cycle[3], "both triggers in the same cycle");
        check_equal(trigger_pulses[0] + trigger_pulses[2], 0, "no other trigger pulses");
        check(cmp_out[9:6] == 4'h0, "trigger words leave every level");
        expect_status(9, 32'h0, "trigger word without trigger enable still matches");
        wait_credits(6);
        wait_credits(7);

        // QUEUE ORDER AND CREDITS
        // A word far ahead holds the active slot while the queue fills to its depth.
        target = consumer_time + 24'd200;
        deliver(10, target, 24'h0, control(MATCH_TIME, ACTION_HIGH, 1'b0), 5'd24);
        wait_edges(3);
        for (int index = 0; index < QUEUE_DEPTH; index++) begin
            deliver(10, 24'h0, 24'h0,
                    control(MATCH_IMMEDIATE, (index % 2 == 0) ? ACTION_LOW : ACTION_HIGH, 1'b0),
                    5'(25 + index));
        end
        wait_edges(2);
        check_equal(credits[10], 0, "router holds no credit with the queue full");
        expect_status(10, {28'h0, 2'(QUEUE_DEPTH), 2'b10}, "active word and a full queue");
        while (consumer_time != target) begin
            @(negedge clk);
        end
        wait_edges(2);
        check(cmp_out[10], "queued words wait for the active word");
        for (int index = 0; index < QUEUE_DEPTH; index++) begin
            wait_edges(1);
            wait_edges(1);
            check_equal(cmp_out[10], (index % 2 == 0) ? 1'b0 : 1'b1, $sformatf("queued word %0d in order", index));
        end
        wait_credits(10);
        expect_status(10, {31'h0, cmp_out[10]}, "queue empty");

        // FLUSH
        deliver(11, consumer_time + 24'h1000, 24'h0, control(MATCH_TIME, ACTION_HIGH, 1'b0), 5'd26);
        wait_edges(3);
        for (int index = 0; index < QUEUE_DEPTH; index++) begin
            deliver(11, consumer_time + 24'h1000, 24'h0, control(MATCH_TIME, ACTION_HIGH, 1'b0), 5'd27);
        end
        wait_edges(2);
        bus_store(channel_base(11) + CMP_COMMAND, 32'h1);
        expect_status(11, 32'h0, "flush empties the active word and the queue");
        wait_credits(11);
        check_equal(returns[11], deliveries[11], "every delivered word returned its credit");

        // FLUSH AND DELIVERY TOGETHER
        // The word is delivered at an offset from the cycle in which the flush request is on
        // the bus. From that cycle on it is kept, and before it the flush takes it.
        for (int offset = -3; offset <= 2; offset++) begin
            logic [31:0] active_control;
            deliver(12, consumer_time + 24'h1000, 24'h0, control(MATCH_TIME, ACTION_HIGH, 1'b0), 5'd28);
            wait_edges(3);
            for (int index = 0; index < QUEUE_DEPTH - 1; index++) begin
                deliver(12, consumer_time + 24'h1000, 24'h0, control(MATCH_TIME, ACTION_HIGH, 1'b0), 5'd28);
            end
            wait_edges(2);
            check_equal(credits[12], 1, "one credit left before the flush");
            credits[12]--;
            deliveries[12]++;
            for (int step = -3; step <= 3; step++) begin
                delivery_valid = 16'h0;
                if (step == offset) begin
                    delivery_valid[12] = 1'b1;
                    delivery_word = {consumer_time + 24'h1000, 24'h0, control(MATCH_TIME, ACTION_HIGH, 1'b0)};
                    delivery_source = 5'd31;
                end
                bus_select = (step == 0);
                bus_write = (step == 0);
                bus_address = channel_base(12) + CMP_COMMAND;
                bus_write_data = 32'h1;
                bus_write_strobe = 4'hF;
                @(negedge clk);
            end
            delivery_valid = 16'h0;
            bus_select = 1'b0;
            bus_write = 1'b0;
            wait_edges(4);
            bus_load(channel_base(12) + CMP_ACTIVE_CONTROL, active_control);
            if (offset >= 0) begin
                expect_status(12, 32'h2, $sformatf("offset %0d: delivered word kept and active", offset));
                check_equal(active_control[12:8], 5'd31, $sformatf("offset %0d: kept word is the late one", offset));
                bus_store(channel_base(12) + CMP_COMMAND, 32'h1);
            end else begin
                expect_status(12, 32'h0, $sformatf("offset %0d: earlier word flushed", offset));
            end
            wait_credits(12);
        end

        // DISABLED CHANNEL KEEPS ITS WORDS AND DOES NOT MATCH
        bus_store(channel_base(13) + CMP_CTRL, 32'h0);
        deliver(13, consumer_time - 24'd5, 24'h0, control(MATCH_TIME, ACTION_HIGH, 1'b0), 5'd29);
        wait_edges(10);
        check(!cmp_out[13], "disabled channel does not match");
        expect_status(13, 32'h2, "disabled channel keeps its active word");
        bus_store(channel_base(13) + CMP_CTRL, 32'h1);
        wait_edges(1);
        check(!cmp_out[13], "passed target: output unchanged at the edge after the enable");
        wait_edges(1);
        check(cmp_out[13], "passed target matches once enabled");

        // SHUTDOWN FORCE INPUT: safe level at the next edge, compare logic goes on underneath
        bus_store(channel_base(14) + CMP_CTRL, 32'h3);
        @(negedge clk);
        shutdown_force[14] = 1'b1;
        @(negedge clk);
        check(cmp_out[14], "forced to safe level 1 at the next edge");
        expect_status(14, 32'h21, "forced by shutdown");
        deliver(14, 24'h0, 24'h0, control(MATCH_IMMEDIATE, ACTION_HIGH, 1'b0), 5'd30);
        deliver(14, 24'h0, 24'h0, control(MATCH_IMMEDIATE, ACTION_LOW, 1'b0), 5'd30);
        deliver(14, 24'h0, 24'h0, control(MATCH_IMMEDIATE, ACTION_TOGGLE, 1'b0), 5'd30);
        wait_edges(6);
        check(cmp_out[14], "still forced");
        shutdown_force[14] = 1'b0;
        @(negedge clk);
        check(cmp_out[14], "released to the compare level, toggled high underneath");
        bus_store(channel_base(14) + CMP_CTRL, 32'h1);
        shutdown_force[14] = 1'b1;
        @(negedge clk);
        check(!cmp_out[14], "forced to safe level 0");
        shutdown_force[14] = 1'b0;
        @(negedge clk);
        check(cmp_out[14], "back to the compare level");

        // SAFE LEVEL WRITE WHILE FORCED: cmp_out follows one edge after the response, as for a force level
        shutdown_force[14] = 1'b1;
        @(negedge clk);
        check(!cmp_out[14], "forced to safe level 0 before the write");
        for (int level = 1; level >= 0; level--) begin
            fork
                bus_store(channel_base(14) + CMP_CTRL, 32'h1 | (level << 1));
                begin
                    @(negedge clk);
                    @(negedge clk);
                    check_equal(cmp_out[14], !level, $sformatf("safe level %0d: cmp_out before the response edge", level));
                end
            join
            check_equal(bus_latency, 2, "safe level write answered at the second edge");
            check_equal(cmp_out[14], !level, $sformatf("safe level %0d: cmp_out at the response edge", level));
            wait_edges(1);
            check_equal(cmp_out[14], level, $sformatf("safe level %0d: cmp_out at the edge after the response", level));
        end
        bus_store(channel_base(14) + CMP_COMMAND, 32'h6);
        check(!cmp_out[14], "force level stays under the shutdown force");
        shutdown_force[14] = 1'b0;
        @(negedge clk);
        check(cmp_out[14], "released to the forced level");

        // FULL QUEUE HOLDS ITS WORDS
        // The queue stays full through a long wait of the active word, then each word moves up
        // and is read back whole, 40 cycles apart.
        target = consumer_time + 24'd120;
        deliver(0, target, 24'h0A0000, control(MATCH_TIME, ACTION_HIGH, 1'b0), 5'd1);
        wait_edges(3);
        for (int index = 1; index <= QUEUE_DEPTH; index++) begin
            deliver(0, target + 24'(40 * index), 24'h0A0000 + 24'(index),
                    control(MATCH_TIME, ACTION_TOGGLE, 1'b1), 5'(1 + index));
        end
        wait_edges(2);
        expect_status(0, {28'h0, 2'(QUEUE_DEPTH), 2'b10}, "active word and a full queue");
        expect_active(0, target, 24'h0A0000, control(MATCH_TIME, ACTION_HIGH, 1'b0), 5'd1, "first word active");
        for (int index = 1; index <= QUEUE_DEPTH; index++) begin
            wait_time(target + 24'(40 * (index - 1)) + 24'd12);
            expect_active(0, target + 24'(40 * index), 24'h0A0000 + 24'(index),
                          control(MATCH_TIME, ACTION_TOGGLE, 1'b1), 5'(1 + index),
                          $sformatf("queued word %0d after the wait", index));
        end
        wait_time(target + 24'(40 * QUEUE_DEPTH) + 24'd2);
        bus_load(channel_base(0) + CMP_STATUS, data);
        check_equal(data[3:1], 3'b000, "full queue drained");
        wait_credits(0);

        // PUSH AND MOVE IN ONE CYCLE
        // The last word is delivered at an offset from the match of the active word, so that at
        // one offset its push meets the move of the head. The words must come out in order.
        for (int offset = -2; offset <= 2; offset++) begin
            target = consumer_time + 24'd60;
            deliver(1, target, 24'h0B0000, control(MATCH_TIME, ACTION_HIGH, 1'b0), 5'd1);
            wait_edges(3);
            for (int index = 1; index < QUEUE_DEPTH; index++) begin
                deliver(1, target + 24'(40 * index), 24'h0B0000 + 24'(index),
                        control(MATCH_TIME, ACTION_TOGGLE, 1'b0), 5'(1 + index));
            end
            wait_edges(2);
            expect_active(1, target, 24'h0B0000, control(MATCH_TIME, ACTION_HIGH, 1'b0), 5'd1,
                          $sformatf("offset %0d: head before the move", offset));
            wait_time(target + 24'(offset));
            deliver(1, target + 24'(40 * QUEUE_DEPTH), 24'h0B00FF, control(MATCH_TIME, ACTION_LOW, 1'b1), 5'd31);
            for (int index = 1; index < QUEUE_DEPTH; index++) begin
                wait_time(target + 24'(40 * (index - 1)) + 24'd12);
                expect_active(1, target + 24'(40 * index), 24'h0B0000 + 24'(index),
                              control(MATCH_TIME, ACTION_TOGGLE, 1'b0), 5'(1 + index),
                              $sformatf("offset %0d: queued word %0d", offset, index));
            end
            wait_time(target + 24'(40 * (QUEUE_DEPTH - 1)) + 24'd12);
            expect_active(1, target + 24'(40 * QUEUE_DEPTH), 24'h0B00FF, control(MATCH_TIME, ACTION_LOW, 1'b1),
                          5'd31, $sformatf("offset %0d: pushed word last", offset));
            wait_time(target + 24'(40 * QUEUE_DEPTH) + 24'd2);
            bus_load(channel_base(1) + CMP_STATUS, data);
            check_equal(data[3:1], 3'b000, $sformatf("offset %0d: queue drained", offset));
            wait_credits(1);
        end

        // FLUSH WITH THE MOVE
        // The flush request is on the bus at an offset from the match cycle of the active word.
        // At offset 0 the flush meets the move of the head: the head is discarded and the active
        // registers still read the matched word. At offset 1 the head has moved in first.
        for (int offset = -1; offset <= 1; offset++) begin
            logic [23:0] head_time;
            target = consumer_time + 24'd40;
            head_time = consumer_time + 24'h400000;
            deliver(15, target, 24'h0C0000 + 24'(offset + 1), control(MATCH_TIME, ACTION_HIGH, 1'b0), 5'd3);
            wait_edges(3);
            deliver(15, head_time, 24'h0C1000, control(MATCH_TIME, ACTION_TOGGLE, 1'b1), 5'd4);
            wait_time(target + 24'(offset));
            bus_select = 1'b1;
            bus_write = 1'b1;
            bus_address = channel_base(15) + CMP_COMMAND;
            bus_write_data = 32'h1;
            bus_write_strobe = 4'hF;
            @(negedge clk);
            bus_select = 1'b0;
            bus_write = 1'b0;
            wait_edges(4);
            expect_status(15, 32'h1, $sformatf("offset %0d: matched, then flushed empty", offset));
            bus_expect(channel_base(15) + CMP_MATCH_TIME, {8'h0, target}, $sformatf("offset %0d: CMP_MATCH_TIME", offset));
            if (offset <= 0) begin
                expect_active(15, target, 24'h0C0000 + 24'(offset + 1), control(MATCH_TIME, ACTION_HIGH, 1'b0), 5'd3,
                              $sformatf("offset %0d: flushed head never loaded", offset));
            end else begin
                expect_active(15, head_time, 24'h0C1000, control(MATCH_TIME, ACTION_TOGGLE, 1'b1), 5'd4,
                              $sformatf("offset %0d: head loaded before the flush", offset));
            end
            wait_credits(15);
        end

        // MATCH TIME HOLDS BETWEEN MATCHES
        // A waiting word, a disabled channel over a passed target, a forced level and a flush
        // must all leave CMP_MATCH_TIME alone.
        bus_store(channel_base(0) + CMP_STATUS, 32'h10);
        target = consumer_time + 24'd20;
        deliver(0, target, 24'h0, control(MATCH_TIME, ACTION_LOW, 1'b0), 5'd5);
        wait_time(target + 24'd2);
        bus_expect(channel_base(0) + CMP_MATCH_TIME, {8'h0, target}, "CMP_MATCH_TIME of the match");
        deliver(0, consumer_time + 24'h300000, 24'h0, control(MATCH_TIME, ACTION_HIGH, 1'b0), 5'd6);
        wait_edges(30);
        expect_status(0, 32'h2, "later word waiting");
        bus_expect(channel_base(0) + CMP_MATCH_TIME, {8'h0, target}, "CMP_MATCH_TIME holds while a word waits");
        bus_store(channel_base(0) + CMP_COMMAND, 32'h1);
        bus_store(channel_base(0) + CMP_CTRL, 32'h0);
        deliver(0, consumer_time - 24'd10, 24'h0, control(MATCH_TIME, ACTION_HIGH, 1'b0), 5'd7);
        wait_edges(20);
        expect_status(0, 32'h2, "disabled channel holds a passed word");
        bus_expect(channel_base(0) + CMP_MATCH_TIME, {8'h0, target}, "CMP_MATCH_TIME holds on a disabled channel");
        bus_store(channel_base(0) + CMP_COMMAND, 32'h6);
        bus_store(channel_base(0) + CMP_COMMAND, 32'h1);
        bus_store(channel_base(0) + CMP_CTRL, 32'h1);
        wait_edges(10);
        expect_status(0, 32'h1, "forced high and flushed");
        bus_expect(channel_base(0) + CMP_MATCH_TIME, {8'h0, target}, "CMP_MATCH_TIME holds over force and flush");
        wait_credits(0);

        // ENABLE OVER A PASSED WORD
        // The unit samples the request at edge 1 and the enable applies from edge 2, so an
        // immediate word held by the disabled channel matches in the cycle that starts at edge 2.
        // Its level changes at edge 3 and cmp_out at edge 4.
        bus_store(channel_base(15) + CMP_CTRL, 32'h0);
        bus_store(channel_base(15) + CMP_COMMAND, 32'h3);
        bus_store(channel_base(15) + CMP_STATUS, 32'h10);
        deliver(15, 24'h0, 24'h0, control(MATCH_IMMEDIATE, ACTION_HIGH, 1'b1), 5'd9);
        wait_edges(6);
        expect_status(15, 32'h2, "disabled channel holds an immediate word");
        bus_store(channel_base(15) + CMP_CTRL, 32'h1);
        target = consumer_time;
        check(!cmp_out[15], "enable over a passed word: output unchanged at edge 2");
        wait_edges(1);
        check(!cmp_out[15], "enable over a passed word: output unchanged at edge 3");
        wait_edges(1);
        check(cmp_out[15], "enable over a passed word: output high at edge 4");
        bus_expect(channel_base(15) + CMP_MATCH_TIME, {8'h0, target},
                   "enable over a passed word: CMP_MATCH_TIME of the cycle that starts at edge 2");
        expect_status(15, 32'h11, "enable over a passed word: match flag");

        // MATCH FLAG CLEAR AGAINST A MATCH
        // A notify word matches at an offset from the cycle of the W1C clear, the cycle that ends
        // at edge 2. A match in that cycle or later leaves the flag set.
        for (int offset = -1; offset <= 1; offset++) begin
            deliver(15, 24'h0, 24'h0, control(MATCH_IMMEDIATE, ACTION_LOW, 1'b1), 5'd9);
            wait_edges(6);
            expect_status(15, 32'h10, $sformatf("clear at offset %0d: flag set before", offset));
            target = consumer_time + 24'd30;
            deliver(15, target, 24'h0, control(MATCH_TIME, ACTION_HIGH, 1'b1), 5'd10);
            wait_time(target - 24'd1 - 24'(offset));
            bus_select = 1'b1;
            bus_write = 1'b1;
            bus_address = channel_base(15) + CMP_STATUS;
            bus_write_data = 32'h10;
            bus_write_strobe = 4'hF;
            @(negedge clk);
            bus_select = 1'b0;
            bus_write = 1'b0;
            wait_edges(4);
            bus_load(channel_base(15) + CMP_STATUS, data);
            check_equal(data[4], offset >= 0, $sformatf("match %0d cycles after the cycle of the clear: CMP_STATUS[4]", offset));
            check_equal(data[0], 1'b1, $sformatf("clear at offset %0d: word matched", offset));
            bus_expect(channel_base(15) + CMP_MATCH_TIME, {8'h0, target}, $sformatf("clear at offset %0d: CMP_MATCH_TIME", offset));
            bus_store(channel_base(15) + CMP_STATUS, 32'h10);
            wait_credits(15);
        end

        // RANDOM TRAFFIC WITH FLUSHES: every credit comes back
        for (int round = 0; round < 400; round++) begin
            int target_channel;
            target_channel = $urandom_range(0, 15);
            if ($urandom_range(0, 5) == 0) begin
                bus_store(channel_base(target_channel) + CMP_COMMAND, 32'h1);
            end else if (credits[target_channel] > 0) begin
                deliver(target_channel, consumer_time + 24'($urandom_range(0, 60)) - 24'd20,
                        consumer_angle, control(2'($urandom_range(0, 3)), 2'($urandom_range(0, 3)), 1'b1),
                        5'($urandom_range(0, 31)));
            end else begin
                @(negedge clk);
            end
        end
        wait_edges(200);
        for (channel = 0; channel < 16; channel++) begin
            bus_store(channel_base(channel) + CMP_CTRL, 32'h1);
            bus_store(channel_base(channel) + CMP_COMMAND, 32'h1);
        end
        for (channel = 0; channel < 16; channel++) begin
            wait_credits(channel);
            check_equal(returns[channel], deliveries[channel], $sformatf("channel %0d credits balance", channel));
        end

        finish_test($sformatf("tb_compare depth %0d", QUEUE_DEPTH));
    end

endmodule
