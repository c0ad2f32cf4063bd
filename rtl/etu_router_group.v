// Group register of the event router, placed near its sources.
module etu_router_group #(
  parameter SOURCES = 16,
  parameter FIRST_SOURCE = 0
) (
  input                   clk,
  input                   rst_n,
  input     [SOURCES-1:0] grant,
  input  [SOURCES*53-1:0] source_word,
  input   [SOURCES*5-1:0] source_dest,
  output reg              valid,
  output reg       [52:0] word,      // zero when not valid
  output reg        [4:0] dest,      // zero when not valid
  output reg        [4:0] source     // zero when not valid
);

  // ONE-HOT SELECT
  reg [52:0] word_pick;
  reg  [4:0] dest_pick;
  reg  [4:0] source_pick;
  reg  [4:0] number;
  integer    index;

  always @(*) begin
    word_pick = 53'd0;
    dest_pick = 5'd0;
    source_pick = 5'd0;
    number = 5'd0;
    for (index = 0; index < SOURCES; index = index + 1) begin
      word_pick = word_pick | ({53{grant[index]}} & source_word[53*index +: 53]);
      dest_pick = dest_pick | ({5{grant[index]}} & source_dest[5*index +: 5]);
      number = FIRST_SOURCE[4:0] + index[4:0];
      source_pick = source_pick | ({5{grant[index]}} & number);
    end
  end

  // EDGE 3
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= 1'b0;
      word <= 53'd0;
      dest <= 5'd0;
      source <= 5'd0;
    end else begin
      valid <= |grant;
      word <= word_pick;
      dest <= dest_pick;
      source <= source_pick;
    end
  end

endmodule
