// Reset synchronizer with asynchronous assertion and a test bypass.
module etu_reset_sync (
  input  clk,
  input  rst_pin_n,   // raw reset pin
  input  test_mode,
  output rst_n,       // asserted at once, released on clk
  output rst_sync_n   // asserted and released on clk
);

  reg first_stage;
  reg second_stage;
  reg sync_stage;

  // SYNCHRONIZER
  always @(posedge clk or negedge rst_pin_n) begin
    if (!rst_pin_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // Without a clear this stage changes only on an edge, so the other clock domain can time it as a synchronous path.
  always @(posedge clk) begin
    sync_stage <= second_stage;
  end

  // TEST BYPASS
  // Kit mux cells, so that the clear never passes through gates that could pulse as test_mode changes.
  etu_clock_mux u_bypass (
    .clk0    (second_stage),
    .clk1    (rst_pin_n),
    .select  (test_mode),
    .clk_out (rst_n)
  );

  etu_clock_mux u_sync_bypass (
    .clk0    (sync_stage),
    .clk1    (rst_pin_n),
    .select  (test_mode),
    .clk_out (rst_sync_n)
  );

endmodule
