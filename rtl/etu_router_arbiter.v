// Credit arbiter of the event router: one grant a cycle, rounds per destination.
module etu_router_arbiter #(
  parameter COMPARE_QUEUE_DEPTH = 2
) (
  input             clk,
  input             rst_n,
  input      [31:0] source_valid,
  input  [32*5-1:0] source_dest,
  input      [31:0] credit_return,
  output reg [31:0] grant,             // edge 2
  output     [31:0] round_active,
  output reg [31:0] member,
  output [32*2-1:0] credit_count
);

  // PRIORITY HELPERS
  // A Kogge-Stone OR of the lower bits keeps the pick at five OR levels.
  function [31:0] lower_or;
    input [31:0] request;
    integer      span;
    begin
      lower_or = {request[30:0], 1'b0};
      for (span = 1; span < 32; span = span * 2)
        lower_or = lower_or | (lower_or << span);
    end
  endfunction

  function [31:0] lowest_one;
    input [31:0] request;
    begin
      lowest_one = request & ~lower_or(request);
    end
  endfunction

  // DESTINATION LOOKUP
  reg  [31:0] round_flag;
  wire [31:0] has_credit;
  wire [31:0] credit_ok;
  wire [31:0] round_busy;
  wire [32*32-1:0] hit_by_source;      // bit 32s+d: source s is for destination d
  wire [32*32-1:0] hit_by_dest;        // bit 32d+s

  genvar s;
  genvar d;
  generate
    for (s = 0; s < 32; s = s + 1) begin : lookup
      wire [4:0] dest = source_dest[5*s +: 5];
      assign credit_ok[s] = has_credit[dest];
      assign round_busy[s] = round_flag[dest];
      assign hit_by_source[32*s +: 32] = 32'd1 << dest;
      for (d = 0; d < 32; d = d + 1) begin : transpose
        assign hit_by_dest[32*d + s] = hit_by_source[32*s + d];
      end
    end
  endgenerate

  // ELIGIBILITY
  wire [31:0] waiting = source_valid & ~grant;
  wire [31:0] eligible = waiting & credit_ok & (member | ~round_busy);

  // ROUND ROBIN
  reg  [31:0] priority_mask;           // sources after the last grant
  wire [31:0] masked = eligible & priority_mask;
  wire [31:0] first_masked = lowest_one(masked);
  wire [31:0] first_any = lowest_one(eligible);
  wire [31:0] grant_next = (|masked) ? first_masked : first_any;
  wire [31:0] mask_after = lower_or(grant_next);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant <= 32'd0;
      priority_mask <= 32'hffff_ffff;
    end else begin
      grant <= grant_next;
      if (|grant_next)
        priority_mask <= mask_after;
    end
  end

  // SPENT CREDIT
  // The winner's destination is encoded and decoded again, which costs two
  // levels against an AND-OR for each destination but saves some 1,000 cells.
  reg  [4:0] winner_dest;
  integer    index;

  always @(*) begin
    winner_dest = 5'd0;
    for (index = 0; index < 32; index = index + 1)
      winner_dest = winner_dest | ({5{grant_next[index]}} & source_dest[5*index +: 5]);
  end

  wire [31:0] spend = {31'd0, |grant_next} << winner_dest;

  // ROUNDS
  wire [31:0] joining = waiting & ~member & ~round_busy;
  wire [31:0] member_next = (member | joining) & ~grant_next;
  wire [31:0] round_next;

  generate
    for (d = 0; d < 32; d = d + 1) begin : per_dest
      assign round_next[d] = |(member_next & hit_by_dest[32*d +: 32]);
    end
  endgenerate

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      member <= 32'd0;
      round_flag <= 32'd0;
    end else begin
      member <= member_next;
      round_flag <= round_next;
    end
  end

  assign round_active = round_flag;

  // CREDITS
  generate
    for (d = 0; d < 16; d = d + 1) begin : compare_credit
      reg [1:0] count;
      always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
          count <= COMPARE_QUEUE_DEPTH;
        else
          count <= count + {1'b0, credit_return[d]} - {1'b0, spend[d]};
      end
      assign has_credit[d] = |count;
      assign credit_count[2*d +: 2] = count;

      assert property (@(posedge clk) disable iff (!rst_n) !spend[d] || count != 2'd0);
      assert property (@(posedge clk) disable iff (!rst_n)
        {1'b0, count} + {2'b0, credit_return[d]} <= COMPARE_QUEUE_DEPTH + spend[d]);
    end

    for (d = 16; d < 32; d = d + 1) begin : mailbox_credit
      reg count;
      always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
          count <= 1'b1;
        else
          count <= (count & ~spend[d]) | credit_return[d];
      end
      assign has_credit[d] = count;
      assign credit_count[2*d +: 2] = {1'b0, count};

      assert property (@(posedge clk) disable iff (!rst_n) !spend[d] || count);
      assert property (@(posedge clk) disable iff (!rst_n) !credit_return[d] || !count || spend[d]);
    end
  endgenerate

  // PROTOCOL CHECKS
  assert property (@(posedge clk) disable iff (!rst_n) (grant & (grant - 32'd1)) == 32'd0);
  assert property (@(posedge clk) disable iff (!rst_n) (grant & ~source_valid) == 32'd0);
  assert property (@(posedge clk) disable iff (!rst_n) (member & ~waiting) == 32'd0);

  generate
    for (d = 0; d < 32; d = d + 1) begin : round_check
      assert property (@(posedge clk) disable iff (!rst_n)
        round_flag[d] == |(member & hit_by_dest[32*d +: 32]));
    end

    // A source holds its word until the grant reaches it.
    for (s = 0; s < 32; s = s + 1) begin : source_check
      assert property (@(posedge clk) disable iff (!rst_n)
        source_valid[s] && !grant[s] |=> source_valid[s] && $stable(source_dest[5*s +: 5]));
    end
  endgenerate

endmodule
