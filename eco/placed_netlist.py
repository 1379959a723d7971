#!/usr/bin/env python3
"""The release's placed netlist with a metal-only ECO's connection list applied.

This is the ECO's counterpart of the placed netlist in the release's two-step equivalence: it is
proved equal to the patched RTL, and the ECO's routed netlist is proved equal to it register by
register. A net of the list that the placed netlist lacks was added after placement behind a
buffer, and stands for the net at that buffer's input, traced in the routed netlist."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "checks"))
import netlist

BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_[A-Z]+$")


def read_list(path):
    connections = []
    for number, raw in enumerate(Path(path).read_text().splitlines(), 1):
        words = raw.split("#", 1)[0].split()
        if not words:
            continue
        if len(words) not in (3, 5) or (len(words) == 5 and words[3] != "from"):
            sys.exit(f"placed_netlist: cannot read line {number} of {path}: {raw}")
        connections.append((words[0], words[1], words[2], words[4] if len(words) == 5 else None))
    return connections


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--placed", required=True, help="the release's placed netlist")
    parser.add_argument("--routed", required=True, help="the release's routed netlist, to trace added buffers")
    parser.add_argument("--connections", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--rename", metavar="SPARE=REGISTER",
                        help="also write a copy in which a spare flop takes the name of its register in the RTL")
    parser.add_argument("--renamed-out")
    options = parser.parse_args()

    text = Path(options.placed).read_text()
    placed, problems = netlist.read(options.placed, "vdec")
    routed, more = netlist.read(options.routed, "vdec")
    if placed is None or routed is None or problems or more:
        sys.exit(f"placed_netlist: unreadable netlist: {(problems or more)[:3]}")
    placed_nets = {net for pins in placed.connections.values() for net in pins.values()} | set(placed.ports)
    drivers = {}
    for inst, cell in routed.instances.items():
        if BUFFER.match(cell) and "Y" in routed.connections[inst]:
            drivers[routed.connections[inst]["Y"]] = routed.connections[inst].get("A")

    def placed_net(name, created):
        traced = name
        while traced not in placed_nets and traced not in created and traced in drivers:
            traced = drivers[traced]
        if traced not in placed_nets and traced not in created:
            sys.exit(f"placed_netlist: net {name} is neither in the placed netlist nor behind buffers from one")
        if traced != name:
            print(f"placed_netlist: {name} is {traced} of the placed netlist, behind buffers")
        return traced

    routed_nets = {net for pins in routed.connections.values() for net in pins.values()} | set(routed.ports)
    created = {net for _, _, net, _ in read_list(options.connections)} - routed_nets
    edits = {}
    for inst, pin, net, old in read_list(options.connections):
        if inst not in placed.instances:
            sys.exit(f"placed_netlist: no instance {inst} in the placed netlist")
        pins = edits.setdefault(inst, dict(placed.connections[inst]))
        if old is not None and pins.get(pin) != placed_net(old, created):
            sys.exit(f"placed_netlist: {inst} {pin} is on {pins.get(pin)}, not on {old}")
        pins[pin] = placed_net(net, created)

    # each edited pin is rewritten in its instance's statement, and an open output is added to it
    def escaped(name):
        return f"\\{name} " if re.search(r"[^\w]", name) else name

    for inst, pins in edits.items():
        head = re.compile(r"^ \S+ " + re.escape(escaped(inst)) + r" ?\(", re.M)
        start = head.search(text)
        if not start:
            sys.exit(f"placed_netlist: the statement of {inst} was not found")
        end = text.index(");", start.end())
        statement = text[start.end():end]
        for pin, net in pins.items():
            if pins[pin] == placed.connections[inst].get(pin):
                continue
            new = f".{pin}({escaped(net).rstrip()})"
            statement, count = re.subn(r"\." + pin + r"\([^()]*\)", lambda _: new, statement)
            if count == 0:
                statement += f",\n    {new}"
            elif count > 1:
                sys.exit(f"placed_netlist: {inst} names pin {pin} {count} times")
        text = text[:start.end()] + statement + text[end:]

    # new nets are declared ahead of the first instance
    declarations = "".join(f" wire {escaped(net).rstrip()};\n" for net in sorted(created))
    first = re.search(r"^ \w+ (\\\S+|\w+) \(", text, re.M)
    text = text[:first.start()] + declarations + text[first.start():]
    Path(options.out).write_text(text)
    print(f"placed_netlist: {len(edits)} instances rewired, {len(created)} nets added, written to {options.out}")

    # the equivalence check pairs registers by name or behaviour and finds no partner for a spare flop
    # by behaviour, so the copy for the check against the RTL differs in that one name
    if options.rename:
        spare, register = options.rename.split("=", 1)
        head = re.compile(r"^( \S+ )" + re.escape(escaped(spare)) + r" ?\(", re.M)
        renamed, count = head.subn(lambda match: match[1] + escaped(register) + " (", text)
        if count != 1 or register in placed.instances:
            sys.exit(f"placed_netlist: {spare} cannot take the name {register}")
        Path(options.renamed_out).write_text(renamed)
        print(f"placed_netlist: {spare} named {register} in {options.renamed_out}")


if __name__ == "__main__":
    main()
