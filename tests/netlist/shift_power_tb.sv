// Shift-mode power workload: all eight chains shift random bits on the plan's scan clock waveforms.
`timescale 1ns/1ps
`ifndef ETU_TOP
`define ETU_TOP etu
`endif

module shift_power_tb;
    reg         clk_core = 0;
    reg         clk_axi = 0;
    reg         rst_core_n = 0;
    reg         rst_axi_n = 0;
    reg         test_mode = 1;
    reg         scan_en = 1;
    reg  [3:0]  scan_clk = 0;
    reg  [7:0]  scan_in = 0;
    wire [7:0]  scan_out;
    wire [15:0] cmp_out;
    wire [3:0]  trig_out;
    wire        s_axi_awready;
    wire        s_axi_wready;
    wire [1:0]  s_axi_bresp;
    wire        s_axi_bvalid;
    wire        s_axi_arready;
    wire [31:0] s_axi_rdata;
    wire [1:0]  s_axi_rresp;
    wire        s_axi_rvalid;
    wire        irq;

    // Functional inputs rest at 0 and both ready inputs at 1, as the tester holds them.
    `ETU_TOP dut (
        .clk_core(clk_core), .clk_axi(clk_axi), .rst_core_n(rst_core_n), .rst_axi_n(rst_axi_n),
        .test_mode(test_mode), .scan_en(scan_en),
        .scan_clk0(scan_clk[0]), .scan_clk1(scan_clk[1]), .scan_clk2(scan_clk[2]), .scan_clk3(scan_clk[3]),
        .scan_in(scan_in), .scan_out(scan_out), .cap_in(16'd0), .scd_in(4'd0), .cmp_out(cmp_out), .trig_out(trig_out),
        .s_axi_awaddr(16'd0), .s_axi_awprot(3'd0), .s_axi_awvalid(1'b0), .s_axi_awready(s_axi_awready),
        .s_axi_wdata(32'd0), .s_axi_wstrb(4'd0), .s_axi_wvalid(1'b0), .s_axi_wready(s_axi_wready),
        .s_axi_bresp(s_axi_bresp), .s_axi_bvalid(s_axi_bvalid), .s_axi_bready(1'b1),
        .s_axi_araddr(16'd0), .s_axi_arprot(3'd0), .s_axi_arvalid(1'b0), .s_axi_arready(s_axi_arready),
        .s_axi_rdata(s_axi_rdata), .s_axi_rresp(s_axi_rresp), .s_axi_rvalid(s_axi_rvalid), .s_axi_rready(1'b1),
        .irq(irq));

    // SHIFT
    // Period 40 ns, group g high from 10g to 10g + 5 ns. Each group's two scan inputs take new random bits 2 ns
    // after its rising edge, so every flop toggles in half of the cycles.
    localparam SHIFTS = 4000;

    initial begin
        // The reset pins reach the flops directly in test modes. They are pulsed once and then held released.
        #20;
        rst_core_n = 1;
        rst_axi_n = 1;
        #20;
        $display("FIGURE shift_start_ns %0d", $time);
        for (integer shift = 0; shift < SHIFTS; shift++) begin
            for (integer group = 0; group < 4; group++) begin
                scan_clk[group] = 1;
                #2;
                scan_in[2 * group] = $urandom;
                scan_in[2 * group + 1] = $urandom;
                #3;
                scan_clk[group] = 0;
                #5;
            end
        end
        $display("FIGURE shift_end_ns %0d", $time);
        $display("BENCH PASS");
        $finish;
    end

    initial begin
        #1ms;
        $display("BENCH FAIL: watchdog");
        $finish;
    end
endmodule
