#!/usr/bin/env python3
import argparse
import re
import sys

CHAINS = 8
CHAINS_PER_GROUP = 2
SPREAD_LIMIT = 1.0      # percent, longest over shortest
LINE = re.compile(r"^chain (\d+) group (\d+) flops (\d+) first (\S+) last (\S+)$")


def read_chains(path):
    chains = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.strip()
            if not line:
                continue
            match = LINE.match(line)
            if not match:
                raise ValueError(f"{path}:{number}: unparsed line '{line[:80]}'")
            chain, group, flops = (int(value) for value in match.groups()[:3])
            if chain in chains:
                raise ValueError(f"{path}:{number}: chain {chain} listed twice")
            chains[chain] = (group, flops)
    return chains


def scan_flops_in_def(path):
    """Scan flops of the layout, and apart from them the spare flops, which stand on no chain."""
    count = 0
    spares = 0
    with open(path) as stream:
        for line in stream:
            if re.match(r"\s*- spare_\S+ sg13g2_sdf", line):
                spares += 1
            elif re.match(r"\s*- \S+ sg13g2_sdf", line):
                count += 1
    return count, spares


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("chain_list")
    parser.add_argument("--def-file", help="layout whose scan flops the chains must hold")
    arguments = parser.parse_args()

    failures = []
    try:
        chains = read_chains(arguments.chain_list)
    except (OSError, ValueError) as error:
        print(f"FAIL chain lengths: cannot run: {error}")
        return 1

    for chain in sorted(chains):
        group, flops = chains[chain]
        print(f"chain {chain} group {group} flops {flops}")
    if sorted(chains) != list(range(CHAINS)):
        failures.append(f"chains {sorted(chains)} listed, the plan has 0 to {CHAINS - 1}")
    for chain, (group, _) in chains.items():
        if group != chain // CHAINS_PER_GROUP:
            failures.append(f"chain {chain} is in group {group}, the plan puts it in group {chain // CHAINS_PER_GROUP}")
    lengths = [flops for _, flops in chains.values()]
    if lengths and min(lengths) > 0:
        spread = 100.0 * (max(lengths) - min(lengths)) / min(lengths)
        print(f"chain_length_min           {min(lengths)}")
        print(f"chain_length_max           {max(lengths)}")
        print(f"chain_length_spread_pct    {spread:.2f}")
        if spread > SPREAD_LIMIT:
            failures.append(f"chain lengths {min(lengths)} to {max(lengths)} differ by {spread:.2f}%, over {SPREAD_LIMIT}%")
    else:
        failures.append("a chain has no flops")
    if arguments.def_file:
        try:
            placed, spares = scan_flops_in_def(arguments.def_file)
        except OSError as error:
            failures.append(f"cannot read the layout: {error}")
        else:
            print(f"scan flops in the layout   {placed}")
            print(f"spare flops, on no chain   {spares}")
            if placed != sum(lengths):
                failures.append(f"the chains hold {sum(lengths)} flops, the layout has {placed} scan flops")

    for failure in failures:
        print(f"FAIL chain lengths: {failure}")
    if failures:
        return 1
    print("PASS chain lengths")
    return 0


if __name__ == "__main__":
    sys.exit(main())
