// Wrapper check: functional ports, BIST command timing and the registered read check.
`timescale 1ns/1ps
module sram_tb;
    reg clk = 0;
    reg rst_n = 0;
    reg test_mode = 0;
    always #4.1665 clk = ~clk;

    reg         a_enable = 0, a_write = 0, b_enable = 0, b_write = 0;
    reg  [8:0]  a_address = 0, b_address = 0;
    reg  [31:0] a_write_data = 0, b_write_data = 0;
    reg  [31:0] a_write_mask = 0, b_write_mask = 0;
    wire [31:0] a_read_data, b_read_data, single_read_data;
    reg  [13:0] mbist_command = 0;
    reg         mbist_select = 0;
    wire        mismatch_two, mismatch_single;
    integer     errors = 0;
    integer     checks = 0;

    etu_sram_2p_512x32 u_two (
        .clk(clk), .rst_n(rst_n), .test_mode(test_mode),
        .a_enable(a_enable), .a_write(a_write), .a_address(a_address), .a_write_data(a_write_data),
        .a_write_mask(a_write_mask), .a_read_data(a_read_data),
        .b_enable(b_enable), .b_write(b_write), .b_address(b_address), .b_write_data(b_write_data),
        .b_write_mask(b_write_mask), .b_read_data(b_read_data),
        .mbist_command(mbist_command), .mbist_select(mbist_select), .mbist_mismatch(mismatch_two));

    etu_sram_1p_256x32 u_single (
        .clk(clk), .rst_n(rst_n), .test_mode(test_mode),
        .enable(a_enable), .write(a_write), .address(a_address[7:0]), .write_data(a_write_data),
        .write_mask(a_write_mask), .read_data(single_read_data),
        .mbist_command(mbist_command), .mbist_select(mbist_select), .mbist_mismatch(mismatch_single));

    bist_guard guard_a (clk, u_two.u_macro.A_BIST_EN, u_two.u_macro.A_MEN, u_two.u_macro.A_BIST_MEN, test_mode);
    bist_guard guard_b (clk, u_two.u_macro.B_BIST_EN, u_two.u_macro.B_MEN, u_two.u_macro.B_BIST_MEN, test_mode);
    bist_guard guard_single (clk, u_single.u_macro.A_BIST_EN, u_single.u_macro.A_MEN, u_single.u_macro.A_BIST_MEN, test_mode);

    task automatic step;
        @(posedge clk);
        #1;
    endtask

    task automatic check(input bit condition, input string what);
        checks = checks + 1;
        if (!condition) begin
            errors = errors + 1;
            $display("FAIL %0t %s", $time, what);
        end
    endtask

    // command fields: [13] enable, [12] access, [11] write, [10] port, [9] data, [8:0] address
    function automatic [13:0] command(input bit access, input bit write, input bit port, input bit data, input [8:0] address);
        command = {1'b1, access, write, port, data, address};
    endfunction

    integer i;
    reg mismatch_seen;
    integer mismatch_count;

    initial begin
        step;
        rst_n = 1;
        step;

        // FUNCTIONAL WRITE A, READ B
        a_enable = 1; a_write = 1; a_address = 9'h123; a_write_data = 32'hCAFE_0123; a_write_mask = 32'hFFFF_FFFF;
        step;
        a_write_mask = 32'h0000_FF00; a_write_data = 32'h0000_5500;
        step;
        a_enable = 0; a_write = 0;
        b_enable = 1; b_address = 9'h123;
        step;
        b_enable = 0;
        check(b_read_data == 32'hCAFE_5523, "masked write then read on B");
        a_enable = 1; a_address = 9'h123;
        step;
        a_enable = 0;
        check(single_read_data == 32'hCAFE_5523, "single-port macro sees the same writes");

        // BIST_EN RISES WITH AN ACCESS AND A FUNCTIONAL WRITE PENDING
        // The collar must hold both enables low for the guard cycles by itself.
        mbist_select = 1;
        mbist_command = command(1, 1, 0, 1, 9'h123);
        a_enable = 1; a_write = 1; a_address = 9'h010; a_write_data = 32'h1111_1111; a_write_mask = '1;
        step;
        check(u_two.a_memory_enable == 0, "functional enable held low once BIST is requested");
        repeat (6) step;
        a_enable = 0; a_write = 0;

        // BIST WRITES OF BOTH BACKGROUNDS, THEN READS
        mbist_command = command(1, 1, 0, 1, 9'h123);
        step;
        mbist_command = command(1, 1, 1, 0, 9'h124);
        step;
        mbist_command = command(1, 0, 1, 1, 9'h123);
        step;
        mbist_command = command(1, 0, 0, 0, 9'h124);
        step;
        mbist_command = command(1, 0, 0, 0, 9'h123);
        mismatch_seen = 0;
        for (i = 0; i < 5; i = i + 1) begin
            step;
            mbist_command = 14'h2000;
            if (mismatch_two) mismatch_seen = 1;
        end
        check(mismatch_seen, "reading 0 from a word of ones is a mismatch");

        // EVERY BYTE GROUP OF BOTH PORTS IS CHECKED AGAINST BOTH BACKGROUNDS
        // Words 0x040-0x04F get a background by BIST (zeros below 0x048, ones above), then
        // one functional bit flipped in byte g, and BIST reads them back: words 0x040+g and
        // 0x048+g on port A, 0x044+g and 0x04C+g on port B.
        for (i = 0; i < 16; i = i + 1) begin
            mbist_command = command(1, 1, i[2], i[3], 9'h040 + i[8:0]);
            step;
        end
        mbist_command = 14'h0000;
        repeat (5) step;
        for (i = 0; i < 16; i = i + 1) begin
            a_enable = 1; a_write = 1; a_address = 9'h040 + i[8:0]; a_write_mask = '1;
            a_write_data = (32'h1 << (8 * (i % 4) + (i % 8))) ^ {32{i[3]}};
            step;
        end
        a_enable = 0; a_write = 0;
        mbist_command = 14'h2000;
        repeat (4) step;
        mismatch_count = 0;
        for (i = 0; i < 16; i = i + 1) begin
            mbist_command = command(1, 0, i[2], i[3], 9'h040 + i[8:0]);
            step;
            mbist_command = 14'h2000;
            repeat (5) begin
                step;
                if (mismatch_two) mismatch_count = mismatch_count + 1;
            end
        end
        check(mismatch_count == 16, "one mismatch for each byte group of each port on both backgrounds");
        mbist_command = command(1, 0, 0, 1, 9'h123);
        step;
        mbist_command = 14'h2000;
        mismatch_count = 0;
        repeat (5) begin
            step;
            if (mismatch_two) mismatch_count = mismatch_count + 1;
        end
        check(mismatch_count == 0, "a matching read of ones gives no mismatch");
        step;

        // BIST_EN FALLS WITH A FUNCTIONAL READ WAITING
        mbist_command = 14'h0000;
        a_enable = 1; a_write = 0; a_address = 9'h010;
        step;
        check(u_two.a_memory_enable == 0, "functional enable held low after BIST is released");
        repeat (4) step;
        a_enable = 0;
        a_enable = 1; a_write = 0; a_address = 9'h123;
        #1;
        check(u_two.a_memory_enable == 1, "enable follows the unit once BIST_EN has settled");
        step;
        a_enable = 0;
        check(a_read_data == 32'hFFFF_FFFF, "BIST write of ones seen by a functional read");

        // TEST MODE HOLDS THE MACRO
        test_mode = 1;
        mbist_command = command(1, 1, 0, 0, 9'h123);
        a_enable = 1;
        repeat (6) begin
            step;
            check(u_two.a_memory_enable == 0 && u_two.bist_enable == 0 && u_two.a_bist_memory_enable == 0,
                  "test_mode holds enables low");
        end
        mbist_command = 0;
        a_enable = 0;
        repeat (5) step;
        test_mode = 0;

        check(guard_a.violations + guard_b.violations + guard_single.violations == 0, "no access next to a BIST_EN change");
        check(guard_a.changes == 4 && guard_single.changes == 4, "monitors saw all four BIST_EN changes");

        if (errors == 0)
            $display("sram_tb: %0d passed, 0 failed", checks);
        else
            $display("sram_tb: %0d passed, %0d failed", checks - errors, errors);
        $finish;
    end
endmodule
