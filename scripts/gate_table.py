#!/usr/bin/env python3
"""Table of the clock gates from the tree stage's log: each RTL gate with its copies, registers,
masters and loads, as tab-separated text."""

import argparse
import collections
import re
import sys

LINE = re.compile(r"^cts: gate (\S+) (\S+) load ([0-9.]+) fF on ([0-9]+) pins$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", help="the tree stage's log, build/vdec/cts/log.txt")
    args = parser.parse_args()

    gates = collections.defaultdict(list)
    with open(args.log) as file:
        for line in file:
            if not line.startswith("cts: gate ") or line.startswith("cts: gate masters "):
                continue
            match = LINE.match(line.rstrip("\n"))
            if not match:
                sys.exit(f"gate_table: a gate line that does not parse: {line.rstrip()}")
            name, master, load, pins = match.groups()
            name = re.sub(r"_copy_[0-9]+$", "", name.replace("\\", ""))
            gates[name].append((master.replace("_ASAP7_75t_L", ""), float(load), int(pins)))
    if not gates:
        sys.exit("gate_table: the log has no gate lines")

    print("gate\tinstances\tregisters\tmasters\tload fF, least to most")
    for name in sorted(gates, key=lambda gate: (-sum(entry[2] for entry in gates[gate]), gate)):
        entries = gates[name]
        masters = collections.Counter(entry[0] for entry in entries)
        loads = [entry[1] for entry in entries]
        print("\t".join([name, str(len(entries)), str(sum(entry[2] for entry in entries)),
                         " ".join(f"{master} {count}" for master, count in sorted(masters.items())),
                         f"{min(loads):.1f} to {max(loads):.1f}"]))


if __name__ == "__main__":
    main()
