// RV32I instruction decoder of the sequencer D stage.
module etu_seq_decode (
  input      [31:0] instruction,
  output reg        illegal,
  output reg        uses_rs1,
  output reg        uses_rs2,          // operand b comes from rs2
  output reg        writes_rd,
  output reg [31:0] immediate,
  output reg        operand_a_pc,      // operand a is the program counter (AUIPC)
  output reg        subtract,
  output reg        select_sum,
  output reg        select_less,
  output reg        select_less_unsigned,
  output reg        select_xor,
  output reg        select_or,
  output reg        select_and,
  output reg        select_shift_left,
  output reg        select_shift_right,
  output reg        shift_arithmetic,
  output reg        select_link,
  output reg        branch,
  output reg        jump,
  output reg        jump_register,
  output reg        load,
  output reg        store,
  output     [1:0]  size,              // 0 byte, 1 half, 2 word
  output            load_unsigned
);

  wire [6:0] opcode = instruction[6:0];
  wire [2:0] funct3 = instruction[14:12];
  wire [6:0] funct7 = instruction[31:25];

  wire [31:0] immediate_i = {{20{instruction[31]}}, instruction[31:20]};
  wire [31:0] immediate_s = {{20{instruction[31]}}, instruction[31:25], instruction[11:7]};
  wire [31:0] immediate_b = {{19{instruction[31]}}, instruction[31], instruction[7],
                             instruction[30:25], instruction[11:8], 1'b0};
  wire [31:0] immediate_u = {instruction[31:12], 12'b0};
  wire [31:0] immediate_j = {{11{instruction[31]}}, instruction[31], instruction[19:12],
                             instruction[20], instruction[30:21], 1'b0};

  assign size = funct3[1:0];
  assign load_unsigned = funct3[2];

  wire funct7_zero = funct7 == 7'b0000000;
  wire funct7_alternate = funct7 == 7'b0100000;

  always @(*) begin
    illegal = 1'b0;
    uses_rs1 = 1'b0;
    uses_rs2 = 1'b0;
    writes_rd = 1'b0;
    immediate = immediate_i;
    operand_a_pc = 1'b0;
    subtract = 1'b0;
    select_sum = 1'b0;
    select_less = 1'b0;
    select_less_unsigned = 1'b0;
    select_xor = 1'b0;
    select_or = 1'b0;
    select_and = 1'b0;
    select_shift_left = 1'b0;
    select_shift_right = 1'b0;
    shift_arithmetic = 1'b0;
    select_link = 1'b0;
    branch = 1'b0;
    jump = 1'b0;
    jump_register = 1'b0;
    load = 1'b0;
    store = 1'b0;

    case (opcode)
      7'b0110111: begin // LUI
        writes_rd = 1'b1;
        immediate = immediate_u;
        select_sum = 1'b1;
      end

      7'b0010111: begin // AUIPC
        writes_rd = 1'b1;
        immediate = immediate_u;
        operand_a_pc = 1'b1;
        select_sum = 1'b1;
      end

      7'b1101111: begin // JAL
        writes_rd = 1'b1;
        immediate = immediate_j;
        select_link = 1'b1;
        jump = 1'b1;
      end

      7'b1100111: begin // JALR
        illegal = funct3 != 3'b000;
        uses_rs1 = 1'b1;
        writes_rd = 1'b1;
        select_link = 1'b1;
        jump = 1'b1;
        jump_register = 1'b1;
      end

      7'b1100011: begin // branches
        illegal = funct3[2:1] == 2'b01;
        uses_rs1 = 1'b1;
        uses_rs2 = 1'b1;
        immediate = immediate_b;
        subtract = 1'b1;
        branch = 1'b1;
      end

      7'b0000011: begin // loads
        illegal = funct3 == 3'b011 || funct3 == 3'b110 || funct3 == 3'b111;
        uses_rs1 = 1'b1;
        writes_rd = 1'b1;
        select_sum = 1'b1;
        load = 1'b1;
      end

      7'b0100011: begin // stores
        illegal = funct3[2] || funct3 == 3'b011;
        uses_rs1 = 1'b1;
        immediate = immediate_s;
        select_sum = 1'b1;
        store = 1'b1;
      end

      7'b0010011, 7'b0110011: begin // OP-IMM and OP
        uses_rs1 = 1'b1;
        uses_rs2 = opcode[5];
        writes_rd = 1'b1;
        case (funct3)
          3'b000: begin
            select_sum = 1'b1;
            subtract = opcode[5] && funct7_alternate;
            illegal = opcode[5] && !funct7_zero && !funct7_alternate;
          end
          3'b001: begin
            select_shift_left = 1'b1;
            illegal = !funct7_zero;
          end
          3'b010: begin
            select_less = 1'b1;
            subtract = 1'b1;
            illegal = opcode[5] && !funct7_zero;
          end
          3'b011: begin
            select_less_unsigned = 1'b1;
            subtract = 1'b1;
            illegal = opcode[5] && !funct7_zero;
          end
          3'b100: begin
            select_xor = 1'b1;
            illegal = opcode[5] && !funct7_zero;
          end
          3'b101: begin
            select_shift_right = 1'b1;
            shift_arithmetic = funct7_alternate;
            illegal = !funct7_zero && !funct7_alternate;
          end
          3'b110: begin
            select_or = 1'b1;
            illegal = opcode[5] && !funct7_zero;
          end
          default: begin
            select_and = 1'b1;
            illegal = opcode[5] && !funct7_zero;
          end
        endcase
      end

      7'b0001111: begin // FENCE runs as no operation
        illegal = funct3 != 3'b000;
      end

      default: begin // SYSTEM (ECALL, EBREAK, CSR) and undefined opcodes
        illegal = 1'b1;
      end
    endcase

    if (illegal) begin
      writes_rd = 1'b0;
      jump = 1'b0;
      branch = 1'b0;
      load = 1'b0;
      store = 1'b0;
    end
  end

endmodule
