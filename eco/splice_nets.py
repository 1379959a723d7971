#!/usr/bin/env python3
"""Join the routed nets of a metal-only ECO into its edited DEF.

The touched nets' statements in the edited DEF are replaced by those of the scratch session's DEF.
Every other statement of the NETS section must equal the release's, so a held net's wiring is
the release's line for line."""

import argparse
import re
import sys

NET = re.compile(r"^\s*- (\S+)")


def nets_section(lines, path):
    """Index range of the NETS section and each statement's (first, last) line, by net name."""
    try:
        start = next(n for n, line in enumerate(lines) if re.match(r"^NETS \d+ ;", line))
        end = next(n for n in range(start, len(lines)) if lines[n].startswith("END NETS"))
    except StopIteration:
        sys.exit(f"splice: {path} has no NETS section")
    statements = {}
    name = None
    for number in range(start + 1, end):
        line = lines[number]
        if name is None:
            match = NET.match(line)
            if not match:
                sys.exit(f"splice: unparsed line {number + 1} of {path}: {line[:80]}")
            name, first = match[1], number
        if line.rstrip().endswith(";"):
            if name in statements:
                sys.exit(f"splice: {path} holds net {name} twice")
            statements[name] = (first, number)
            name = None
    if name is not None:
        sys.exit(f"splice: {path} ends net {name} without a semicolon")
    return start, end, statements


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", required=True, help="the release's final DEF")
    parser.add_argument("--edited", required=True, help="DEF of the edit step, touched nets unrouted")
    parser.add_argument("--routed", required=True, help="DEF of the scratch session")
    parser.add_argument("--touched", required=True, help="names of the touched nets, one a line")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    touched = [line.strip() for line in open(options.touched) if line.strip()]
    texts = {}
    sections = {}
    for label in ("release", "edited", "routed"):
        path = getattr(options, label)
        with open(path) as stream:
            texts[label] = stream.read().splitlines()
        sections[label] = nets_section(texts[label], path)

    def statement(label, name):
        first, last = sections[label][2][name]
        return texts[label][first:last + 1]

    # DEF names escape brackets; the list of touched nets comes from the database
    def def_name(label, name):
        statements = sections[label][2]
        for candidate in (name, re.sub(r"([\[\]])", r"\\\1", name)):
            if candidate in statements:
                return candidate
        return None

    # held nets: the edited DEF keeps the release's statements
    held = changed = 0
    touched_def = {def_name("edited", name) for name in touched}
    for name in sections["edited"][2]:
        if name in touched_def:
            continue
        if name not in sections["release"][2] or statement("edited", name) != statement("release", name):
            changed += 1
            if changed <= 10:
                print(f"splice: held net {name} differs from the release's")
        held += 1
    if changed:
        sys.exit(f"splice: {changed} of {held} held nets differ from the release's")

    # touched nets: their routed statements from the scratch session
    edited = texts["edited"]
    replaced = {}
    for name in touched:
        own, routed = def_name("edited", name), def_name("routed", name)
        if own is None or routed is None:
            sys.exit(f"splice: net {name} is missing from the {'edited' if own is None else 'routed'} DEF")
        lines = statement("routed", routed)
        pins = " ".join(statement("edited", own)).split(" + ")[0].count("( ")
        if pins > 1 and not any("+ ROUTED" in line for line in lines):
            sys.exit(f"splice: net {name} has no routing in the routed DEF")
        replaced[sections["edited"][2][own][0]] = (sections["edited"][2][own][1], lines)

    out = []
    number = 0
    while number < len(edited):
        if number in replaced:
            last, lines = replaced[number]
            out += lines
            number = last + 1
        else:
            out.append(edited[number])
            number += 1
    with open(options.out, "w") as stream:
        stream.write("\n".join(out) + "\n")
    print(f"splice: {len(replaced)} routed nets joined, {held} held nets equal to the release's")


if __name__ == "__main__":
    main()
