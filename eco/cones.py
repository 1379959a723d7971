#!/usr/bin/env python3
"""Find the registers whose logic a patch changed, and write their fan-in cones for the layout.

Both netlists come from the same synthesis, so a register that the patch left alone mostly has the
same cells and connections behind each of its pins, down to other registers, macros and ports. In
the units that the patch changes, a register whose cone differs, or that is new, is changed, and
its cone is taken whole from the patched netlist. Elsewhere the RTL is unchanged, and a cone that
synthesis built otherwise keeps the release's gates; sign-off's equivalence of the final netlist
with the patched one proves that choice. The cones are written as Tcl lists for the import stage.
"""

import argparse
import json
import gzip
import hashlib
import random
import subprocess
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "checks"))
import kit  # noqa: E402
import netlist  # noqa: E402

PATTERNS = 4096
MASK = (1 << PATTERNS) - 1
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")
SIZE = re.compile(r"(x\d+(p\d+)?|xp\d+)_ASAP7_75t_(L|R|SL)$")


# the function of a kit cell, without its drive and threshold, which synthesis may choose otherwise
def function(cell):
    return SIZE.sub("", cell)


def pin_directions(lefs):
    directions = {}
    macro = pin = None
    for path in lefs:
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions[macro] = {}
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return directions


# output functions of the kit's cells, as Python expressions over integers used as bit vectors, and
# as their Liberty text
def cell_functions(libraries):
    functions = {}
    texts = {}
    for path in libraries:
        opener = gzip.open if str(path).endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as stream:
            for line in stream:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell = match[1]
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match[1]
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    text = match[1].replace("!", "~").replace("*", "&").replace("+", "|")
                    functions.setdefault(cell, {})[pin] = compile(text, f"{cell}/{pin}", "eval")
                    texts.setdefault(cell, {})[pin] = match[1]
    return functions, texts


# a Liberty function as an SMT-LIB term, the pins' terms given
def smt_term(text, pins):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[()!*+^]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(not {primary()})"
        if token == "(":
            term = either()
            take()
            return term
        if token == "0":
            return "false"
        if token == "1":
            return "true"
        return pins[token]

    def both():
        term = primary()
        while peek() == "*":
            take()
            term = f"(and {term} {primary()})"
        return term

    def differ():
        term = both()
        while peek() == "^":
            take()
            term = f"(xor {term} {both()})"
        return term

    def either():
        term = differ()
        while peek() == "+":
            take()
            term = f"(or {term} {differ()})"
        return term

    return either()


class Design:
    def __init__(self, path, top, directions):
        module, unparsed = netlist.read(path, top)
        if module is None or unparsed:
            sys.exit(f"{path}: {unparsed[:3]}")
        if module.assigns:
            sys.exit(f"{path}: assign statements are not expected: {module.assigns[:2]}")
        # bus pins of macros, connected by concatenation, become one pin a bit, most significant first
        for name, pins in module.connections.items():
            for pin, net in list(pins.items()):
                if net.startswith("{"):
                    bits = [netlist.plain(bit.strip()) for bit in net.strip("{}").split(",")]
                    del pins[pin]
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
        self.module = module
        self.directions = directions
        self.driver = {}
        for name, cell in module.instances.items():
            pins = directions.get(cell)
            if pins is None:
                sys.exit(f"{path}: no LEF for cell {cell} of {name}")
            for pin, net in module.connections[name].items():
                if pins.get(pin) == "OUTPUT" and net:
                    self.driver[net] = (name, pin)
        self.signatures = {}

    def is_boundary(self, name):
        cell = self.module.instances[name]
        return bool(SEQUENTIAL.match(cell)) or not cell.endswith(("_L", "_R", "_SL"))

    def inputs(self, name):
        pins = self.directions[self.module.instances[name]]
        return sorted((pin, net) for pin, net in self.module.connections[name].items() if pins.get(pin) == "INPUT")

    # what drives a net, as a boundary reference or a gate
    def source(self, net):
        if re.fullmatch(r"\d+'[bh][0-9a-fA-F]+", net):
            return ("constant", net)
        if net not in self.driver:
            port = self.module.ports.get(net) or self.module.ports.get(net.split("[")[0])
            if port and port[0] == "input":
                return ("port", net)
            return ("undriven", net)
        name, pin = self.driver[net]
        if self.is_boundary(name):
            return ("register", name, pin)
        return ("gate", name, pin)

    # a hash of the logic behind a net, down to boundaries; gate names do not count
    def signature(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.signatures:
                stack.pop()
                continue
            source = self.source(current)
            if source[0] != "gate":
                self.signatures[current] = hashlib.sha1(repr(source).encode()).hexdigest()
                stack.pop()
                continue
            name, pin = source[1], source[2]
            pending = [input_net for _, input_net in self.inputs(name) if input_net not in self.signatures]
            if pending:
                stack.extend(pending)
                continue
            text = repr((function(self.module.instances[name]), pin,
                         [(input_pin, self.signatures[input_net]) for input_pin, input_net in self.inputs(name)]))
            self.signatures[current] = hashlib.sha1(text.encode()).hexdigest()
            stack.pop()
        return self.signatures[net]

    # boundaries behind a net
    def support(self, net):
        found = set()
        for gate in self.cone([net]):
            for _, input_net in self.inputs(gate):
                source = self.source(input_net)
                if source[0] != "gate":
                    found.add(source)
        source = self.source(net)
        if source[0] != "gate":
            found.add(source)
        return found

    # the net's value for the boundary values given, each an integer of many patterns
    def simulate(self, net, values, functions):
        cache = {}
        stack = [net]
        while stack:
            current = stack[-1]
            if current in cache:
                stack.pop()
                continue
            source = self.source(current)
            if source[0] != "gate":
                if source[0] == "constant":
                    cache[current] = MASK if source[1].endswith("1") else 0
                else:
                    cache[current] = values[source]
                stack.pop()
                continue
            pending = [input_net for _, input_net in self.inputs(source[1]) if input_net not in cache]
            if pending:
                stack.extend(pending)
                continue
            scope = {pin: cache[input_net] for pin, input_net in self.inputs(source[1])}
            cache[current] = eval(functions[self.module.instances[source[1]]][source[2]], {}, scope) & MASK
            stack.pop()
        return cache[net]

    # SMT-LIB definitions of a net's logic, each net once, its boundaries declared as constants
    def define(self, prefix, net, texts, boundaries, names, lines):
        stack = [net]
        while stack:
            current = stack[-1]
            if (prefix, current) in names:
                stack.pop()
                continue
            source = self.source(current)
            if source[0] == "gate":
                pending = [input_net for _, input_net in self.inputs(source[1]) if (prefix, input_net) not in names]
                if pending:
                    stack.extend(pending)
                    continue
                pins = {pin: names[(prefix, input_net)] for pin, input_net in self.inputs(source[1])}
                term = smt_term(texts[self.module.instances[source[1]]][source[2]], pins)
            elif source[0] == "constant":
                term = "true" if source[1].endswith("1") else "false"
            else:
                if source not in boundaries:
                    boundaries[source] = f"b{len(boundaries)}"
                    lines.append(f"(declare-const {boundaries[source]} Bool)")
                term = boundaries[source]
            names[(prefix, current)] = f"{prefix}{len(names)}"
            lines.append(f"(define-fun {names[(prefix, current)]} () Bool {term})")
            stack.pop()

    def cone(self, nets):
        gates = []
        seen = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            source = self.source(net)
            if source[0] != "gate" or source[1] in seen:
                continue
            seen.add(source[1])
            gates.append(source[1])
            stack.extend(input_net for _, input_net in self.inputs(source[1]))
        return sorted(gates)


def add_pin(changed, name, pin):
    for entry in changed:
        if entry[0] == name:
            entry[2].append(pin)
            return
    changed.append((name, False, [pin]))


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", required=True, help="synthesized netlist of the release")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched copy")
    parser.add_argument("--top", default="vdec")
    parser.add_argument("--chains", required=True, help="the release's scan chains, as the flow wrote them")
    parser.add_argument("--prefix", default="eco1_", help="prefix of the new gates' and nets' names")
    parser.add_argument("--scope", nargs="+", required=True,
                        help="instances of the modules that the patch changes; outside them, logic that synthesis "
                             "built otherwise keeps the release's gates")
    parser.add_argument("--tcl", required=True, help="Tcl lists for the import stage")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    directions = pin_directions(kit.lefs())
    release = Design(args.release, args.top, directions)
    patched = Design(args.patched, args.top, directions)

    registers = [name for name in patched.module.instances if patched.is_boundary(name)]
    gone = [name for name in release.module.instances
            if release.is_boundary(name) and name not in patched.module.instances]
    if gone:
        sys.exit(f"registers or macros that the patch removes are not handled: {gone[:5]}")

    scope = set(args.scope)
    outside = []
    restructured = []
    changed = []
    for name in registers:
        cell = patched.module.instances[name]
        new = name not in release.module.instances
        if not new and function(release.module.instances[name]) != function(cell):
            sys.exit(f"{name} changes cell from {release.module.instances[name]} to {cell}")
        differs = []
        for pin, net in patched.inputs(name):
            if new:
                differs.append(pin)
                continue
            old_net = release.module.connections[name].get(pin)
            if old_net is None:
                differs.append(pin)
            elif release.signature(old_net) != patched.signature(net):
                if name.split(".")[0] in scope:
                    restructured.append((name, pin, old_net, net))
                else:
                    outside.append(f"{name}/{pin}")
        if differs:
            changed.append((name, new, differs))

    # in the patched units, logic that synthesis built otherwise is compared over random patterns of its
    # boundaries, and what they can't tell apart is proved equal or found changed by a solver
    functions, texts = cell_functions(kit.libraries("ss"))
    generator = random.Random(1)
    unproved = []
    for name, pin, old_net, net in restructured:
        support = release.support(old_net) | patched.support(net)
        values = {source: generator.getrandbits(PATTERNS) for source in sorted(support)}
        if release.simulate(old_net, values, functions) != patched.simulate(net, values, functions):
            add_pin(changed, name, pin)
        else:
            unproved.append((name, pin, old_net, net))
    boundaries = {}
    names = {}
    lines = []
    for name, pin, old_net, net in unproved:
        release.define("r", old_net, texts, boundaries, names, lines)
        patched.define("p", net, texts, boundaries, names, lines)
        lines += ["(push 1)", f"(assert (xor {names[('r', old_net)]} {names[('p', net)]}))", "(check-sat)", "(pop 1)"]
    proved = []
    if unproved:
        answer = subprocess.run(["z3", "-in", "-smt2"], input="\n".join(lines) + "\n", capture_output=True,
                                text=True, timeout=900)
        verdicts = answer.stdout.split()
        if len(verdicts) != len(unproved) or any(verdict not in ("sat", "unsat") for verdict in verdicts):
            sys.exit(f"the solver gave no answer for every pin: {answer.stdout[:200]} {answer.stderr[:200]}")
        for (name, pin, _, _), verdict in zip(unproved, verdicts):
            if verdict == "sat":
                add_pin(changed, name, pin)
            else:
                proved.append(f"{name}/{pin}")

    if any(not SEQUENTIAL.match(patched.module.instances[name]) for name, _, _ in changed):
        sys.exit("a changed macro is not handled")

    # the cones of the changed pins, clocks aside: a new register's clock is given a leaf of the tree
    cone_nets = [net for name, _, pins in changed for pin, net in patched.inputs(name) if pin != "CLK"]
    # every gate of the cones is copied: a release gate that synthesis built alike may stand for other
    # logic in the layout, where repair rebuilds logic under the same names
    gates = patched.cone(cone_nets)

    def reference(net):
        source = patched.source(net)
        if source[0] == "gate":
            return f"new {args.prefix}{net}"
        if source[0] == "register":
            return f"pin {tcl_word(source[1])} {source[2]}"
        if source[0] == "port":
            return f"port {tcl_word(source[1])}"
        sys.exit(f"net {net} of a cone is {source[0]}")

    lines = ["# generated by eco/cones.py from the release's and the patched synthesized netlists", ""]
    lines.append("set eco_registers {")
    for name, new, pins in changed:
        lines.append(f"    {{{tcl_word(name)} {patched.module.instances[name]} {int(new)} {{{' '.join(pins)}}}}}")
    lines.append("}")
    lines.append("set eco_gates {")
    for name in gates:
        lines.append(f"    {{{tcl_word(args.prefix + name)} {patched.module.instances[name]}}}")
    lines.append("}")
    # every pin of the new gates and the changed input pins of the registers, each with the net it
    # joins; a register's output net is found from the register, and a new register's is made on its
    # first reference
    lines.append("set eco_connections {")
    for name in gates:
        for pin, net in sorted(patched.module.connections[name].items()):
            if not net:
                continue
            if directions[patched.module.instances[name]].get(pin) == "OUTPUT":
                lines.append(f"    {{{tcl_word(args.prefix + name)} {pin} {{new {args.prefix}{net}}}}}")
            else:
                lines.append(f"    {{{tcl_word(args.prefix + name)} {pin} {{{reference(net)}}}}}")
    for name, new, pins in changed:
        for pin, net in patched.inputs(name):
            if pin == "CLK" and new:
                lines.append(f"    {{{tcl_word(name)} CLK {{clock}}}}")
            elif pin != "CLK" and (pin in pins or new):
                lines.append(f"    {{{tcl_word(name)} {pin} {{{reference(net)}}}}}")
    lines.append("}")
    # the release's chains, for the stitching of the new flops
    lines.append("set eco_chains {")
    for chain in json.load(open(args.chains))["chains"]:
        elements = " ".join(f"{{{tcl_word(element['instance'])} {element['kind']} {tcl_word(element['clock'])}}}"
                            for element in chain["elements"])
        lines.append(f"    {{chain {chain['chain']} scan_in {tcl_word(chain['scan_in'])} scan_out {tcl_word(chain['scan_out'])} "
                     f"output_inversions {chain['output_inversions']} elements {{{elements}}}}}")
    lines.append("}")
    Path(args.tcl).write_text("\n".join(lines) + "\n")

    report = [f"registers in the patched netlist: {len(registers)}",
              f"changed registers: {len(changed)} ({sum(1 for _, new, _ in changed if new)} new)",
              f"gates in their cones, new: {len(gates)}",
              f"register pins in the patched units behind other gates, proved of the same function: {len(proved)}",
              f"register pins outside the patched units behind other gates: {len(outside)}",
              ""]
    groups = {}
    for name, new, pins in changed:
        group = re.sub(r"\[\d+\]", "[*]", name)
        groups.setdefault((group, new, " ".join(pins)), 0)
        groups[(group, new, " ".join(pins))] += 1
    for (group, new, pins), count in sorted(groups.items()):
        report.append(f"{count:4d} {'new' if new else 'changed'} {group} ({pins})")
    Path(args.report).write_text("\n".join(report) + "\n")
    print("\n".join(report[:3]))


if __name__ == "__main__":
    main()
