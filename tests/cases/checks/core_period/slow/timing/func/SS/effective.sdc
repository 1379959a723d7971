# a test case of the core period check, with core_clk at 888.9 ps as at the former grade
current_design vdec
create_clock -name core_clk -period 0.888900 [get_pins {u_pll.u_pll/clk_out}]
create_generated_clock -name clk_out_north -source [get_pins {u_pll.u_pll/clk_out}] -master_clock [get_clocks {core_clk}] -divide_by 1 [get_ports {clk_out_north}]
create_clock -name ring_clk -period 10.000000 [get_ports {ring_clk}]
create_clock -name ref_clk -period 40.000000 [get_ports {pll_ref_clk}]
