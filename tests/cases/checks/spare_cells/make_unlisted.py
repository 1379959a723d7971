#!/usr/bin/env python3
import sys
from pathlib import Path

UNITS = 1000
ROW = 270
WIDTHS = {
    "TIELOx1_ASAP7_75t_R": 162,
    "INVx2_ASAP7_75t_R": 216,
    "NAND2x1_ASAP7_75t_R": 324,
    "NOR2x1_ASAP7_75t_R": 324,
    "AO22x1_ASAP7_75t_R": 486,
    "BUFx4f_ASAP7_75t_R": 432,
    "SDFHx1_ASAP7_75t_L": 1350,
    "DFFHQNx1_ASAP7_75t_R": 1080,
}
MEMBERS = (("tie", "TIELOx1_ASAP7_75t_R"), ("inv_0", "INVx2_ASAP7_75t_R"), ("inv_1", "INVx2_ASAP7_75t_R"),
           ("nand_0", "NAND2x1_ASAP7_75t_R"), ("nand_1", "NAND2x1_ASAP7_75t_R"), ("nor_0", "NOR2x1_ASAP7_75t_R"),
           ("nor_1", "NOR2x1_ASAP7_75t_R"), ("ao22", "AO22x1_ASAP7_75t_R"), ("buf", "BUFx4f_ASAP7_75t_R"),
           ("flop", "SDFHx1_ASAP7_75t_L"))
INPUTS = {"INVx2_ASAP7_75t_R": ["A"], "NAND2x1_ASAP7_75t_R": ["A", "B"], "NOR2x1_ASAP7_75t_R": ["A", "B"],
          "AO22x1_ASAP7_75t_R": ["A1", "A2", "B1", "B2"], "BUFx4f_ASAP7_75t_R": ["A"], "SDFHx1_ASAP7_75t_L": ["D"]}
# lower left corner of each group, in nm
GROUPS = ((20000, 19980), (60000, 19980), (100000, 19980))

# the ECO in the layout: reg_2 D takes the AND of reg_0 and reg_1 from group 1; the list lacks spare_1_inv_0 A
ECO = (("spare_1_nand_0", "A", "data_0", None), ("spare_1_nand_0", "B", "data_1", None),
       ("spare_1_nand_0", "Y", "eco_nand", None), ("spare_1_inv_0", "A", "eco_nand", None),
       ("spare_1_inv_0", "Y", "eco_and", None), ("reg_2", "D", "eco_and", "data_in"))
UNLISTED = ("spare_1_inv_0", "A")

components = []
nets = {}


def connect(net, inst, pin):
    nets.setdefault(net, []).append((inst, pin))


moved = {(inst, pin): net for inst, pin, net, _ in ECO}
for net in ("clk", "scan_en", "data_in", "data_out"):
    connect(net, "PIN", net)

# each group in two rows from its corner
centers = []
for number, (left, bottom) in enumerate(GROUPS):
    x = left
    row = 0
    right = left
    low = f"spare_{number}_low"
    for kind, master in MEMBERS:
        name = f"spare_{number}_{kind}"
        components.append((name, master, x, bottom + row * ROW, "FS" if row else "N"))
        x += WIDTHS[master]
        right = max(right, x)
        if kind == "ao22":
            x = left
            row = 1
        if kind == "tie":
            connect(low, name, "L")
        for pin in INPUTS.get(master, []):
            connect(moved.get((name, pin), low), name, pin)
    connect("clk", f"spare_{number}_flop", "CLK")
    connect("scan_en", f"spare_{number}_flop", "SE")
    centers.append(((left + right) / 2, bottom + ROW))

# a register beside each group
flop_width = WIDTHS["DFFHQNx1_ASAP7_75t_R"]
for number, (x, y) in enumerate(centers):
    name = f"reg_{number}"
    components.append((name, "DFFHQNx1_ASAP7_75t_R", round(x - flop_width / 2), round(y + 4 * ROW), "N"))
    connect("clk", name, "CLK")
    connect(moved.get((name, "D"), "data_in"), name, "D")
    connect(f"data_{number}" if number < 2 else "data_out", name, "QN")
for inst, pin, net, _ in ECO:
    if pin == "Y":
        connect(net, inst, pin)

# the scan path through the spare flops
previous = ("PIN", "scan_in")
for number, _ in enumerate(GROUPS):
    net = f"scan_{number}"
    nets.setdefault(net, []).append(previous)
    connect(net, f"spare_{number}_flop", "SI")
    previous = (f"spare_{number}_flop", "QN")
nets.setdefault("scan_out_net", []).extend([previous, ("PIN", "scan_out")])

lines = [
    "# written by make_unlisted.py in this folder; run it again rather than edit this file",
    "VERSION 5.8 ;",
    'DIVIDERCHAR "/" ;',
    'BUSBITCHARS "[]" ;',
    "DESIGN spare_unlisted ;",
    f"UNITS DISTANCE MICRONS {UNITS} ;",
    "DIEAREA ( 0 0 ) ( 140000 60000 ) ;",
    "",
    f"COMPONENTS {len(components)} ;",
]
for name, master, x, y, orientation in components:
    lines.append(f"    - {name} {master} + PLACED ( {x} {y} ) {orientation} ;")
lines += ["END COMPONENTS", ""]
pins = (("clk", "INPUT"), ("scan_en", "INPUT"), ("scan_in", "INPUT"), ("data_in", "INPUT"), ("scan_out", "OUTPUT"),
        ("data_out", "OUTPUT"))
lines.append(f"PINS {len(pins)} ;")
for pin, direction in pins:
    net = "scan_0" if pin == "scan_in" else "scan_out_net" if pin == "scan_out" else pin
    lines.append(f"    - {pin} + NET {net} + DIRECTION {direction} + USE {'CLOCK' if pin == 'clk' else 'SIGNAL'} ;")
lines += ["END PINS", "", f"NETS {len(nets)} ;"]
for net, connections in nets.items():
    pairs = [f"( {inst} {pin} )" for inst, pin in connections]
    text = "\n      ".join(" ".join(pairs[start:start + 4]) for start in range(0, len(pairs), 4))
    lines.append(f"    - {net} {text} + USE SIGNAL ;")
lines += ["END NETS", "", "END DESIGN"]

folder = Path(sys.argv[1]) if len(sys.argv) > 1 else Path(__file__).parent
(folder / "unlisted.def").write_text("\n".join(lines) + "\n")
listing = ["# written by make_unlisted.py in this folder; run it again rather than edit this file",
           "# group 1 gates reg_2 D with the AND of reg_0 and reg_1, and leaves out spare_1_inv_0 A", ""]
for inst, pin, net, old in ECO:
    if (inst, pin) != UNLISTED:
        listing.append(f"{inst} {pin} {net}" + (f" from {old}" if old else ""))
(folder / "unlisted.connections").write_text("\n".join(listing) + "\n")
