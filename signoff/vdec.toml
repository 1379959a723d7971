include = ["signoff/vdec.limits.toml", "signoff/vdec.design.toml"]
design = "design.json"

[vars]
build = "build/vdec"

[files]
synth = "$build/synth/vdec.v"
def = "$build/final/vdec.def"
gds = "$build/final/vdec.gds"

# hand-off views, committed and rebuilt from the final layout by make views
[[rebuilt]]
committed = "handoff/vdec.lef"
built = "$build/views/vdec.lef"

[[rebuilt]]
committed = "handoff/vdec_*.lib"
built = "$build/views/vdec_*.lib"

[[rebuilt]]
committed = "handoff/scan_chains.*"
built = "$build/views/scan_chains.*"

# the PLL's views, written again by their generator into the build folder
[[rebuilt]]
committed = "macros/pll_dec/*.lef"
built = "$build/pll_dec/*.lef"

[[rebuilt]]
committed = "macros/pll_dec/*.lib"
built = "$build/pll_dec/*.lib"

# hold at FF keeps the 6 ps that flat chip timing takes from a block, and setup at SS is met, in both modes
[[goal]]
figure = "hold_slack_ns"
min = 0.006

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.006

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.006

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.0

[[goal]]
figure = "setup_slack_shift_SS_ns"
min = 0.0

# clock power and the total at the locked workload at 1.25 GHz: release 3.0's 6.98 mW of clock power
# scaled by the clock and 5% added, and release 3.0's total, which leaves about 7% for the grade's
# upsizing and SLVT; the record holds a goal's figure only when it is a formula, so the clock and
# register power are recorded under names of their own
[[goal]]
figure = "clock_network_power_mw"
value = "clock_power_mw"
max = 8.2

[[goal]]
figure = "power_mw"
max = 87.0

[[goal]]
figure = "register_power_mw"
value = "sequential_power_mw"

# variants of the SET_WRITE_CONFLICT logic that the bench must catch
[[fault]]
patch = "tests/faults/conflict_set_early.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/conflict_set_late.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/conflict_other_set.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/conflict_no_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/conflict_clear_bit0.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/conflict_clear_any_address.patch"
fails = "bench"
