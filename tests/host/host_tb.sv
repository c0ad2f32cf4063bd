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

    // LISTED MISSES
    // A check that fails against the RTL stays in the bench, counted apart. It turns into an
    // error once it passes, so that the list is kept up to date.
    integer misses = 0;

    task automatic listed_miss(input bit condition, input string what);
        checks = checks + 1;
        if (condition) begin
            errors = errors + 1;
            $display("FAIL %0t: %s (passes but is listed as a miss)", $time, what);
        end else begin
            misses = misses + 1;
            $display("MISS %0t: %s", $time, what);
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

    // Ready is low while the host domain is in reset. While the core is in reset it may be
    // high only up to the second clk_axi edge after the assertion, since the offer at the first
    // edge is still made.
    integer axi_edges_in_core_reset = 0;

    always @(negedge rst_core_n)
        axi_edges_in_core_reset = 0;
    always @(posedge clk_axi)
        if (!rst_core_n)
            axi_edges_in_core_reset = axi_edges_in_core_reset + 1;

    always @(posedge clk_core or negedge rst_core_n or negedge rst_axi_n) begin
        #0.1;
        if ((awready || wready || arready) && (!rst_axi_n || (!rst_core_n && axi_edges_in_core_reset >= 2))) begin
            protocol_errors = protocol_errors + 1;
            $display("PROTOCOL %0t: ready while a domain is in reset", $time);
        end
    end

    // Ready changes only at a clk_axi edge, or falls as the host reset asserts.
    realtime last_axi_edge = 0;
    realtime last_axi_reset = -1;
    integer  ready_glitches = 0;

    always @(posedge clk_axi)
        last_axi_edge = $realtime;
    always @(negedge rst_axi_n)
        last_axi_reset = $realtime;
    always @(awready or wready or arready) begin
        if ($realtime > 0 && $realtime != last_axi_edge && $realtime != last_axi_reset) begin
            ready_glitches = ready_glitches + 1;
            $display("PROTOCOL %0t: ready changed between clk_axi edges", $time);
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

    // TABLE PORT RECORD
    // Cycle counts of the block outputs and of what the ports carry in those cycles, cleared by
    // the table tests.
    reg [8:0] host_word = 0;
    reg       host_word_write = 0;
    integer   block0_cycles = 0;
    integer   block1_cycles = 0;
    integer   forced_cycles = 0;
    integer   b_enabled_in_block = 0;
    integer   b_disturbed = 0;
    integer   both_blocked_cycles = 0;

    task automatic clear_table_record(input [8:0] word, input write);
        host_word = word;
        host_word_write = write;
        block0_cycles = 0;
        block1_cycles = 0;
        forced_cycles = 0;
        b_enabled_in_block = 0;
        b_disturbed = 0;
        both_blocked_cycles = 0;
    endtask

    always @(posedge clk_core) begin
        if (seq0_block === 1'b1) begin
            block0_cycles = block0_cycles + 1;
            if (a_enable && a_address == host_word && a_write == host_word_write)
                forced_cycles = forced_cycles + 1;
        end
        if (seq1_block === 1'b1) begin
            block1_cycles = block1_cycles + 1;
            if (b_enable !== 1'b0)
                b_enabled_in_block = b_enabled_in_block + 1;
        end
        if (seq0_block === 1'b1 && seq1_block === 1'b1)
            both_blocked_cycles = both_blocked_cycles + 1;
        if (seq1_enable && !(seq1_block === 1'b0 && b_enable && !b_write && b_address == seq1_address))
            b_disturbed = b_disturbed + 1;
    end

    // RESPONSE TIME
    // From the accepting clk_axi edge (edge 0) to the edge that presents bvalid or rvalid.
    realtime edge0_time = 0;
    realtime presented_time = 0;

    always @(posedge clk_axi)
        if (rst_axi_n && ((awvalid && awready) || (arvalid && arready)))
            edge0_time = $realtime;
    always @(posedge bvalid or posedge rvalid)
        presented_time = $realtime;

    realtime table_answer_time = 0;
    always @(posedge unit_ready[7])
        table_answer_time = $realtime;

    function automatic integer response_cycles;
        response_cycles = $rtoi((presented_time - edge0_time) / 8.334 + 0.5);
    endfunction

    // BUS MONITOR: selects per unit, and never a second request before the answer
    integer    selects [0:9];
    reg [15:0] last_address [0:9];
    reg [31:0] last_write_data [0:9];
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
                    last_write_data[u] = bus_write ? bus_write_data : 32'hxxxx_xxxx;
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
    localparam [31:0] ID = 32'h4554_5504;
    localparam [1:0] OKAY = 2'b00;
    localparam [1:0] SLVERR = 2'b10;
    localparam [1:0] DECERR = 2'b11;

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

    // A read that gives up after limit clk_axi cycles and leaves the verdict to the caller.
    task automatic bounded_read(input [15:0] address, input integer limit);
        integer n;
        @(posedge clk_axi);
        #1;
        araddr = address;
        arvalid = 1;
        n = 0;
        do begin
            @(posedge clk_axi);
            n = n + 1;
        end while (!arready && n < limit);
        #1;
        arvalid = 0;
        rready = 1;
        n = 0;
        do begin
            @(posedge clk_axi);
            n = n + 1;
        end while (!rvalid && n < limit);
        last_response = rresp;
        last_data = rdata;
        #1;
        rready = 0;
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

    // SEQUENCER PORT PATTERNS
    // 1: both ports load in every cycle but cycle pattern_gap, in which port A is free.
    // 2: port B loads the host's word in every cycle but cycle pattern_gap, port A is free.
    // Cycles count from the clk_axi edge before the master raises valid.
    integer pattern = 0;
    integer pattern_gap = -1;
    integer pattern_cycle = 0;

    always @(posedge clk_core) begin
        #0.5;
        pattern_cycle = pattern_cycle + 1;
        if (pattern == 1) begin
            seq0_enable = pattern_cycle != pattern_gap;
            seq1_enable = 1;
        end else if (pattern == 2) begin
            seq0_enable = 0;
            seq1_enable = 1;
            seq1_address = (pattern_cycle == pattern_gap) ? 9'h1FE : host_word;
        end
    end

    // TABLE TRANSFERS
    // A transfer still open after 60 core cycles frees both ports, so that a table unit that
    // waits for them is seen to fail and the bench goes on.
    integer worst_table_read = 0;
    integer worst_table_write = 0;
    reg     table_done;

    task automatic free_ports_late;
        integer n;
        n = 0;
        while (!table_done && n < 60) begin
            @(posedge clk_core);
            n = n + 1;
        end
        if (!table_done) begin
            $display("      %0t: table access still open after 60 core cycles, ports freed", $time);
            pattern = 0;
            seq0_enable = 0;
            seq1_enable = 0;
        end
    endtask

    task automatic table_read(input [15:0] address, input [31:0] value, input string what);
        integer cycles;
        table_done = 0;
        @(posedge clk_axi);
        pattern_cycle = 0;
        fork
            begin
                expect_read(address, value, OKAY, what);
                table_done = 1;
            end
            free_ports_late;
        join
        cycles = response_cycles();
        check(cycles <= 14, {what, ": presented within 14 core cycles of edge 0"});
        if (cycles > 14)
            $display("      presented %0d core cycles after edge 0", cycles);
        if (cycles > worst_table_read)
            worst_table_read = cycles;
    endtask

    task automatic table_write(input [15:0] address, input [31:0] value, input string what);
        integer cycles;
        table_done = 0;
        @(posedge clk_axi);
        pattern_cycle = 0;
        fork
            begin
                expect_write(address, value, 4'hF, OKAY, what);
                table_done = 1;
            end
            free_ports_late;
        join
        cycles = response_cycles();
        check(cycles <= 12, {what, ": presented within 12 core cycles of edge 0"});
        if (cycles > 12)
            $display("      presented %0d core cycles after edge 0", cycles);
        if (cycles > worst_table_write)
            worst_table_write = cycles;
    endtask

    // MASTER SAMPLING EARLY
    // Its flops take ready 0.2 ns before the clk_axi edge. With reset_at_handshake set, the
    // core reset pin falls 0.1 ns before the edge at which it sees the handshake.
    task automatic early_sampling_transfer(input write, input [15:0] address, input [31:0] data, input reset_at_handshake);
        integer  n;
        reg      seen;
        realtime edge_time;
        @(posedge clk_axi);
        edge_time = $realtime;
        #1;
        if (write) begin
            awaddr = address; wdata = data; wstrb = 4'hF; awvalid = 1; wvalid = 1;
        end else begin
            araddr = address; arvalid = 1;
        end
        n = 0;
        seen = 0;
        while (!seen && n < TIMEOUT) begin
            #(edge_time + 16.468 - $realtime);
            seen = write ? (awready && wready) : arready;
            if (seen && reset_at_handshake) begin
                #0.1;
                rst_core_pin = 0;
            end
            @(posedge clk_axi);
            edge_time = $realtime;
            n = n + 1;
        end
        accept_time = $realtime;
        check(n < TIMEOUT, "early sampling master: handshake");
        #1;
        abandon_master;
        bready = write;
        rready = !write;
        n = 0;
        do begin
            @(posedge clk_axi);
            n = n + 1;
        end while (!(write ? bvalid : rvalid) && n < TIMEOUT);
        check(n < TIMEOUT, write ? "early sampling master: write response" : "early sampling master: read response");
        last_response = write ? bresp : rresp;
        last_data = rdata;
        #1;
        abandon_master;
    endtask

    // Reads with the core reset pin falling assert_at ns after edge 0 for four core cycles,
    // and takes the response after the reset.
    task automatic answer_reset_read(input [15:0] address, input realtime assert_at);
        integer n;
        @(posedge clk_axi);
        pattern_cycle = 0;
        @(posedge clk_axi);
        #1;
        araddr = address;
        arvalid = 1;
        n = 0;
        do begin
            @(posedge clk_axi);
            n = n + 1;
        end while (!arready && n < TIMEOUT);
        check(n < TIMEOUT, "answer test: read accepted");
        #(assert_at);
        arvalid = 0;
        rst_core_pin = 0;
        core_cycles(4);
        rst_core_pin = 1;
        core_cycles(8);
        rready = 1;
        n = 0;
        while (!rvalid && n < TIMEOUT) begin
            @(posedge clk_axi);
            n = n + 1;
        end
        check(n < TIMEOUT, "answer test: read response");
        last_response = rresp;
        last_data = rdata;
        @(posedge clk_axi);
        #1;
        rready = 0;
    endtask

    // TESTS
    integer i;
    integer offset;
    integer length;
    integer count_before;
    integer hit;
    integer early_ready;
    realtime core_release_time;
    realtime ready_return_time;
    realtime answer_delay;
    realtime assert_delay;
    reg [15:0] answer_address;
    reg [31:0] answer_data;
    realtime offer_delays [0:5];
    reg [15:0] unit_addresses [0:17];
    integer unit_numbers [0:17];

    initial begin
        offer_delays[0] = 0.5; offer_delays[1] = 3.0; offer_delays[2] = 7.5;
        offer_delays[3] = 9.0; offer_delays[4] = 12.5; offer_delays[5] = 16.4;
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

        // BOTH PORTS BUSY
        // Sequencer loads on both ports in every cycle. The read waits 7 cycles and takes port A
        // in the eighth, which blocks sequencer 0's load of that cycle and leaves port B alone.
        seq0_enable = 1; seq0_address = 9'h1FF;
        seq1_enable = 1; seq1_address = 9'h001;
        clear_table_record(9'h000, 1'b0);
        table_read(16'h1000, 32'h0102_0304, "table read while both ports are busy");
        check(block0_cycles == 1 && forced_cycles == 1, "both ports busy: one blocked cycle of sequencer 0, port A reading the host's word");
        check(block1_cycles == 0 && b_disturbed == 0, "both ports busy: port B carries sequencer 1's loads in every cycle");
        seq0_enable = 0;
        seq1_enable = 0;

        // word 5, with both sequencers loading the word that the host reads
        expect_write(16'h1014, 32'h0000_5555, 4'hF, OKAY, "table word 5 written");
        seq0_enable = 1; seq0_address = 9'h005;
        seq1_enable = 1; seq1_address = 9'h005;
        clear_table_record(9'h005, 1'b0);
        table_read(16'h1014, 32'h0000_5555, "table read of word 5 while both ports load it");
        check(block0_cycles == 1 && forced_cycles == 1, "word 5: one blocked cycle of sequencer 0, port A reading word 5");
        check(block1_cycles == 0 && b_disturbed == 0, "word 5: port B carries sequencer 1's loads in every cycle");
        seq0_enable = 0;
        seq1_enable = 0;

        // WRITE WHILE THE OTHER PORT READS THE WORD
        // Port B reads the word in every cycle and port A is free. The write waits and takes
        // port A in the eighth cycle, blocking both loads, so port B is idle as the word changes.
        seq1_enable = 1; seq1_address = 9'h002;
        clear_table_record(9'h002, 1'b1);
        table_write(16'h1008, 32'h0000_0088, "table write while port B reads its word");
        check(block0_cycles == 1 && block1_cycles == 1 && both_blocked_cycles == 1 && forced_cycles == 1,
              "port B reads the word: both loads blocked in one cycle, port A writing the word");
        check(b_enabled_in_block == 0, "port B reads the word: port B idle in the forced cycle");
        seq1_enable = 0;
        expect_read(16'h1008, 32'h0000_0088, OKAY, "write forced past port B's reads landed");

        // the same with sequencer 0 reading the word on port A and port B free
        seq0_enable = 1; seq0_address = 9'h004;
        clear_table_record(9'h004, 1'b1);
        table_write(16'h1010, 32'h0000_0044, "table write while port A reads its word");
        check(block0_cycles == 1 && forced_cycles == 1, "port A reads the word: sequencer 0 blocked in one cycle, port A writing the word");
        seq0_enable = 0;
        expect_read(16'h1010, 32'h0000_0044, OKAY, "write forced past port A's reads landed");

        // RESPONSE BOUND AT EVERY PHASE
        // The busy ports leave one cycle free at a moving position, or none. Before the eighth
        // cycle the host takes the free cycle, after it the forced one.
        for (offset = -1; offset < 20; offset = offset + 1) begin
            seq1_address = 9'h001;
            clear_table_record(9'h005, 1'b0);
            pattern_gap = offset;
            pattern = 1;
            table_read(16'h1014, 32'h0000_5555, "table read, both ports busy but one cycle");
            pattern = 0;
            check(block0_cycles <= 1 && forced_cycles == block0_cycles && block1_cycles == 0 && b_disturbed == 0,
                  "read at a phase: at most one blocked cycle, with port A on the host's word");
            seq0_enable = 0;
            seq1_enable = 0;

            clear_table_record(9'h002, 1'b1);
            pattern = 2;
            table_write(16'h1008, 32'h0200_0000 | offset, "table write, port B on its word but one cycle");
            pattern = 0;
            check(block0_cycles == block1_cycles && block0_cycles <= 1 && both_blocked_cycles == block0_cycles
                  && forced_cycles == block0_cycles && b_enabled_in_block == 0,
                  "write at a phase: at most one forced cycle, both loads blocked in it");
            seq0_enable = 0;
            seq1_enable = 0;
            expect_read(16'h1008, 32'h0200_0000 | offset, OKAY, "write at a phase landed");
        end
        check(table_conflicts == 0, "no forced access met a read of the same word");
        check(worst_table_read <= 14 && worst_table_write <= 12, "table response bound over every phase");
        $display("FIGURE table_response_cycles %0d", worst_table_read > worst_table_write ? worst_table_read : worst_table_write);
        $display("      worst table read %0d, write %0d core cycles from edge 0", worst_table_read, worst_table_write);
        expect_write(16'h1008, 32'h0000_0088, 4'hF, OKAY, "word 2 restored");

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

        // core reset before the request reaches the core, at every phase
        // Phase 2 holds the pin low for one core cycle from just after the clk_axi edge that
        // registers arvalid. The read is offered at the first edge after the assertion and
        // accepted at the next, and the host then waits for ever: a listed miss.
        for (offset = 0; offset < 4; offset = offset + 1) begin
            count_before = read_responses;
            fork
                bounded_read(16'h0000, 100);
                begin
                    @(posedge clk_axi);
                    core_cycles(offset);
                    rst_core_pin = 0;
                    core_cycles(1);
                    rst_core_pin = 1;
                end
            join
            hit = read_responses == count_before + 1
                  && ((last_response == OKAY && last_data == ID) || (last_response == SLVERR && last_data == 0));
            check(hit, "short core reset: ID or SLVERR, nothing else");

            // A host left waiting for ever is brought back with a host reset, so that the
            // tests below still run.
            if (read_responses == count_before) begin
                $display("      phase %0d: read never answered, host reset to go on", offset);
                rst_axi_pin = 0;
                abandon_master;
                core_cycles(2);
                rst_axi_pin = 1;
            end
            expect_read(16'h0000, ID, OKAY, "ID after a short core reset");
        end

        // CORE RESET DURING AN OFFER
        // The pin falls while awready or arready is high. The ready signals hold to the next
        // clk_axi edge, so the handshake completes with SLVERR and the unit never sees it.
        expect_write(16'h0110, 32'h4400_0000, 4'hF, OKAY, "time base word before the offer tests");
        for (offset = 0; offset < 2; offset = offset + 1) begin
            count_before = accepted_writes + accepted_reads;
            hit = selects[0];
            fork
                if (offset == 0)
                    expect_write(16'h0110, 32'h4400_0001, 4'hF, SLVERR, "write offered across a core reset is refused");
                else
                    expect_read(16'h0110, 32'h0, SLVERR, "read offered across a core reset is refused with data 0");
                begin
                    while (!(awready || arready)) @(posedge clk_core);
                    #2;
                    rst_core_pin = 0;
                    core_cycles(2);
                    rst_core_pin = 1;
                end
            join
            check(accepted_writes + accepted_reads == count_before + 1, "one handshake for the offered transfer");
            check(selects[0] == hit, "offered transfer did not reach the unit");
        end
        expect_read(16'h0110, 32'h4400_0000, OKAY, "write refused at the core reset had no effect");

        // CORE RESET IN THE MASTER'S SETUP WINDOW
        // The master samples ready 0.2 ns before the clk_axi edge, and the pin falls 0.1 ns
        // before the edge of the handshake it saw. That handshake is answered with SLVERR, and
        // the ready signals stay low from the next edge until the core has left reset. The
        // master's next access, waiting in the reset, is served at the first offer after it.
        for (offset = 0; offset < 2; offset = offset + 1) begin
            hit = selects[0];
            early_ready = 0;
            fork
                begin
                    early_sampling_transfer(offset == 0, 16'h0110, 32'h3300_0000, 1);
                    check(last_response === SLVERR && (offset == 0 || last_data === 32'd0),
                          offset == 0 ? "write seen in the setup window answered SLVERR" : "read seen in the setup window answered SLVERR, data 0");
                    check(selects[0] == hit, "handshake at the core reset had no effect in the core");
                    check(!rst_core_n, "the refused handshake was answered while the core is in reset");
                    early_sampling_transfer(offset != 0, 16'h0110, 32'h4400_0002, 0);
                    check(last_response === OKAY && (offset != 0 || last_data === 32'h4400_0000),
                          "first access after the core reset served normally");
                    check(ready_return_time > core_release_time && core_release_time > 0
                          && accept_time > ready_return_time && accept_time < ready_return_time + 16.668 + 1,
                          "first access after the core reset taken in the first cycle of ready");
                end
                begin
                    wait (rst_core_pin === 1'b0);
                    @(posedge clk_axi);
                    while (!rst_core_n) begin
                        @(posedge clk_axi);
                        #0.05;
                        if (!rst_core_n && (awready || wready || arready))
                            early_ready = early_ready + 1;
                    end
                end
                begin
                    core_release_time = 0;
                    ready_return_time = 0;
                    wait (rst_core_pin === 1'b0);
                    core_cycles(12);
                    rst_core_pin = 1;
                    @(posedge rst_core_n);
                    core_release_time = $realtime;
                    i = 0;
                    do begin
                        @(posedge clk_axi);
                        ready_return_time = $realtime;
                        #0.05;
                        i = i + 1;
                    end while (!(awready || arready) && i < 50);
                end
            join
            check(early_ready == 0, "ready low from the second clk_axi edge of the core reset until the core has left reset");
        end
        expect_read(16'h0110, 32'h4400_0002, OKAY, "access after the setup window reset took effect");

        // CORE RESET DURING A UNIT'S ANSWER
        // A reference read gives the edge at which the answer reaches the AXI side. With the
        // pin falling at a moving time after edge 0, the read gets the whole answer when that
        // edge is the first clk_axi edge after the assertion, and SLVERR with data 0 when it
        // is a later one. A response already presented keeps its code and data, so rready
        // stays low until the reset is over. Unit 4 answers at both core phases (latency 2 and
        // 3). The table unit answers a read forced past two busy ports, and reads that find
        // port A free in the cycle starting at edge 2 or 3, so its answer comes at both phases.
        expect_write(16'h0A04, 32'h4A4A_0001, 4'hF, OKAY, "shutdown word for the answer tests");
        for (length = 2; length <= 6; length = length + 1) begin
            if (length >= 4) begin
                answer_address = 16'h1014;
                answer_data = 32'h0000_5555;
                seq0_enable = 1; seq0_address = 9'h005;
                seq1_enable = 1; seq1_address = 9'h005;
                pattern_gap = length == 4 ? -1 : length + 6;
                pattern = 1;
                table_read(answer_address, answer_data, "reference table read of the answer tests");
                pattern = 1;
            end else begin
                answer_address = 16'h0A04;
                answer_data = 32'h4A4A_0001;
                latency[4] = length;
                expect_read(answer_address, answer_data, OKAY, "reference read of the answer tests");
            end
            answer_delay = presented_time - edge0_time;
            if (answer_delay > 14 * 8.334 + 1)
                $display("      reference answer after %.3f ns, beyond the bound: answer tests skipped", answer_delay);
            for (offset = 0; offset < 32 && answer_delay <= 14 * 8.334 + 1; offset = offset + 1) begin
                assert_delay = answer_delay - 30.0 + offset * 1.25 + 0.3;
                if (assert_delay > 0.2) begin
                    answer_reset_read(answer_address, assert_delay);
                    if (assert_delay > answer_delay - 16.668)
                        check(last_response === OKAY && last_data === answer_data,
                              "answer reaching the first clk_axi edge after the core reset: OKAY, whole data");
                    else
                        check(last_response === SLVERR && last_data === 32'd0,
                              "answer due later than the first clk_axi edge after the core reset: SLVERR, data 0");
                    if (last_response !== ((assert_delay > answer_delay - 16.668) ? OKAY : SLVERR))
                        $display("      read 0x%04h, assertion %.3f ns after edge 0, answer at %.3f ns: resp %0d data 0x%08h",
                                 answer_address, assert_delay, answer_delay, last_response, last_data);
                    expect_read(16'h0000, ID, OKAY, "ID after the answer test");
                end
            end
        end
        pattern = 0;
        seq0_enable = 0;
        seq1_enable = 0;
        latency[4] = 1;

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

        // STALE RESPONSE
        // A table read with both ports busy is still open in the core when the host domain
        // leaves reset. The ready signals stay low until the table unit has answered, and the
        // next read gets its own data.
        seq0_enable = 1; seq1_enable = 1;
        table_done = 0;
        @(posedge clk_axi);
        #1;
        araddr = 16'h1000; arvalid = 1;
        while (!arready) @(posedge clk_axi);
        @(posedge clk_axi);
        #1;
        rst_axi_pin = 0;
        abandon_master;
        core_cycles(1);
        rst_axi_pin = 1;
        fork
            begin
                read_id_after_reset("read after a host reset with a table read pending");
                table_done = 1;
            end
            free_ports_late;
        join
        check(edge0_time > table_answer_time && table_answer_time > 0 && seq0_enable && seq1_enable,
              "no read accepted until the old table read is answered, with both ports still busy");
        seq0_enable = 0;
        seq1_enable = 0;
        expect_read(16'h1000, 32'h0102_0304, OKAY, "table read after the stale response");

        // HOST RESET DURING A WRITE OFFER
        // awready and wready are high when the pin falls: the write reaches the core whole and
        // exactly once, and its response is discarded.
        latency[4] = 1;
        length = 0;
        for (offset = 0; offset < 6; offset = offset + 1) begin
            hit = selects[4];
            @(posedge clk_axi);
            #1;
            awaddr = 16'h0A0C; wdata = 32'h5500_0000 | offset; wstrb = 4'hF; awvalid = 1; wvalid = 1;
            i = 0;
            do begin
                @(posedge clk_axi);
                #0.05;
                i = i + 1;
            end while (!awready && i < 50);
            length = i;
            #(offer_delays[offset] - 0.05);
            check(awready && wready, "offer still up as the host reset asserts");
            rst_axi_pin = 0;
            abandon_master;
            core_cycles(3);
            rst_axi_pin = 1;
            read_id_after_reset("access after a host reset during a write offer");
            check(selects[4] == hit + 1 && last_address[4] == 16'h0A0C && last_write_data[4] === (32'h5500_0000 | offset),
                  "write offered at the host reset reached the unit once and whole");
            expect_read(16'h0A0C, 32'h5500_0000 | offset, OKAY, "write offered at the host reset took effect");
        end

        // the same reset before the offer edge: nothing reaches the core
        expect_write(16'h0A0C, 32'h5700_0000, 4'hF, OKAY, "shutdown word before the withdrawn writes");
        for (offset = 0; offset < 4; offset = offset + 1) begin
            hit = selects[4];
            @(posedge clk_axi);
            #1;
            awaddr = 16'h0A0C; wdata = 32'h5600_0000 | offset; wstrb = 4'hF; awvalid = 1; wvalid = 1;
            repeat (length - 1) @(posedge clk_axi);
            #(offer_delays[offset * 2 + 1]);
            check(!awready, "no offer before the host reset");
            rst_axi_pin = 0;
            abandon_master;
            core_cycles(3);
            rst_axi_pin = 1;
            read_id_after_reset("access after a host reset before a write offer");
            check(selects[4] == hit, "write withdrawn before its offer did not reach the core");
            expect_read(16'h0A0C, 32'h5700_0000, OKAY, "write withdrawn before its offer had no effect");
        end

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
        check(ready_glitches == 0, "ready changes only at clk_axi edges or as the host reset asserts");
        check(table_conflicts == 0, "table port monitor clean");
        check(accepted_writes + accepted_reads >= write_responses + read_responses, "no response without a request");
        check(bus_overlaps == 0, "one bus request at a time");
        check(request_mismatches == 0, "bus requests follow the request stage one edge later");
        // a core reset can fall between a request stage and its bus request
        check(request_selects_total >= bus_selects_total && bus_selects_total > 0, "a request stage for each bus request");
        $display("accepted %0d writes, %0d reads; %0d write and %0d read responses", accepted_writes, accepted_reads,
                 write_responses, read_responses);
        if (misses > 0)
            $display("host_tb: listed misses %0d", misses);
        $display("host_tb: %0d passed, %0d failed", checks - errors - misses, errors);
        $finish;
    end

    initial begin
        #3ms;
        $display("host_tb: watchdog expired");
        $display("host_tb: 0 passed, 1 failed");
        $finish;
    end
endmodule
