#!/usr/bin/env python3
"""Compare the timing arcs and pin attributes of two Liberty views of one block.

Tables of different indices are compared by linear interpolation over the
range that both cover.
"""

import argparse
import re
import sys

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)

PORT_GROUPS = (
    ("north", ("coef_", "hdr_", "clk_out_north")),
    ("south", ("fill_", "fetch_", "recon_", "clk_out_south")),
    ("ring", ("ring_",)),
    ("scan", ("scan_",)),
)
ARC_TABLES = ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall")
SLEW_TABLES = ("rise_transition", "fall_transition")
PIN_ATTRIBUTES = ("capacitance", "max_transition", "max_capacitance", "direction",
                  "clock", "same_signal", "forwarded_latency_early",
                  "forwarded_latency_late", "port_register_arrival")


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens(text):
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise SystemExit(f"unreadable text at offset {position}")
        position = match.end()
        token = match.group()
        if token.isspace() or token.startswith("/*") or token == "\\\n":
            continue
        yield token
    if position != len(text):
        raise SystemExit(f"unreadable text at offset {position}")


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def parse(text):
    stream = list(tokens(text)) + [None]
    index = 0

    def expect(token):
        nonlocal index
        if stream[index] is None:
            raise SystemExit("the file ends inside a group")
        if stream[index] != token:
            raise SystemExit(f"expected {token!r}, found {stream[index]!r} at token {index}")
        index += 1

    def arguments():
        nonlocal index
        expect("(")
        values = []
        while stream[index] not in (")", None):
            if stream[index] != ",":
                values.append(unquote(stream[index]))
            index += 1
        index += 1
        return values

    def body(group):
        nonlocal index
        while stream[index] not in ("}", None):
            name = stream[index]
            index += 1
            if stream[index] == ":":
                index += 1
                value = []
                while stream[index] not in (";", None):
                    value.append(unquote(stream[index]))
                    index += 1
                index += 1
                group.attributes[name] = " ".join(value)
            elif stream[index] == "(":
                values = arguments()
                if stream[index] == "{":
                    index += 1
                    child = Group(name, values)
                    body(child)
                    expect("}")
                    group.groups.append(child)
                else:
                    group.complex[name] = values
                    if stream[index] == ";":
                        index += 1
            else:
                raise SystemExit(f"unexpected {stream[index]!r} after {name!r}")

    top = Group("file", [])
    while stream[index] is not None:
        name = stream[index]
        index += 1
        values = arguments()
        expect("{")
        library = Group(name, values)
        body(library)
        expect("}")
        top.groups.append(library)
    return top


def numbers(row):
    return [float(value) for value in row.split(",")]


def table(group, templates):
    rows = [numbers(row) for row in group.complex.get("values", [])]
    if not rows:
        raise SystemExit(f"table {group.kind} without values")
    template = templates.get(group.args[0]) if group.args else None
    indices = []
    for axis in ("index_1", "index_2"):
        own = group.complex.get(axis) or (template.complex.get(axis) if template else None)
        if own:
            indices.append(numbers(own[0]))
    variables = tuple(template.attributes.get(f"variable_{axis}") for axis in (1, 2)) if template else ()
    if len(indices) == 1 and len(rows) == 1:
        rows = [[value] for value in rows[0]]
    expected = [len(indices[0]) if indices else 1, len(indices[1]) if len(indices) > 1 else 1]
    if [len(rows), len(rows[0])] != expected:
        raise SystemExit(f"table {group.kind} of {len(rows)} rows does not fit its template")
    return {"variables": variables, "indices": indices, "rows": rows}


def interpolate(axis, value):
    if len(axis) == 1:
        return 0, 0, 0.0
    low = max(0, min(len(axis) - 2, next((i for i in range(len(axis) - 1) if value <= axis[i + 1]), len(axis) - 2)))
    return low, low + 1, (value - axis[low]) / (axis[low + 1] - axis[low])


def lookup(lut, point):
    first = lut["indices"][0] if lut["indices"] else [0.0]
    second = lut["indices"][1] if len(lut["indices"]) > 1 else [0.0]
    i0, i1, a = interpolate(first, point[0])
    j0, j1, b = interpolate(second, point[1])
    rows = lut["rows"]
    top = rows[i0][j0] + (rows[i0][j1] - rows[i0][j0]) * b
    bottom = rows[i1][j0] + (rows[i1][j1] - rows[i1][j0]) * b
    return top + (bottom - top) * a


def common_points(old, new):
    if old["variables"] != new["variables"]:
        raise SystemExit(f"tables on different variables: {old['variables']} and {new['variables']}")
    axes = []
    for axis in range(2):
        both = [lut["indices"][axis] for lut in (old, new) if len(lut["indices"]) > axis]
        if not both:
            axes.append([0.0])
            continue
        if len(both) == 1:
            raise SystemExit("tables of different dimensions")
        low = max(min(index) for index in both)
        high = min(max(index) for index in both)
        axes.append(sorted({value for index in both for value in index if low <= value <= high}))
    return [(x, y) for x in axes[0] for y in axes[1]]


def change(old, new):
    differences = [lookup(new, point) - lookup(old, point) for point in common_points(old, new)]
    return max(differences, key=abs)


def arc_kind(timing):
    kind = timing.attributes.get("timing_type", "combinational")
    if kind == "setup_rising":
        return "setup"
    if kind == "hold_rising":
        return "hold"
    if kind == "rising_edge":
        return "clock-to-output early" if "sdf_cond" in timing.attributes else "clock-to-output late"
    return kind


def pins(cell):
    for pin in cell.children("pin"):
        yield pin.args[0], pin
    for bus in cell.children("bus"):
        for pin in bus.children("pin"):
            yield pin.args[0], pin


def port_group(name):
    for group, prefixes in PORT_GROUPS:
        if name.startswith(prefixes):
            return group
    return "other"


def collect(path):
    with open(path) as source:
        top = parse(source.read())
    libraries = top.children("library")
    if len(libraries) != 1:
        raise SystemExit(f"{path}: {len(libraries)} libraries")
    cells = libraries[0].children("cell")
    if len(cells) != 1:
        raise SystemExit(f"{path}: {len(cells)} cells")
    cell = cells[0]
    templates = {group.args[0]: group for group in libraries[0].children("lu_table_template")}
    arcs = {}
    slews = {}
    attributes = {("cell", "area"): cell.attributes.get("area")}
    for name, pin in pins(cell):
        for attribute in PIN_ATTRIBUTES:
            if attribute in pin.attributes:
                attributes[(name, attribute)] = pin.attributes[attribute]
        for timing in pin.children("timing"):
            key = (name, timing.attributes.get("related_pin", ""), arc_kind(timing))
            for tables in timing.groups:
                target = arcs if tables.kind in ARC_TABLES else slews if tables.kind in SLEW_TABLES else None
                if target is None:
                    raise SystemExit(f"{path}: {name}: unknown table {tables.kind}")
                entry = key + (tables.kind,)
                if entry in target:
                    raise SystemExit(f"{path}: {name}: two {entry[2]} {tables.kind} tables")
                target[entry] = table(tables, templates)
    if not arcs:
        raise SystemExit(f"{path}: no timing arcs")
    return arcs, slews, attributes


def largest_changes(old, new):
    ranges = {}
    for entry in sorted(old.keys() & new.keys()):
        name, related, kind, tables = entry
        moved = change(old[entry], new[entry])
        key = (port_group(name), related, kind)
        count, low, high = ranges.get(key, (0, None, None))
        if low is None or moved < low[0]:
            low = (moved, name, tables)
        if high is None or moved > high[0]:
            high = (moved, name, tables)
        ranges[key] = (count + 1, low, high)
    return ranges


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    options = parser.parse_args()

    old_arcs, old_slews, old_attributes = collect(options.old)
    new_arcs, new_slews, new_attributes = collect(options.new)

    print("group\trelated pin\tarc\ttables\tleast change\tat\tgreatest change\tat")
    for (group, related, kind), (count, low, high) in sorted(largest_changes(old_arcs, new_arcs).items()):
        print(f"{group}\t{related}\t{kind}\t{count}\t{low[0]:+.3f}\t{low[1]} {low[2]}"
              f"\t{high[0]:+.3f}\t{high[1]} {high[2]}")

    slews = [change(old_slews[entry], new_slews[entry]) for entry in old_slews.keys() & new_slews.keys()]
    if slews:
        print(f"\noutput transitions: {len(slews)} tables, change {min(slews):+.3f} to {max(slews):+.3f}")

    only_old = sorted({entry[:3] for entry in old_arcs.keys() - new_arcs.keys()})
    only_new = sorted({entry[:3] for entry in new_arcs.keys() - old_arcs.keys()})
    for label, entries in (("only in old", only_old), ("only in new", only_new)):
        for name, related, kind in entries:
            print(f"{label}: {name} {kind} to {related}")

    print("\npin\tattribute\told\tnew")
    for key in sorted(old_attributes.keys() | new_attributes.keys()):
        before = old_attributes.get(key)
        after = new_attributes.get(key)
        if before != after:
            print(f"{key[0]}\t{key[1]}\t{before}\t{after}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
