macros/pll_dec/pll_dec_test_pkg.sv
macros/pll_dec/pll_dec.sv
tests/unit/pll/pll_tb.sv
