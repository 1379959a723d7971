#!/usr/bin/env python3
"""Clock power of a layout, broken down the way sign-off's power check counts it.

Sign-off's power check (signoff help layout, section power) runs OpenSTA's
instance_power at the typical corner with no clock defined, every pin taking
the activity of the workload's gate-level run. It counts as clock power every
instance with an output that carries a clock (the tree's buffers, the clock
gates, the clock multiplexers), as sequential power every register, and the
rest as combinational, with the macros apart. A buffer's switching power is
that of its output net, wire and load pins together, so the clock pins of the
gates, SRAMs and registers on the tree count in clock power through their
driver; a register's own internal energy at its clock pin is sequential.

Subcommands:

duty    the per-gate table of enable duty from a sign-off run's activity file:
        python3 scripts/clock_power.py duty --activity RUN/activity/activity.tcl
            --out scripts/clock_gate_duty.tsv
trace   (run by scripts/clock_power.tcl) trace the clock network of a netlist
        dump, write the activity of its pins and the list of its nets
run     the whole estimate of one layout: OpenROAD's session, then the report
        python3 scripts/clock_power.py run --odb build/vdec/cts/vdec.odb --out DIR
            [--spef SPEF] [--activity ACTIVITY] [--signoff RUN] [--wire-scale K]
report  the breakdown of a finished run folder, optionally against a sign-off run
        python3 scripts/clock_power.py report --out DIR [--signoff RUN]

Without --spef the wires are estimated from the placement (the clock-tree
stage); without --activity the clock network takes the activity of the duty
table: the core clock's rate everywhere before the gates, and behind each gate
that rate times the share of edges that the gate passed in the workload.
Copies of a gate (<gate>_copy_N) share their gate's row.
"""

import argparse
import collections
import json
import os
import re
import statistics
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
DUTY_TABLE = HERE / "clock_gate_duty.tsv"
COPY = re.compile(r"^(.*)_copy_\d+$")


def plain(name):
    """A name as sign-off's tables write it: no escapes."""
    return name.replace("\\", "")


def gate_of(instance):
    """The RTL gate that an instance of a clock gate stands for."""
    name = plain(instance)
    match = COPY.match(name)
    return match[1] if match else name


def kind_of(master):
    if master.startswith("ICG"):
        return "gate"
    if re.match(r"(BUF|HB|INV)", master):
        return "repeater"
    if re.match(r"(DFF|SDF|DHL|DLL|ASYNC_DFF)", master):
        return "register"
    if master.startswith("fakeregfile"):
        return "sram"
    if master.startswith("pll_"):
        return "pll"
    if master.startswith(("TAPCELL", "FILLER", "DECAP", "TIE")):
        return "physical"
    return "logic"


# ------------------------------------------------------------------ duty table

def read_activity(path):
    """{pin name with dots: (density per s, duty)} from sign-off's activity file."""
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    found = {}
    with open(path) as file:
        for line in file:
            match = pattern.match(line)
            if match:
                found[match[1].replace("\\", "")] = (float(match[2]), float(match[3]))
    return found


def cmd_duty(args):
    activity = read_activity(args.activity)
    gates = collections.defaultdict(list)
    for pin, value in activity.items():
        instance, _, port = pin.rpartition(".")
        if port == "GCLK":
            gates[gate_of(instance)].append(instance)
    rows = []
    for gate in sorted(gates):
        copies = sorted(gates[gate])
        clk = [activity[f"{name}.CLK"][0] for name in copies]
        passed = [activity[f"{name}.GCLK"][0] / activity[f"{name}.CLK"][0] if activity[f"{name}.CLK"][0] else 0.0 for name in copies]
        ena = activity.get(f"{gate}.ENA", (0.0, 0.0))
        if max(passed) - min(passed) > 1e-3:
            print(f"duty: copies of {gate} differ: {min(passed):.4f} to {max(passed):.4f}", file=sys.stderr)
        rows.append((gate, len(copies), statistics.mean(clk), statistics.mean(passed), ena[0], ena[1]))
    roots = {
        "core": "u_pll.u_pll.clk_out",
        "ring": "ring_clk",
        "ref": "pll_ref_clk",
        "scan": "scan_clk",
    }
    with open(args.out, "w") as out:
        out.write("# Enable duty of each clock gate in the workload of sign-off's power check, written by\n")
        out.write(f"# python3 scripts/clock_power.py duty --activity {args.label or args.activity}\n")
        out.write("# pass: the share of clock edges that the gate passed (GCLK over CLK transitions); ena_duty:\n")
        out.write("# the share of time that ENA was high; ena_density: ENA transitions per second. Copies\n")
        out.write("# (<gate>_copy_N) share their gate's row. The clock rows are the roots' transitions per\n")
        out.write("# second and share of time high.\n")
        for root, pin in roots.items():
            density, duty = activity.get(pin, (0.0, 0.0))
            out.write(f"clock\t{root}\t{density:.6g}\t{duty:.6g}\n")
        out.write("gate\tinstances\tclk_density\tpass\tena_density\tena_duty\n")
        for gate, count, clk, passed, ena_density, ena_duty in rows:
            out.write(f"{gate}\t{count}\t{clk:.6g}\t{passed:.6f}\t{ena_density:.6g}\t{ena_duty:.6f}\n")
    mean = statistics.mean(row[3] for row in rows) if rows else 0.0
    print(f"duty: {len(rows)} gates, {sum(row[1] for row in rows)} instances, mean pass {mean:.4f}; written to {args.out}")


def read_duty(path):
    clocks, gates = {}, {}
    header = None
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "clock":
            clocks[fields[1]] = (float(fields[2]), float(fields[3]))
        elif fields[0] == "gate":
            header = fields
        elif header:
            row = dict(zip(header, fields))
            gates[row["gate"]] = {key: float(row[key]) for key in ("clk_density", "pass", "ena_density", "ena_duty")}
    return clocks, gates


# ------------------------------------------------------------------ tracing

class Netlist:
    def __init__(self, path):
        self.masters = {}
        self.nets = {}
        self.pin_net = {}
        for line in open(path):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "I":
                self.masters[fields[1]] = fields[2]
            elif fields[0] == "N":
                pins = []
                for text in fields[2:]:
                    name, _, io = text.rpartition(":")
                    instance, _, port = name.rpartition("/")
                    pins.append((instance, port, io))
                    if instance:
                        self.pin_net[(instance, port)] = fields[1]
                self.nets[fields[1]] = pins
        self.pins_of = collections.defaultdict(list)
        for (instance, port), net in self.pin_net.items():
            self.pins_of[instance].append((port, net))

    def kind(self, instance):
        return kind_of(self.masters[instance])

    def outputs(self, instance):
        return [net for port, net in self.pins_of[instance] if any(
            pin[0] == instance and pin[1] == port and pin[2] == "O" for pin in self.nets[net])]


def trace(netlist, roots):
    """Walk the clock network from each root net: {net: info}, {instance: info}."""
    nets, instances = {}, {}
    for domain, net in roots:
        if net is None or net in nets:
            continue
        stack = [(net, None, 0)]
        nets[net] = {"domain": domain, "gate": None, "depth": 0}
        while stack:
            net, gate, depth = stack.pop()
            for instance, port, io in netlist.nets[net]:
                if not instance or io == "O":
                    continue
                kind = netlist.kind(instance)
                follow = []
                if kind == "gate" and port == "CLK":
                    instances[instance] = {"role": "gate", "domain": domain, "gate": gate_of(instance), "net": net}
                    follow = [(n, gate_of(instance)) for n in netlist.outputs(instance)]
                elif kind in ("repeater", "logic"):
                    instances.setdefault(instance, {"role": kind, "domain": domain, "gate": gate, "net": net})
                    follow = [(n, gate) for n in netlist.outputs(instance)]
                for out, behind in follow:
                    if out not in nets:
                        nets[out] = {"domain": domain, "gate": behind, "depth": depth + 1}
                        stack.append((out, behind, depth + 1))
    return nets, instances


def load_kind(netlist, instance, port):
    if not instance:
        return "port"
    kind = netlist.kind(instance)
    if kind == "gate":
        return "gate_clk" if port == "CLK" else "gate_other"
    if kind == "register":
        return "register_clk" if port in ("CLK", "CLKN") else "register_other"
    if kind == "sram":
        return "sram_clk"
    if kind in ("repeater", "logic"):
        return "buffer_in"
    return kind


def find_roots(netlist):
    def pin_net(instance, port):
        return netlist.pin_net.get((instance, port))

    pll = next((name for name, master in netlist.masters.items() if master.startswith("pll_")), None)
    ports = {}
    for net, pins in netlist.nets.items():
        for instance, port, io in pins:
            if not instance:
                ports[port] = net
    return [("core", pin_net(pll, "clk_out") if pll else None), ("ring", ports.get("ring_clk")),
            ("scan", ports.get("scan_clk")), ("ref", ports.get("pll_ref_clk"))]


def register_enables(netlist, registers):
    """Registers whose D input is driven by a cell that takes their own output, directly or through
    one inverter or buffer: the hold multiplexer of a load enable (and a few state bits that feed
    themselves back the same way). {register: master of the cell before D}."""
    def driver(net):
        return next((i for i, p, io in netlist.nets.get(net, []) if io == "O" and i), None)

    found = {}
    for register in registers:
        outputs = {net for port, net in netlist.pins_of[register] if port in ("QN", "Q")}
        d_net = netlist.pin_net.get((register, "D"))
        cell = driver(d_net) if d_net else None
        if not cell or not outputs or netlist.kind(cell) != "logic":
            continue
        for port, net in netlist.pins_of[cell]:
            if net == d_net:
                continue
            before = driver(net)
            if net in outputs or (before and netlist.kind(before) == "repeater" and any(
                    n in outputs for p, n in netlist.pins_of[before] if n != net)):
                found[register] = netlist.masters[cell]
                break
    return found


def cmd_trace(args):
    netlist = Netlist(args.netlist)
    out = Path(args.out)
    clocks, gates = read_duty(args.duty)
    roots = find_roots(netlist)
    nets, instances = trace(netlist, roots)
    mean_pass = statistics.mean(row["pass"] for row in gates.values()) if gates else 1.0
    missing = sorted({info["gate"] for info in instances.values() if info["role"] == "gate"} - gates.keys())
    if missing:
        print(f"trace: {len(missing)} gates have no duty, taken at the mean {mean_pass:.4f}: {', '.join(missing[:3])}")

    def density(info):
        rate, duty = clocks.get(info["domain"], (0.0, 0.0))
        if info["gate"] is None:
            return rate, duty
        share = gates.get(info["gate"], {"pass": mean_pass})["pass"]
        return rate * share, duty * share

    sinks = []
    loads = collections.Counter()
    with open(out / "activity.tcl", "w") as act:
        act.write("proc cp_act {pin density duty} {\n"
                  "    set found [sta::find_pin $pin]\n"
                  "    if {$found eq \"\" || $found eq \"NULL\"} { incr ::cp_missing; return }\n"
                  "    sta::set_power_pin_activity $found $density $duty\n"
                  "}\n"
                  "set ::cp_missing 0\n")
        for net, info in nets.items():
            rate, duty = density(info)
            for instance, port, io in netlist.nets[net]:
                if not instance:
                    if io == "I":
                        act.write(f"sta::set_power_input_port_activity [get_ports {{{port}}}] {rate:.6g} {duty:.6g}\n")
                    continue
                act.write(f"cp_act {{{instance}/{port}}} {rate:.6g} {duty:.6g}\n")
                if io != "O":
                    kind = load_kind(netlist, instance, port)
                    loads[kind] += 1
                    sinks.append((net, instance, port, kind))
        for instance, info in instances.items():
            if info["role"] == "gate":
                row = gates.get(info["gate"], {"ena_density": 0.0, "ena_duty": mean_pass})
                act.write(f"cp_act {{{instance}/ENA}} {row['ena_density']:.6g} {row['ena_duty']:.6g}\n")
                act.write(f"cp_act {{{instance}/SE}} 0 0\n")
        act.write("puts \"clock_power: $::cp_missing pins of the activity not found\"\n")
    with open(out / "clock_nets.txt", "w") as file:
        for net in nets:
            pin = next((f"{i}/{p}" for i, p, io in netlist.nets[net] if i), None)
            if pin:
                file.write(f"{net}\t{pin}\n")
    registers = [instance for net, instance, port, kind in sinks if kind == "register_clk"]
    enables = register_enables(netlist, registers)
    trace_data = {
        "roots": roots,
        "nets": nets,
        "instances": instances,
        "sinks": sinks,
        "masters": {name: netlist.masters[name] for name in set(instances) | {s[1] for s in sinks}},
        "drivers": {net: next(((i, p) for i, p, io in netlist.nets[net] if io == "O" and i), None) for net in nets},
        "load_enables": enables,
        "duty": args.duty,
    }
    (out / "trace.json").write_text(json.dumps(trace_data))
    print(f"trace: {len(nets)} clock nets, {len(instances)} clock instances, loads "
          + ", ".join(f"{kind} {count}" for kind, count in sorted(loads.items()))
          + f", {len(enables)} load-enable registers")


# ------------------------------------------------------------------ report

def read_instances(path):
    rows = {}
    with open(path) as file:
        next(file)
        for line in file:
            fields = line.rstrip("\n").split("\t")
            try:
                rows[fields[0]] = (fields[1], float(fields[2]), float(fields[3]), float(fields[4]), float(fields[5]))
            except (ValueError, IndexError):
                rows[fields[0]] = (fields[1], 0.0, 0.0, 0.0, 0.0)
    return rows


def short(master):
    return master.replace("_ASAP7_75t_", "_")


def tree_part(name):
    """The part of the core tree that a repeater belongs to, by the clock tree script's names."""
    name = plain(name)
    if name.startswith(("clock_forward", "clock_spine", "clock_tap", "clock_pad")) or name == "core_clock_root":
        return "trunk (forward, spine, taps, delay pads)"
    if name.startswith("clock_sram"):
        return "SRAM clock buffers"
    return "leaf buffers (tree synthesis and repair)"


def breakdown(out, signoff=None):
    out = Path(out)
    data = json.loads((out / "trace.json").read_text())
    mine = read_instances(out / "instances.tsv")
    clocks, gates = read_duty(data["duty"])
    nets, instances, masters = data["nets"], data["instances"], data["masters"]
    wires = {}
    for line in list(open(out / "nets.tsv"))[1:]:
        net, wire, pins = line.rstrip("\n").split("\t")
        wires[net] = (float(wire), float(pins))
    pin_cap = {}
    for line in list(open(out / "pins.tsv"))[1:]:
        pin, cap = line.rstrip("\n").split("\t")
        pin_cap[pin] = float(cap)

    def power(name):
        return mine.get(plain(name), ("", 0.0, 0.0, 0.0, 0.0))

    result = {"folder": str(out)}
    # clock power as sign-off groups it: every traced instance that drives a clock net
    drivers = {}
    for net, driver in data["drivers"].items():
        if driver and driver[0] in instances:
            drivers.setdefault(driver[0], []).append(net)
    clock_instances = sorted(drivers)
    result["clock_power_mw"] = sum(power(name)[4] for name in clock_instances) * 1e3
    result["clock_instances"] = len(clock_instances)

    # the always-on core tree: nets of the core clock before any gate
    always_on = [net for net, info in nets.items() if info["domain"] == "core" and info["gate"] is None]
    parts = collections.Counter()
    caps = collections.Counter()
    counts = collections.Counter()
    for net in always_on:
        caps["wire"] += wires.get(net, (0.0, 0.0))[0]
    by_net = collections.defaultdict(list)
    for net, instance, port, kind in data["sinks"]:
        by_net[net].append((instance, port, kind))
    switching_parts = collections.Counter()
    for net in always_on:
        driver = data["drivers"][net]
        wire, pins = wires.get(net, (0.0, 0.0))
        net_caps = collections.Counter({"wire": wire})
        for instance, port, kind in by_net[net]:
            net_caps[kind] += pin_cap.get(f"{plain(instance)}/{port}", 0.0)
            counts[kind] += 1
        total = sum(net_caps.values())
        caps.update({k: v for k, v in net_caps.items() if k != "wire"})
        if driver and driver[0] in instances and total > 0:
            switching = power(driver[0])[2]
            for kind, cap in net_caps.items():
                switching_parts[kind] += switching * cap / total
    tree_repeaters = [name for name in clock_instances if instances[name]["role"] != "gate"
                      and instances[name]["domain"] == "core" and instances[name]["gate"] is None]
    by_part = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for name in tree_repeaters:
        row = by_part[tree_part(name)]
        _, internal, switching, leakage, total = power(name)
        row[0] += 1
        row[1] += internal
        row[2] += switching
        row[3] += leakage
    result["tree"] = {
        "nets": len(always_on),
        "sinks": sum(counts.values()),
        "loads": dict(counts),
        "cap_pf": {kind: value * 1e12 for kind, value in caps.items()},
        "switching_mw_by_load": {kind: value * 1e3 for kind, value in switching_parts.items()},
        "repeaters": {part: {"count": row[0], "internal_mw": row[1] * 1e3, "switching_mw": row[2] * 1e3,
                             "leakage_mw": row[3] * 1e3} for part, row in by_part.items()},
        "density": clocks.get("core", (0, 0))[0],
    }
    # other clock domains
    result["other_clock_mw"] = {domain: sum(power(name)[4] for name in clock_instances if instances[name]["domain"] == domain) * 1e3
                                for domain in ("ring", "scan", "ref")}

    # gates by master and by load
    gate_names = [name for name in clock_instances if instances[name]["role"] == "gate"]
    gated_nets = {}
    for name in gate_names:
        for net in drivers[name]:
            gated_nets[net] = name
    registers_behind = collections.Counter()
    gated_net_cap = {}
    for net, name in gated_nets.items():
        wire, _ = wires.get(net, (0.0, 0.0))
        regs = [s for s in by_net[net] if s[2] == "register_clk"]
        registers_behind[name] = len(regs)
        gated_net_cap[name] = (wire, sum(pin_cap.get(f"{plain(i)}/{p}", 0.0) for i, p, k in by_net[net]))
    by_master = collections.defaultdict(lambda: {"count": 0, "clk_pf": 0.0, "internal_mw": 0.0, "switching_mw": 0.0, "total_mw": 0.0, "registers": 0})
    for name in gate_names:
        row = by_master[short(masters[name])]
        _, internal, switching, leakage, total = power(name)
        row["count"] += 1
        row["clk_pf"] += pin_cap.get(f"{plain(name)}/CLK", 0.0) * 1e12
        row["internal_mw"] += internal * 1e3
        row["switching_mw"] += switching * 1e3
        row["total_mw"] += total * 1e3
        row["registers"] += registers_behind[name]
    result["gates_by_master"] = dict(by_master)
    bands = [(0, 0), (1, 4), (5, 8), (9, 12), (13, 16), (17, 10 ** 6)]
    by_load = []
    for low, high in bands:
        names = [n for n in gate_names if low <= registers_behind[n] <= high]
        by_load.append({"registers": f"{low}" if low == high else (f"{low} to {high}" if high < 10 ** 6 else f"{low} or more"),
                        "gates": len(names),
                        "clk_pf": sum(pin_cap.get(f"{plain(n)}/CLK", 0.0) for n in names) * 1e12,
                        "power_mw": sum(power(n)[4] for n in names) * 1e3})
    result["gates_by_load"] = by_load
    result["gated_nets"] = {
        "count": len(gated_nets),
        "wire_pf": sum(v[0] for v in gated_net_cap.values()) * 1e12,
        "pins_pf": sum(v[1] for v in gated_net_cap.values()) * 1e12,
        "registers": sum(registers_behind.values()),
        "gate_switching_mw": sum(power(n)[2] for n in gate_names) * 1e3,
    }
    # per RTL gate
    per_gate = collections.defaultdict(lambda: {"copies": 0, "registers": 0, "masters": collections.Counter(), "power_mw": 0.0})
    for name in gate_names:
        row = per_gate[instances[name]["gate"]]
        row["copies"] += 1
        row["registers"] += registers_behind[name]
        row["masters"][short(masters[name])] += 1
        row["power_mw"] += power(name)[4] * 1e3
    result["per_gate"] = {gate: {"copies": row["copies"], "registers": row["registers"],
                                 "masters": dict(row["masters"]), "power_mw": row["power_mw"],
                                 "pass": gates.get(gate, {}).get("pass"), "ena_duty": gates.get(gate, {}).get("ena_duty")}
                          for gate, row in per_gate.items()}
    passes = [row["pass"] for row in gates.values()]
    edges = [0.0, 1e-9, 0.05, 0.1, 0.2, 0.3, 0.5, 1.0001]
    result["duty_distribution"] = []
    for low, high in zip(edges, edges[1:]):
        names = [g for g, row in gates.items() if low <= row["pass"] < high]
        result["duty_distribution"].append({"from": low, "to": high, "gates": len(names),
                                            "copies": sum(per_gate[g]["copies"] for g in names if g in per_gate),
                                            "registers": sum(per_gate[g]["registers"] for g in names if g in per_gate)})
    if passes:
        result["mean_pass"] = statistics.mean(passes)
        weights = [(per_gate[g]["registers"], row["pass"]) for g, row in gates.items() if g in per_gate]
        total = sum(w for w, _ in weights)
        result["register_weighted_pass"] = sum(w * p for w, p in weights) / total if total else None

    # registers on the always-on tree and behind gates; their power is sign-off's where a run is
    # given, since the estimate sets no activity off the clock network
    enables = data["load_enables"]
    if signoff:
        theirs = read_instances(Path(signoff) / "power" / "instances.tsv")
        power = lambda name: theirs.get(plain(name), ("", 0.0, 0.0, 0.0, 0.0))  # noqa: E731
        result["register_power_from"] = str(signoff)
    else:
        result["register_power_from"] = "this estimate (activity off the clock network not set: not meaningful)"
    reg_rows = collections.defaultdict(lambda: [0, 0.0])
    regs_gated = []
    for net, instance, port, kind in data["sinks"]:
        if kind != "register_clk":
            continue
        info = nets[net]
        if info["domain"] != "core":
            key = f"{info['domain']} clock"
        elif info["gate"] is None:
            key = "always-on, load enable" if instance in enables else "always-on, no enable"
        else:
            key = "behind a gate"
            pass_ = gates.get(info["gate"], {}).get("pass")
            if pass_ is not None:
                regs_gated.append((pass_, power(instance)[4]))
        reg_rows[key][0] += 1
        reg_rows[key][1] += power(instance)[4]
    result["registers"] = {key: {"count": row[0], "power_mw": row[1] * 1e3, "each_uw": row[1] / row[0] * 1e6 if row[0] else 0.0}
                           for key, row in reg_rows.items()}
    # register power against its gate's pass, fitted over the gated registers: P = a + b * pass
    if len(regs_gated) > 2:
        xs = [p for p, _ in regs_gated]
        ys = [w for _, w in regs_gated]
        mx, my = statistics.mean(xs), statistics.mean(ys)
        sxx = sum((x - mx) ** 2 for x in xs)
        b = sum((x - mx) * (y - my) for x, y in zip(xs, ys)) / sxx if sxx else 0.0
        a = my - b * mx
        result["register_fit_uw"] = {"at_zero": a * 1e6, "per_pass": b * 1e6, "at_one": (a + b) * 1e6}
    result["registers_mw"] = sum(row[1] for row in reg_rows.values()) * 1e3
    result["load_enable_masters"] = dict(collections.Counter(short(m).split("_")[0] for m in enables.values()).most_common(8))

    # the largest gates by registers
    result["largest"] = sorted(({"gate": g, **{k: v for k, v in row.items()}} for g, row in result["per_gate"].items()),
                               key=lambda row: -row["registers"])[:20]

    if signoff:
        result["signoff"] = compare(signoff, mine, clock_instances)
    return result


def compare(run, mine, clock_instances):
    run = Path(run)
    report = json.loads((run / "report.json").read_text())
    figures = {key: value for key, value in report.get("figures", {}).items() if key.endswith("_mw")}
    theirs = read_instances(run / "power" / "instances.tsv")
    log = (run / "power" / "clocks.log").read_text() if (run / "power" / "clocks.log").exists() else ""
    group = set(re.findall(r"^GROUP clock (\S+)$", log, re.M))
    mine_set = {plain(name) for name in clock_instances}
    macros = {name for name, row in theirs.items() if row[0].startswith(("pll_", "fakeregfile"))}
    group -= macros
    return {
        "figures": figures,
        "clock_group": len(group),
        "traced_not_in_group": sorted(mine_set - group)[:10],
        "group_not_traced": sorted(group - mine_set)[:10],
        "group_mw_their_power": sum(theirs[name][4] for name in group if name in theirs) * 1e3,
        "traced_mw_their_power": sum(theirs[name][4] for name in mine_set if name in theirs) * 1e3,
    }


def fmt(value, digits=3):
    return f"{value:,.{digits}f}"


def text_report(result):
    lines = []
    add = lines.append
    add(f"clock power estimate: {fmt(result['clock_power_mw'])} mW over {result['clock_instances']} clock instances")
    if "signoff" in result:
        so = result["signoff"]
        clock = so["figures"].get("clock_power_mw")
        if clock:
            add(f"sign-off clock_power_mw {fmt(clock)}: error {fmt(result['clock_power_mw'] - clock)} mW "
                f"({100 * (result['clock_power_mw'] - clock) / clock:+.2f}%)")
        add(f"sign-off clock group {so['clock_group']} instances, {fmt(so['group_mw_their_power'])} mW; traced instances "
            f"in sign-off's table {fmt(so['traced_mw_their_power'])} mW; traced but not grouped {so['traced_not_in_group']}, "
            f"grouped but not traced {so['group_not_traced']}")
        add("sign-off figures: " + ", ".join(f"{k} {fmt(v)}" for k, v in sorted(so["figures"].items())))
    tree = result["tree"]
    add("")
    add(f"always-on core tree: {tree['nets']} nets, {tree['sinks']} load pins at {tree['density']:.5g} transitions/s")
    total_cap = sum(tree["cap_pf"].values())
    for kind in sorted(tree["cap_pf"], key=lambda k: -tree["cap_pf"][k]):
        add(f"  {kind:14s} {tree['loads'].get(kind, '-')!s:>6} pins {fmt(tree['cap_pf'][kind])} pF "
            f"({100 * tree['cap_pf'][kind] / total_cap:.1f}%) switching {fmt(tree['switching_mw_by_load'].get(kind, 0.0))} mW")
    add(f"  total {fmt(total_cap)} pF, switching {fmt(sum(tree['switching_mw_by_load'].values()))} mW")
    for part, row in sorted(tree["repeaters"].items()):
        add(f"  repeaters, {part}: {row['count']} cells, internal {fmt(row['internal_mw'])} mW, switching "
            f"{fmt(row['switching_mw'])} mW, leakage {fmt(row['leakage_mw'], 4)} mW")
    add("  other clocks' instances: " + ", ".join(f"{k} {fmt(v)} mW" for k, v in result["other_clock_mw"].items()))
    add("")
    add("gates by master: master, instances, CLK pins pF, registers, internal mW, switching mW, total mW")
    for master, row in sorted(result["gates_by_master"].items(), key=lambda kv: -kv[1]["count"]):
        add(f"  {master:18s} {row['count']:5d} {fmt(row['clk_pf'])} {row['registers']:6d} {fmt(row['internal_mw'])} "
            f"{fmt(row['switching_mw'])} {fmt(row['total_mw'])}")
    add("gates by registers driven: registers, instances, CLK pins pF, power mW")
    for row in result["gates_by_load"]:
        add(f"  {row['registers']:10s} {row['gates']:5d} {fmt(row['clk_pf'])} {fmt(row['power_mw'])}")
    g = result["gated_nets"]
    add(f"gated nets: {g['count']}, wire {fmt(g['wire_pf'])} pF, pins {fmt(g['pins_pf'])} pF, {g['registers']} registers, "
        f"gates' switching {fmt(g['gate_switching_mw'])} mW")
    add("")
    add(f"registers: place, count, power mW, each uW (power from {result['register_power_from']})")
    for key, row in sorted(result["registers"].items()):
        add(f"  {key:24s} {row['count']:6d} {fmt(row['power_mw'])} {fmt(row['each_uw'])}")
    if "register_fit_uw" in result:
        fit = result["register_fit_uw"]
        add(f"  gated register power fit: {fmt(fit['at_zero'])} uW + {fmt(fit['per_pass'])} uW x pass")
    add(f"  cells before D of all load-enable registers: {result['load_enable_masters']}")
    add("")
    add(f"gate duty (pass): mean {result.get('mean_pass', 0):.4f}, register-weighted {result.get('register_weighted_pass') or 0:.4f}")
    for row in result["duty_distribution"]:
        add(f"  {row['from']:.2f} to {min(row['to'], 1):.2f}: {row['gates']} gates, {row['copies']} instances, {row['registers']} registers")
    add("")
    add("largest gates by registers: gate, registers, copies, masters, pass, power mW")
    for row in result["largest"]:
        add(f"  {row['gate']} {row['registers']} {row['copies']} {row['masters']} "
            f"{row['pass'] if row['pass'] is None else round(row['pass'], 4)} {fmt(row['power_mw'])}")
    return "\n".join(lines) + "\n"


def table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return "\n".join(lines) + "\n\n"


def rst_tables(result):
    """The breakdown's tables, as the run records write them."""
    text = ""
    tree = result["tree"]
    total = sum(tree["cap_pf"].values())
    rows = [[kind.replace("_", " "), tree["loads"].get(kind, "-"), fmt(tree["cap_pf"][kind]),
             f"{100 * tree['cap_pf'][kind] / total:.1f}%", fmt(tree["switching_mw_by_load"].get(kind, 0.0))]
            for kind in sorted(tree["cap_pf"], key=lambda k: -tree["cap_pf"][k])]
    rows.append(["total", tree["sinks"], fmt(total), "100%", fmt(sum(tree["switching_mw_by_load"].values()))])
    text += table("Capacitance switched by the always-on core tree, and its drivers' switching power",
                  ["load", "pins", "pF", "share", "switching mW"], rows)
    rows = [[part, row["count"], fmt(row["internal_mw"]), fmt(row["switching_mw"]), fmt(row["leakage_mw"], 4)]
            for part, row in sorted(tree["repeaters"].items())]
    text += table("Repeaters of the always-on core tree", ["part", "cells", "internal mW", "switching mW", "leakage mW"], rows)
    rows = [[master, row["count"], fmt(row["clk_pf"]), row["registers"], fmt(row["internal_mw"]), fmt(row["switching_mw"]),
             fmt(row["total_mw"])] for master, row in sorted(result["gates_by_master"].items(), key=lambda kv: -kv[1]["count"])]
    text += table("Clock gates by master", ["master", "instances", "CLK pins pF", "registers", "internal mW", "switching mW",
                                            "total mW"], rows)
    rows = [[row["registers"], row["gates"], fmt(row["clk_pf"]), fmt(row["power_mw"])] for row in result["gates_by_load"] if row["gates"]]
    text += table("Clock gate instances by registers driven", ["registers", "instances", "CLK pins pF", "gates' power mW"], rows)
    rows = [[key, row["count"], fmt(row["power_mw"]), fmt(row["each_uw"])] for key, row in sorted(result["registers"].items())]
    text += table("Registers by clock", ["clock", "registers", "power mW", "each uW"], rows)
    rows = [[("above 0" if 0 < row["from"] < 1e-6 else f"{row['from']:.2f}") + f" to {min(row['to'], 1.0):.2f}"
             if row["to"] > 1e-9 else "0 (never enabled)", row["gates"],
             row["copies"], row["registers"]] for row in result["duty_distribution"] if row["gates"]]
    text += table("Gates by the share of clock edges passed", ["pass", "gates", "instances", "registers"], rows)
    rows = [[row["gate"].replace("*", "\\*"), row["registers"], row["copies"],
             ", ".join(f"{k.split('_')[0]} {v}" for k, v in sorted(row["masters"].items(), key=lambda kv: -kv[1])),
             "-" if row["pass"] is None else f"{row['pass']:.4f}", fmt(row["power_mw"])] for row in result["largest"]]
    text += table("The 20 largest gates by registers", ["gate", "registers", "instances", "masters", "pass", "gates' power mW"], rows)
    return text


def cmd_report(args):
    result = breakdown(args.out, args.signoff)
    (Path(args.out) / "breakdown.rst").write_text(rst_tables(result))
    (Path(args.out) / "breakdown.json").write_text(json.dumps(result, indent=1))
    text = text_report(result)
    (Path(args.out) / "breakdown.txt").write_text(text)
    print(text, end="")


# ------------------------------------------------------------------ run

def cmd_run(args):
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    kit = Path(platform) / "lib" / "NLDM"
    libs = sorted(str(p) for p in kit.glob("asap7sc7p5t_*_TT_*") if re.search(r"_(AO|OA|SIMPLE|INVBUF|SEQ)_(R|L|SL)VT_TT_", p.name))
    libs += [str(Path(args.sram_lib).resolve()), str((HERE.parent / "macros/pll_dec/pll_dec_tt.lib").resolve())]
    env = dict(os.environ, CP_LIBS=" ".join(libs), CP_OUT=str(out), PLATFORM_DIR=platform,
               CP_PYTHON=f"{sys.executable} {Path(__file__).resolve()}",
               CP_TRACE_ARGS=f"--duty {Path(args.duty).resolve()}",
               CP_SETTINGS=str((HERE.parent / "flow/settings.tcl").resolve()),
               CP_WIRE_SCALE=str(args.wire_scale), CP_PORT_LOAD=str(args.port_load))
    if args.odb:
        env["CP_ODB"] = str(Path(args.odb).resolve())
    else:
        env["CP_DEF"] = str(Path(args.def_).resolve())
        lefs = [f"{platform}/lef/asap7_tech_1x_201209.lef"]
        lefs += [f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")]
        lefs += [f"{platform}/lef/fakeregfile_128x64.lef", str((HERE.parent / "macros/pll_dec/pll_dec.lef").resolve())]
        env["CP_LEFS"] = " ".join(lefs)
    if args.spef:
        env["CP_SPEF"] = str(Path(args.spef).resolve())
    if args.activity:
        env["CP_ACTIVITY"] = str(Path(args.activity).resolve())
    command = [args.pnr, "-no_init", "-no_splash", "-exit", "-threads", str(args.threads), str(HERE / "clock_power.tcl")]
    with open(out / "log.txt", "w") as log:
        done = subprocess.run(command, env=env, stdout=log, stderr=subprocess.STDOUT, cwd=out)
    if done.returncode:
        print((out / "log.txt").read_text()[-3000:], file=sys.stderr)
        sys.exit(f"clock_power: the session failed; see {out / 'log.txt'}")
    for line in (out / "log.txt").read_text().splitlines():
        if line.startswith(("clock_power:", "trace:")):
            print(line)
    args.out = str(out)
    cmd_report(args)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    sub = parser.add_subparsers(dest="command", required=True)
    duty = sub.add_parser("duty")
    duty.add_argument("--activity", required=True)
    duty.add_argument("--label", help="how the header names the activity file")
    duty.add_argument("--out", default=str(DUTY_TABLE))
    tr = sub.add_parser("trace")
    tr.add_argument("--netlist", required=True)
    tr.add_argument("--out", required=True)
    tr.add_argument("--duty", default=str(DUTY_TABLE))
    run = sub.add_parser("run")
    source = run.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb")
    source.add_argument("--def", dest="def_")
    run.add_argument("--spef")
    run.add_argument("--activity")
    run.add_argument("--duty", default=str(DUTY_TABLE))
    run.add_argument("--signoff", help="a sign-off run's folder (report.json, power/) to compare with")
    run.add_argument("--sram-lib", default="build/vdec/lib/fakeregfile_128x64.lib")
    run.add_argument("--wire-scale", type=float, default=1.0)
    run.add_argument("--port-load", type=float, default=0.005)
    run.add_argument("--pnr", default="openroad")
    run.add_argument("--threads", type=int, default=4)
    run.add_argument("--out", required=True)
    rep = sub.add_parser("report")
    rep.add_argument("--out", required=True)
    rep.add_argument("--signoff")
    args = parser.parse_args()
    {"duty": cmd_duty, "trace": cmd_trace, "run": cmd_run, "report": cmd_report}[args.command](args)


if __name__ == "__main__":
    main()
