// Memory BIST bench: the test controller with all ten wrappers on the kit's memory models.
`timescale 1ns/1ps
module mbist_tb;
    reg clk = 0;
    reg rst_n = 0;
    reg test_mode = 0;
    always #4.1665 clk = ~clk;

    // REGISTER BUS
    reg         bus_select = 0;
    reg         bus_write = 0;
    reg  [15:0] bus_address = 0;
    reg  [31:0] bus_write_data = 0;
    reg  [3:0]  bus_write_strobe = 0;
    wire        bus_ready;
    wire [31:0] bus_read_data;
    wire        bus_error;

    wire [13:0] mbist_command;
    wire [9:0]  mbist_select;
    wire [9:0]  mbist_mismatch;
    reg  [2:0]  owner_ready = 3'b111;
    wire [9:0]  bist_lock;
    wire        irq;

    etu_test u_test (
        .clk(clk), .rst_n(rst_n), .rst_sync_n(rst_n),
        .bus_select(bus_select), .bus_write(bus_write), .bus_address(bus_address),
        .bus_write_data(bus_write_data), .bus_write_strobe(bus_write_strobe),
        .bus_ready(bus_ready), .bus_read_data(bus_read_data), .bus_error(bus_error),
        .mbist_command(mbist_command), .mbist_select(mbist_select), .mbist_mismatch(mbist_mismatch),
        .owner_ready(owner_ready), .bist_lock(bist_lock), .irq(irq));

    // MACROS: program, data, register A, register B of each sequencer, then table and tooth
    wire [31:0] unused_data [0:15];

    etu_sram_1p_512x32 u_program0 (.clk(clk), .rst_n(rst_n), .test_mode(test_mode), .enable(1'b0), .write(1'b0),
        .address(9'd0), .write_data(32'd0), .write_mask(32'd0), .read_data(unused_data[0]),
        .mbist_command(mbist_command), .mbist_select(mbist_select[0]), .mbist_mismatch(mbist_mismatch[0]));
    etu_sram_1p_256x32 u_data0 (.clk(clk), .rst_n(rst_n), .test_mode(test_mode), .enable(1'b0), .write(1'b0),
        .address(8'd0), .write_data(32'd0), .write_mask(32'd0), .read_data(unused_data[1]),
        .mbist_command(mbist_command), .mbist_select(mbist_select[1]), .mbist_mismatch(mbist_mismatch[1]));
    etu_sram_2p_256x32 u_register_a0 (.clk(clk), .rst_n(rst_n), .test_mode(test_mode),
        .a_enable(1'b0), .a_write(1'b0), .a_address(8'd0), .a_write_data(32'd0), .a_write_mask(32'd0), .a_read_data(unused_data[2]),
        .b_enable(1'b0), .b_write(1'b0), .b_address(8'd0), .b_write_data(32'd0), .b_write_mask(32'd0), .b_read_data(unused_data[3]),
        .mbist_command(mbist_command), .mbist_select(mbist_select[2]), .mbist_mismatch(mbist_mismatch[2]));
    etu_sram_2p_256x32 u_register_b0 (.clk(clk), .rst_n(rst_n), .test_mode(test_mode),
        .a_enable(1'b0), .a_write(1'b0), .a_address(8'd0), .a_write_data(32'd0), .a_write_mask(32'd0), .a_read_data(unused_data[4]),
        .b_enable(1'b0), .b_write(1'b0), .b_address(8'd0), .b_write_data(32'd0), .b_write_mask(32'd0), .b_read_data(unused_data[5]),
        .mbist_command(mbist_command), .mbist_select(mbist_select[3]), .mbist_mismatch(mbist_mismatch[3]));
    etu_sram_1p_512x32 u_program1 (.clk(clk), .rst_n(rst_n), .test_mode(test_mode), .enable(1'b0), .write(1'b0),
        .address(9'd0), .write_data(32'd0), .write_mask(32'd0), .read_data(unused_data[6]),
        .mbist_command(mbist_command), .mbist_select(mbist_select[4]), .mbist_mismatch(mbist_mismatch[4]));
    etu_sram_1p_256x32 u_data1 (.clk(clk), .rst_n(rst_n), .test_mode(test_mode), .enable(1'b0), .write(1'b0),
        .address(8'd0), .write_data(32'd0), .write_mask(32'd0), .read_data(unused_data[7]),
        .mbist_command(mbist_command), .mbist_select(mbist_select[5]), .mbist_mismatch(mbist_mismatch[5]));
    etu_sram_2p_256x32 u_register_a1 (.clk(clk), .rst_n(rst_n), .test_mode(test_mode),
        .a_enable(1'b0), .a_write(1'b0), .a_address(8'd0), .a_write_data(32'd0), .a_write_mask(32'd0), .a_read_data(unused_data[8]),
        .b_enable(1'b0), .b_write(1'b0), .b_address(8'd0), .b_write_data(32'd0), .b_write_mask(32'd0), .b_read_data(unused_data[9]),
        .mbist_command(mbist_command), .mbist_select(mbist_select[6]), .mbist_mismatch(mbist_mismatch[6]));
    etu_sram_2p_256x32 u_register_b1 (.clk(clk), .rst_n(rst_n), .test_mode(test_mode),
        .a_enable(1'b0), .a_write(1'b0), .a_address(8'd0), .a_write_data(32'd0), .a_write_mask(32'd0), .a_read_data(unused_data[10]),
        .b_enable(1'b0), .b_write(1'b0), .b_address(8'd0), .b_write_data(32'd0), .b_write_mask(32'd0), .b_read_data(unused_data[11]),
        .mbist_command(mbist_command), .mbist_select(mbist_select[7]), .mbist_mismatch(mbist_mismatch[7]));

    // the table RAM also carries functional traffic before and after the run
    reg         table_enable = 0;
    reg         table_write = 0;
    reg  [8:0]  table_address = 0;
    reg  [31:0] table_write_data = 0;
    wire [31:0] table_read_data;

    etu_sram_2p_512x32 u_table (.clk(clk), .rst_n(rst_n), .test_mode(test_mode),
        .a_enable(table_enable), .a_write(table_write), .a_address(table_address), .a_write_data(table_write_data),
        .a_write_mask(32'hFFFF_FFFF), .a_read_data(table_read_data),
        .b_enable(1'b0), .b_write(1'b0), .b_address(9'd0), .b_write_data(32'd0), .b_write_mask(32'd0), .b_read_data(unused_data[12]),
        .mbist_command(mbist_command), .mbist_select(mbist_select[8]), .mbist_mismatch(mbist_mismatch[8]));
    etu_sram_1p_256x32 u_tooth (.clk(clk), .rst_n(rst_n), .test_mode(test_mode), .enable(1'b0), .write(1'b0),
        .address(8'd0), .write_data(32'd0), .write_mask(32'd0), .read_data(unused_data[13]),
        .mbist_command(mbist_command), .mbist_select(mbist_select[9]), .mbist_mismatch(mbist_mismatch[9]));

    // GUARD MONITORS
    bist_guard g_program0 (clk, u_program0.u_macro.A_BIST_EN, u_program0.u_macro.A_MEN, u_program0.u_macro.A_BIST_MEN, test_mode);
    bist_guard g_data0 (clk, u_data0.u_macro.A_BIST_EN, u_data0.u_macro.A_MEN, u_data0.u_macro.A_BIST_MEN, test_mode);
    bist_guard g_register_a0_a (clk, u_register_a0.u_macro.A_BIST_EN, u_register_a0.u_macro.A_MEN, u_register_a0.u_macro.A_BIST_MEN, test_mode);
    bist_guard g_register_a0_b (clk, u_register_a0.u_macro.B_BIST_EN, u_register_a0.u_macro.B_MEN, u_register_a0.u_macro.B_BIST_MEN, test_mode);
    bist_guard g_table_a (clk, u_table.u_macro.A_BIST_EN, u_table.u_macro.A_MEN, u_table.u_macro.A_BIST_MEN, test_mode);
    bist_guard g_table_b (clk, u_table.u_macro.B_BIST_EN, u_table.u_macro.B_MEN, u_table.u_macro.B_BIST_MEN, test_mode);
    bist_guard g_tooth (clk, u_tooth.u_macro.A_BIST_EN, u_tooth.u_macro.A_MEN, u_tooth.u_macro.A_BIST_MEN, test_mode);

    // LOCK DURATION
    integer lock_cycles = 0;
    integer last_lock_cycles = 0;
    always @(posedge clk) begin
        if (bist_lock != 0)
            lock_cycles = lock_cycles + 1;
        else if (lock_cycles != 0) begin
            last_lock_cycles = lock_cycles;
            lock_cycles = 0;
        end
    end

    // BENCH HELPERS
    integer errors = 0;
    integer checks = 0;
    reg [31:0] read_value;
    reg        read_error;
    reg        write_error;

    task automatic check(input bit condition, input string what);
        checks = checks + 1;
        if (!condition) begin
            errors = errors + 1;
            $display("FAIL %0t: %s", $time, what);
        end
    endtask

    task automatic bus_access(input bit write, input [15:0] address, input [31:0] data, output [31:0] value, output bit error);
        integer wait_cycles;
        @(posedge clk);
        #1;
        bus_select = 1;
        bus_write = write;
        bus_address = address;
        bus_write_data = data;
        bus_write_strobe = 4'hF;
        @(posedge clk);
        #1;
        bus_select = 0;
        wait_cycles = 0;
        while (!bus_ready && wait_cycles < 20) begin
            @(posedge clk);
            #1;
            wait_cycles = wait_cycles + 1;
        end
        value = bus_read_data;
        error = bus_error;
        if (!bus_ready) begin
            errors = errors + 1;
            $display("FAIL %0t: no bus response at 0x%04h", $time, address);
        end
    endtask

    task automatic register_write(input [15:0] address, input [31:0] data);
        reg [31:0] value;
        bus_access(1, address, data, value, write_error);
    endtask

    task automatic register_read(input [15:0] address);
        bus_access(0, address, 32'd0, read_value, read_error);
    endtask

    localparam CONTROL = 16'h0200;
    localparam SELECT = 16'h0204;
    localparam STATUS = 16'h0208;
    localparam FAIL = 16'h020C;
    localparam FAIL_ADDRESS = 16'h0240;

    real start_time;
    integer run_cycles;
    integer fault;

    task automatic run_to_done(output integer cycles);
        cycles = 0;
        register_read(STATUS);
        while (read_value[0] && cycles < 20000) begin
            @(posedge clk);
            cycles = cycles + 1;
            if (cycles % 64 == 0)
                register_read(STATUS);
        end
        register_read(STATUS);
    endtask

    initial begin
        if (!$value$plusargs("fault=%d", fault))
            fault = 0;
        repeat (2) @(posedge clk);
        #1;
        rst_n = 1;

        // functional data in the table RAM before the run
        @(posedge clk);
        #1;
        table_enable = 1;
        table_write = 1;
        table_address = 9'h055;
        table_write_data = 32'h1234_5678;
        @(posedge clk);
        #1;
        table_enable = 0;
        table_write = 0;

        // REFUSED STARTS
        register_write(CONTROL, 32'h1);
        check(write_error, "start with nothing selected answers SLVERR");
        register_read(STATUS);
        check(read_value == 32'h8, "refused set, nothing else");
        register_write(CONTROL, 32'h2);
        check(!write_error, "clear status answers OKAY");
        register_read(STATUS);
        check(read_value == 32'h0, "clear status clears refused");
        register_write(CONTROL, 32'h3);
        check(write_error, "start with clear and nothing selected answers SLVERR");
        register_read(STATUS);
        check(read_value == 32'h8, "the clear goes first, then the refused start sets refused");
        register_write(CONTROL, 32'h2);

        register_write(SELECT, 32'hFFFF_FFFF);
        register_read(SELECT);
        check(read_value == 32'h3FF, "BIST_SELECT keeps ten bits");
        owner_ready = 3'b110;
        register_write(CONTROL, 32'h1);
        check(write_error && bist_lock == 0, "start refused while sequencer 0 runs");
        owner_ready = 3'b011;
        register_write(SELECT, 32'h200);
        register_write(CONTROL, 32'h1);
        check(write_error, "tooth RAM start refused while the angle unit runs");
        register_write(SELECT, 32'h100);
        owner_ready = 3'b101;
        register_write(CONTROL, 32'h1);
        check(write_error, "table RAM start refused while sequencer 1 runs");
        owner_ready = 3'b011;
        register_write(SELECT, 32'h0FF);
        register_write(CONTROL, 32'h3);
        check(!write_error && bist_lock == 10'h0FF, "sequencer macros start while the angle unit runs");
        register_read(STATUS);
        check(read_value == 32'h1, "start with clear drops the old refused flag");
        run_to_done(run_cycles);
        owner_ready = 3'b111;

        // FULL RUN
        register_write(SELECT, 32'h3FF);
        start_time = $realtime;
        register_write(CONTROL, 32'h1);
        check(!write_error, "start of all ten macros answers OKAY");
        check(bist_lock == 10'h3FF, "every selected macro locked");
        register_write(SELECT, 32'h001);
        check(write_error, "BIST_SELECT write refused while busy");
        register_write(CONTROL, 32'h1);
        check(write_error, "second start refused while busy");
        register_read(STATUS);
        check(read_value == 32'h9, "busy and refused");
        register_write(CONTROL, 32'h2);
        check(write_error, "clear status refused while busy");
        register_read(STATUS);
        check(read_value == 32'h9, "clear status while busy changes nothing");
        run_to_done(run_cycles);
        run_cycles = $rtoi(($realtime - start_time) / 8.333);
        $display("full run: %0d core cycles to the status read, lock held %0d cycles", run_cycles, last_lock_cycles);
        check(last_lock_cycles == 10252, "lock held from the accepting edge for 4 + 2 x 5120 + 8 cycles");
        check(bist_lock == 0, "lock released at done");
        check(irq, "done raises the interrupt");
        if (fault == 0) begin
            check(read_value == 32'hA, "done, no fail, refused still set");
            register_read(FAIL);
            check(read_value == 0, "no macro fails on fault-free models");
        end else begin
            check(read_value == 32'hE, "done with fail, refused still set");
            register_read(FAIL);
            check(read_value == 32'h100, "only the table RAM fails");
            register_read(FAIL_ADDRESS + 4 * 8);
            if (fault == 1)
                check(read_value == 32'h8000_01A7, "first failure at word 0x1A7 on port A");
            else if (fault == 2)
                check(read_value == 32'h8000_0202, "first failure at word 0x002 on port B");
            else
                check(read_value == 32'h8000_00F0, "failure in the last element at word 0x0F0 on port A");
            register_read(FAIL_ADDRESS + 4 * 7);
            check(read_value == 0, "passing macro reports no address");
        end
        check(run_cycles > 10240 && run_cycles < 10400, "run length near 10,300 cycles");

        // CLEAR STATUS
        register_write(CONTROL, 32'h2);
        register_read(STATUS);
        check(read_value == 32'h0, "clear status clears done, fail and refused");
        register_read(FAIL_ADDRESS + 4 * 8);
        check(read_value == 0, "clear status clears the failing address");
        check(!irq, "interrupt follows done");

        // functional access after the run
        @(posedge clk);
        #1;
        table_enable = 1;
        table_address = 9'h055;
        @(posedge clk);
        #1;
        table_enable = 0;
        check(table_read_data == 32'h0, "functional read after the run sees the last March value");

        // TEST MODE
        test_mode = 1;
        repeat (4) @(posedge clk);
        test_mode = 0;

        check(g_program0.violations + g_data0.violations + g_register_a0_a.violations + g_register_a0_b.violations
              + g_table_a.violations + g_table_b.violations + g_tooth.violations == 0, "BIST_EN guard cycles kept");
        check(g_table_a.changes == 2 && g_tooth.changes == 2 && g_program0.changes == 4, "guard monitors saw every BIST_EN change");

        if (errors == 0)
            $display("mbist_tb fault=%0d: %0d passed, 0 failed", fault, checks);
        else
            $display("mbist_tb fault=%0d: %0d passed, %0d failed", fault, checks - errors, errors);
        $finish;
    end

    initial begin
        #2ms;
        $display("mbist_tb: watchdog expired");
        $display("mbist_tb: 0 passed, 1 failed");
        $finish;
    end
endmodule
