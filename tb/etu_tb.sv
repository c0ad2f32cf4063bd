`timescale 1ns/1ps

// The level under test: etu, or a derivative named by the design's defines.
`ifndef ETU_TOP
`define ETU_TOP etu
`endif

module etu_tb;
  import etu_tb_pkg::*;

  // CLOCKS AND RESETS
  logic clk_core;
  logic clk_axi;
  logic rst_core_n;
  logic rst_axi_n;
  real  period_ns;
  longint cycle;                 // clk_core rising edges so far
  bit   axi_phase;               // clk_axi rose with the latest clk_core edge

  initial begin
    clk_core = 0;
    clk_axi = 0;
    cycle = 0;
    axi_phase = 0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.333;
    forever begin
      #(period_ns / 2);
      cycle++;
      axi_phase = !clk_axi;
      clk_core = 1;
      clk_axi = !clk_axi;
      #(period_ns / 2);
      clk_core = 0;
    end
  end

  // PORTS
  logic        test_mode;
  logic        scan_en;
  logic        scan_clk0;
  logic        scan_clk1;
  logic        scan_clk2;
  logic        scan_clk3;
  logic [7:0]  scan_in;
  wire  [7:0]  scan_out;
  logic [15:0] cap_in;
  logic [3:0]  scd_in;
  wire  [15:0] cmp_out;
  wire  [3:0]  trig_out;
  wire         irq;
  bit          scan_shift = 0;         // chains may be shifting, so the outputs carry chain data
  logic [15:0] s_axi_awaddr;
  logic [2:0]  s_axi_awprot;
  logic        s_axi_awvalid;
  wire         s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_wvalid;
  wire         s_axi_wready;
  wire  [1:0]  s_axi_bresp;
  wire         s_axi_bvalid;
  logic        s_axi_bready;
  logic [15:0] s_axi_araddr;
  logic [2:0]  s_axi_arprot;
  logic        s_axi_arvalid;
  wire         s_axi_arready;
  wire  [31:0] s_axi_rdata;
  wire  [1:0]  s_axi_rresp;
  wire         s_axi_rvalid;
  logic        s_axi_rready;

  `ETU_TOP dut (
    .clk_core      (clk_core),
    .clk_axi       (clk_axi),
    .rst_core_n    (rst_core_n),
    .rst_axi_n     (rst_axi_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_clk0     (scan_clk0),
    .scan_clk1     (scan_clk1),
    .scan_clk2     (scan_clk2),
    .scan_clk3     (scan_clk3),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .cap_in        (cap_in),
    .scd_in        (scd_in),
    .cmp_out       (cmp_out),
    .trig_out      (trig_out),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awprot  (s_axi_awprot),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arprot  (s_axi_arprot),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .irq           (irq)
  );

  // VERDICT
  string test_name;
  int    errors;
  longint watchdog_cycles;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) $display("BENCH FAIL %s @%0d: %s", test_name, cycle, message);
  endfunction

  function automatic void expect_equal(string what, longint actual, longint expected);
    if (actual != expected) fail($sformatf("%s is 0x%0h, expected 0x%0h", what, actual, expected));
  endfunction

  function automatic void expect_range(string what, longint actual, longint low, longint high);
    if (actual < low || actual > high)
      fail($sformatf("%s is %0d, expected %0d to %0d", what, actual, low, high));
  endfunction

  initial begin
    watchdog_cycles = 400_000;
    forever begin
      @(negedge clk_core);
      if (cycle > watchdog_cycles) begin
        $display("BENCH FAIL %s: watchdog at cycle %0d", test_name, cycle);
        $finish;
      end
    end
  end

  task automatic tick(int count = 1);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic axi_tick(int count = 1);
    repeat (count) begin
      do @(negedge clk_core); while (!axi_phase);
    end
  endtask

  `include "etu_tb_axi.svh"
  `include "etu_tb_monitor.svh"
  `include "etu_tb_common.svh"
  `include "etu_tb_seq.svh"
  `include "etu_tb_workload.svh"
  `include "etu_tb_capture.svh"
  `include "etu_tb_angle.svh"
  `include "etu_tb_compare.svh"
  `include "etu_tb_router.svh"
  `include "etu_tb_shutdown.svh"
  `include "etu_tb_host.svh"
  `include "etu_tb_bist.svh"
  `include "etu_tb_testmode.svh"
  `include "etu_tb_bist_fault.svh"
  `include "etu_tb_queue.svh"

  // TEST SELECTION
  // Each run sits in its own process, which keeps the code the simulator generates for one
  // process small.
  bit test_started = 0;
  bit test_finished = 0;
  string test_names [12] = '{"workload", "capture", "angle", "compare", "router", "shutdown", "host",
                             "bist", "sequencer", "bist_fault", "testmode", "queue"};

  initial begin wait (test_started); if (test_name == "workload") begin test_workload(); test_finished = 1; end end
  initial begin wait (test_started); if (test_name == "capture") begin test_capture(); test_finished = 1; end end
  initial begin wait (test_started); if (test_name == "angle") begin test_angle(); test_finished = 1; end end
  initial begin wait (test_started); if (test_name == "compare") begin test_compare(); test_finished = 1; end end
  initial begin wait (test_started); if (test_name == "router") begin test_router(); test_finished = 1; end end
  initial begin wait (test_started); if (test_name == "shutdown") begin test_shutdown(); test_finished = 1; end end
  initial begin wait (test_started); if (test_name == "host") begin test_host(); test_finished = 1; end end
  initial begin wait (test_started); if (test_name == "bist") begin test_bist(); test_finished = 1; end end
  initial begin wait (test_started); if (test_name == "sequencer") begin test_sequencer(); test_finished = 1; end end
  initial begin wait (test_started); if (test_name == "bist_fault") begin test_bist_fault(); test_finished = 1; end end
  initial begin wait (test_started); if (test_name == "testmode") begin test_testmode(); test_finished = 1; end end
  initial begin wait (test_started); if (test_name == "queue") begin test_queue(); test_finished = 1; end end

  initial begin
    errors = 0;
    test_mode = 0;
    scan_en = 0;
    scan_clk0 = 0;
    scan_clk1 = 0;
    scan_clk2 = 0;
    scan_clk3 = 0;
    scan_in = 0;
    cap_in = 0;
    scd_in = 0;
    rst_core_n = 0;
    rst_axi_n = 0;
    axi_idle();
    if (!$value$plusargs("test=%s", test_name)) test_name = "sequencer";
    if (!(test_name inside {test_names})) begin
      $display("BENCH FAIL: unknown test %s", test_name);
      $finish;
    end

    reset_both();
    test_started = 1;
    wait (test_finished);
    tick(4);
    begin
      string text = "";
      for (int i = 0; i < 16; i++) if (latency_count[i] > 0) text = {text, $sformatf(" %0d:%0d", i, latency_count[i])};
      $display("register transfers by response cycles:%s", text);
    end
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  end

endmodule
