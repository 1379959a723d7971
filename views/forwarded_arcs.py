#!/usr/bin/env python3
import argparse
import re
import sys
import textwrap
from collections import defaultdict
from pathlib import Path

FIRST_LINE = re.compile(r"^/\* generated-by: .* \*/$")
PIN = re.compile(r'^(\s*)pin\("([^"]+)"\)\s*\{\s*$')
DEFINE = re.compile(r"^(\s*)define\s*\(")
LATENCY_FIGURES = {
    "latency_early": "forwarded_latency_early",
    "latency_late": "forwarded_latency_late",
    "register_arrival_mean": "port_register_arrival",
}
INPUT_FIGURES = {f"{check}_{edge}" for check in ("setup", "hold") for edge in ("rise", "fall")}
OUTPUT_FIGURES = {f"{kind}_{delay}_{edge}" for kind in ("delay", "transition")
                  for delay in ("max", "min") for edge in ("rise", "fall")}


def fail(message):
    sys.exit(f"forwarded_arcs: {message}")


def read_table(path):
    figures = defaultdict(dict)
    related = {}
    unconstrained = []
    counts = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 5:
            fail(f"{path}:{number}: expected 5 fields, found {len(fields)}")
        name, figure, value, clock, _ = fields
        if figure == "unconstrained":
            unconstrained.append((name, clock))
            continue
        if figure == "register_count":
            counts[name] = int(value)
            continue
        if figure not in INPUT_FIGURES | OUTPUT_FIGURES | set(LATENCY_FIGURES):
            fail(f"{path}:{number}: unknown figure {figure}")
        try:
            float(value)
        except ValueError:
            fail(f"{path}:{number}: {value} is not a number")
        figures[name][figure] = value
        if clock:
            related[name] = clock
    return figures, related, unconstrained, counts


def constraint_group(clock, check, values):
    lines = ["      timing() {",
             f'        related_pin : "{clock}";',
             f"        timing_type : {check}_rising;"]
    for edge in ("rise", "fall"):
        if f"{check}_{edge}" in values:
            lines += [f"        {edge}_constraint(scalar) {{",
                      f'          values("{values[f"{check}_{edge}"]}");',
                      "        }"]
    lines.append("      }")
    return lines


def delay_group(clock, delay, values):
    lines = ["      timing() {",
             f'        related_pin : "{clock}";',
             "        timing_type : rising_edge;"]
    # early figures go into the group with an sdf_cond, as in the rest of the model
    if delay == "min":
        lines.append("        sdf_cond : \"1'b1\";")
    for edge in ("rise", "fall"):
        if f"delay_{delay}_{edge}" in values:
            lines += [f"        cell_{edge}(scalar) {{",
                      f'          values("{values[f"delay_{delay}_{edge}"]}");',
                      "        }",
                      f"        {edge}_transition(scalar) {{",
                      f'          values("{values[f"transition_{delay}_{edge}"]}");',
                      "        }"]
    lines.append("      }")
    return lines


def additions(values, clock):
    if set(values) <= set(LATENCY_FIGURES):
        return [f"      {LATENCY_FIGURES[figure]} : {values[figure]};"
                for figure in LATENCY_FIGURES if figure in values]
    lines = []
    for check in ("setup", "hold"):
        if any(figure.startswith(check) for figure in values):
            lines += constraint_group(clock, check, values)
    for delay in ("max", "min"):
        if any(figure.startswith(f"delay_{delay}") for figure in values):
            lines += delay_group(clock, delay, values)
    return lines


def note(corner, figures, unconstrained, counts):
    clocks = sorted(name for name, values in figures.items() if set(values) <= set(LATENCY_FIGURES))
    lines = ["  /*",
             f"   Ports of the north and south interfaces at {corner}, timed against the forwarded clock pins.",
             "   Setup, hold and clock-to-output arcs relate to the rising edge at clk_out_north or",
             "   clk_out_south, with the block's on-chip variation derates, without clock uncertainty, at",
             "   zero input transition and at the output load of the block's constraints. Clock latencies",
             "   (ps) count from the PLL output: forwarded_latency_early and forwarded_latency_late at the",
             "   clock pin, port_register_arrival the mean arrival at the registers behind the ports,",
             "   midway between early and late."]
    for clock in clocks:
        values = figures[clock]
        lines.append(f"   {clock}: latency {values['latency_early']} to {values['latency_late']},"
                     f" {counts.get(clock, 0)} port registers at {values['register_arrival_mean']}.")
    if unconstrained:
        names = ", ".join(name for name, _ in unconstrained)
        text = f"These ports have no timed path to or from a register, so they carry no arc: {names}."
        lines += textwrap.wrap(text, 96, initial_indent="   ", subsequent_indent="   ")
    lines.append("  */")
    return lines


def merge(liberty, table, corner, source):
    figures, related, unconstrained, counts = read_table(table)
    lines = Path(liberty).read_text().splitlines()
    if not lines or not FIRST_LINE.match(lines[0]):
        fail(f"{liberty}: the first line is not a generated-by comment")
    defines = [number for number, line in enumerate(lines) if DEFINE.match(line)]
    if not defines or not lines[1].startswith("library ("):
        fail(f"{liberty}: no library group with define statements")

    out = [f"/* generated by make views from the {source} */", lines[1]]
    out += note(corner, figures, unconstrained, counts)
    pending = dict(figures)
    depth = 1
    open_pin = None
    for number, line in enumerate(lines[2:], 2):
        match = PIN.match(line)
        if match and match[2] in pending:
            open_pin = (match[2], depth)
        if open_pin and related.get(open_pin[0]) and f'related_pin : "{related[open_pin[0]]}"' in line:
            fail(f"{liberty}:{number + 1}: pin {open_pin[0]} already has an arc of {related[open_pin[0]]}")
        before = depth
        depth += line.count("{") - line.count("}")
        if open_pin and before > depth == open_pin[1]:
            name = open_pin[0]
            out += additions(pending.pop(name), related.get(name, ""))
            open_pin = None
        out.append(line)
        if number == defines[-1]:
            out += [f"  define ({attribute}, pin, float);" for attribute in LATENCY_FIGURES.values()]
    if pending:
        fail(f"{liberty}: no pin {', '.join(sorted(pending))}")
    if depth != 0:
        fail(f"{liberty}: braces do not balance")
    return "\n".join(out) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Adds the port timing of the forwarded clocks to a timing model.")
    parser.add_argument("liberty", help="the model as the layout writes it")
    parser.add_argument("table", help="the port timing of the same corner")
    parser.add_argument("output")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--source", default="final layout", help="what the model was cut from")
    options = parser.parse_args()
    text = merge(options.liberty, options.table, options.corner, options.source)
    Path(options.output).write_text(text)
    arcs = text.count("timing_type : setup_rising") + text.count("timing_type : hold_rising") \
        + text.count("timing_type : rising_edge")
    forwarded = text.count('related_pin : "clk_out_')
    print(f"{options.output}: {forwarded} arcs of the forwarded clocks, {arcs} in all")


if __name__ == "__main__":
    main()
