#!/usr/bin/env python3
"""Copy a netlist with the SI pin of the middle flop of one chain tied low."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("trace_report", help="report of scan_trace.py on the same netlist")
    parser.add_argument("chain", type=int)
    parser.add_argument("output")
    arguments = parser.parse_args()

    order = []
    with open(arguments.trace_report) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 5 and fields[0] == str(arguments.chain) and fields[1].isdigit():
                order.append(fields[2])
    if len(order) < 3:
        print(f"break_chain: chain {arguments.chain} has {len(order)} flops in {arguments.trace_report}")
        return 1
    victim = order[len(order) // 2]

    with open(arguments.netlist) as handle:
        lines = handle.readlines()
    header = re.compile(r"^\s*\S+\s+" + re.escape(victim) + r"\s+\(")
    start = next((index for index, line in enumerate(lines) if header.match(line)), None)
    if start is None:
        print(f"break_chain: no instance {victim} in {arguments.netlist}")
        return 1
    for index in range(start, len(lines)):
        changed = re.sub(r"\.SI\([^)]*\)", ".SI(1'b0)", lines[index])
        if changed != lines[index]:
            print(f"break_chain: chain {arguments.chain}, flop {len(order) // 2} of {len(order)}: "
                  f"{victim}: {lines[index].strip()} becomes {changed.strip()}")
            lines[index] = changed
            break
        if lines[index].rstrip().endswith(");"):
            print(f"break_chain: {victim} has no SI connection")
            return 1

    with open(arguments.output, "w") as handle:
        handle.writelines(lines)
    return 0


if __name__ == "__main__":
    sys.exit(main())
