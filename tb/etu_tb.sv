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

  // Each test's limit counts from its start; the first test starts at cycle 0.
  longint test_start_cycle = 0;

  initial begin
    watchdog_cycles = 400_000;
    forever begin
      @(negedge clk_core);
      if (cycle - test_start_cycle > watchdog_cycles) begin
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
  `include "etu_tb_interface.svh"
  `include "etu_tb_edges.svh"
  `include "etu_tb_table.svh"
  `include "etu_tb_reset_edges.svh"

  // TEST SELECTION
  // Each test sits in its own process, which keeps the code the simulator generates for one
  // process small. A run may name several tests, separated by commas, which follow each other
  // with a reset of both domains between them.
  bit test_finished = 0;
  int test_index;
  event test_go;
  string tests [$];
  string test_names [19] = '{"workload", "capture", "angle", "compare", "router", "shutdown", "host",
                             "bist", "sequencer", "bist_fault", "testmode", "queue", "revision", "interface",
                             "write_edges", "seq_edges", "bist_edges", "table_wait", "reset_edges"};

  initial forever begin @(test_go); if (test_index == 0) begin test_workload(); test_finished = 1; end end
  initial forever begin @(test_go); if (test_index == 1) begin test_capture(); test_finished = 1; end end
  initial forever begin @(test_go); if (test_index == 2) begin test_angle(); test_finished = 1; end end
  initial forever begin @(test_go); if (test_index == 3) begin test_compare(); test_finished = 1; end end
  initial forever begin @(test_go); if (test_index == 4) begin test_router(); test_finished = 1; end end
  initial forever begin @(test_go); if (test_index == 5) begin test_shutdown(); test_finished = 1; end end
  initial forever begin @(test_go); if (test_index == 6) begin test_host(); test_finished = 1; end end
  initial forever begin @(test_go); if (test_index == 7) begin test_bist(); test_finished = 1; end end
  initial forever begin @(test_go); if (test_index == 8) begin test_sequencer(); test_finished = 1; end end
  initial forever begin @(test_go); if (test_index == 9) begin test_bist_fault(); test_finished = 1; end end
  initial forever begin @(test_go); if (test_index == 10) begin test_testmode(); test_finished = 1; end end
  initial forever begin @(test_go); if (test_index == 11) begin test_queue(); test_finished = 1; end end
  initial forever begin @(test_go); if (test_index == 12) begin test_revision(); test_finished = 1; end end
  initial forever begin @(test_go); if (test_index == 13) begin test_interface(); test_finished = 1; end end
  initial forever begin @(test_go); if (test_index == 14) begin test_write_edges(); test_finished = 1; end end
  initial forever begin @(test_go); if (test_index == 15) begin test_seq_edges(); test_finished = 1; end end
  initial forever begin @(test_go); if (test_index == 16) begin test_bist_edges(); test_finished = 1; end end
  initial forever begin @(test_go); if (test_index == 17) begin test_table_wait(); test_finished = 1; end end
  initial forever begin @(test_go); if (test_index == 18) begin test_reset_edges(); test_finished = 1; end end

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
    begin
      string name = "";
      foreach (test_name[i]) begin
        if (test_name[i] == ",") begin
          tests.push_back(name);
          name = "";
        end else begin
          name = {name, test_name[i]};
        end
      end
      tests.push_back(name);
    end
    foreach (tests[i]) begin
      if (!(tests[i] inside {test_names})) begin
        $display("BENCH FAIL: unknown test %s", tests[i]);
        $finish;
      end
    end

    reset_both();
    foreach (tests[i]) begin
      if (i > 0) begin
        test_start_cycle = cycle;
        watchdog_cycles = 400_000;
        reset_both();
        clear_output_log();
      end
      test_finished = 0;
      test_name = tests[i];
      foreach (test_names[k]) if (test_names[k] == tests[i]) test_index = k;
      ->test_go;
      wait (test_finished);
    end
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
