`timescale 1ns/1ps

module tb_shutdown;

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

    // The host ORs the units' responses, and at most one is selected at a time.
    logic        compare_select;
    logic        shutdown_select;
    logic        compare_ready;
    logic        shutdown_ready;
    logic [31:0] compare_read_data;
    logic [31:0] shutdown_read_data;
    logic        compare_error;
    logic        shutdown_error;

    assign compare_select  = bus_select & (bus_address[15:9] == 7'b0000_100);
    assign shutdown_select = bus_select & (bus_address[15:8] == 8'h0A);
    assign bus_ready       = compare_ready | shutdown_ready;
    assign bus_read_data   = compare_read_data | shutdown_read_data;
    assign bus_error       = compare_error | shutdown_error;

    logic [3:0]  scd_in = 4'h0;
    logic [15:0] shutdown_force;
    logic [15:0] cmp_out;
    logic [3:0]  trig_out;
    logic [15:0] credit_return;
    logic        compare_irq;
    logic        shutdown_irq;

    always #5 clk = ~clk;

    initial #1 rst_n = 1'b0;

    etu_shutdown u_shutdown (
        .clk              (clk),
        .rst_n            (rst_n),
        .rst_sync_n       (rst_n),
        .bus_select       (shutdown_select),
        .bus_write        (bus_write),
        .bus_address      (bus_address),
        .bus_write_data   (bus_write_data),
        .bus_write_strobe (bus_write_strobe),
        .bus_ready        (shutdown_ready),
        .bus_read_data    (shutdown_read_data),
        .bus_error        (shutdown_error),
        .scd_in           (scd_in),
        .shutdown_force   (shutdown_force),
        .irq              (shutdown_irq)
    );

    etu_compare u_compare (
        .clk              (clk),
        .rst_n            (rst_n),
        .rst_sync_n       (rst_n),
        .scan_enable      (1'b0),
        .bus_select       (compare_select),
        .bus_write        (bus_write),
        .bus_address      (bus_address),
        .bus_write_data   (bus_write_data),
        .bus_write_strobe (bus_write_strobe),
        .bus_ready        (compare_ready),
        .bus_read_data    (compare_read_data),
        .bus_error        (compare_error),
        .time_value       (24'h0),
        .angle_value      (24'h0),
        .delivery_valid   (16'h0),
        .delivery_word    (53'h0),
        .delivery_source  (5'h0),
        .credit_return    (credit_return),
        .shutdown_force   (shutdown_force),
        .cmp_out          (cmp_out),
        .trig_out         (trig_out),
        .irq              (compare_irq)
    );

    `include "tb_common.svh"

    localparam logic [15:0] SCD_MASK0   = 16'h0A00;
    localparam logic [15:0] SCD_STATUS  = 16'h0A10;
    localparam logic [15:0] SCD_RELEASE = 16'h0A14;
    localparam logic [15:0] SCD_CTRL    = 16'h0A18;

    function automatic logic [15:0] compare_base(input int channel);
        return 16'h0800 + 16'(channel * 32);
    endfunction

    logic [15:0] safe_levels;
    logic [15:0] compare_levels;

    // Set every compare output to the opposite of its safe level, so that a force shows.
    task automatic arm_outputs();
        for (int channel = 0; channel < 16; channel++) begin
            bus_store(compare_base(channel) + 16'h00, {30'h0, safe_levels[channel], 1'b1});
            bus_store(compare_base(channel) + 16'h08, {29'h0, compare_levels[channel], 2'b10});
        end
    endtask

    // Raise scd_in[input_index] for the given number of cycles so that its port register takes
    // it at the next edge (edge 1), and check every output at edges 1 to 5.
    task automatic pulse_and_check(input int input_index, input int cycles, input logic [15:0] mask,
                                   input logic [15:0] already_forced);
        logic [15:0] previous;
        logic [15:0] expected;
        previous = cmp_out;
        expected = (safe_levels & (mask | already_forced)) | (compare_levels & ~(mask | already_forced));
        @(negedge clk);
        scd_in[input_index] = 1'b1;
        for (int edge_index = 1; edge_index <= 5; edge_index++) begin
            @(negedge clk);
            if (edge_index >= cycles) begin
                scd_in[input_index] = 1'b0;
            end
            if (edge_index < 5) begin
                check_equal(cmp_out, previous, $sformatf("input %0d: outputs unchanged after edge %0d", input_index, edge_index));
            end else begin
                check_equal(cmp_out, expected, $sformatf("input %0d: masked outputs at safe level at edge 5", input_index));
            end
        end
        scd_in[input_index] = 1'b0;
    endtask

    initial begin
        logic [31:0] data;

        safe_levels    = 16'hA5C3;
        compare_levels = ~safe_levels;

        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        repeat (2) @(negedge clk);

        // RESET VALUES
        check(cmp_out == 16'h0, "outputs low after reset");
        check(shutdown_force == 16'h0, "nothing forced after reset");
        for (int index = 0; index < 4; index++) begin
            bus_expect(SCD_MASK0 + 16'(4 * index), 32'h0, "mask reset");
        end
        bus_expect(SCD_STATUS, 32'h0, "status reset");
        check_equal(bus_latency, 1, "shutdown path answers at the first edge");
        bus_expect(SCD_CTRL, 32'h0, "control reset");
        bus_expect(SCD_RELEASE, 32'h0, "release reads zero");
        bus_expect(16'h0A1C, 32'h0, "unused word reads zero");

        arm_outputs();
        check_equal(cmp_out, compare_levels, "outputs armed");

        // UNMASKED INPUT FORCES NOTHING
        pulse_and_check(2, 1, 16'h0000, 16'h0000);
        bus_expect(SCD_STATUS, 32'h0000_0004, "detect flag without a mask");
        bus_store(SCD_STATUS, 32'h4);

        // ONE-CYCLE PULSE REACHES EVERY OUTPUT AT EDGE 5 AND STAYS
        for (int input_index = 0; input_index < 4; input_index++) begin
            bus_store(SCD_MASK0 + 16'(4 * input_index), 32'hFFFF);
            pulse_and_check(input_index, 1, 16'hFFFF, 16'h0000);
            repeat (10) @(negedge clk);
            check_equal(cmp_out, safe_levels, "forced level holds after the input falls");
            bus_expect(SCD_STATUS, {16'hFFFF, 12'h0, 4'(1 << input_index)}, "forced outputs and detect flag");
            bus_expect(compare_base(3) + 16'h04, 32'h20 | 32'(safe_levels[3]), "CMP_STATUS shows the force");
        check_equal(bus_latency, 2, "compare channels answer at the second edge");
            bus_store(SCD_RELEASE, 32'hFFFF);
            @(negedge clk);
            check_equal(cmp_out, compare_levels, "release returns the compare levels");
            bus_store(SCD_STATUS, 32'hF);
            bus_store(SCD_MASK0 + 16'(4 * input_index), 32'h0);
        end
        bus_expect(SCD_STATUS, 32'h0, "flags cleared");

        // EACH INPUT FORCES ONLY ITS MASK
        bus_store(SCD_MASK0 + 16'h0, 32'h0000_000F);
        bus_store(SCD_MASK0 + 16'h4, 32'h0000_00F0);
        bus_store(SCD_MASK0 + 16'h8, 32'h0000_0F00);
        bus_store(SCD_MASK0 + 16'hC, 32'h0000_F001);
        pulse_and_check(1, 3, 16'h00F0, 16'h0000);
        pulse_and_check(3, 2, 16'hF001, 16'h00F0);
        bus_expect(SCD_STATUS, 32'hF0F1_000A, "forced outputs of inputs 1 and 3");
        bus_store(SCD_RELEASE, 32'hFFFF);
        @(negedge clk);
        check_equal(cmp_out, compare_levels, "all released");

        // A RELEASE WHILE THE INPUT IS HIGH IS OVERRIDDEN
        @(negedge clk);
        scd_in[2] = 1'b1;
        repeat (6) @(negedge clk);
        check_equal(cmp_out & 16'h0F00, safe_levels & 16'h0F00, "input 2 held high forces its mask");
        bus_store(SCD_RELEASE, 32'h0F00);
        repeat (3) @(negedge clk);
        check_equal(cmp_out & 16'h0F00, safe_levels & 16'h0F00, "release while high is overridden");
        scd_in[2] = 1'b0;
        repeat (6) @(negedge clk);
        check_equal(cmp_out & 16'h0F00, safe_levels & 16'h0F00, "forced after the input falls");
        bus_store(SCD_RELEASE, 32'h0300);
        @(negedge clk);
        check_equal(cmp_out, (compare_levels & ~16'h0C00) | (safe_levels & 16'h0C00), "partial release");
        bus_store(SCD_RELEASE, 32'h0C00);
        @(negedge clk);
        check_equal(cmp_out, compare_levels, "rest released");

        // COMPARE LOGIC GOES ON WHILE FORCED
        pulse_and_check(0, 1, 16'h000F, 16'h0000);
        bus_store(compare_base(1) + 16'h08, {29'h0, ~compare_levels[1], 2'b10});
        @(negedge clk);
        check_equal(cmp_out[1], safe_levels[1], "forced output ignores a host level");
        bus_store(SCD_RELEASE, 32'h000F);
        @(negedge clk);
        check_equal(cmp_out[1], 1'(~compare_levels[1]), "host level shows after the release");
        bus_store(compare_base(1) + 16'h08, {29'h0, compare_levels[1], 2'b10});

        // INTERRUPTS
        bus_store(SCD_STATUS, 32'hF);
        repeat (2) @(negedge clk);
        check(!shutdown_irq, "no interrupt with clear flags");
        pulse_and_check(3, 1, 16'hF001, 16'h0000);
        repeat (2) @(negedge clk);
        check(!shutdown_irq, "no interrupt without its enable");
        bus_store(SCD_CTRL, 32'h8);
        repeat (2) @(negedge clk);
        check(shutdown_irq, "interrupt for input 3");
        bus_store(SCD_STATUS, 32'h8);
        repeat (2) @(negedge clk);
        check(!shutdown_irq, "interrupt cleared with its flag");
        bus_store(SCD_RELEASE, 32'hFFFF);
        @(negedge clk);

        // CORE RESET DRIVES THE OUTPUTS LOW
        pulse_and_check(0, 1, 16'h000F, 16'h0000);
        @(negedge clk);
        rst_n = 1'b0;
        #1;
        check(cmp_out == 16'h0 && trig_out == 4'h0, "reset drives outputs and triggers low at once");
        check(shutdown_force == 16'h0, "reset clears the forced state");
        repeat (2) @(negedge clk);
        rst_n = 1'b1;
        repeat (2) @(negedge clk);
        bus_expect(SCD_MASK0, 32'h0, "masks reset");

        finish_test("tb_shutdown");
    end

endmodule
