module vdec (pll_ref_clk, scan_clk, scan_mode, data_in, data_out, clk_out_north, clk_out_south);
  input pll_ref_clk, scan_clk, scan_mode;
  input [1:0] data_in;
  output [1:0] data_out;
  output clk_out_north, clk_out_south;
  wire pll_clock, select_n, core_clock;

  pll_dec u_pll (.ref_clk(pll_ref_clk), .clk_out(pll_clock));
  INVx1_ASAP7_75t_L u_select_inverter (.A(scan_mode), .Y(select_n));
  AO22x2_ASAP7_75t_L u_mux (.A1(pll_clock), .A2(select_n), .B1(scan_clk), .B2(scan_mode), .Y(core_clock));

  DFFHQNx1_ASAP7_75t_L u_flop_0 (.CLK(core_clock), .D(data_in[0]), .QN(data_out[0]));
  DFFHQNx1_ASAP7_75t_L u_flop_1 (.CLK(core_clock), .D(data_in[1]), .QN(data_out[1]));

  BUFx2_ASAP7_75t_L clk_out_north_buffer (.A(core_clock), .Y(clk_out_north));

  wire gated_clock;
  ICGx1_ASAP7_75t_L u_gate (.CLK(core_clock), .ENA(data_in[0]), .SE(scan_mode), .GCLK(gated_clock));
  BUFx2_ASAP7_75t_L clk_out_south_buffer (.A(gated_clock), .Y(clk_out_south));
endmodule
