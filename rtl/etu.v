// Engine timer unit: one flat level joining the units, the table and tooth RAMs and the clock and reset roots.
module etu #(
    parameter COMPARE_QUEUE_DEPTH = 1
) (
    input         clk_core,
    input         clk_axi,
    input         rst_core_n,
    input         rst_axi_n,
    input         test_mode,
    input         scan_en,
    input         scan_clk0,
    input         scan_clk1,
    input         scan_clk2,
    input         scan_clk3,
    input  [7:0]  scan_in,
    output [7:0]  scan_out,
    input  [15:0] cap_in,
    input  [3:0]  scd_in,
    output [15:0] cmp_out,
    output [3:0]  trig_out,
    input  [15:0] s_axi_awaddr,
    input  [2:0]  s_axi_awprot,
    input         s_axi_awvalid,
    output        s_axi_awready,
    input  [31:0] s_axi_wdata,
    input  [3:0]  s_axi_wstrb,
    input         s_axi_wvalid,
    output        s_axi_wready,
    output [1:0]  s_axi_bresp,
    output        s_axi_bvalid,
    input         s_axi_bready,
    input  [15:0] s_axi_araddr,
    input  [2:0]  s_axi_arprot,
    input         s_axi_arvalid,
    output        s_axi_arready,
    output [31:0] s_axi_rdata,
    output [1:0]  s_axi_rresp,
    output        s_axi_rvalid,
    input         s_axi_rready,
    output        irq
);

    // Scan chains are stitched by the flow.
    assign scan_out = 8'd0;

    // CLOCKS AND RESETS
    wire [3:0] clk_core_group;
    wire       clk_axi_group;
    wire       core_rst_n;
    wire       core_rst_sync_n;
    wire       axi_rst_n;
    wire       axi_rst_sync_n;

    etu_clock_reset u_clock_reset (
        .clk_core(clk_core),
        .clk_axi(clk_axi),
        .scan_clk({scan_clk3, scan_clk2, scan_clk1, scan_clk0}),
        .test_mode(test_mode),
        .rst_core_n(rst_core_n),
        .rst_axi_n(rst_axi_n),
        .clk_core_group(clk_core_group),
        .clk_axi_group(clk_axi_group),
        .core_rst_n(core_rst_n),
        .core_rst_sync_n(core_rst_sync_n),
        .axi_rst_n(axi_rst_n),
        .axi_rst_sync_n(axi_rst_sync_n)
    );

    wire clk = clk_core_group[0];

    // REGISTER BUS
    // Unit order: time base, test, capture, compare, shutdown, angle, router, table, seq0, seq1.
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
    wire [6:0]   unit_irq;

    // interrupts: capture, compare, shutdown, angle, test, seq0, seq1
    wire capture_irq;
    wire compare_irq;
    wire shutdown_irq;
    wire angle_irq;
    wire test_irq;
    wire seq0_irq;
    wire seq1_irq;

    assign unit_irq = {seq1_irq, seq0_irq, test_irq, angle_irq, shutdown_irq, compare_irq, capture_irq};

    // HOST
    etu_host #(
        .COMPARE_QUEUE_DEPTH(COMPARE_QUEUE_DEPTH)
    ) u_host (
        .clk_core(clk),
        .clk_axi(clk_axi_group),
        .rst_core_n(core_rst_n),
        .rst_axi_n(axi_rst_n),
        .rst_core_sync_n(core_rst_sync_n),
        .rst_axi_sync_n(axi_rst_sync_n),
        .s_axi_awaddr(s_axi_awaddr),
        .s_axi_awprot(s_axi_awprot),
        .s_axi_awvalid(s_axi_awvalid),
        .s_axi_awready(s_axi_awready),
        .s_axi_wdata(s_axi_wdata),
        .s_axi_wstrb(s_axi_wstrb),
        .s_axi_wvalid(s_axi_wvalid),
        .s_axi_wready(s_axi_wready),
        .s_axi_bresp(s_axi_bresp),
        .s_axi_bvalid(s_axi_bvalid),
        .s_axi_bready(s_axi_bready),
        .s_axi_araddr(s_axi_araddr),
        .s_axi_arprot(s_axi_arprot),
        .s_axi_arvalid(s_axi_arvalid),
        .s_axi_arready(s_axi_arready),
        .s_axi_rdata(s_axi_rdata),
        .s_axi_rresp(s_axi_rresp),
        .s_axi_rvalid(s_axi_rvalid),
        .s_axi_rready(s_axi_rready),
        .irq(irq),
        .bus_select(bus_select),
        .bus_write(bus_write),
        .bus_address(bus_address),
        .bus_write_data(bus_write_data),
        .bus_write_strobe(bus_write_strobe),
        .request_select(request_select),
        .request_write(request_write),
        .request_address(request_address),
        .request_data(request_data),
        .request_strobe(request_strobe),
        .unit_ready(unit_ready),
        .unit_read_data(unit_read_data),
        .unit_error(unit_error),
        .snapshot(snapshot),
        .unit_irq(unit_irq)
    );

    // TIME BASE
    wire [23:0] time_value;
    wire        time_tick;

    etu_time_base u_time_base (
        .clk(clk),
        .rst_n(core_rst_n),
        .rst_sync_n(core_rst_sync_n),
        .bus_select(bus_select[0]),
        .bus_write(bus_write),
        .bus_address(bus_address),
        .bus_write_data(bus_write_data),
        .bus_write_strobe(bus_write_strobe),
        .bus_ready(unit_ready[0]),
        .bus_read_data(unit_read_data[0 * 32 +: 32]),
        .bus_error(unit_error[0]),
        .request_select(request_select[0]),
        .request_write(request_write),
        .request_address(request_address),
        .request_data(request_data),
        .request_strobe(request_strobe),
        .time_value(time_value),
        .time_tick(time_tick)
    );

    // TEST CONTROLLER
    // Macro order: program, data, register A, register B of seq0, the same of seq1, table, tooth.
    wire [13:0] mbist_command;
    wire [9:0]  mbist_select;
    wire [9:0]  mbist_mismatch;
    wire [9:0]  bist_lock;
    wire        seq0_drained;
    wire        seq1_drained;
    wire        angle_idle;

    etu_test u_test (
        .clk(clk),
        .rst_n(core_rst_n),
        .rst_sync_n(core_rst_sync_n),
        .bus_select(bus_select[1]),
        .bus_write(bus_write),
        .bus_address(bus_address),
        .bus_write_data(bus_write_data),
        .bus_write_strobe(bus_write_strobe),
        .bus_ready(unit_ready[1]),
        .bus_read_data(unit_read_data[1 * 32 +: 32]),
        .bus_error(unit_error[1]),
        .mbist_command(mbist_command),
        .mbist_select(mbist_select),
        .mbist_mismatch(mbist_mismatch),
        .owner_ready({angle_idle, seq1_drained, seq0_drained}),
        .bist_lock(bist_lock),
        .irq(test_irq)
    );

    // ROUTER SOURCES: capture 0-15, seq0 threads 16-23, seq1 threads 24-31
    wire [15:0]      capture_event_valid;
    wire [16*5-1:0]  capture_event_dest;
    wire [16*53-1:0] capture_event_word;
    wire [7:0]       seq0_event_valid;
    wire [8*5-1:0]   seq0_event_dest;
    wire [8*53-1:0]  seq0_event_word;
    wire [7:0]       seq1_event_valid;
    wire [8*5-1:0]   seq1_event_dest;
    wire [8*53-1:0]  seq1_event_word;
    wire [31:0]      source_grant;

    // ROUTER DESTINATIONS: compare 0-15, seq0 mailboxes 16-23, seq1 mailboxes 24-31
    wire [31:0]      delivery_valid;
    wire [52:0]      delivery_word;
    wire [4:0]       delivery_source;
    wire [15:0]      compare_credit_return;
    wire [7:0]       seq0_credit_return;
    wire [7:0]       seq1_credit_return;

    etu_router #(
        .COMPARE_QUEUE_DEPTH(COMPARE_QUEUE_DEPTH)
    ) u_router (
        .clk(clk),
        .rst_n(core_rst_n),
        .rst_sync_n(core_rst_sync_n),
        .bus_select(bus_select[6]),
        .bus_write(bus_write),
        .bus_address(bus_address),
        .bus_write_data(bus_write_data),
        .bus_write_strobe(bus_write_strobe),
        .bus_ready(unit_ready[6]),
        .bus_read_data(unit_read_data[6 * 32 +: 32]),
        .bus_error(unit_error[6]),
        .source_valid({seq1_event_valid, seq0_event_valid, capture_event_valid}),
        .source_dest({seq1_event_dest, seq0_event_dest, capture_event_dest}),
        .source_word({seq1_event_word, seq0_event_word, capture_event_word}),
        .source_grant(source_grant),
        .delivery_valid(delivery_valid),
        .delivery_word(delivery_word),
        .delivery_source(delivery_source),
        .credit_return({seq1_credit_return, seq0_credit_return, compare_credit_return})
    );

    // CAPTURE
    // The unit registers its bus once more in the west band, so it takes the host's request, one
    // edge ahead of the register bus, and its writes take effect at the same edge as elsewhere.
    wire [23:0] angle_value;
    wire        crank_level;
    wire        crank_edge;

    etu_capture u_capture (
        .clk(clk),
        .rst_n(core_rst_n),
        .rst_sync_n(core_rst_sync_n),
        .scan_enable(scan_en),
        .bus_select(request_select[2]),
        .bus_write(request_write),
        .bus_address(request_address),
        .bus_write_data(request_data),
        .bus_write_strobe(request_strobe),
        .bus_ready(unit_ready[2]),
        .bus_read_data(unit_read_data[2 * 32 +: 32]),
        .bus_error(unit_error[2]),
        .time_value(time_value),
        .angle_value(angle_value),
        .cap_in(cap_in),
        .event_valid(capture_event_valid),
        .event_dest(capture_event_dest),
        .event_word(capture_event_word),
        .event_grant(source_grant[15:0]),
        .crank_level(crank_level),
        .crank_edge(crank_edge),
        .irq(capture_irq)
    );

    // SHUTDOWN AND COMPARE
    wire [15:0] shutdown_force;

    etu_shutdown u_shutdown (
        .clk(clk),
        .rst_n(core_rst_n),
        .rst_sync_n(core_rst_sync_n),
        .bus_select(bus_select[4]),
        .bus_write(bus_write),
        .bus_address(bus_address),
        .bus_write_data(bus_write_data),
        .bus_write_strobe(bus_write_strobe),
        .bus_ready(unit_ready[4]),
        .bus_read_data(unit_read_data[4 * 32 +: 32]),
        .bus_error(unit_error[4]),
        .scd_in(scd_in),
        .shutdown_force(shutdown_force),
        .irq(shutdown_irq)
    );

    // The compare unit registers its bus once more in the east band, so it takes the host's
    // request as the capture unit does.
    etu_compare #(
        .COMPARE_QUEUE_DEPTH(COMPARE_QUEUE_DEPTH)
    ) u_compare (
        .clk(clk),
        .rst_n(core_rst_n),
        .rst_sync_n(core_rst_sync_n),
        .scan_enable(scan_en),
        .bus_select(request_select[3]),
        .bus_write(request_write),
        .bus_address(request_address),
        .bus_write_data(request_data),
        .bus_write_strobe(request_strobe),
        .bus_ready(unit_ready[3]),
        .bus_read_data(unit_read_data[3 * 32 +: 32]),
        .bus_error(unit_error[3]),
        .time_value(time_value),
        .angle_value(angle_value),
        .delivery_valid(delivery_valid[15:0]),
        .delivery_word(delivery_word),
        .delivery_source(delivery_source),
        .credit_return(compare_credit_return),
        .shutdown_force(shutdown_force),
        .cmp_out(cmp_out),
        .trig_out(trig_out),
        .irq(compare_irq)
    );

    // ANGLE UNIT AND TOOTH RAM
    wire        tooth_enable;
    wire        tooth_write;
    wire [7:0]  tooth_address;
    wire [31:0] tooth_write_data;
    wire [31:0] tooth_read_data;

    etu_angle u_angle (
        .clk(clk),
        .rst_n(core_rst_n),
        .rst_sync_n(core_rst_sync_n),
        .bus_select(bus_select[5]),
        .bus_write(bus_write),
        .bus_address(bus_address),
        .bus_write_data(bus_write_data),
        .bus_write_strobe(bus_write_strobe),
        .bus_ready(unit_ready[5]),
        .bus_read_data(unit_read_data[5 * 32 +: 32]),
        .bus_error(unit_error[5]),
        .time_value(time_value),
        .time_tick(time_tick),
        .crank_level(crank_level),
        .crank_edge(crank_edge),
        .angle_value(angle_value),
        .tooth_enable(tooth_enable),
        .tooth_write(tooth_write),
        .tooth_address(tooth_address),
        .tooth_write_data(tooth_write_data),
        .tooth_read_data(tooth_read_data),
        .bist_lock(bist_lock[9]),
        .idle(angle_idle),
        .irq(angle_irq)
    );

    etu_sram_1p_256x32 u_tooth_ram (
        .clk(clk),
        .rst_n(core_rst_n),
        .test_mode(test_mode),
        .enable(tooth_enable),
        .write(tooth_write),
        .address(tooth_address),
        .write_data(tooth_write_data),
        .write_mask(32'hFFFF_FFFF),
        .read_data(tooth_read_data),
        .mbist_command(mbist_command),
        .mbist_select(mbist_select[9]),
        .mbist_mismatch(mbist_mismatch[9])
    );

    // SEQUENCERS
    // Each sequencer registers its bus once more in its own band, so both take the host's
    // request as the capture and compare units do.
    wire        seq0_table_enable;
    wire [8:0]  seq0_table_address;
    wire        seq1_table_enable;
    wire [8:0]  seq1_table_address;
    wire        seq0_table_block;
    wire        seq1_table_block;
    wire [31:0] table_a_read_data;
    wire [31:0] table_b_read_data;

    etu_seq #(
        .sequencer_id(0)
    ) u_seq0 (
        .clk(clk),
        .rst_n(core_rst_n),
        .rst_sync_n(core_rst_sync_n),
        .test_mode(test_mode),
        .bus_select(request_select[8]),
        .bus_write(request_write),
        .bus_address(request_address),
        .bus_write_data(request_data),
        .bus_write_strobe(request_strobe),
        .bus_ready(unit_ready[8]),
        .bus_read_data(unit_read_data[8 * 32 +: 32]),
        .bus_error(unit_error[8]),
        .time_value(time_value),
        .angle_value(angle_value),
        .snapshot(snapshot),
        .drained(seq0_drained),
        .irq(seq0_irq),
        .event_valid(seq0_event_valid),
        .event_dest(seq0_event_dest),
        .event_word(seq0_event_word),
        .event_grant(source_grant[23:16]),
        .delivery_valid(delivery_valid[23:16]),
        .delivery_word(delivery_word),
        .delivery_source(delivery_source),
        .credit_return(seq0_credit_return),
        .table_enable(seq0_table_enable),
        .table_address(seq0_table_address),
        .table_block(seq0_table_block),
        .table_read_data(table_a_read_data),
        .mbist_command(mbist_command),
        .mbist_select(mbist_select[3:0]),
        .mbist_mismatch(mbist_mismatch[3:0]),
        .bist_lock({bist_lock[8], bist_lock[3:0]})
    );

    etu_seq #(
        .sequencer_id(1)
    ) u_seq1 (
        .clk(clk),
        .rst_n(core_rst_n),
        .rst_sync_n(core_rst_sync_n),
        .test_mode(test_mode),
        .bus_select(request_select[9]),
        .bus_write(request_write),
        .bus_address(request_address),
        .bus_write_data(request_data),
        .bus_write_strobe(request_strobe),
        .bus_ready(unit_ready[9]),
        .bus_read_data(unit_read_data[9 * 32 +: 32]),
        .bus_error(unit_error[9]),
        .time_value(time_value),
        .angle_value(angle_value),
        .snapshot(snapshot),
        .drained(seq1_drained),
        .irq(seq1_irq),
        .event_valid(seq1_event_valid),
        .event_dest(seq1_event_dest),
        .event_word(seq1_event_word),
        .event_grant(source_grant[31:24]),
        .delivery_valid(delivery_valid[31:24]),
        .delivery_word(delivery_word),
        .delivery_source(delivery_source),
        .credit_return(seq1_credit_return),
        .table_enable(seq1_table_enable),
        .table_address(seq1_table_address),
        .table_block(seq1_table_block),
        .table_read_data(table_b_read_data),
        .mbist_command(mbist_command),
        .mbist_select(mbist_select[7:4]),
        .mbist_mismatch(mbist_mismatch[7:4]),
        .bist_lock({bist_lock[8], bist_lock[7:4]})
    );

    // TABLE RAM
    wire        table_a_enable;
    wire        table_a_write;
    wire [8:0]  table_a_address;
    wire [31:0] table_a_write_data;
    wire [31:0] table_a_write_mask;
    wire        table_b_enable;
    wire        table_b_write;
    wire [8:0]  table_b_address;
    wire [31:0] table_b_write_data;
    wire [31:0] table_b_write_mask;

    etu_table_access u_table_access (
        .clk(clk),
        .rst_n(core_rst_n),
        .rst_sync_n(core_rst_sync_n),
        .bus_select(bus_select[7]),
        .bus_write(bus_write),
        .bus_address(bus_address),
        .bus_write_data(bus_write_data),
        .bus_write_strobe(bus_write_strobe),
        .bus_ready(unit_ready[7]),
        .bus_read_data(unit_read_data[7 * 32 +: 32]),
        .bus_error(unit_error[7]),
        .bist_lock(bist_lock[8]),
        .seq0_table_enable(seq0_table_enable),
        .seq0_table_address(seq0_table_address),
        .seq1_table_enable(seq1_table_enable),
        .seq1_table_address(seq1_table_address),
        .seq0_table_block(seq0_table_block),
        .seq1_table_block(seq1_table_block),
        .a_enable(table_a_enable),
        .a_write(table_a_write),
        .a_address(table_a_address),
        .a_write_data(table_a_write_data),
        .a_write_mask(table_a_write_mask),
        .a_read_data(table_a_read_data),
        .b_enable(table_b_enable),
        .b_write(table_b_write),
        .b_address(table_b_address),
        .b_write_data(table_b_write_data),
        .b_write_mask(table_b_write_mask),
        .b_read_data(table_b_read_data)
    );

    etu_sram_2p_512x32 u_table_ram (
        .clk(clk),
        .rst_n(core_rst_n),
        .test_mode(test_mode),
        .a_enable(table_a_enable),
        .a_write(table_a_write),
        .a_address(table_a_address),
        .a_write_data(table_a_write_data),
        .a_write_mask(table_a_write_mask),
        .a_read_data(table_a_read_data),
        .b_enable(table_b_enable),
        .b_write(table_b_write),
        .b_address(table_b_address),
        .b_write_data(table_b_write_data),
        .b_write_mask(table_b_write_mask),
        .b_read_data(table_b_read_data),
        .mbist_command(mbist_command),
        .mbist_select(mbist_select[8]),
        .mbist_mismatch(mbist_mismatch[8])
    );

endmodule
