#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

SOURCE = re.compile(r"^\s*source\s+\[file\s+join\s+\$constraints_dir\s+([\w.]+)\]\s*$")


# lines of a Tcl file with continuations joined
def logical_lines(path):
    lines = []
    pending = ""
    for line in Path(path).read_text().splitlines():
        if line.endswith("\\"):
            pending += line[:-1] + " "
            continue
        lines.append(pending + line)
        pending = ""
    if pending:
        lines.append(pending)
    return lines


def expand(path, dropped):
    folder = Path(path).parent
    lines = []
    for line in logical_lines(path):
        match = SOURCE.match(line)
        if match:
            lines.append(f"# {match[1]}")
            lines += expand(folder / match[1], dropped)
            continue
        if "$constraints_dir" in line and line.lstrip().startswith("source"):
            sys.exit(f"{path}: cannot follow '{line.strip()}'")
        # the timing model would count the clock port's driving cell into every arc
        if re.match(r"^\s*set_driving_cell\b", line):
            dropped.append(f"{Path(path).name}: {line.strip()}")
            continue
        lines.append(line)
    return lines


def main():
    parser = argparse.ArgumentParser(description="Writes a mode's constraints as one file without set_driving_cell, "
                                     "for the block's timing models.")
    parser.add_argument("sdc", help="the mode's constraints, for example constraints/func.sdc")
    parser.add_argument("output")
    options = parser.parse_args()
    dropped = []
    lines = expand(options.sdc, dropped)
    Path(options.output).parent.mkdir(parents=True, exist_ok=True)
    Path(options.output).write_text("\n".join(lines) + "\n")
    if not dropped:
        print(f"{options.sdc} sets no driving cell; {options.output} is the same constraints in one file")
    for line in dropped:
        print(f"left out {line}")


if __name__ == "__main__":
    main()
