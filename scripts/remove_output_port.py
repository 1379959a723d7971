#!/usr/bin/env python3
"""Copy a structural Verilog netlist with one output port of a module made an inner wire.

Usage: remove_output_port.py NETLIST MODULE PORT OUT

The netlist must declare its ports in the non-ANSI style that layout and
synthesis tools write. The logic that drives the port stays and drives a wire.
"""

import re
import sys


def remove_port(text, module, port):
    start = re.search(r"^\s*module\s+\\?" + re.escape(module) + r"\s*\(", text, re.M)
    if not start:
        raise SystemExit(f"module {module} not found")
    end = text.index("endmodule", start.end())
    head_end = text.index(";", start.end())
    head = text[start.start():head_end + 1]
    body = text[head_end + 1:end]

    names = head[head.index("(") + 1:head.rindex(")")]
    ports = [name.strip() for name in names.split(",")]
    if port not in ports:
        raise SystemExit(f"{module} has no port {port}")
    ports.remove(port)
    new_head = head[:head.index("(") + 1] + ", ".join(ports) + ");"

    declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
    new_body, count = declaration.subn(lambda match: match.group(1) + "wire" + match.group(2) + port + ";", body, count=1)
    if count != 1:
        raise SystemExit(f"no output declaration of {port} in {module}")
    wire = re.compile(r"^\s*wire\s+(?:\[[^\]]+\]\s*)?" + re.escape(port) + r"\s*;\n", re.M)
    declarations = wire.findall(new_body)
    if len(declarations) > 1:
        new_body = new_body.replace(declarations[1], "", 1)

    return text[:start.start()] + new_head + new_body + text[end:]


def main():
    if len(sys.argv) != 5:
        raise SystemExit(__doc__.strip().splitlines()[2])
    netlist, module, port, out = sys.argv[1:]
    with open(netlist) as source:
        text = source.read()
    with open(out, "w") as target:
        target.write(remove_port(text, module, port))


if __name__ == "__main__":
    main()
