macros/pll_dec/pll_dec_test_pkg.sv
macros/pll_dec/pll_dec.sv
rtl/vdec_sync.sv
rtl/vdec_clock_mux.sv
rtl/vdec_reset_mux.sv
rtl/vdec_clock_gate.sv
rtl/vdec_pll.sv
rtl/vdec_clkrst.sv
rtl/vdec_ring.sv
rtl/vdec_regs.sv
tests/unit/support/support_tb.sv
