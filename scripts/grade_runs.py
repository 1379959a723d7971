#!/usr/bin/env python3
"""Run every bench run of design.json at each PLL configuration on each built bench, and write one line a
run. A run passes on exit 0 with BENCH PASS and neither BENCH FAIL nor a simulator error. The cycle figures
and latencies of a run must be the same at every configuration."""

import argparse
import concurrent.futures
import json
import os
import re
import shlex
import subprocess
import sys

FIGURE = re.compile(r"^FIGURE (\S+) (\S+)$")
# the PLL's reference period; the configuration holds the multiplier in bits 7:0 and the divider less one
# in bits 11:8
REFERENCE_NS = 40.0
LATENCY = re.compile(r"^info  latency of macroblock ([0-9]+) .*: ([0-9]+) cycles$")
PERIOD = re.compile(r"^info  cycle [0-9]+: core clock period ([0-9.]+) ns$")
FAULT = re.compile(r"^(ERROR |BENCH FAIL)|%Error|%Fatal|Assertion failed")


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def judge(log, status):
    lines = log.splitlines()
    faults = [line for line in lines if FAULT.search(line)]
    figures = []
    latencies = []
    periods = []
    for line in lines:
        match = FIGURE.match(line)
        if match:
            figures.append(f"{match.group(1)} {match.group(2)}")
        match = LATENCY.match(line)
        if match:
            latencies.append(f"{match.group(1)}:{match.group(2)}")
        match = PERIOD.match(line)
        if match:
            periods.append(match.group(1))
    passed = status == 0 and "BENCH PASS" in lines and not faults
    if passed:
        result = "BENCH PASS"
    elif faults:
        result = faults[0]
    elif status != 0:
        result = f"exit {status}"
    else:
        result = "no BENCH PASS line"
    return passed, result, figures, latencies, periods


def run(job, timeout):
    label, bench, start, config, plusargs, period, log_path = job
    command = [bench] + start + plusargs.split() + [f"+period_ns={period:g}", f"+pll_config={config}"]
    try:
        completed = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                   errors="replace", timeout=timeout)
        log, status = completed.stdout, completed.returncode
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout or b""
        log = output.decode(errors="replace") if isinstance(output, bytes) else output
        status = f"time-out after {timeout} s"
    with open(log_path, "w") as file:
        file.write(" ".join(shlex.quote(word) for word in command) + "\n" + log)
    if isinstance(status, str):
        return False, status, [], [], []
    return judge(log, status)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bench", action="append", required=True, metavar="LABEL=PATH",
                        help="a built bench and the label of its lines")
    parser.add_argument("--start", action="append", default=[], metavar="LABEL=ARGS",
                        help="plusargs of the simulator that start a bench's runs")
    parser.add_argument("--configs", nargs="+", required=True, help="PLL_CONFIG values in hex")
    parser.add_argument("--out", required=True, help="folder of the logs and results.txt")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=600, help="seconds a run")
    args = parser.parse_args()

    with open("design.json") as file:
        design = json.load(file)
    # a run's own configuration gives way to the grade's
    runs = [" ".join(word for word in plusargs.split() if not word.startswith("+pll_config="))
            for plusargs in design["bench"]["plusargs"]]
    period = design["clocks"][0]["period_ns"]
    if not runs:
        sys.exit("grade_runs: design.json lists no bench run")

    starts = dict(item.split("=", 1) for item in args.start)
    jobs = []
    for item in args.bench:
        label, bench = item.split("=", 1)
        if not os.access(bench, os.X_OK):
            sys.exit(f"grade_runs: no bench at {bench}")
        os.makedirs(os.path.join(args.out, label), exist_ok=True)
        for plusargs in runs:
            for config in args.configs:
                log_path = os.path.join(args.out, label, f"{run_name(plusargs)}.{config}.log")
                jobs.append((label, bench, shlex.split(starts.get(label, "")), config, plusargs, period, log_path))

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        outcomes = list(pool.map(lambda job: run(job, args.timeout), jobs))

    lines = []
    failed = 0
    seen = {}
    differ = []
    for job, (passed, result, figures, latencies, periods) in zip(jobs, outcomes):
        label, _, _, config, plusargs, _, _ = job
        name = run_name(plusargs)
        configured = REFERENCE_NS * (((int(config, 16) >> 8) & 0xF) + 1) / (int(config, 16) & 0xFF)
        if passed and (not periods or abs(float(periods[0]) - configured) > 0.001 * configured):
            passed = False
            result = f"first core period {periods[0] if periods else 'missing'} ns, not the configured {configured:.4f} ns"
        failed += not passed
        text = f"{label} {name} {config}: {result}; period {' '.join(periods) or '-'} ns"
        if figures:
            text += "; " + ", ".join(figures)
        if latencies:
            text += "; latencies " + " ".join(latencies)
        lines.append(text)
        counts = (figures, latencies)
        if passed:
            earlier = seen.setdefault((label, name), (config, counts))
            if earlier[1] != counts:
                differ.append(f"{label} {name}: cycle figures at {config} differ from those at {earlier[0]}")

    with open(os.path.join(args.out, "results.txt"), "w") as file:
        file.write("\n".join(lines + differ) + "\n")
    print("\n".join(lines + differ))
    print(f"{len(jobs)} runs: {len(jobs) - failed} passed, {failed} failed; "
          f"{len(differ)} with cycle figures that differ between configurations")
    sys.exit(1 if failed or differ else 0)


if __name__ == "__main__":
    main()
