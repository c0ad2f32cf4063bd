// Arithmetic unit and branch comparisons of the sequencer X stage.
module etu_seq_alu (
  input  [31:0] operand_a,
  input  [31:0] operand_b,
  input  [31:0] link,
  input         subtract,
  input         select_sum,
  input         select_less,
  input         select_less_unsigned,
  input         select_xor,
  input         select_or,
  input         select_and,
  input         select_shift_left,
  input         select_shift_right,
  input         shift_arithmetic,
  input         select_link,
  output [31:0] result,
  output [31:0] sum,
  output        equal,
  output        less,
  output        less_unsigned
);

  // ADDER
  wire [31:0] addend = subtract ? ~operand_b : operand_b;
  wire [32:0] total = {1'b0, operand_a} + {1'b0, addend} + {32'b0, subtract};
  assign sum = total[31:0];

  // COMPARISONS
  assign less_unsigned = !total[32];
  assign less = (operand_a[31] == operand_b[31]) ? total[31] : operand_a[31];
  assign equal = operand_a == operand_b;

  // SHIFTS
  wire [4:0]  amount = operand_b[4:0];
  wire [31:0] shifted_left = operand_a << amount;
  wire [32:0] extended = {shift_arithmetic & operand_a[31], operand_a};
  wire [32:0] shifted_extended = $signed(extended) >>> amount;
  wire [31:0] shifted_right = shifted_extended[31:0];

  // RESULT
  assign result = ({32{select_sum}} & sum)
                | ({32{select_less}} & {31'b0, less})
                | ({32{select_less_unsigned}} & {31'b0, less_unsigned})
                | ({32{select_xor}} & (operand_a ^ operand_b))
                | ({32{select_or}} & (operand_a | operand_b))
                | ({32{select_and}} & (operand_a & operand_b))
                | ({32{select_shift_left}} & shifted_left)
                | ({32{select_shift_right}} & shifted_right)
                | ({32{select_link}} & link);

endmodule
