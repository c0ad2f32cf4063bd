`timescale 1ns/1ps

module tb_time_base;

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
    logic [23:0] time_value;
    logic        time_tick;

    // HOST STAGES
    // The bus master below drives the host's request stage, and the unit's register bus is its
    // copy one edge later, as the host registers it.
    logic        unit_select = 1'b0;
    logic        unit_write = 1'b0;
    logic [15:0] unit_address = 16'h0;
    logic [31:0] unit_write_data = 32'h0;
    logic [3:0]  unit_write_strobe = 4'h0;

    always @(posedge clk) begin
        unit_select       <= bus_select;
        unit_write        <= bus_write;
        unit_address      <= bus_address;
        unit_write_data   <= bus_write_data;
        unit_write_strobe <= bus_write_strobe;
    end

    always #5 clk = ~clk;

    initial #1 rst_n = 1'b0;

    etu_time_base u_time_base (
        .clk              (clk),
        .rst_n            (rst_n),
        .rst_sync_n       (rst_n),
        .bus_select       (unit_select),
        .bus_write        (unit_write),
        .bus_address      (unit_address),
        .bus_write_data   (unit_write_data),
        .bus_write_strobe (unit_write_strobe),
        .bus_ready        (bus_ready),
        .bus_read_data    (bus_read_data),
        .bus_error        (bus_error),
        .request_select   (bus_select),
        .request_write    (bus_write),
        .request_address  (bus_address),
        .request_data     (bus_write_data),
        .request_strobe   (bus_write_strobe),
        .time_value       (time_value),
        .time_tick        (time_tick)
    );

    `include "tb_common.svh"

    localparam logic [15:0] TB_CTRL = 16'h0100;
    localparam logic [15:0] TB_TIME = 16'h0104;

    // EDGE COUNT
    int edge_count = 0;
    int request_edge = 0;             // the edge that sampled the last request

    always @(posedge clk) begin
        edge_count++;
        if (bus_select) begin
            request_edge = edge_count;
        end
    end

    // The tick must be high exactly in the cycles in which the time has just advanced.
    logic [23:0] previous_time;
    logic        previous_valid = 1'b0;
    logic        time_loaded = 1'b0;

    always @(negedge clk) begin
        if (rst_n && previous_valid && !time_loaded) begin
            if (time_tick) begin
                check_equal(time_value, 24'(previous_time + 24'd1), "time advances by one with the tick");
            end else begin
                check_equal(time_value, previous_time, "time holds without the tick");
            end
        end
        previous_time  <= time_value;
        previous_valid <= rst_n;
    end

    task automatic measure_spacing(input int prescaler);
        int first;
        int cycle;
        int spacing;
        int ticks;
        bus_store(TB_CTRL, 32'h1 | (prescaler << 8));
        first = -1;
        ticks = 0;
        for (cycle = 0; cycle < 8 * (prescaler + 1) + 4; cycle++) begin
            @(negedge clk);
            if (time_tick) begin
                if (first >= 0 && ticks > 0) begin
                    spacing = cycle - first;
                    check_equal(spacing, prescaler + 1, $sformatf("tick spacing at prescaler %0d", prescaler));
                end
                first = cycle;
                ticks++;
            end
        end
        check(ticks >= 7, $sformatf("ticks seen at prescaler %0d", prescaler));
    endtask

    // A TB_TIME load at request edge L, with the advances of prescaler P at edges a + (P + 1) n.
    // The counter takes the value at L, an advance due at L is lost and raises no tick, and the
    // prescaler keeps its count, so the advances go on at the same edges.
    task automatic load_against_advance(input int prescaler, input int offset);
        logic [23:0] seen [0:15];
        logic        ticked [0:15];
        logic [23:0] loaded;
        int          period;
        int          wait_cycles;
        period = prescaler + 1;
        loaded = 24'h5A0000 + 24'(16 * prescaler + offset);
        bus_store(TB_CTRL, 32'h1 | (prescaler << 8));
        wait_cycles = 0;
        while (!time_tick && wait_cycles < 600) begin
            @(negedge clk);
            wait_cycles++;
        end
        // the last advance was at the edge before this negedge, call it a = 0
        repeat ((offset + period * 4 - 2) % period) @(negedge clk);
        time_loaded = 1'b1;
        fork
            bus_store(TB_TIME, {8'h0, loaded});
            for (int index = 0; index < 16; index++) begin
                @(negedge clk);
                seen[index]   = time_value;
                ticked[index] = time_tick;
            end
        join
        // seen[i] follows edge L - 1 + i, and L - a is offset modulo the period
        for (int index = 1; index < 16; index++) begin
            int after = index - 1;
            int advances = 0;
            for (int step = 1; step <= after; step++) begin
                if ((offset + step) % period == 0) begin
                    advances++;
                end
            end
            check_equal(seen[index], 24'(loaded + advances),
                        $sformatf("P %0d, load %0d edges after an advance: time %0d edges after the load", prescaler, offset, after));
            check_equal(ticked[index], (after > 0) && ((offset + after) % period == 0),
                        $sformatf("P %0d, load %0d edges after an advance: tick %0d edges after the load", prescaler, offset, after));
        end
        time_loaded = 1'b0;
    endtask

    initial begin
        logic [31:0] data;
        logic [23:0] held;

        repeat (3) @(negedge clk);
        rst_n = 1'b1;

        // RESET VALUES
        bus_expect(TB_CTRL, 32'h0000_0001, "TB_CTRL reset");
        check_equal(bus_latency, 2, "time base answers one edge after the host's bus register");
        bus_load(TB_TIME, data);
        check(data[23:0] > 24'd0 && data[31:24] == 8'h0, "time runs from reset with prescaler 0");

        // PRESCALER
        measure_spacing(0);
        measure_spacing(1);
        measure_spacing(4);
        measure_spacing(255);

        // DISABLE HOLDS THE TIME
        bus_store(TB_CTRL, 32'h0000_0300);
        held = time_value;
        repeat (20) @(negedge clk);
        check_equal(time_value, held, "time holds while disabled");
        check(!time_tick, "no tick while disabled");

        // LOAD
        time_loaded = 1'b1;
        bus_store(TB_TIME, 32'hAB12_3456);
        @(negedge clk);
        check_equal(time_value, 24'h123456, "TB_TIME write loads the counter");
        bus_expect(TB_TIME, 32'h0012_3456, "TB_TIME reads the loaded value");
        @(negedge clk);
        time_loaded = 1'b0;

        // READ AFTER A LOAD
        // At prescaler 0 the time holds the written value W from edge 2 and advances each cycle,
        // and a read returns the value of the cycle that ends at its own edge 2, so a read whose
        // request is sampled d edges after the write's returns W + d - 1.
        bus_store(TB_CTRL, 32'h0000_0001);
        time_loaded = 1'b1;
        bus_store(TB_TIME, 32'h0023_4500);
        begin
            int write_edge;
            write_edge = request_edge;
            @(negedge clk);
            time_loaded = 1'b0;
            for (int gap = 0; gap < 3; gap++) begin
                repeat (gap) @(negedge clk);
                bus_load(TB_TIME, data);
                check_equal(data, 32'h0023_4500 + request_edge - write_edge - 1,
                            $sformatf("TB_TIME read %0d edges after the load", request_edge - write_edge));
            end
        end

        // LOAD AGAINST AN ADVANCE: every phase of the prescaler, the load on an advance included
        for (int offset = 0; offset < 4; offset++) begin
            load_against_advance(3, offset);
        end
        load_against_advance(0, 0);
        load_against_advance(1, 1);
        bus_store(TB_CTRL, 32'h0000_0300);
        time_loaded = 1'b1;
        bus_store(TB_TIME, 32'h0012_3456);
        @(negedge clk);
        time_loaded = 1'b0;

        // ENABLE AFTER LOAD: first advance P + 1 cycles after the enable
        bus_store(TB_CTRL, 32'h0000_0301);
        begin
            int cycles = 0;
            while (!time_tick && cycles < 10) begin
                @(negedge clk);
                cycles++;
            end
            check_equal(time_value, 24'h123457, "first advance after enable");
        end

        // WRAP
        time_loaded = 1'b1;
        bus_store(TB_CTRL, 32'h0000_0001);
        bus_store(TB_TIME, 32'h00FF_FFFE);
        @(negedge clk);
        time_loaded = 1'b0;
        repeat (4) @(negedge clk);
        check(time_value < 24'd8, "time wraps modulo 2^24");

        // IGNORED WRITES
        begin
            logic error;
            bus_access(1'b1, TB_CTRL, 32'h0000_0000, 4'h0, data, error);
            bus_expect(TB_CTRL, 32'h0000_0001, "write with no strobe is ignored");
        end
        bus_expect(16'h0108, 32'h0, "unused word reads zero");

        finish_test("tb_time_base");
    end

endmodule
