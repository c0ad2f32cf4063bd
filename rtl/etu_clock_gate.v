// Latch-based clock gate with a scan enable, on the kit's gate cell.
module etu_clock_gate (
  input  clk,
  input  enable,
  input  scan_enable,
  output gated_clk
);

  (* keep *) sg13g2_slgcp_1 u_cell (
    .CLK  (clk),
    .GATE (enable),
    .SCE  (scan_enable),
    .GCLK (gated_clk)
  );

endmodule
