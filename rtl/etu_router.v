// Event router: credit arbiter, three group registers and status registers.
module etu_router #(
  parameter COMPARE_QUEUE_DEPTH = 2
) (
  input              clk,
  input              rst_n,
  input              rst_sync_n,   // for the answer, which the host domain samples
  input       [31:0] source_valid,
  input   [32*5-1:0] source_dest,
  input  [32*53-1:0] source_word,
  output      [31:0] source_grant,
  output      [31:0] delivery_valid,
  output      [52:0] delivery_word,
  output       [4:0] delivery_source,
  input       [31:0] credit_return,
  input              bus_select,
  input              bus_write,
  input       [15:0] bus_address,
  input       [31:0] bus_write_data,
  input        [3:0] bus_write_strobe,
  output reg         bus_ready,
  output reg  [31:0] bus_read_data,
  output             bus_error
);

  // ARBITER
  wire [31:0] round_active;
  wire [31:0] member;
  wire [32*2-1:0] credit_count;

  etu_router_arbiter #(
    .COMPARE_QUEUE_DEPTH(COMPARE_QUEUE_DEPTH)
  ) u_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .source_valid(source_valid),
    .source_dest(source_dest),
    .credit_return(credit_return),
    .grant(source_grant),
    .round_active(round_active),
    .member(member),
    .credit_count(credit_count)
  );

  // GROUP REGISTERS
  wire        capture_valid;
  wire [52:0] capture_word;
  wire  [4:0] capture_dest;
  wire  [4:0] capture_source;
  wire        seq0_valid;
  wire [52:0] seq0_word;
  wire  [4:0] seq0_dest;
  wire  [4:0] seq0_source;
  wire        seq1_valid;
  wire [52:0] seq1_word;
  wire  [4:0] seq1_dest;
  wire  [4:0] seq1_source;

  etu_router_group #(
    .SOURCES(16),
    .FIRST_SOURCE(0)
  ) u_group_capture (
    .clk(clk),
    .rst_n(rst_n),
    .grant(source_grant[15:0]),
    .source_word(source_word[53*0 +: 53*16]),
    .source_dest(source_dest[5*0 +: 5*16]),
    .valid(capture_valid),
    .word(capture_word),
    .dest(capture_dest),
    .source(capture_source)
  );

  etu_router_group #(
    .SOURCES(8),
    .FIRST_SOURCE(16)
  ) u_group_seq0 (
    .clk(clk),
    .rst_n(rst_n),
    .grant(source_grant[23:16]),
    .source_word(source_word[53*16 +: 53*8]),
    .source_dest(source_dest[5*16 +: 5*8]),
    .valid(seq0_valid),
    .word(seq0_word),
    .dest(seq0_dest),
    .source(seq0_source)
  );

  etu_router_group #(
    .SOURCES(8),
    .FIRST_SOURCE(24)
  ) u_group_seq1 (
    .clk(clk),
    .rst_n(rst_n),
    .grant(source_grant[31:24]),
    .source_word(source_word[53*24 +: 53*8]),
    .source_dest(source_dest[5*24 +: 5*8]),
    .valid(seq1_valid),
    .word(seq1_word),
    .dest(seq1_dest),
    .source(seq1_source)
  );

  // DELIVERY
  // One grant a cycle leaves at most one group register valid, so the
  // zeroed group outputs can be ORed.
  wire       delivered = capture_valid | seq0_valid | seq1_valid;
  wire [4:0] delivery_dest = capture_dest | seq0_dest | seq1_dest;

  assign delivery_valid = {31'd0, delivered} << delivery_dest;
  assign delivery_word = capture_word | seq0_word | seq1_word;
  assign delivery_source = capture_source | seq0_source | seq1_source;

  assert property (@(posedge clk) disable iff (!rst_n)
    {1'b0, capture_valid} + {1'b0, seq0_valid} + {1'b0, seq1_valid} <= 2'd1);

  // A source holds its word until the grant reaches it.
  genvar s;
  generate
    for (s = 0; s < 32; s = s + 1) begin : word_check
      assert property (@(posedge clk) disable iff (!rst_n)
        source_valid[s] && !source_grant[s] |=> $stable(source_word[53*s +: 53]));
    end
  endgenerate

  // DELIVERED COUNT
  reg [31:0] delivered_count;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      delivered_count <= 32'd0;
    else if (delivered)
      delivered_count <= delivered_count + 32'd1;
  end

  // STATUS REGISTERS
  reg [31:0] read_value;

  always @(*) begin
    case (bus_address[8:2])
      7'h00: read_value = source_valid;
      7'h01: read_value = delivered_count;
      7'h02: read_value = round_active;
      7'h03: read_value = member;
      7'h04: read_value = credit_field(credit_count[2*0 +: 16]);
      7'h05: read_value = credit_field(credit_count[2*8 +: 16]);
      7'h06: read_value = credit_field(credit_count[2*16 +: 16]);
      7'h07: read_value = credit_field(credit_count[2*24 +: 16]);
      default: read_value = 32'd0;
    endcase
  end

  // Eight two-bit counts, each in its own nibble.
  function [31:0] credit_field;
    input [15:0] counts;
    integer      index;
    begin
      credit_field = 32'd0;
      for (index = 0; index < 8; index = index + 1)
        credit_field[4*index +: 2] = counts[2*index +: 2];
    end
  endfunction

  // A core reset clears the answer at an edge, so the host domain never samples it half cleared.
  always @(posedge clk) begin
    if (!rst_sync_n) begin
      bus_ready <= 1'b0;
      bus_read_data <= 32'd0;
    end else begin
      bus_ready <= bus_select;
      bus_read_data <= (bus_select && !bus_write) ? read_value : 32'd0;
    end
  end

  assign bus_error = 1'b0;

endmodule
