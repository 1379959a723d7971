# an estimate of the speed grade's power and static drop with the SRAM power scaled to the clock, not a sign-off configuration
include = ["signoff/vdec.design.toml"]
design = "design.json"

kind = "block"
kit = "asap7"

[vars]
build = "build/vdec"

[files]
def = "$build/final/vdec.def"

[limits]
ir_drop_pct = 2.5

# each SRAM at the full-access 2.5 mW of 1.125 GHz, with the same energy an access at 1.25 GHz
[power]
macro_mw = { fakeregfile_128x64 = 2.78, pll_dec = 2.8 }
