include = ["signoff/vdec.limits.toml", "signoff/vdec.design.toml"]
name = "vdec_eco3"
design = "$eco/design.json"

[vars]
build = "build/vdec"
eco = "build/vdec_eco3"
layout = "build/vdec_eco3/final"

# the patched copy's synthesized netlist is the changed function's; the layout is release 2.0's
# with the connection list applied in metal
[files]
synth = "$eco/synth/vdec.v"
def = "$layout/vdec.def"
gds = "$layout/vdec.gds"

# release 2.0's final layout is the start: no cell is added, removed, moved or resized, the fill
# stays, and the supply layers M8 and M9 and the vias that reach them keep every shape
[frozen]
start = "$build/final/vdec.def"
keep = ["ports", "netlist", "pins", "pin_order", "outline", "placement", "clock_tree", "base_layers"]
layers = ["V7", "M8", "V8", "M9"]
except = ["spare_3_inv_0", "spare_3_nand_0", "spare_3_nand_1", "spare_3_nor_0", "spare_3_nor_1", "spare_3_ao22",
  "spare_20_inv_0", "spare_20_inv_1", "spare_20_nand_0", "spare_20_nand_1", "spare_20_nor_0", "spare_20_nor_1",
  "spare_20_ao22", "spare_20_flop", "_064289_"]
reason = "ECO 3 adds SET_WRITE_CONFLICT, CORE_STATUS bit 1, on spare gates and the spare flop of spare groups 3 and 20 of release 2.0, which are rewired in metal alone; the spare flop already hangs on its clock tap and its scan chain, so the tree and the base layers are release 2.0's; the connections that change are exactly those of the 14 spares and the read data multiplexer _064289_ that the connection list names"

# the ECO's own targets
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# the connection list touches 29 nets: 13 new ones, 14 nets of the design whose pins change, among
# them the spare flop's output, and the tie nets of groups 3 and 20
[[goal]]
figure = "nets_rerouted"
max = 29

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.0

[[goal]]
figure = "setup_slack_shift_SS_ns"
min = 0.0

# hold at FF by sign-off, with 6 ps kept for flat chip timing
[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.006

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.006

[[goal]]
figure = "hold_slack_ns"
min = 0.006

# hand-off views of ECO 3, committed and rebuilt from its layout by make eco3-handoff
[[rebuilt]]
committed = "handoff/vdec_eco3/vdec_*.lib"
built = "$eco/handoff/vdec_*.lib"

[[rebuilt]]
committed = "handoff/vdec_eco3/scan_chains.*"
built = "$eco/handoff/scan_chains.*"

[[rebuilt]]
committed = "handoff/vdec_eco3/sdc/*.sdc"
built = "$eco/handoff/sdc/*.sdc"

[[rebuilt]]
committed = "handoff/vdec_eco3/vdec.lef"
built = "$eco/handoff/vdec.lef"

# the abstract is release 2.0's, byte for byte
[[rebuilt]]
committed = "handoff/vdec.lef"
built = "$eco/views/vdec.lef"

# the PLL's views, written again by their generator into the release's build folder
[[rebuilt]]
committed = "macros/pll_dec/*.lef"
built = "$build/pll_dec/*.lef"

[[rebuilt]]
committed = "macros/pll_dec/*.lib"
built = "$build/pll_dec/*.lib"
