#!/usr/bin/env python3
"""Prints the total power, its parts and the static drop of each named supply net from a sign-off report.json
that ran the power and ir checks. Exits 1 when the total or a net's drop is missing."""

import argparse
import json
import re
import sys

DROP = re.compile(r"^([-+0-9.eE]+) % \(at most [-+0-9.eE]+\), ([-+0-9.eE]+) mV at ")
PARTS = ("internal", "switching", "leakage", "clock", "sequential", "combinational", "macro", "pad")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="report.json of the sign-off run")
    parser.add_argument("--net", action="append", required=True, help="a supply net whose drop must be reported")
    args = parser.parse_args()

    try:
        with open(args.report) as file:
            report = json.load(file)
        figures = report["figures"]
        checks = report["checks"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        sys.exit(f"sram_scaled_power: {args.report} is not a readable report: {error}")

    missing = []
    total = figures.get("power_mw")
    if isinstance(total, (int, float)):
        print(f"power_mw {total:.2f}")
    else:
        missing.append("power_mw")
    for part in PARTS:
        value = figures.get(f"{part}_power_mw")
        if isinstance(value, (int, float)):
            print(f"  {part}_power_mw {value:.3f}")

    # the ir check gives each net's drop only in its item text
    items = {item.get("name"): item for item in (checks.get("ir") or {}).get("items", [])}
    for net in args.net:
        item = items.get(f"drop/{net}", {})
        match = DROP.match(item.get("text", ""))
        if not match:
            missing.append(f"drop/{net}")
            continue
        print(f"drop {net} {float(match.group(1)):.2f} % ({float(match.group(2)):.3g} mV), {item['status']}")

    for name in ("power", "ir"):
        status = (checks.get(name) or {}).get("status", "not run")
        if status != "pass":
            print(f"check {name}: {status}")
    if missing:
        sys.exit(f"sram_scaled_power: no {', '.join(missing)} in {args.report}")


if __name__ == "__main__":
    main()
