include = "signoff/vdec.limits.toml"
name = "vdec_eco1"
design = "$eco/design.json"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[vars]
build = "build/vdec"
eco = "build/vdec_eco1"

[files]
synth = "$eco/synth/vdec.v"
def = "$eco/final/vdec.def"
gds = "$eco/final/vdec.gds"

[[macro]]
name = "fakeregfile_128x64"
lib = { typical = "$build/lib/fakeregfile_128x64.lib" }
model = ["macros/fakeregfile_128x64/fakeregfile_128x64.sv"]

[[macro]]
name = "pll_dec"
lef = "macros/pll_dec/pll_dec.lef"
lib = { slow = "macros/pll_dec/pll_dec_ss.lib", typical = "macros/pll_dec/pll_dec_tt.lib", fast = "macros/pll_dec/pll_dec_ff.lib" }
model = ["macros/pll_dec/pll_dec_test_pkg.sv", "macros/pll_dec/pll_dec.sv"]
