// Clock roots of the scan groups and reset synchronizers of both clock domains.
module etu_clock_reset (
  input        clk_core,
  input        clk_axi,
  input  [3:0] scan_clk,
  input        test_mode,
  input        rst_core_n,
  input        rst_axi_n,
  output [3:0] clk_core_group,   // group 0 clocks every core flop until scan insertion moves leaves
  output       clk_axi_group,    // scan group 0
  output       core_rst_n,
  output       core_rst_sync_n,
  output       axi_rst_n,
  output       axi_rst_sync_n
);

  // CORE GROUP ROOTS
  etu_clock_mux u_core_mux0 (
    .clk0    (clk_core),
    .clk1    (scan_clk[0]),
    .select  (test_mode),
    .clk_out (clk_core_group[0])
  );

  etu_clock_mux u_core_mux1 (
    .clk0    (clk_core),
    .clk1    (scan_clk[1]),
    .select  (test_mode),
    .clk_out (clk_core_group[1])
  );

  etu_clock_mux u_core_mux2 (
    .clk0    (clk_core),
    .clk1    (scan_clk[2]),
    .select  (test_mode),
    .clk_out (clk_core_group[2])
  );

  etu_clock_mux u_core_mux3 (
    .clk0    (clk_core),
    .clk1    (scan_clk[3]),
    .select  (test_mode),
    .clk_out (clk_core_group[3])
  );

  // AXI ROOT
  etu_clock_mux u_axi_mux (
    .clk0    (clk_axi),
    .clk1    (scan_clk[0]),
    .select  (test_mode),
    .clk_out (clk_axi_group)
  );

  // RESETS
  etu_reset_sync u_core_reset (
    .clk        (clk_core_group[0]),
    .rst_pin_n  (rst_core_n),
    .test_mode  (test_mode),
    .rst_n      (core_rst_n),
    .rst_sync_n (core_rst_sync_n)
  );

  etu_reset_sync u_axi_reset (
    .clk        (clk_axi_group),
    .rst_pin_n  (rst_axi_n),
    .test_mode  (test_mode),
    .rst_n      (axi_rst_n),
    .rst_sync_n (axi_rst_sync_n)
  );

endmodule
