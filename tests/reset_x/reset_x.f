macros/pll_dec/pll_dec_test_pkg.sv
macros/pll_dec/pll_dec.sv
macros/fakeregfile_128x64/fakeregfile_128x64.sv
tests/reset_x/vdec_reset_x_pll_watch.sv
tests/reset_x/vdec_reset_x.sv
