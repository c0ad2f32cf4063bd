#!/usr/bin/env python3
"""Run the sequencer unit test on mutated copies of the RTL; every mutant must be caught."""

import argparse
import os
import shutil
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))

# (file, original text, mutated text)
MUTANTS = [
    ("etu_seq_alu.v", "{shift_arithmetic & operand_a[31], operand_a}", "{1'b0, operand_a}"),
    ("etu_seq.v", "3'b101: condition_holds = !m_less;", "3'b101: condition_holds = m_less;"),
    ("etu_seq_alu.v", "assign less_unsigned = !total[32];", "assign less_unsigned = total[32];"),
    ("etu_seq_alu.v", "? total[31] : operand_a[31]", "? total[31] : operand_b[31]"),
    ("etu_seq.v", "decode_uses_rs1 && d_rs1 != 5'd0", "decode_uses_rs1"),
    ("etu_seq.v", "r_store_from_register <= d_rs2 != 5'd0;", "r_store_from_register <= 1'b1;"),
    ("etu_seq.v", "{{24{loaded_byte[7] && !w_load_unsigned}}", "{{24{loaded_byte[7]}}"),
    ("etu_seq.v", "store_mask = m_result[1] ? 32'hFFFF0000 : 32'h0000FFFF;",
     "store_mask = 32'h0000FFFF;"),
    ("etu_seq.v", "wire m_blocked = io_blocked || (data_go && m_data_access);",
     "wire m_blocked = io_blocked;"),
    ("etu_seq.v", "wire m_retire = m_valid && !m_illegal && !m_blocked;",
     "wire m_retire = m_valid && !m_illegal;"),
    ("etu_seq.v", "wire in_io = m_result[31:6] == 26'h80;", "wire in_io = m_result[15:6] == 10'h80;"),
    ("etu_seq.v", "x_link <= r_pc + 9'd1;", "x_link <= r_pc + 9'd2;"),
    ("etu_seq.v", "m_target <= x_jump_register ? alu_sum[10:2] : x_target;",
     "m_target <= x_target;"),
    ("etu_seq.v", "r_valid <= d_valid && !d_dropped;", "r_valid <= d_valid;"),
    ("etu_seq.v", "i_valid <= fetch && !program_go;", "i_valid <= fetch;"),
    ("etu_seq.v", "time_now <= time_value;", "time_now <= time_value + 24'd1;"),
    ("etu_seq.v", "|| (is_pc && request_write && !drained)", ""),
    ("etu_seq.v", "if (run)\n        cycles <= cycles + 32'd1;", "cycles <= cycles + 32'd1;"),
    ("etu_seq.v", "register_read_go = read_waiting && slot == request_offset[9:7] + 3'd2;",
     "register_read_go = read_waiting;"),
    ("etu_seq_decode.v", "illegal = funct3 != 3'b000;\n        uses_rs1 = 1'b1;",
     "illegal = 1'b0;\n        uses_rs1 = 1'b1;"),
    ("etu_seq_decode.v", "illegal = opcode[5] && !funct7_zero && !funct7_alternate;",
     "illegal = 1'b0;"),
    ("etu_seq_io.v", "end else if (pop && thread == t[2:0]) begin", "end else if (pop) begin"),
    ("etu_seq_io.v", "|| (store && index == SEND && event_valid[thread]));", ");"),
    ("etu_seq_io.v", "MBOX_STATUS: read_data = {31'b0, mailbox_full[thread]};",
     "MBOX_STATUS: read_data = {31'b0, mailbox_full[thread] | input_valid[thread]};"),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "seq_mutants"))
    parser.add_argument("--only", type=int, nargs="*", help="mutant numbers to run")
    arguments = parser.parse_args()

    survivors = 0
    for number, (name, original, mutated) in enumerate(MUTANTS):
        if arguments.only and number not in arguments.only:
            continue
        directory = os.path.join(arguments.build, "mutant%02d" % number)
        rtl = os.path.join(directory, "rtl")
        shutil.rmtree(directory, ignore_errors=True)
        shutil.copytree(os.path.join(ROOT, "rtl"), rtl)
        path = os.path.join(rtl, name)
        with open(path) as handle:
            text = handle.read()
        if text.count(original) != 1:
            sys.exit("mutant %d: text not found once in %s" % (number, name))
        with open(path, "w") as handle:
            handle.write(text.replace(original, mutated))
        environment = dict(os.environ, SEQ_RTL_DIR=rtl)
        result = subprocess.run([sys.executable, os.path.join(ROOT, "tests", "seq", "run_tests.py"),
                                 "--build", os.path.join(directory, "build"), "--random", "6"],
                                env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True)
        caught = result.returncode != 0
        summary = result.stdout.strip().splitlines()[-1] if result.stdout.strip() else "no output"
        print("mutant %02d %-18s %s (%s)" % (number, name, "caught" if caught else "SURVIVED",
                                             summary))
        sys.stdout.flush()
        survivors += not caught
    count = len(arguments.only) if arguments.only else len(MUTANTS)
    print("%d passed, %d failed" % (count - survivors, survivors))
    return 1 if survivors else 0


if __name__ == "__main__":
    sys.exit(main())
