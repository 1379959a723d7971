# core clock from the PLL output
set pll [get_cells -hierarchical -filter "ref_name == pll_dec"]
set pll_clock [get_pins -of_objects $pll -filter "direction == output && name == clk_out"]
create_clock -name core_clk -period 888.9 $pll_clock

# forwarded core clock
create_generated_clock -name clk_out_north -source $pll_clock -master_clock core_clk -divide_by 1 [get_ports clk_out_north]
create_generated_clock -name clk_out_south -source $pll_clock -master_clock core_clk -divide_by 1 [get_ports clk_out_south]

# scan clock, which the mux leaves out
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_case_analysis 0 [get_ports scan_mode]
