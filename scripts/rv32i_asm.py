#!/usr/bin/env python3
"""RV32I assembler for the sequencer program RAM."""

import argparse
import ast
import re
import sys

PROGRAM_WORDS = 512

ABI_NAMES = ["zero", "ra", "sp", "gp", "tp", "t0", "t1", "t2",
             "s0", "s1", "a0", "a1", "a2", "a3", "a4", "a5",
             "a6", "a7", "s2", "s3", "s4", "s5", "s6", "s7",
             "s8", "s9", "s10", "s11", "t3", "t4", "t5", "t6"]
REGISTERS = {name: number for number, name in enumerate(ABI_NAMES)}
REGISTERS.update({"x%d" % number: number for number in range(32)})
REGISTERS["fp"] = 8

# MNEMONIC: (format, opcode, funct3, funct7)
R_TYPE = {
    "add": (0b000, 0b0000000), "sub": (0b000, 0b0100000),
    "sll": (0b001, 0b0000000), "slt": (0b010, 0b0000000),
    "sltu": (0b011, 0b0000000), "xor": (0b100, 0b0000000),
    "srl": (0b101, 0b0000000), "sra": (0b101, 0b0100000),
    "or": (0b110, 0b0000000), "and": (0b111, 0b0000000),
}
I_ARITH = {"addi": 0b000, "slti": 0b010, "sltiu": 0b011,
           "xori": 0b100, "ori": 0b110, "andi": 0b111}
SHIFT_IMM = {"slli": (0b001, 0b0000000), "srli": (0b101, 0b0000000),
             "srai": (0b101, 0b0100000)}
LOADS = {"lb": 0b000, "lh": 0b001, "lw": 0b010, "lbu": 0b100, "lhu": 0b101}
STORES = {"sb": 0b000, "sh": 0b001, "sw": 0b010}
BRANCHES = {"beq": 0b000, "bne": 0b001, "blt": 0b100, "bge": 0b101,
            "bltu": 0b110, "bgeu": 0b111}
CSR = {"csrrw": 0b001, "csrrs": 0b010, "csrrc": 0b011,
       "csrrwi": 0b101, "csrrsi": 0b110, "csrrci": 0b111}


class AsmError(Exception):
    pass


# EXPRESSIONS

OPERATORS = {
    ast.Add: lambda a, b: a + b, ast.Sub: lambda a, b: a - b,
    ast.Mult: lambda a, b: a * b, ast.FloorDiv: lambda a, b: a // b,
    ast.LShift: lambda a, b: a << b, ast.RShift: lambda a, b: a >> b,
    ast.BitOr: lambda a, b: a | b, ast.BitAnd: lambda a, b: a & b,
    ast.BitXor: lambda a, b: a ^ b,
}


def evaluate(text, symbols):
    def walk(node):
        if isinstance(node, ast.Constant) and isinstance(node.value, int):
            return node.value
        if isinstance(node, ast.Name):
            if node.id not in symbols:
                raise AsmError("undefined symbol '%s'" % node.id)
            return symbols[node.id]
        if isinstance(node, ast.UnaryOp) and isinstance(node.op, ast.USub):
            return -walk(node.operand)
        if isinstance(node, ast.UnaryOp) and isinstance(node.op, ast.Invert):
            return ~walk(node.operand)
        if isinstance(node, ast.BinOp) and type(node.op) in OPERATORS:
            return OPERATORS[type(node.op)](walk(node.left), walk(node.right))
        raise AsmError("cannot evaluate '%s'" % text)

    text = text.strip()
    try:
        tree = ast.parse(text, mode="eval")
    except SyntaxError:
        raise AsmError("bad expression '%s'" % text)
    return walk(tree.body)


def register(text):
    name = text.strip().lower()
    if name not in REGISTERS:
        raise AsmError("unknown register '%s'" % text)
    return REGISTERS[name]


def signed_field(value, bits, what):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    if not low <= value <= high:
        raise AsmError("%s %d out of range" % (what, value))
    return value & ((1 << bits) - 1)


def memory_operand(text, symbols):
    match = re.fullmatch(r"(.*)\(\s*(\w+)\s*\)", text.strip())
    if not match:
        raise AsmError("expected offset(register), got '%s'" % text)
    offset = match.group(1).strip()
    return (evaluate(offset, symbols) if offset else 0), register(match.group(2))


# ENCODERS

def encode_r(funct7, rs2, rs1, funct3, rd, opcode):
    return (funct7 << 25) | (rs2 << 20) | (rs1 << 15) | (funct3 << 12) | (rd << 7) | opcode


def encode_i(immediate, rs1, funct3, rd, opcode):
    field = signed_field(immediate, 12, "immediate")
    return (field << 20) | (rs1 << 15) | (funct3 << 12) | (rd << 7) | opcode


def encode_s(immediate, rs2, rs1, funct3):
    field = signed_field(immediate, 12, "offset")
    return (((field >> 5) << 25) | (rs2 << 20) | (rs1 << 15) | (funct3 << 12)
            | ((field & 0x1F) << 7) | 0b0100011)


def encode_b(offset, rs2, rs1, funct3):
    if offset & 1:
        raise AsmError("odd branch offset %d" % offset)
    field = signed_field(offset, 13, "branch offset")
    return (((field >> 12) & 1) << 31 | ((field >> 5) & 0x3F) << 25 | rs2 << 20
            | rs1 << 15 | funct3 << 12 | ((field >> 1) & 0xF) << 8
            | ((field >> 11) & 1) << 7 | 0b1100011)


def encode_u(immediate, rd, opcode):
    if not -(1 << 19) <= immediate < (1 << 20):
        raise AsmError("upper immediate %d out of range" % immediate)
    return ((immediate & 0xFFFFF) << 12) | (rd << 7) | opcode


def encode_j(offset, rd):
    if offset & 1:
        raise AsmError("odd jump offset %d" % offset)
    field = signed_field(offset, 21, "jump offset")
    return (((field >> 20) & 1) << 31 | ((field >> 1) & 0x3FF) << 21
            | ((field >> 11) & 1) << 20 | ((field >> 12) & 0xFF) << 12
            | rd << 7 | 0b1101111)


def split_constant(value):
    value &= 0xFFFFFFFF
    low = value & 0xFFF
    if low >= 0x800:
        low -= 0x1000
    high = ((value - low) >> 12) & 0xFFFFF
    return high, low


# INSTRUCTIONS

def size_of(mnemonic, operands, symbols):
    if mnemonic == "li":
        try:
            value = evaluate(operands[1], symbols)
        except AsmError:
            return 2
        return 1 if -2048 <= value <= 2047 or split_constant(value)[1] == 0 else 2
    if mnemonic == "la":
        return 2
    return 1


def assemble_one(mnemonic, operands, address, symbols, size):
    def expect(count):
        if len(operands) != count:
            raise AsmError("%s takes %d operands" % (mnemonic, count))

    def value(index):
        return evaluate(operands[index], symbols)

    def relative(index):
        return value(index) - address

    if mnemonic in R_TYPE:
        expect(3)
        funct3, funct7 = R_TYPE[mnemonic]
        return [encode_r(funct7, register(operands[2]), register(operands[1]),
                         funct3, register(operands[0]), 0b0110011)]
    if mnemonic in I_ARITH:
        expect(3)
        return [encode_i(value(2), register(operands[1]), I_ARITH[mnemonic],
                         register(operands[0]), 0b0010011)]
    if mnemonic in SHIFT_IMM:
        expect(3)
        funct3, funct7 = SHIFT_IMM[mnemonic]
        shift = value(2)
        if not 0 <= shift <= 31:
            raise AsmError("shift amount %d out of range" % shift)
        return [encode_r(funct7, shift, register(operands[1]), funct3,
                         register(operands[0]), 0b0010011)]
    if mnemonic in LOADS:
        expect(2)
        offset, base = memory_operand(operands[1], symbols)
        return [encode_i(offset, base, LOADS[mnemonic], register(operands[0]), 0b0000011)]
    if mnemonic in STORES:
        expect(2)
        offset, base = memory_operand(operands[1], symbols)
        return [encode_s(offset, register(operands[0]), base, STORES[mnemonic])]
    if mnemonic in BRANCHES:
        expect(3)
        return [encode_b(relative(2), register(operands[1]), register(operands[0]),
                         BRANCHES[mnemonic])]
    if mnemonic in ("bgt", "ble", "bgtu", "bleu"):
        expect(3)
        base = {"bgt": "blt", "ble": "bge", "bgtu": "bltu", "bleu": "bgeu"}[mnemonic]
        return [encode_b(relative(2), register(operands[0]), register(operands[1]),
                         BRANCHES[base])]
    if mnemonic in CSR:
        expect(3)
        source = value(2) if mnemonic.endswith("i") else register(operands[2])
        return [(value(1) & 0xFFF) << 20 | (source & 0x1F) << 15 | CSR[mnemonic] << 12
                | register(operands[0]) << 7 | 0b1110011]
    if mnemonic == "lui":
        expect(2)
        return [encode_u(value(1), register(operands[0]), 0b0110111)]
    if mnemonic == "auipc":
        expect(2)
        return [encode_u(value(1), register(operands[0]), 0b0010111)]
    if mnemonic == "jal":
        if len(operands) == 1:
            return [encode_j(relative(0), 1)]
        expect(2)
        return [encode_j(relative(1), register(operands[0]))]
    if mnemonic == "jalr":
        if len(operands) == 1:
            return [encode_i(0, register(operands[0]), 0, 1, 0b1100111)]
        if len(operands) == 2:
            offset, base = memory_operand(operands[1], symbols)
            return [encode_i(offset, base, 0, register(operands[0]), 0b1100111)]
        expect(3)
        return [encode_i(value(2), register(operands[1]), 0, register(operands[0]), 0b1100111)]
    if mnemonic == "fence":
        return [0x0FF0000F]
    if mnemonic == "ecall":
        expect(0)
        return [0x00000073]
    if mnemonic == "ebreak":
        expect(0)
        return [0x00100073]

    # pseudo-instructions
    if mnemonic == "nop":
        expect(0)
        return [encode_i(0, 0, 0, 0, 0b0010011)]
    if mnemonic == "li":
        expect(2)
        rd = register(operands[0])
        constant = value(1)
        high, low = split_constant(constant)
        if size == 1 and -2048 <= constant <= 2047:
            return [encode_i(constant, 0, 0, rd, 0b0010011)]
        if size == 1:
            return [encode_u(high, rd, 0b0110111)]
        return [encode_u(high, rd, 0b0110111), encode_i(low, rd, 0, rd, 0b0010011)]
    if mnemonic == "la":
        expect(2)
        rd = register(operands[0])
        high, low = split_constant(value(1) - address)
        return [encode_u(high, rd, 0b0010111), encode_i(low, rd, 0, rd, 0b0010011)]
    if mnemonic == "mv":
        expect(2)
        return [encode_i(0, register(operands[1]), 0, register(operands[0]), 0b0010011)]
    if mnemonic == "not":
        expect(2)
        return [encode_i(-1, register(operands[1]), 0b100, register(operands[0]), 0b0010011)]
    if mnemonic == "neg":
        expect(2)
        return [encode_r(0b0100000, register(operands[1]), 0, 0b000,
                         register(operands[0]), 0b0110011)]
    if mnemonic == "seqz":
        expect(2)
        return [encode_i(1, register(operands[1]), 0b011, register(operands[0]), 0b0010011)]
    if mnemonic == "snez":
        expect(2)
        return [encode_r(0, register(operands[1]), 0, 0b011, register(operands[0]), 0b0110011)]
    if mnemonic == "j":
        expect(1)
        return [encode_j(relative(0), 0)]
    if mnemonic == "jr":
        expect(1)
        return [encode_i(0, register(operands[0]), 0, 0, 0b1100111)]
    if mnemonic == "ret":
        expect(0)
        return [encode_i(0, 1, 0, 0, 0b1100111)]
    if mnemonic == "call":
        expect(1)
        return [encode_j(relative(0), 1)]
    if mnemonic in ("beqz", "bnez"):
        expect(2)
        funct3 = BRANCHES["beq" if mnemonic == "beqz" else "bne"]
        return [encode_b(relative(1), 0, register(operands[0]), funct3)]
    raise AsmError("unknown instruction '%s'" % mnemonic)


# SOURCE PARSING

def split_operands(text):
    return [part.strip() for part in text.split(",")] if text.strip() else []


def parse(lines):
    statements = []
    for number, line in enumerate(lines, 1):
        text = line.split("#", 1)[0].strip()
        while True:
            match = re.match(r"([A-Za-z_]\w*)\s*:\s*", text)
            if not match:
                break
            statements.append((number, "label", match.group(1), []))
            text = text[match.end():]
        if not text:
            continue
        parts = text.split(None, 1)
        statements.append((number, "op", parts[0].lower(),
                           split_operands(parts[1] if len(parts) > 1 else "")))
    return statements


def assemble(source):
    statements = parse(source.splitlines())
    symbols = {}
    sizes = {}

    # first pass: addresses
    address = 0
    for index, (number, kind, name, operands) in enumerate(statements):
        try:
            if kind == "label":
                if name in symbols:
                    raise AsmError("label '%s' defined twice" % name)
                symbols[name] = address
            elif name in (".equ", ".set"):
                symbols[operands[0]] = evaluate(operands[1], symbols)
            elif name == ".org":
                address = evaluate(operands[0], symbols)
            elif name == ".word":
                address += 4 * len(operands)
            else:
                sizes[index] = size_of(name, operands, symbols)
                address += 4 * sizes[index]
        except (AsmError, IndexError) as error:
            raise AsmError("line %d: %s" % (number, error))

    # second pass: encoding
    image = {}
    address = 0
    for index, (number, kind, name, operands) in enumerate(statements):
        try:
            if kind == "label" or name in (".equ", ".set"):
                continue
            if name == ".org":
                address = evaluate(operands[0], symbols)
                continue
            if address & 3:
                raise AsmError("address 0x%x not word aligned" % address)
            if name == ".word":
                words = [evaluate(operand, symbols) & 0xFFFFFFFF for operand in operands]
            else:
                words = assemble_one(name, operands, address, symbols, sizes[index])
            for word in words:
                if address in image:
                    raise AsmError("address 0x%x written twice" % address)
                image[address] = word
                address += 4
        except (AsmError, IndexError) as error:
            raise AsmError("line %d: %s" % (number, error))
    return image, symbols


def image_lines(image, pairs, words):
    if pairs:
        return ["%04x %08x" % (address, image[address]) for address in sorted(image)]
    last = max(image) // 4 + 1 if image else 0
    count = max(last, words)
    return ["%08x" % image.get(4 * index, 0) for index in range(count)]


def main():
    parser = argparse.ArgumentParser(description="Assemble RV32I for the sequencer program RAM.")
    parser.add_argument("source")
    parser.add_argument("-o", "--output", help="output file (default: standard output)")
    parser.add_argument("--pairs", action="store_true",
                        help="list 'address word' pairs (byte address) instead of a plain image")
    parser.add_argument("--fill", action="store_true",
                        help="pad the image with zero words to the full %d words" % PROGRAM_WORDS)
    arguments = parser.parse_args()

    with open(arguments.source) as handle:
        source = handle.read()
    try:
        image, _ = assemble(source)
    except AsmError as error:
        sys.exit("%s: %s" % (arguments.source, error))
    if image and max(image) >= 4 * PROGRAM_WORDS:
        sys.exit("%s: program exceeds %d words" % (arguments.source, PROGRAM_WORDS))

    text = "\n".join(image_lines(image, arguments.pairs,
                                 PROGRAM_WORDS if arguments.fill else 0)) + "\n"
    if arguments.output:
        with open(arguments.output, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main()
