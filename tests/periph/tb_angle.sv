`timescale 1ns/1ps

module tb_angle;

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

    // UNIT SELECTS AND THE OR OF THEIR RESPONSES
    logic        time_select;
    logic        capture_select;
    logic        angle_select;
    logic        time_ready;
    logic        capture_ready;
    logic        angle_ready;
    logic [31:0] time_read_data;
    logic [31:0] capture_read_data;
    logic [31:0] angle_read_data;
    logic        time_error;
    logic        capture_error;
    logic        angle_error;

    assign time_select    = bus_select & (bus_address[15:8] == 8'h01);
    assign capture_select = bus_select & (bus_address[15:10] == 6'b0000_01);
    assign angle_select   = bus_select & ((bus_address[15:9] == 7'b0000_110) | (bus_address[15:10] == 6'b0001_10));
    assign bus_ready      = time_ready | capture_ready | angle_ready;
    assign bus_read_data  = time_read_data | capture_read_data | angle_read_data;
    assign bus_error      = time_error | capture_error | angle_error;

    logic [23:0] time_value;
    logic        time_tick;
    logic [23:0] angle_value;
    logic [15:0] cap_in = 16'h0;
    logic [15:0] event_valid;
    logic [16*5-1:0]  event_dest;
    logic [16*53-1:0] event_word;
    logic        crank_level;
    logic        crank_edge;
    logic        capture_irq;
    logic        tooth_enable;
    logic        tooth_write;
    logic [7:0]  tooth_address;
    logic [31:0] tooth_write_data;
    logic [31:0] tooth_read_data;
    logic        bist_lock = 1'b0;
    logic        idle;
    logic        angle_irq;

    always #5 clk = ~clk;

    initial #1 rst_n = 1'b0;

    etu_time_base u_time_base (
        .clk              (clk),
        .rst_n            (rst_n),
        .rst_sync_n       (rst_n),
        .bus_select       (time_select),
        .bus_write        (bus_write),
        .bus_address      (bus_address),
        .bus_write_data   (bus_write_data),
        .bus_write_strobe (bus_write_strobe),
        .bus_ready        (time_ready),
        .bus_read_data    (time_read_data),
        .bus_error        (time_error),
        .request_select   (time_select),
        .request_write    (bus_write),
        .request_address  (bus_address),
        .request_data     (bus_write_data),
        .request_strobe   (bus_write_strobe),
        .time_value       (time_value),
        .time_tick        (time_tick)
    );

    etu_capture u_capture (
        .clk              (clk),
        .rst_n            (rst_n),
        .rst_sync_n       (rst_n),
        .scan_enable      (1'b0),
        .bus_select       (capture_select),
        .bus_write        (bus_write),
        .bus_address      (bus_address),
        .bus_write_data   (bus_write_data),
        .bus_write_strobe (bus_write_strobe),
        .bus_ready        (capture_ready),
        .bus_read_data    (capture_read_data),
        .bus_error        (capture_error),
        .time_value       (time_value),
        .angle_value      (angle_value),
        .cap_in           (cap_in),
        .event_valid      (event_valid),
        .event_dest       (event_dest),
        .event_word       (event_word),
        .event_grant      (16'h0),
        .crank_level      (crank_level),
        .crank_edge       (crank_edge),
        .irq              (capture_irq)
    );

    etu_angle u_angle (
        .clk              (clk),
        .rst_n            (rst_n),
        .rst_sync_n       (rst_n),
        .bus_select       (angle_select),
        .bus_write        (bus_write),
        .bus_address      (bus_address),
        .bus_write_data   (bus_write_data),
        .bus_write_strobe (bus_write_strobe),
        .bus_ready        (angle_ready),
        .bus_read_data    (angle_read_data),
        .bus_error        (angle_error),
        .time_value       (time_value),
        .time_tick        (time_tick),
        .crank_level      (crank_level),
        .crank_edge       (crank_edge),
        .angle_value      (angle_value),
        .tooth_enable     (tooth_enable),
        .tooth_write      (tooth_write),
        .tooth_address    (tooth_address),
        .tooth_write_data (tooth_write_data),
        .tooth_read_data  (tooth_read_data),
        .bist_lock        (bist_lock),
        .idle             (idle),
        .irq              (angle_irq)
    );

    `include "tb_common.svh"

    initial watchdog_cycles = 5000000;

    // TOOTH RAM MODEL
    // Read data appears after the reading edge. A write leaves the output undefined, shown
    // here as a random word, so the unit must capture a read at once.
    logic [31:0] tooth_memory [0:255];

    always @(posedge clk) begin
        if (tooth_enable) begin
            if (tooth_write) begin
                tooth_memory[tooth_address] <= tooth_write_data;
                tooth_read_data <= $urandom;
            end else begin
                tooth_read_data <= tooth_memory[tooth_address];
            end
        end
    end

    localparam logic [15:0] TB_CTRL      = 16'h0100;
    localparam logic [15:0] ANGLE_CTRL   = 16'h0C00;
    localparam logic [15:0] ANGLE_STATUS = 16'h0C04;
    localparam logic [15:0] ANGLE_VALUE  = 16'h0C08;
    localparam logic [15:0] ANGLE_TOOTH  = 16'h0C0C;
    localparam logic [15:0] ANGLE_PERIOD = 16'h0C10;
    localparam logic [15:0] TOOTH_WINDOW = 16'h1800;

    // WHEEL
    // Positions 58 and 59 of the 60 are missing. Each present tooth is high for the first
    // half of its pitch, so its rising edge starts the pitch.
    int          pitch_cycles = 1000;
    real         speed_factor = 1.0;
    int          pitch_minimum = 400;
    int          pitch_maximum = 8000;
    logic [59:0] tooth_present = {2'b00, {58{1'b1}}};
    int          physical_index = 10;
    bit          wheel_running = 1'b0;
    event        pin_fell;
    event        pin_rose;
    int          cycle = 0;
    int          prescaler = 0;

    always @(posedge clk) begin
        cycle++;
    end

    // REFERENCE MODEL OF THE TOOTH RULES
    // Updated at each rising edge of the wheel. It gives the angle the unit must show at that
    // edge once caught up, and the tooth position.
    bit          model_active = 1'b0;
    bit          model_have_edge;
    bit          model_have_period;
    int          model_last_cycle;
    int          model_period;
    int          model_forecast;          // pitches forecast for the current interval, 0 for none
    bit          model_synchronized;
    int          model_position;
    int          model_angle;
    int          model_gap_errors;
    int          model_edges;

    task automatic model_reset();
        model_have_edge    = 1'b0;
        model_have_period  = 1'b0;
        model_forecast     = 0;
        model_synchronized = 1'b0;
        model_gap_errors   = 0;
        model_edges        = 0;
    endtask

    task automatic model_edge();
        int  period;
        bit  gap;
        bit  expected;
        model_edges++;
        if (!model_have_edge) begin
            model_have_edge  = 1'b1;
            model_last_cycle = cycle;
            return;
        end
        period = (cycle - model_last_cycle) / (prescaler + 1);
        model_last_cycle = cycle;
        gap = model_have_period && period >= 2 * model_period;
        model_angle = (model_angle + 256 * model_forecast) & 24'hFFFFFF;
        if (!model_synchronized) begin
            if (gap) begin
                model_synchronized = 1'b1;
                model_position = 0;
                model_angle = 0;
            end
        end else begin
            expected = (model_position == 57) || (model_position == 117);
            if (gap && expected) begin
                model_position = (model_position + 3) % 120;
            end else if (gap) begin
                model_position = 0;
                model_gap_errors++;
            end else begin
                model_position = (model_position + 1) % 120;
                if (expected) begin
                    model_synchronized = 1'b0;
                    model_gap_errors++;
                end
            end
        end
        model_period = period;
        model_have_period = 1'b1;
        model_forecast = (model_synchronized && (model_position == 57 || model_position == 117)) ? 3 : 1;
    endtask

    initial begin
        wait (wheel_running);
        forever begin
            int  length;
            bit  present;
            length  = pitch_cycles;
            present = tooth_present[physical_index];
            for (int step = 0; step < length; step++) begin
                @(negedge clk);
                cap_in[0] = present && (step < length / 2);
                if (present && step == 0 && model_active) begin
                    model_edge();
                end
                if (present && step == 0) begin
                    -> pin_rose;
                end
                if (present && step == length / 2) begin
                    -> pin_fell;
                end
            end
            physical_index = (physical_index + 1) % 60;
            pitch_cycles = int'(real'(pitch_cycles) * speed_factor);
            if (pitch_cycles < pitch_minimum) begin
                pitch_cycles = pitch_minimum;
            end
            if (pitch_cycles > pitch_maximum) begin
                pitch_cycles = pitch_maximum;
            end
        end
    end

    // COMMIT CHECKS
    // At each commit the position must match the model, and once the owed ticks are out the
    // angle must be exactly the model's angle at that edge.
    bit angle_check_pending = 1'b0;
    int commits = 0;
    int angle_checks = 0;
    int owed_at_commit_maximum = 0;

    always @(posedge clk) begin
        if (rst_n && u_angle.edge_valid3 && model_active) begin
            commits++;
            if (model_synchronized) begin
                check_equal(u_angle.position, model_position, "tooth position at the commit");
            end
            check_equal(u_angle.synchronized, model_synchronized, "synchronized at the commit");
            angle_check_pending <= 1'b1;
            if (u_angle.remaining + u_angle.owed > owed_at_commit_maximum && !u_angle.edge_sync3) begin
                owed_at_commit_maximum = u_angle.remaining + u_angle.owed;
            end
        end
    end

    always @(negedge clk) begin
        if (angle_check_pending && u_angle.owed == 0) begin
            angle_checks++;
            check_equal(angle_value, model_angle, $sformatf("angle at the edge once caught up (commit %0d)", commits));
            angle_check_pending <= 1'b0;
        end
    end

    // TICK RULES
    // At most one tick a cycle, one every cycle while catching up, none while paused.
    int  catch_up_cycles = 0;
    int  paused_cycles = 0;
    bit  rules_active = 1'b0;
    logic [23:0] previous_angle;
    bit  previous_catching;
    bit  previous_paused;
    bit  previous_commit;

    always @(posedge clk) begin
        if (rules_active) begin
            if (!previous_commit) begin
                if (previous_catching) begin
                    check_equal(24'(angle_value - previous_angle), 1, "one tick each cycle while catching up");
                end else if (previous_paused) begin
                    check_equal(angle_value, previous_angle, "angle holds while paused");
                end else begin
                    check(24'(angle_value - previous_angle) <= 1, "at most one tick a cycle");
                end
            end
        end
        previous_angle    <= angle_value;
        previous_catching <= u_angle.catching_up;
        previous_paused   <= u_angle.paused;
        previous_commit   <= u_angle.edge_valid3;
        if (u_angle.catching_up) begin
            catch_up_cycles++;
        end
        if (u_angle.paused) begin
            paused_cycles++;
        end
    end

    // PROBES
    int   stale_seen = 0;

    always @(posedge clk) begin
        if (u_angle.window_stale && u_angle.window_state == 3'd4) begin
            stale_seen++;
        end
    end

    // Start in the second half of a pitch, so that the first edge the unit sees, rising or
    // falling, belongs to the same tooth as the first rising edge the model sees.
    task automatic start_unit(input logic [31:0] control);
        @(pin_fell);
        repeat (10) @(negedge clk);
        model_reset();
        model_active = 1'b1;
        rules_active = 1'b1;
        bus_store(ANGLE_CTRL, control);
    endtask

    task automatic stop_unit();
        bus_store(ANGLE_CTRL, 32'h0);
        model_active = 1'b0;
        rules_active = 1'b0;
        angle_check_pending = 1'b0;
        repeat (5) @(negedge clk);
        check(idle, "idle once disabled");
    endtask

    // Write ANGLE_CTRL, which the unit takes at the edge that samples the request (edge 1),
    // while the crank pin rises so that its port register takes it at edge `sampled` (-1 or
    // later). A tooth edge sampled at edge 1 or later is judged with the new value.
    task automatic ctrl_against_tooth(input logic [31:0] value, input int sampled, output int rise_cycle);
        fork
            begin
                @(negedge clk);
                bus_store(ANGLE_CTRL, value);
            end
            begin
                repeat (sampled + 1) @(negedge clk);
                cap_in[0] = 1'b1;
                rise_cycle = cycle;
            end
        join
    endtask

    task automatic crank_pulse(input int low_cycles, output int rise_cycle);
        repeat (low_cycles) @(negedge clk);
        cap_in[0] = 1'b1;
        rise_cycle = cycle;
        repeat (10) @(negedge clk);
        cap_in[0] = 1'b0;
    endtask

    task automatic run_teeth(input int teeth);
        int target;
        target = model_edges + teeth;
        while (model_edges < target) begin
            @(negedge clk);
        end
    endtask

    task automatic wait_physical(input int index);
        while (physical_index != index) begin
            @(negedge clk);
        end
    endtask

    initial begin
        logic [31:0] data;
        logic        error;
        int          sample_angle;
        int          mid_errors;

        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        repeat (2) @(negedge clk);

        // RESET VALUES
        $display("%0t: %s", $time, "RESET VALUES");
        bus_expect(ANGLE_CTRL, 32'h0, "ANGLE_CTRL reset");
        check_equal(bus_latency, 1, "angle registers answer at the first edge");
        bus_store(TOOTH_WINDOW + 16'h10, 32'h0102_0304);
        check_equal(bus_latency, 2, "tooth window full write answers at the second edge");
        bus_expect(TOOTH_WINDOW + 16'h10, 32'h0102_0304, "tooth window read");
        check_equal(bus_latency, 4, "tooth window read answers at the fourth edge");
        bus_access(1'b1, TOOTH_WINDOW + 16'h10, 32'hFF00_0000, 4'b1000, data, error);
        check_equal(bus_latency, 5, "tooth window byte write answers at the fifth edge");
        bus_expect(TOOTH_WINDOW + 16'h10, 32'hFF02_0304, "byte write merged");
        bus_expect(ANGLE_STATUS, 32'h0, "ANGLE_STATUS reset");
        bus_expect(ANGLE_VALUE, 32'h0, "ANGLE_VALUE reset");
        bus_expect(ANGLE_TOOTH, 32'h0, "ANGLE_TOOTH reset");
        bus_expect(ANGLE_PERIOD, 32'h0, "ANGLE_PERIOD reset");
        bus_expect(16'h0C14, 32'h0, "unused word reads zero");
        check(idle, "idle after reset");

        // WRITES AGAINST A TOOTH EDGE
        // Edges 40 and 120 cycles apart synchronize the unit at position 0 with a period of 120,
        // then the write meets an edge about 90 cycles later. Disable and polarity: the edge gives
        // its own period and position 1 only when judged with the old value. Enable: a second
        // edge 60 cycles later gives a period of 60 only when the first one counted. After a
        // disable the unit keeps no edge, whenever the last one came.
        $display("%0t: %s", $time, "WRITES AGAINST A TOOTH EDGE");
        for (int kind = 0; kind < 3; kind++) begin
            for (int sampled = -2; sampled <= 2; sampled++) begin
                logic [31:0] old_value;
                logic [31:0] new_value;
                string       name;
                bit          counts;
                int          last_rise;
                int          rise;
                int          period;
                case (kind)
                    0: begin old_value = 32'h1; new_value = 32'h0; name = "disable"; end
                    1: begin old_value = 32'h0; new_value = 32'h1; name = "enable"; end
                    default: begin old_value = 32'h1; new_value = 32'h3; name = "rising to falling"; end
                endcase
                counts = (sampled >= 1) ? (new_value[0] && !new_value[1]) : (old_value[0] && !old_value[1]);
                cap_in[0] = 1'b0;
                bus_store(ANGLE_CTRL, 32'h0);
                bus_store(ANGLE_CTRL, 32'h1);
                crank_pulse(4, last_rise);
                crank_pulse(30, last_rise);
                crank_pulse(110, last_rise);
                repeat (20) @(negedge clk);
                bus_expect(ANGLE_PERIOD, 32'd120, $sformatf("ANGLE_CTRL %s, edge sampled at edge %0d: period before", name, sampled));
                bus_expect(ANGLE_STATUS, 32'h1, $sformatf("ANGLE_CTRL %s, edge sampled at edge %0d: synchronized before", name, sampled));
                bus_expect(ANGLE_TOOTH, 32'h0, $sformatf("ANGLE_CTRL %s, edge sampled at edge %0d: position before", name, sampled));
                bus_store(ANGLE_CTRL, old_value);
                repeat (40) @(negedge clk);
                ctrl_against_tooth(new_value, sampled, rise);
                period = rise - last_rise;
                repeat (12) @(negedge clk);
                if (kind == 1) begin
                    cap_in[0] = 1'b0;
                    crank_pulse(rise + 60 - cycle, last_rise);
                    repeat (20) @(negedge clk);
                    bus_load(ANGLE_PERIOD, data);
                    check_equal(data == 32'd60, counts,
                                $sformatf("ANGLE_CTRL %s, edge sampled at edge %0d: counted", name, sampled));
                end else begin
                    bus_load(ANGLE_PERIOD, data);
                    check_equal(data, counts ? period : 120,
                                $sformatf("ANGLE_CTRL %s, edge sampled at edge %0d: ANGLE_PERIOD", name, sampled));
                    bus_expect(ANGLE_TOOTH, counts ? 32'h1 : 32'h0,
                               $sformatf("ANGLE_CTRL %s, edge sampled at edge %0d: ANGLE_TOOTH", name, sampled));
                    cap_in[0] = 1'b0;
                end
                if (kind == 0) begin
                    repeat (4) @(negedge clk);
                    check(idle, "idle after the disable");
                    bus_store(ANGLE_CTRL, 32'h1);
                    crank_pulse(4, last_rise);
                    repeat (20) @(negedge clk);
                    bus_expect(ANGLE_PERIOD, counts ? period : 120,
                               $sformatf("ANGLE_CTRL disable, edge sampled at edge %0d: no period from the first edge after it", sampled));
                end
                bus_store(ANGLE_CTRL, 32'h0);
            end
        end

        // DISABLE AGAINST A SYNCHRONIZING EDGE
        // Edges 40 cycles apart give a period and no synchronization, then a gap edge meets a
        // disable. An edge sampled at edge 0 or before counts for the enabled unit: it gives its
        // period, and as the first synchronizing edge it sets the angle to 0 through the last
        // stage. A later edge leaves the period and the angle as they were. The last edge that
        // counts leaves stage 3 at the fifth edge after the response, and the unit is idle then.
        $display("%0t: %s", $time, "DISABLE AGAINST A SYNCHRONIZING EDGE");
        for (int sampled = -4; sampled <= 1; sampled++) begin
            int  last_rise;
            int  rise;
            bit  counts;
            counts = sampled <= 0;
            cap_in[0] = 1'b0;
            bus_store(ANGLE_CTRL, 32'h0);
            repeat (20) @(negedge clk);
            bus_store(ANGLE_CTRL, 32'h1);
            bus_store(ANGLE_VALUE, 32'h155);
            crank_pulse(4, last_rise);
            crank_pulse(30, last_rise);
            repeat (20) @(negedge clk);
            bus_expect(ANGLE_PERIOD, 32'd40, $sformatf("disable, sync edge sampled at edge %0d: period before", sampled));
            bus_expect(ANGLE_STATUS, 32'h0, $sformatf("disable, sync edge sampled at edge %0d: not synchronized before", sampled));
            repeat (60) @(negedge clk);
            fork
                begin
                    repeat (4) @(negedge clk);
                    bus_store(ANGLE_CTRL, 32'h0);
                end
                begin
                    repeat (sampled + 4) @(negedge clk);
                    cap_in[0] = 1'b1;
                    rise = cycle;
                end
            join
            repeat (5) @(negedge clk);
            check(idle, $sformatf("disable, sync edge sampled at edge %0d: idle 5 edges after the response", sampled));
            repeat (15) @(negedge clk);
            bus_expect(ANGLE_PERIOD, counts ? rise - last_rise : 40,
                       $sformatf("disable, sync edge sampled at edge %0d: ANGLE_PERIOD", sampled));
            bus_load(ANGLE_VALUE, data);
            check_equal(data == 32'h0, counts, $sformatf("disable, sync edge sampled at edge %0d: ANGLE_VALUE 0", sampled));
            cap_in[0] = 1'b0;
        end
        cap_in[0] = 1'b0;
        repeat (20) @(negedge clk);
        bus_store(ANGLE_VALUE, 32'h0);

        wheel_running = 1'b1;
        model_angle = 0;

        // STEADY SPEED
        $display("%0t: %s", $time, "STEADY SPEED");
        // Synchronization at the first gap, then every edge exact, ticks spread evenly.
        start_unit(32'h1);
        bus_store(ANGLE_STATUS, 32'h10);
        wait_physical(0);
        repeat (10) @(negedge clk);
        check(u_angle.synchronized, "synchronized at the first gap");
        check_equal(model_gap_errors, 0, "no gap error at steady speed");
        run_teeth(5);
        // a quarter, half and three quarters of a pitch after the commit the angle is within
        // two ticks of the even share, which allows for the pipeline from time to tick
        mid_errors = 0;
        for (int tooth = 0; tooth < 20; tooth++) begin
            int edge_angle;
            @(negedge clk);
            while (!(u_angle.edge_valid3 && model_forecast == 1 && model_synchronized)) begin
                @(negedge clk);
            end
            edge_angle = model_angle;
            for (int quarter = 1; quarter <= 3; quarter++) begin
                repeat (250) @(negedge clk);
                sample_angle = angle_value - edge_angle;
                if (sample_angle < 64 * quarter - 2 || sample_angle > 64 * quarter) begin
                    mid_errors++;
                    $display("angle %0d ticks after %0d quarters of a pitch", sample_angle, quarter);
                end
            end
        end
        check_equal(mid_errors, 0, "ticks spread evenly over the pitch");
        catch_up_cycles = 0;
        paused_cycles = 0;
        owed_at_commit_maximum = 0;
        run_teeth(120);
        check(owed_at_commit_maximum <= 1, $sformatf("steady speed owes at most one tick at an edge (%0d)", owed_at_commit_maximum));
        check(paused_cycles < 120 * 12, $sformatf("steady speed pauses only briefly (%0d cycles)", paused_cycles));
        check_equal(model_gap_errors, 0, "no gap error over two revolutions");
        bus_load(ANGLE_STATUS, data);
        check(data[0] && !data[3], "synchronized without gap error");
        bus_load(ANGLE_PERIOD, data);
        check_equal(data, model_period, "ANGLE_PERIOD is the last tooth period");

        // TOOTH HISTORY: every position holds its period, the gap positions three pitches
        for (int position = 0; position < 120; position++) begin
            bus_load(TOOTH_WINDOW + 16'(4 * position), data);
            if (position % 60 < 58) begin
                check_equal(data, (position % 60 == 57) ? 32'd3000 : 32'd1000,
                            $sformatf("tooth RAM period at position %0d", position));
            end
        end

        // ACCELERATION: early edges leave ticks owed, caught up one a cycle
        catch_up_cycles = 0;
        speed_factor = 0.97;
        run_teeth(60);
        speed_factor = 1.0;
        check(catch_up_cycles > 100, $sformatf("catching up seen while accelerating (%0d cycles)", catch_up_cycles));
        check_equal(model_gap_errors, 0, "no gap error while accelerating");
        check(u_angle.synchronized, "still synchronized after acceleration");
        run_teeth(10);

        // DECELERATION: the ticks of a pitch run out and the angle pauses
        paused_cycles = 0;
        speed_factor = 1.03;
        run_teeth(60);
        speed_factor = 1.0;
        check(paused_cycles > 1000, $sformatf("paused seen while decelerating (%0d cycles)", paused_cycles));
        check_equal(model_gap_errors, 0, "no gap error while decelerating");
        check(u_angle.synchronized, "still synchronized after deceleration");
        pitch_cycles = 1000;
        run_teeth(70);

        // HOST WINDOW: full and partial writes, unused words
        bus_store(TOOTH_WINDOW + 16'h3FC, 32'h1234_5678);
        bus_expect(TOOTH_WINDOW + 16'h3FC, 32'h1234_5678, "tooth RAM word 255 written");
        bus_access(1'b1, TOOTH_WINDOW + 16'h3FC, 32'hAABB_CCDD, 4'b0101, data, error);
        check(!error, "partial write answered OKAY");
        bus_expect(TOOTH_WINDOW + 16'h3FC, 32'h12BB_56DD, "partial write merges the strobed bytes");
        bus_access(1'b1, TOOTH_WINDOW + 16'h3FC, 32'hFFFF_FFFF, 4'b0000, data, error);
        bus_expect(TOOTH_WINDOW + 16'h3FC, 32'h12BB_56DD, "write without strobes changes nothing");
        bus_store(TOOTH_WINDOW + 16'h200, 32'hCAFE_F00D);
        bus_expect(TOOTH_WINDOW + 16'h200, 32'hCAFE_F00D, "tooth RAM word 128 written");

        // PARTIAL WRITES AGAINST HISTORY WRITES
        $display("%0t: %s", $time, "PARTIAL WRITES AGAINST HISTORY WRITES");
        // A host byte write to the word the unit is about to write must never merge with the
        // old contents. The offsets sweep the window across the history write.
        for (int offset = 0; offset < 12; offset++) begin
            int position;
            @(pin_rose);
            while (!(model_synchronized && model_position % 60 < 50)) begin
                @(pin_rose);
            end
            position = model_position;
            bus_store(TOOTH_WINDOW + 16'(4 * position), 32'h00AB_CDEF);
            @(pin_rose);
            repeat (offset) @(negedge clk);
            bus_access(1'b1, TOOTH_WINDOW + 16'(4 * position), 32'h5A00_0000, 4'b1000, data, error);
            repeat (4) @(negedge clk);
            bus_load(TOOTH_WINDOW + 16'(4 * position), data);
            check(data == 32'h5A00_03E8 || data == 32'h0000_03E8,
                  $sformatf("offset %0d: partial write never merges stale data (0x%08h)", offset, data));
        end
        check(stale_seen > 0, "a history write hit a partial write in progress");

        // WRONG GAP: a tooth missing at position 20 is a gap at the wrong place
        bus_store(ANGLE_STATUS, 32'h18);
        wait_physical(15);
        tooth_present[20] = 1'b0;
        wait_physical(22);
        tooth_present[20] = 1'b1;
        run_teeth(2);
        check_equal(model_gap_errors, 1, "model saw the wrong gap");
        bus_load(ANGLE_STATUS, data);
        check_equal(data[4:0], 5'b11001, "gap error, still synchronized");
        check(angle_irq, "gap error interrupt");
        bus_store(ANGLE_STATUS, 32'h18);
        repeat (2) @(negedge clk);
        check(!angle_irq, "gap error cleared");
        run_teeth(70);

        // MISSING GAP: teeth in the gap give a normal period after position 57 or 117
        wait_physical(50);
        tooth_present[59:58] = 2'b11;
        wait_physical(5);
        tooth_present[59:58] = 2'b00;
        check_equal(model_gap_errors, 3, "model saw the realignment and the missing gap");
        bus_load(ANGLE_STATUS, data);
        check_equal(data[3], 1'b1, "gap error on a missing gap");
        check_equal(data[0], 1'b0, "synchronization lost on a missing gap");
        run_teeth(70);
        check(u_angle.synchronized, "synchronized again at the next gap");

        // ANGLE LOAD WHILE STOPPED
        $display("%0t: %s", $time, "ANGLE LOAD WHILE STOPPED");
        stop_unit();
        bus_store(ANGLE_VALUE, 32'hFF12_3456);
        bus_expect(ANGLE_VALUE, 32'h0012_3456, "ANGLE_VALUE loaded");
        check_equal(angle_value, 24'h123456, "angle output loaded");
        model_angle = 24'h123456;

        // FALLING EDGES AND A PRESCALER
        $display("%0t: %s", $time, "FALLING EDGES AND A PRESCALER");
        bus_store(TB_CTRL, 32'h0000_0301);
        prescaler = 3;
        start_unit(32'h3);
        run_teeth(150);
        check(u_angle.synchronized, "synchronized on falling edges with prescaler 3");
        check_equal(model_gap_errors, 0, "no gap error with prescaler 3");

        // BIST LOCK
        $display("%0t: %s", $time, "BIST LOCK");
        stop_unit();
        bist_lock = 1'b1;
        bus_access(1'b0, TOOTH_WINDOW, 32'h0, 4'h0, data, error);
        check(error && data == 32'h0, "window read refused under BIST");
        bus_access(1'b1, TOOTH_WINDOW, 32'h1, 4'hF, data, error);
        check(error, "window write refused under BIST");
        bus_access(1'b1, ANGLE_CTRL, 32'h1, 4'hF, data, error);
        check(error, "enable refused under BIST");
        bus_expect(ANGLE_CTRL, 32'h0, "refused enable has no effect");
        bus_access(1'b1, ANGLE_CTRL, 32'h2, 4'hF, data, error);
        check(!error, "write that does not enable is taken under BIST");
        check(idle, "still idle");
        bist_lock = 1'b0;
        bus_expect(TOOTH_WINDOW + 16'h200, 32'hCAFE_F00D, "window served again after BIST");

        $display("angle checks %0d, commits %0d", angle_checks, commits);
        check(angle_checks > 500, "enough exact angle checks");
        finish_test("tb_angle");
    end

endmodule
