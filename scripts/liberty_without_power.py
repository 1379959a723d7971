#!/usr/bin/env python3
"""Copy a Liberty file without its power groups and leakage figures.

The sign-off power adds the specification's macro power to what the view
states, so a macro's own clock and leakage energies would count twice.
"""

import gzip
import re
import sys

POWER_GROUPS = ("internal_power", "leakage_power")
LEAKAGE_ATTRIBUTE = re.compile(r"^\s*cell_leakage_power\s*:")


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def strip_power(lines):
    kept = []
    removed = 0
    depth = 0
    for line in lines:
        if depth:
            depth += line.count("{") - line.count("}")
            continue
        name = line.strip().split("(")[0].strip()
        if name in POWER_GROUPS and "{" in line:
            removed += 1
            depth = line.count("{") - line.count("}")
            continue
        if LEAKAGE_ATTRIBUTE.match(line):
            removed += 1
            continue
        kept.append(line)
    if depth:
        raise SystemExit("unbalanced braces in a power group")
    return kept, removed


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: liberty_without_power.py IN.lib OUT.lib")
    with open_text(sys.argv[1]) as source:
        kept, removed = strip_power(source.readlines())
    if not removed:
        raise SystemExit(f"{sys.argv[1]}: no power group found")
    with open(sys.argv[2], "w") as target:
        target.writelines(kept)
    print(f"{sys.argv[2]}: {removed} power groups and figures removed")


if __name__ == "__main__":
    main()
