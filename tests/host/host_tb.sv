// Host unit bench: AXI protocol, address decode, host registers, both resets and the table window.
`timescale 1ns/1ps
module host_tb;

    // CLOCKS
    reg clk_core = 0;
    reg clk_axi = 0;
    always #4.167 clk_core = ~clk_core;
    initial begin
        #4.167;
        forever begin
            clk_axi = ~clk_axi;
            #8.334;
        end
    end

    // RESET PINS AND SYNCHRONIZERS
    // Two flops with a clear give the normal reset; a third flop without one gives the
    // synchronous copy, asserted and released on the clock.
    reg rst_core_pin = 0;
    reg rst_axi_pin = 0;
    reg [1:0] core_sync = 0;
    reg [1:0] axi_sync = 0;
    reg core_sync_stage = 0;
    reg axi_sync_stage = 0;

    always @(posedge clk_core or negedge rst_core_pin)
        if (!rst_core_pin) core_sync <= 0; else core_sync <= {core_sync[0], 1'b1};
    always @(posedge clk_axi or negedge rst_axi_pin)
        if (!rst_axi_pin) axi_sync <= 0; else axi_sync <= {axi_sync[0], 1'b1};
    always @(posedge clk_core)
        core_sync_stage <= core_sync[1];
    always @(posedge clk_axi)
        axi_sync_stage <= axi_sync[1];

    wire rst_core_n = core_sync[1];
    wire rst_axi_n = axi_sync[1];
    wire rst_core_sync_n = core_sync_stage;
    wire rst_axi_sync_n = axi_sync_stage;

    // AXI MASTER SIGNALS
    reg  [15:0] awaddr = 0;
    reg         awvalid = 0;
    wire        awready;
    reg  [31:0] wdata = 0;
    reg  [3:0]  wstrb = 0;
    reg         wvalid = 0;
    wire        wready;
    wire [1:0]  bresp;
    wire        bvalid;
    reg         bready = 0;
    reg  [15:0] araddr = 0;
    reg         arvalid = 0;
    wire        arready;
    wire [31:0] rdata;
    wire [1:0]  rresp;
    wire        rvalid;
    reg         rready = 0;
    wire        irq;

    // CORE SIDE
    wire [9:0]   bus_select;
    wire         bus_write;
    wire [15:0]  bus_address;
    wire [31:0]  bus_write_data;
    wire [3:0]   bus_write_strobe;
    wire [9:0]   request_select;
    wire         request_write;
    wire [15:0]  request_address;
    wire [31:0]  request_data;
    wire [3:0]   request_strobe;
    wire [9:0]   unit_ready;
    wire [319:0] unit_read_data;
    wire [9:0]   unit_error;
    wire         snapshot;
    reg  [6:0]   unit_irq = 0;

    etu_host #(.COMPARE_QUEUE_DEPTH(2)) u_host (
        .clk_core(clk_core), .clk_axi(clk_axi),
        .rst_core_n(rst_core_n), .rst_axi_n(rst_axi_n),
        .rst_core_sync_n(rst_core_sync_n), .rst_axi_sync_n(rst_axi_sync_n),
        .s_axi_awaddr(awaddr), .s_axi_awprot(3'd0), .s_axi_awvalid(awvalid), .s_axi_awready(awready),
        .s_axi_wdata(wdata), .s_axi_wstrb(wstrb), .s_axi_wvalid(wvalid), .s_axi_wready(wready),
        .s_axi_bresp(bresp), .s_axi_bvalid(bvalid), .s_axi_bready(bready),
        .s_axi_araddr(araddr), .s_axi_arprot(3'd0), .s_axi_arvalid(arvalid), .s_axi_arready(arready),
        .s_axi_rdata(rdata), .s_axi_rresp(rresp), .s_axi_rvalid(rvalid), .s_axi_rready(rready),
        .irq(irq),
        .bus_select(bus_select), .bus_write(bus_write), .bus_address(bus_address),
        .bus_write_data(bus_write_data), .bus_write_strobe(bus_write_strobe),
        .request_select(request_select), .request_write(request_write), .request_address(request_address),
        .request_data(request_data), .request_strobe(request_strobe),
        .unit_ready(unit_ready), .unit_read_data(unit_read_data), .unit_error(unit_error),
        .snapshot(snapshot), .unit_irq(unit_irq));

    // UNIT MODELS
    reg [7:0] latency [0:9];
    initial begin : latencies
        integer i;
        for (i = 0; i < 10; i = i + 1)
            latency[i] = 1;
    end

    genvar g;
    generate
        for (g = 0; g < 10; g = g + 1) begin : units
            if (g != 7) begin : model
                unit_model u_unit (
                    .clk(clk_core), .rst_n(rst_core_n), .rst_sync_n(rst_core_sync_n), .latency(latency[g]),
                    .bus_select(bus_select[g]), .bus_write(bus_write), .bus_address(bus_address),
                    .bus_write_data(bus_write_data), .bus_write_strobe(bus_write_strobe),
                    .bus_ready(unit_ready[g]), .bus_read_data(unit_read_data[g * 32 +: 32]), .bus_error(unit_error[g]));
            end
        end
    endgenerate

    // TABLE RAM PATH
    reg         bist_lock = 0;
    reg         seq0_enable = 0;
    reg  [8:0]  seq0_address = 0;
    reg         seq1_enable = 0;
    reg  [8:0]  seq1_address = 0;
    wire        seq0_block, seq1_block;
    wire        a_enable, a_write, b_enable, b_write;
    wire [8:0]  a_address, b_address;
    wire [31:0] a_write_data, a_write_mask, a_read_data, b_write_data, b_write_mask, b_read_data;

    etu_table_access u_table_access (
        .clk(clk_core), .rst_n(rst_core_n), .rst_sync_n(rst_core_sync_n),
        .bus_select(bus_select[7]), .bus_write(bus_write), .bus_address(bus_address),
        .bus_write_data(bus_write_data), .bus_write_strobe(bus_write_strobe),
        .bus_ready(unit_ready[7]), .bus_read_data(unit_read_data[7 * 32 +: 32]), .bus_error(unit_error[7]),
        .bist_lock(bist_lock),
        .seq0_table_enable(seq0_enable), .seq0_table_address(seq0_address),
        .seq1_table_enable(seq1_enable), .seq1_table_address(seq1_address),
        .seq0_table_block(seq0_block), .seq1_table_block(seq1_block),
        .a_enable(a_enable), .a_write(a_write), .a_address(a_address), .a_write_data(a_write_data),
        .a_write_mask(a_write_mask), .a_read_data(a_read_data),
        .b_enable(b_enable), .b_write(b_write), .b_address(b_address), .b_write_data(b_write_data),
        .b_write_mask(b_write_mask), .b_read_data(b_read_data));

    etu_sram_2p_512x32 u_table_ram (
        .clk(clk_core), .rst_n(rst_core_n), .test_mode(1'b0),
        .a_enable(a_enable), .a_write(a_write), .a_address(a_address), .a_write_data(a_write_data),
        .a_write_mask(a_write_mask), .a_read_data(a_read_data),
        .b_enable(b_enable), .b_write(b_write), .b_address(b_address), .b_write_data(b_write_data),
        .b_write_mask(b_write_mask), .b_read_data(b_read_data),
        .mbist_command(14'd0), .mbist_select(1'b0), .mbist_mismatch());

    // CHECK BOOKKEEPING
    integer errors = 0;
    integer checks = 0;

    task automatic check(input bit condition, input string what);
        checks = checks + 1;
        if (!condition) begin
            errors = errors + 1;
            $display("FAIL %0t: %s", $time, what);
        end
    endtask

    // PROTOCOL MONITOR
    integer accepted_writes = 0;
    integer accepted_reads = 0;
    integer write_responses = 0;
    integer read_responses = 0;
    integer protocol_errors = 0;
    integer host_resets = 0;
    integer ready_cycles = 0;
    reg     outstanding = 0;
    reg     open_write = 0;
    reg     open_read = 0;

    always @(posedge clk_axi) begin
        if (awready !== wready) begin
            protocol_errors = protocol_errors + 1;
            $display("PROTOCOL %0t: awready and wready differ", $time);
        end
        if (awready && arready) begin
            protocol_errors = protocol_errors + 1;
            $display("PROTOCOL %0t: write and read offered together", $time);
        end
        if ((awready || arready) && outstanding) begin
            protocol_errors = protocol_errors + 1;
            $display("PROTOCOL %0t: ready while a transaction is open", $time);
        end
        if (rst_axi_n && bvalid && !open_write) begin
            protocol_errors = protocol_errors + 1;
            $display("PROTOCOL %0t: write response without an accepted write", $time);
        end
        if (rst_axi_n && rvalid && !open_read) begin
            protocol_errors = protocol_errors + 1;
            $display("PROTOCOL %0t: read response without an accepted read", $time);
        end
        if (!rst_axi_n) begin
            outstanding = 0;
            open_write = 0;
            open_read = 0;
        end else begin
            if (awready || arready)
                ready_cycles = ready_cycles + 1;
            if (bvalid && bready) begin
                write_responses = write_responses + 1;
                outstanding = 0;
                open_write = 0;
            end
            if (rvalid && rready) begin
                read_responses = read_responses + 1;
                outstanding = 0;
                open_read = 0;
            end
            if (awvalid && awready) begin
                accepted_writes = accepted_writes + 1;
                outstanding = 1;
                open_write = 1;
            end
            if (arvalid && arready) begin
                accepted_reads = accepted_reads + 1;
                outstanding = 1;
                open_read = 1;
            end
        end
    end

    always @(posedge clk_core or negedge rst_core_n or negedge rst_axi_n) begin
        #0.1;
        if ((awready || wready || arready) && (!rst_axi_n || !rst_core_n)) begin
            protocol_errors = protocol_errors + 1;
            $display("PROTOCOL %0t: ready while a domain is in reset", $time);
        end
    end

    // TABLE RAM MONITOR: a write never meets a read of the same word on the other port
    integer table_conflicts = 0;
    always @(posedge clk_core) begin
        if (a_enable && b_enable && a_address == b_address && (a_write || b_write)) begin
            table_conflicts = table_conflicts + 1;
            $display("CONFLICT %0t: both ports on word 0x%03h with a write", $time, a_address);
        end
    end

    // BUS MONITOR: selects per unit, and never a second request before the answer
    integer    selects [0:9];
    reg [15:0] last_address [0:9];
    integer    bus_overlaps = 0;
    integer    bus_selects_total = 0;
    reg        bus_open = 0;

    initial begin : clear_selects
        integer u;
        for (u = 0; u < 10; u = u + 1)
            selects[u] = 0;
    end

    always @(posedge clk_core) begin : bus_monitor
        integer u;
        if (!rst_core_n) begin
            bus_open = 0;
        end else begin
            if (|unit_ready)
                bus_open = 0;
            if (|bus_select) begin
                if (bus_open || ((bus_select & (bus_select - 10'd1)) != 0))
                    bus_overlaps = bus_overlaps + 1;
                bus_open = 1;
                bus_selects_total = bus_selects_total + 1;
            end
            for (u = 0; u < 10; u = u + 1) begin
                if (bus_select[u]) begin
                    selects[u] = selects[u] + 1;
                    last_address[u] = bus_address;
                end
            end
        end
    end

    // REQUEST STAGE MONITOR: every bus request is the request stage of the edge before, whole
    integer    request_mismatches = 0;
    integer    request_selects_total = 0;
    reg [9:0]  request_select_seen = 0;
    reg        request_write_seen = 0;
    reg [15:0] request_address_seen = 0;
    reg [31:0] request_data_seen = 0;
    reg [3:0]  request_strobe_seen = 0;

    always @(posedge clk_core) begin
        if (rst_core_n) begin
            if (|request_select)
                request_selects_total = request_selects_total + 1;
            if (bus_select != request_select_seen)
                request_mismatches = request_mismatches + 1;
            else if (|bus_select && (bus_write != request_write_seen || bus_address != {request_address_seen[15:2], 2'b00}
                                     || bus_write_data != request_data_seen || bus_write_strobe != request_strobe_seen))
                request_mismatches = request_mismatches + 1;
        end
        request_select_seen <= rst_core_n ? request_select : 10'd0;
        request_write_seen <= request_write;
        request_address_seen <= request_address;
        request_data_seen <= request_data;
        request_strobe_seen <= request_strobe;
    end

    // SNAPSHOT MONITOR
    integer snapshots = 0;
    always @(posedge clk_core)
        if (snapshot) snapshots = snapshots + 1;

    // AXI MASTER
    localparam integer TIMEOUT = 400;

    reg [1:0]  last_response;
    reg [31:0] last_data;
    integer    accept_time;
    integer    response_time;

    task automatic axi_write(input [15:0] address, input [31:0] data, input [3:0] strobe);
        integer n;
        @(posedge clk_axi);
        #1;
        awaddr = address;
        awvalid = 1;
        wdata = data;
        wstrb = strobe;
        wvalid = 1;
        n = 0;
        do begin
            @(posedge clk_axi);
            n = n + 1;
        end while (!(awready && wready) && n < TIMEOUT);
        accept_time = $time;
        check(n < TIMEOUT, "write accepted");
        #1;
        awvalid = 0;
        wvalid = 0;
        bready = 1;
        n = 0;
        do begin
            @(posedge clk_axi);
            n = n + 1;
        end while (!bvalid && n < TIMEOUT);
        response_time = $time;
        check(n < TIMEOUT, "write response");
        last_response = bresp;
        #1;
        bready = 0;
    endtask

    task automatic axi_read(input [15:0] address);
        integer n;
        @(posedge clk_axi);
        #1;
        araddr = address;
        arvalid = 1;
        n = 0;
        do begin
            @(posedge clk_axi);
            n = n + 1;
        end while (!arready && n < TIMEOUT);
        accept_time = $time;
        check(n < TIMEOUT, "read accepted");
        #1;
        arvalid = 0;
        rready = 1;
        n = 0;
        do begin
            @(posedge clk_axi);
            n = n + 1;
        end while (!rvalid && n < TIMEOUT);
        response_time = $time;
        check(n < TIMEOUT, "read response");
        last_response = rresp;
        last_data = rdata;
        #1;
        rready = 0;
    endtask

    task automatic expect_read(input [15:0] address, input [31:0] value, input [1:0] response, input string what);
        axi_read(address);
        check(last_data === value && last_response === response, what);
        if (last_data !== value || last_response !== response)
            $display("      read 0x%04h: data 0x%08h resp %0d, expected 0x%08h resp %0d", address, last_data, last_response, value, response);
    endtask

    task automatic expect_write(input [15:0] address, input [31:0] value, input [3:0] strobe, input [1:0] response, input string what);
        axi_write(address, value, strobe);
        check(last_response === response, what);
    endtask

    // Raises arvalid for ID in the cycle after the reset pin rises and measures when it is taken.
    task automatic read_id_after_reset(input string what);
        integer n;
        @(posedge clk_axi);
        #1;
        araddr = 16'h0000;
        arvalid = 1;
        n = 0;
        do begin
            @(posedge clk_axi);
            n = n + 1;
        end while (!arready && n < TIMEOUT);
        check(n < TIMEOUT, {what, ": read accepted"});
        #1;
        arvalid = 0;
        rready = 1;
        n = 0;
        do begin
            @(posedge clk_axi);
            n = n + 1;
        end while (!rvalid && n < TIMEOUT);
        check(n < TIMEOUT && rdata == 32'h4554_5504 && rresp == 2'b00, {what, ": ID read back"});
        if (rdata != 32'h4554_5504)
            $display("      got 0x%08h resp %0d", rdata, rresp);
        #1;
        rready = 0;
    endtask

    task automatic abandon_master;
        awvalid = 0;
        wvalid = 0;
        arvalid = 0;
        bready = 0;
        rready = 0;
    endtask

    task automatic core_cycles(input integer count);
        repeat (count) @(posedge clk_core);
        #1;
    endtask

    // TESTS
    localparam [31:0] ID = 32'h4554_5504;
    localparam [1:0] OKAY = 2'b00;
    localparam [1:0] SLVERR = 2'b10;
    localparam [1:0] DECERR = 2'b11;

    integer i;
    integer offset;
    integer length;
    integer count_before;
    integer hit;
    reg [15:0] unit_addresses [0:17];
    integer unit_numbers [0:17];

    initial begin
        unit_addresses[0] = 16'h0100; unit_numbers[0] = 0;
        unit_addresses[1] = 16'h01FC; unit_numbers[1] = 0;
        unit_addresses[2] = 16'h0200; unit_numbers[2] = 1;
        unit_addresses[3] = 16'h03FC; unit_numbers[3] = 1;
        unit_addresses[4] = 16'h0400; unit_numbers[4] = 2;
        unit_addresses[5] = 16'h07FC; unit_numbers[5] = 2;
        unit_addresses[6] = 16'h0800; unit_numbers[6] = 3;
        unit_addresses[7] = 16'h09FC; unit_numbers[7] = 3;
        unit_addresses[8] = 16'h0A00; unit_numbers[8] = 4;
        unit_addresses[9] = 16'h0AFC; unit_numbers[9] = 4;
        unit_addresses[10] = 16'h0C00; unit_numbers[10] = 5;
        unit_addresses[11] = 16'h1BFC; unit_numbers[11] = 5;
        unit_addresses[12] = 16'h0E00; unit_numbers[12] = 6;
        unit_addresses[13] = 16'h0FFC; unit_numbers[13] = 6;
        unit_addresses[14] = 16'h2000; unit_numbers[14] = 8;
        unit_addresses[15] = 16'h3FFC; unit_numbers[15] = 8;
        unit_addresses[16] = 16'h4000; unit_numbers[16] = 9;
        unit_addresses[17] = 16'h5FFC; unit_numbers[17] = 9;

        // POWER-ON RESET: ready stays low in reset
        repeat (6) @(posedge clk_core);
        check(!awready && !arready && !wready, "no ready in reset");
        #1;
        rst_core_pin = 1;
        rst_axi_pin = 1;

        // IDENTIFICATION AND CONFIG
        expect_read(16'h0000, ID, OKAY, "ID");
        check((response_time - accept_time) <= 8 * 8.334 + 1, "register read within 8 core cycles");
        expect_read(16'h0004, 32'h0010_1002, OKAY, "CONFIG with queue depth 2");
        expect_read(16'h0003, ID, OKAY, "unaligned address reads its word");
        expect_read(16'h00FC, 32'd0, OKAY, "unused host word reads 0");
        expect_write(16'h0000, 32'hFFFF_FFFF, 4'hF, OKAY, "write to ID answered OKAY");
        expect_read(16'h0000, ID, OKAY, "ID unchanged");

        // SCRATCH WITH BYTE STROBES
        expect_write(16'h0008, 32'h1122_3344, 4'hF, OKAY, "SCRATCH write");
        expect_write(16'h0008, 32'hAABB_CCDD, 4'b0101, OKAY, "SCRATCH byte write");
        expect_read(16'h0008, 32'h11BB_33DD, OKAY, "SCRATCH bytes merged");
        expect_write(16'h0008, 32'h0, 4'h0, OKAY, "SCRATCH write without strobes");
        expect_read(16'h0008, 32'h11BB_33DD, OKAY, "SCRATCH kept");

        // INTERRUPTS
        unit_irq = 7'b101_0010;
        core_cycles(4);
        expect_read(16'h0010, 32'h52, OKAY, "IRQ_STATUS follows the units");
        check(!irq, "irq low while nothing is enabled");
        expect_write(16'h0014, 32'h0000_0002, 4'h0, OKAY, "IRQ_ENABLE write without strobes");
        expect_read(16'h0014, 32'h0, OKAY, "IRQ_ENABLE ignores a write without strobes");
        expect_write(16'h0014, 32'hFFFF_FF0C, 4'h1, OKAY, "IRQ_ENABLE write");
        expect_read(16'h0014, 32'h0C, OKAY, "IRQ_ENABLE keeps seven bits");
        core_cycles(6);
        check(!irq, "irq low when enabled bits are idle");
        unit_irq = 7'b000_1000;
        core_cycles(6);
        check(irq, "irq follows an enabled unit");
        unit_irq = 0;
        core_cycles(6);
        check(!irq, "irq falls with the unit");

        // SNAPSHOT
        count_before = snapshots;
        expect_write(16'h0020, 32'h0, 4'h8, OKAY, "SNAPSHOT write");
        check(snapshots == count_before + 1, "one snapshot pulse for one write");
        expect_read(16'h0020, 32'h0, OKAY, "SNAPSHOT reads 0");
        check(snapshots == count_before + 1, "no snapshot on a read");

        // ADDRESS DECODE
        for (i = 0; i < 18; i = i + 1) begin
            count_before = selects[unit_numbers[i]];
            expect_write(unit_addresses[i], 32'h5A00_0000 | i, 4'hF, OKAY, "unit write");
            check(selects[unit_numbers[i]] == count_before + 1, "write reached the unit of its range");
            check(last_address[unit_numbers[i]] == unit_addresses[i], "unit saw the word address");
            expect_read(unit_addresses[i], 32'h5A00_0000 | i, OKAY, "unit read back");
        end
        expect_read(16'h0B00, 32'h0, DECERR, "hole at 0x0B00");
        expect_read(16'h0BFC, 32'h0, DECERR, "hole at 0x0BFC");
        expect_read(16'h1C00, 32'h0, DECERR, "hole at 0x1C00");
        expect_read(16'h1FFC, 32'h0, DECERR, "hole at 0x1FFC");
        expect_read(16'h6000, 32'h0, DECERR, "hole at 0x6000");
        expect_write(16'hFFFC, 32'h1, 4'hF, DECERR, "write to 0xFFFC");
        expect_read(16'h04F0, 32'h0, SLVERR, "unit error gives SLVERR with data 0");
        expect_write(16'h04F0, 32'h1, 4'hF, SLVERR, "unit error on a write");

        // WRITE FIRST, ONE AT A TIME
        @(posedge clk_axi);
        #1;
        awaddr = 16'h0008; wdata = 32'hCAFE_F00D; wstrb = 4'hF; awvalid = 1; wvalid = 1;
        araddr = 16'h0008; arvalid = 1;
        bready = 1;
        rready = 1;
        i = 0;
        while (!(awready) && i < 50) begin
            @(posedge clk_axi);
            check(!arready, "read not offered count_before the write");
            i = i + 1;
        end
        #1;
        awvalid = 0; wvalid = 0;
        i = 0;
        while (!arready && i < 50) begin
            @(posedge clk_axi);
            i = i + 1;
        end
        check(write_responses > 0 && bvalid == 0, "write answered count_before the read is taken");
        #1;
        arvalid = 0;
        i = 0;
        while (!rvalid && i < 50) begin
            @(posedge clk_axi);
            i = i + 1;
        end
        check(rdata == 32'hCAFE_F00D, "read after the write sees the written value");
        #1;
        bready = 0;
        rready = 0;

        // slow master: response held until ready
        latency[2] = 3;
        @(posedge clk_axi);
        #1;
        araddr = 16'h0400; arvalid = 1;
        while (!arready) @(posedge clk_axi);
        #1;
        arvalid = 0;
        repeat (12) @(posedge clk_axi);
        check(rvalid && rdata == 32'h5A00_0004, "read response waits for rready");
        #1;
        rready = 1;
        @(posedge clk_axi);
        #1;
        rready = 0;
        @(posedge clk_axi);
        check(!rvalid, "one response per read");
        latency[2] = 1;

        // TABLE WINDOW
        expect_write(16'h1000, 32'h0102_0304, 4'hF, OKAY, "table write, both ports idle");
        expect_write(16'h17FC, 32'hA5A5_5A5A, 4'hF, OKAY, "table write, last word");
        expect_write(16'h17FC, 32'hFFFF_0000, 4'b1100, OKAY, "table byte write");
        expect_read(16'h1000, 32'h0102_0304, OKAY, "table read back");
        expect_read(16'h17FC, 32'hFFFF_5A5A, OKAY, "table byte write merged");
        seq0_enable = 1; seq0_address = 9'h1FF;
        expect_read(16'h1000, 32'h0102_0304, OKAY, "table read on port B while sequencer 0 reads");
        expect_write(16'h1004, 32'h0000_0004, 4'hF, OKAY, "table write on port B");
        seq0_enable = 0;
        seq1_enable = 1; seq1_address = 9'h001;
        expect_read(16'h1004, 32'h0000_0004, OKAY, "table read on port A while sequencer 1 reads");
        seq1_enable = 0;

        // both ports busy: the host waits
        seq0_enable = 1; seq1_enable = 1;
        fork
            expect_read(16'h1000, 32'h0102_0304, OKAY, "table read after both ports free up");
            begin
                core_cycles(40);
                check(!rvalid, "table read waits while both ports are busy");
                seq1_enable = 0;
            end
        join
        seq0_enable = 0;

        // write held while the other port reads the same word
        seq0_enable = 0;
        seq1_enable = 1; seq1_address = 9'h002;
        count_before = write_responses;
        fork
            expect_write(16'h1008, 32'h0000_0088, 4'hF, OKAY, "table write held for the other port's read");
            begin
                core_cycles(40);
                check(!bvalid && write_responses == count_before, "table write waits while port B reads its word");
                seq1_address = 9'h003;
            end
        join
        seq0_enable = 0;
        seq1_enable = 0;
        // sequencer 0 reads the word on port A while port B is free
        seq0_enable = 1; seq0_address = 9'h004;
        count_before = write_responses;
        fork
            expect_write(16'h1010, 32'h0000_0044, 4'hF, OKAY, "table write held for port A's read");
            begin
                core_cycles(40);
                check(!bvalid && write_responses == count_before, "table write waits while port A reads its word");
                seq0_address = 9'h005;
            end
        join
        seq0_enable = 0;
        expect_read(16'h1010, 32'h0000_0044, OKAY, "write held for port A landed");

        // alternating reads of the word on port B: the write goes in a free cycle of port B or a
        // cycle in which port B reads another word
        seq0_enable = 1; seq0_address = 9'h010;
        fork
            expect_write(16'h100C, 32'h0000_00CC, 4'hF, OKAY, "table write between reads of its word");
            begin
                repeat (30) begin
                    @(posedge clk_core);
                    #1;
                    seq1_enable = ~seq1_enable;
                    seq1_address = 9'h003;
                end
            end
        join
        seq0_enable = 0;
        seq1_enable = 0;
        expect_read(16'h100C, 32'h0000_00CC, OKAY, "second held write landed");
        expect_read(16'h1008, 32'h0000_0088, OKAY, "held write landed");
        check(table_conflicts == 0, "no write met a read of the same word");

        // BIST lock
        bist_lock = 1;
        expect_read(16'h1000, 32'h0, SLVERR, "table read refused under BIST");
        expect_write(16'h1000, 32'hDEAD_BEEF, 4'hF, SLVERR, "table write refused under BIST");
        bist_lock = 0;
        expect_read(16'h1000, 32'h0102_0304, OKAY, "locked write had no effect");

        // CORE RESET DURING A TRANSFER
        for (offset = 0; offset < 4; offset = offset + 1) begin
            latency[4] = 30;
            fork
                expect_read(16'h0A00, 32'h0, SLVERR, "read in flight at a core reset ends with SLVERR");
                begin
                    core_cycles(8 + offset);
                    rst_core_pin = 0;
                    core_cycles(1 + offset);
                    rst_core_pin = 1;
                end
            join
            latency[4] = 1;
            fork
                read_id_after_reset("first access after a core reset");
            join
        end

        // core reset count_before the request reaches the core, at every phase
        for (offset = 0; offset < 4; offset = offset + 1) begin
            fork
                axi_read(16'h0000);
                begin
                    @(posedge clk_axi);
                    core_cycles(offset);
                    rst_core_pin = 0;
                    core_cycles(1);
                    rst_core_pin = 1;
                end
            join
            check((last_response == OKAY && last_data == ID) || (last_response == SLVERR && last_data == 0),
                  "short core reset: ID or SLVERR, nothing else");
            expect_read(16'h0000, ID, OKAY, "ID after a short core reset");
        end

        // core reset while the ready signals are offered: no handshake, the master retries
        for (offset = 0; offset < 2; offset = offset + 1) begin
            count_before = accepted_writes + accepted_reads;
            fork
                if (offset == 0)
                    expect_write(16'h0110, 32'h4400_0001, 4'hF, OKAY, "write offered across a core reset is taken afterwards");
                else
                    expect_read(16'h0000, ID, OKAY, "read offered across a core reset is taken afterwards");
                begin
                    while (!(awready || arready)) @(posedge clk_core);
                    #2;
                    rst_core_pin = 0;
                    core_cycles(2);
                    rst_core_pin = 1;
                end
            join
            check(accepted_writes + accepted_reads == count_before + 1, "one handshake for the offered transfer");
        end
        expect_read(16'h0110, 32'h4400_0001, OKAY, "write taken after the core reset landed");

        // HOST RESET DURING A TRANSFER: the write completes in the core
        for (offset = 0; offset < 4; offset = offset + 1) begin
            latency[4] = 20;
            @(posedge clk_axi);
            #1;
            awaddr = 16'h0A08; wdata = 32'h7700_0000 | offset; wstrb = 4'hF; awvalid = 1; wvalid = 1;
            while (!awready) @(posedge clk_axi);
            #1;
            awvalid = 0; wvalid = 0;
            core_cycles(1 + offset);
            rst_axi_pin = 0;
            abandon_master;
            core_cycles(1 + offset);
            rst_axi_pin = 1;
            read_id_after_reset("first access after a host reset");
            latency[4] = 1;
            expect_read(16'h0A08, 32'h7700_0000 | offset, OKAY, "write in flight at a host reset took effect");
        end

        // host reset right at the accept edge
        for (offset = 0; offset < 3; offset = offset + 1) begin
            latency[0] = 6;
            @(posedge clk_axi);
            #1;
            awaddr = 16'h0110; wdata = 32'h6600_0000 | offset; wstrb = 4'hF; awvalid = 1; wvalid = 1;
            while (!awready) @(posedge clk_axi);
            #(0.5 + offset * 3);
            rst_axi_pin = 0;
            abandon_master;
            core_cycles(2);
            rst_axi_pin = 1;
            read_id_after_reset("access after a host reset at the accept edge");
            latency[0] = 1;
            axi_read(16'h0110);
            check(last_data == (32'h6600_0000 | offset), "request registered count_before the host reset reached the core once");
        end

        // STALE RESPONSE: a table read waits, the host resets, the next read must get ID
        seq0_enable = 1; seq1_enable = 1;
        @(posedge clk_axi);
        #1;
        araddr = 16'h1000; arvalid = 1;
        while (!arready) @(posedge clk_axi);
        #1;
        arvalid = 0;
        rready = 1;
        core_cycles(10);
        rst_axi_pin = 0;
        abandon_master;
        core_cycles(3);
        rst_axi_pin = 1;
        count_before = accepted_reads;
        fork
            read_id_after_reset("read after a host reset with a table read pending");
            begin
                core_cycles(60);
                check(accepted_reads == count_before, "no read accepted while the old table read is pending");
                seq0_enable = 0;
                seq1_enable = 0;
            end
        join
        expect_read(16'h1000, 32'h0102_0304, OKAY, "table read after the stale response");

        // BOTH RESETS TOGETHER
        latency[4] = 20;
        fork
            begin
                @(posedge clk_axi);
                #1;
                araddr = 16'h0A00; arvalid = 1;
            end
            begin
                core_cycles(9);
                rst_core_pin = 0;
                rst_axi_pin = 0;
                abandon_master;
                core_cycles(3);
                rst_core_pin = 1;
                rst_axi_pin = 1;
            end
        join
        latency[4] = 1;
        read_id_after_reset("first access after both resets");

        // SUMMARY
        check(protocol_errors == 0, "AXI protocol monitor clean");
        check(table_conflicts == 0, "table port monitor clean");
        check(accepted_writes + accepted_reads >= write_responses + read_responses, "no response without a request");
        check(bus_overlaps == 0, "one bus request at a time");
        check(request_mismatches == 0, "bus requests follow the request stage one edge later");
        // a core reset can fall between a request stage and its bus request
        check(request_selects_total >= bus_selects_total && bus_selects_total > 0, "a request stage for each bus request");
        $display("accepted %0d writes, %0d reads; %0d write and %0d read responses", accepted_writes, accepted_reads,
                 write_responses, read_responses);
        if (errors == 0)
            $display("host_tb: %0d passed, 0 failed", checks);
        else
            $display("host_tb: %0d passed, %0d failed", checks - errors, errors);
        $finish;
    end

    initial begin
        #3ms;
        $display("host_tb: watchdog expired");
        $display("host_tb: 0 passed, 1 failed");
        $finish;
    end
endmodule
