create_clock -name core_clk -period 888.9 [get_pins u_pll/clk_out]
