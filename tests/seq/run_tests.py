#!/usr/bin/env python3
"""Build the sequencer unit testbench in the simulator and run its tests."""

import argparse
import glob
import os
import random
import re
import shlex
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
sys.path.insert(0, os.path.dirname(__file__))

import rv32i_asm  # noqa: E402
import seq_model  # noqa: E402

CASES = os.path.join(ROOT, "tests", "cases", "seq")
RTL = ["etu_seq.v", "etu_seq_decode.v", "etu_seq_alu.v", "etu_seq_io.v"]
WRAPPERS = ["etu_sram_1p_512x32.v", "etu_sram_1p_256x32.v", "etu_sram_2p_256x32.v"]
MACROS = ["RM_IHPSG13_1P_512x32_c2_bm_bist.v", "RM_IHPSG13_1P_256x32_c2_bm_bist.v",
          "RM_IHPSG13_2P_256x32_c2_bm_bist.v", "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
          "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
DIRECTED = ["throughput", "host", "host_busy", "lock", "send_block", "pop_block", "race", "race_early",
            "control", "time", "edges"]


# BUILD

def simulator(name):
    """One of the simulator's command lines or option prefixes, which make passes in the environment."""
    if name not in os.environ:
        sys.exit("%s is not set: run the suite through make units" % name)
    return os.environ[name]


def memory_sources():
    """SRAM wrappers of the repository with the kit's macro models, or SEQ_SRAM_MODELS."""
    override = os.environ.get("SEQ_SRAM_MODELS")
    defines = [simulator("SIM_DEFINE") + "FUNCTIONAL"]
    if override:
        files = override.split()
    else:
        files = [os.path.join(ROOT, "rtl", name) for name in WRAPPERS]
        extra = [path for path in glob.glob(os.path.join(ROOT, "rtl", "etu_mbist*.v"))]
        kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref",
                           "sg13g2_sram", "verilog")
        files += extra + [os.path.join(kit, name) for name in MACROS]
    missing = [path for path in files if not os.path.exists(path)]
    if missing:
        sys.exit("missing memory models: " + " ".join(missing))
    return files, defines


def build(build_dir, sequencer_id):
    """Check that the bench compiles and return the command that compiles and runs it."""
    files, defines = memory_sources()
    options = [simulator("SIM_TOP") + "tb_seq", simulator("SIM_PARAMETER") + "SEQUENCER_ID=%d" % sequencer_id]
    options += defines
    rtl = os.environ.get("SEQ_RTL_DIR", os.path.join(ROOT, "rtl"))
    options += [os.path.join(rtl, name) for name in RTL] + files
    options += [os.path.join(ROOT, "tests", "seq", "tb_seq.sv")]
    log = os.path.join(build_dir, "build%d.log" % sequencer_id)
    with open(log, "w") as handle:
        result = subprocess.run(shlex.split(simulator("SIM_CHECK")) + options, stdout=handle,
                                stderr=subprocess.STDOUT)
    if result.returncode != 0:
        sys.exit("build failed, see " + log)
    return shlex.split(simulator("SIM_RUN")) + options


# PROGRAMS

def directives(source):
    settings = {"enable": "ff", "pcs": "0 0 0 0 0 0 0 0"}
    for match in re.finditer(r"^#\s*(\w+):\s*(.*)$", source, re.MULTILINE):
        settings[match.group(1)] = match.group(2).strip()
    return settings


def write_hex(path, words, count):
    with open(path, "w") as handle:
        for index in range(count):
            handle.write("%08x\n" % (words[index] if index < len(words) else 0))


def program_words(source):
    with open(os.path.join(CASES, "io.s")) as handle:
        header = handle.read()
    image, _ = rv32i_asm.assemble(header + source)
    words = [0x00000013] * 512
    for address, word in image.items():
        words[address // 4] = word
    return words


def prepare(case_dir, source, data=None, registers=None):
    os.makedirs(case_dir, exist_ok=True)
    settings = directives(source)
    words = program_words(source)
    pcs = [int(value, 0) for value in settings["pcs"].split()]
    data = data or [0] * 256
    registers = registers or [0] * 256
    write_hex(os.path.join(case_dir, "program.hex"), words, 512)
    write_hex(os.path.join(case_dir, "data.hex"), data, 256)
    write_hex(os.path.join(case_dir, "registers.hex"), registers, 256)
    write_hex(os.path.join(case_dir, "pcs.hex"), pcs, 8)
    arguments = ["+%s=%s" % (name, os.path.join(case_dir, name + ".hex"))
                 for name in ("program", "data", "registers", "pcs")]
    arguments.append("+enable=" + settings["enable"])
    return arguments, words, data, registers, pcs, int(settings["enable"], 16)


def simulate(command, arguments, log):
    with open(log, "w") as handle:
        result = subprocess.run(command + arguments, stdout=handle, stderr=subprocess.STDOUT,
                                timeout=600)
    with open(log) as handle:
        text = handle.read()
    return result.returncode == 0 and "passed" in text, text


# MODEL COMPARISON

def parse_dump(path):
    state = {"pc": {}, "register": {}, "data": {}, "sink": []}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == "pc":
                state["pc"][int(fields[1])] = int(fields[2], 16)
            elif fields[0] == "register":
                state["register"][(int(fields[1]), int(fields[2]))] = int(fields[3], 16)
            elif fields[0] == "data":
                state["data"][int(fields[1])] = int(fields[2], 16)
            elif fields[0] == "sink":
                state["sink"].append((int(fields[1]), int(fields[2]), int(fields[3], 16)))
            else:
                state[fields[0]] = int(fields[1], 16)
    return state


def compare(model, state, enable):
    problems = []
    for thread in model.threads:
        t = thread.number
        for r in range(32):
            expected = thread.registers[r] if r else 0
            got = state["register"][(t, r)]
            if got != expected:
                problems.append("thread %d x%d: 0x%08x, model 0x%08x" % (t, r, got, expected))
        if state["pc"][t] != thread.pc:
            problems.append("thread %d pc: 0x%03x, model 0x%03x" % (t, state["pc"][t], thread.pc))
    for index in range(256):
        if state["data"][index] != model.data[index]:
            problems.append("data word %d: 0x%08x, model 0x%08x"
                            % (index, state["data"][index], model.data[index]))
    faults = sum(1 << t.number for t in model.threads if t.fault)
    if (state["status"] >> 8) & 0xFF != faults:
        problems.append("fault bits 0x%02x, model 0x%02x" % ((state["status"] >> 8) & 0xFF, faults))
    retired = sum(t.retired for t in model.threads)
    if state["retired"] != retired:
        problems.append("retired %d, model %d" % (state["retired"], retired))
    if state["irq"] != model.irq:
        problems.append("interrupt flags 0x%02x, model 0x%02x" % (state["irq"], model.irq))
    # the router may interleave sources differently; each source keeps its order
    if sorted(state["sink"], key=lambda entry: entry[1]) != sorted(model.sink, key=lambda entry: entry[1]):
        problems.append("sent words %s, model %s" % (state["sink"], model.sink))
    return problems


def run_model_case(command, build_dir, name, source, sequencer_id, data=None, registers=None):
    case_dir = os.path.join(build_dir, "cases%d" % sequencer_id, name)
    arguments, words, data, registers, pcs, enable = prepare(case_dir, source, data, registers)
    dump = os.path.join(case_dir, "dump.txt")
    ok, text = simulate(command, ["+test=model", "+dump=" + dump] + arguments,
                        os.path.join(case_dir, "sim.log"))
    if not ok:
        return ["simulation failed:"] + [line for line in text.splitlines() if "ERROR" in line][:10]
    model = seq_model.Sequencer(sequencer_id, words, data, registers, pcs, enable)
    if not model.run(5000):
        return ["model did not stop"]
    return compare(model, parse_dump(dump), enable)


# RANDOM PROGRAMS

ALU_REGISTER = ["add", "sub", "sll", "slt", "sltu", "xor", "srl", "sra", "or", "and"]
ALU_IMMEDIATE = ["addi", "slti", "sltiu", "xori", "ori", "andi"]
SHIFT_IMMEDIATE = ["slli", "srli", "srai"]
LOADS = ["lb", "lh", "lw", "lbu", "lhu"]
STORES = ["sb", "sh", "sw"]
BRANCHES = ["beq", "bne", "blt", "bge", "bltu", "bgeu"]
# x2 data base, x3 table base, x4 I/O base stay fixed
FREE = [1] + list(range(5, 32))


def random_program(generator, thread, length):
    lines = ["t%d_start:" % thread]
    label = 0
    pending = []
    for index in range(length):
        for target in [p for p in pending if p[1] == index]:
            lines.append(target[0] + ":")
        pending = [p for p in pending if p[1] != index]

        def register(source=True):
            choices = ([0] + FREE + [2, 3, 4]) if source else ([0] + FREE)
            return "x%d" % generator.choice(choices)

        kind = generator.random()
        if kind < 0.30:
            lines.append("%s %s, %s, %s" % (generator.choice(ALU_REGISTER), register(False),
                                            register(), register()))
        elif kind < 0.45:
            lines.append("%s %s, %s, %d" % (generator.choice(ALU_IMMEDIATE), register(False),
                                            register(), generator.randint(-2048, 2047)))
        elif kind < 0.52:
            lines.append("%s %s, %s, %d" % (generator.choice(SHIFT_IMMEDIATE), register(False),
                                            register(), generator.randint(0, 31)))
        elif kind < 0.56:
            lines.append("lui %s, %d" % (register(False), generator.randint(0, 0xFFFFF)))
        elif kind < 0.59:
            lines.append("auipc %s, %d" % (register(False), generator.randint(0, 0xFFFFF)))
        elif kind < 0.72:
            lines.append("%s %s, %d(x2)" % (generator.choice(LOADS), register(False),
                                            generator.randint(0, 127)))
        elif kind < 0.76:
            lines.append("%s %s, %d(x3)" % (generator.choice(LOADS), register(False),
                                            generator.randint(-1024, 1023)))
        elif kind < 0.78:
            lines.append("lw %s, %d(x4)" % (register(False), generator.choice([0x38, 0x40, 0x2c,
                                                                              0x3d, 0x80])))
        elif kind < 0.88:
            lines.append("%s %s, %d(x2)" % (generator.choice(STORES), register(),
                                            generator.randint(0, 127)))
        elif kind < 0.89:
            lines.append("sw %s, %d(x3)" % (register(), generator.randint(-1024, 1023)))
        elif kind < 0.97 and index < length - 4:
            label += 1
            name = "t%d_l%d" % (thread, label)
            pending.append((name, index + generator.randint(1, 3)))
            if generator.random() < 0.8:
                lines.append("%s %s, %s, %s" % (generator.choice(BRANCHES), register(),
                                                register(), name))
            else:
                lines.append("jal %s, %s" % (register(False), name))
        elif index < length - 4:
            # computed forward jump through JALR with an odd offset
            link = "x%d" % generator.choice(FREE)
            lines.append("auipc %s, 0" % link)
            lines.append("jalr %s, %s, 13" % (register(False), link))
            lines.append("fence")
        else:
            lines.append("fence")
    for target in pending:
        lines.append(target[0] + ":")
    lines.append("ebreak")
    return "\n".join(lines) + "\n"


def random_case(seed):
    generator = random.Random(seed)
    source = ["# enable: ff"]
    starts = []
    for thread in range(8):
        source.append(random_program(generator, thread, 40))
    text = "\n".join(source)
    _, symbols = rv32i_asm.assemble(text)
    starts = [symbols["t%d_start" % t] for t in range(8)]
    text = text.replace("# enable: ff", "# enable: ff\n# pcs: " + " ".join(str(s) for s in starts))
    registers = [generator.getrandbits(32) for _ in range(256)]
    for thread in range(8):
        registers[32 * thread + 2] = 128 * thread
        registers[32 * thread + 3] = 0x1400
        registers[32 * thread + 4] = 0x2000
    data = [generator.getrandbits(32) for _ in range(256)]
    return text, data, registers


# MAIN

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "seq"))
    parser.add_argument("--random", type=int, default=20, help="random programs to run")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--only", help="run only tests whose name contains this")
    arguments = parser.parse_args()
    os.makedirs(arguments.build, exist_ok=True)

    results = []

    def record(name, problems):
        results.append((name, problems))
        print("%-28s %s" % (name, "ok" if not problems else "FAILED"))
        for problem in problems[:12]:
            print("    " + problem)
        sys.stdout.flush()

    def wanted(name):
        return not arguments.only or arguments.only in name

    for sequencer_id in (0, 1):
        command = build(arguments.build, sequencer_id)
        os.makedirs(os.path.join(arguments.build, "cases%d" % sequencer_id), exist_ok=True)

        for path in sorted(glob.glob(os.path.join(CASES, "model_*.s"))):
            name = "seq%d %s" % (sequencer_id, os.path.basename(path)[:-2])
            if wanted(name):
                with open(path) as handle:
                    record(name, run_model_case(command, arguments.build, os.path.basename(path)[:-2],
                                                handle.read(), sequencer_id))

        for index in range(arguments.random if sequencer_id == 0 else 2):
            seed = arguments.seed * 1000 + index + 100 * sequencer_id
            name = "seq%d random_%d" % (sequencer_id, seed)
            if wanted(name):
                source, data, registers = random_case(seed)
                record(name, run_model_case(command, arguments.build, "random_%d" % seed, source,
                                            sequencer_id, data, registers))

        for test in DIRECTED:
            name = "seq%d %s" % (sequencer_id, test)
            if not wanted(name):
                continue
            program = "race" if test.startswith("race") else test
            path = os.path.join(CASES, program + ".s")
            extra = []
            if os.path.exists(path):
                with open(path) as handle:
                    extra, *_ = prepare(os.path.join(arguments.build, "cases%d" % sequencer_id, test),
                                        handle.read())
            if test == "race_early":
                extra.append("+early")
            ok, text = simulate(command, ["+test=" + program] + extra,
                                os.path.join(arguments.build, "cases%d" % sequencer_id,
                                             test + ".log"))
            print_lines = [line for line in text.splitlines()
                           if "ERROR" in line or "retired in" in line or "drained" in line]
            record(name, [] if ok else print_lines[:10] or ["simulation failed"])
            if ok:
                for line in print_lines:
                    print("    " + line)

    failed = sum(1 for _, problems in results if problems)
    print("%d passed, %d failed" % (len(results) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
