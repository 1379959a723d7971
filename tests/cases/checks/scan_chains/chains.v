module vdec (scan_clk, scan_en, scan_mode, ring_clk, scan_in, scan_out);
  input scan_clk;
  input scan_en;
  input scan_mode;
  input ring_clk;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire mode_n;
  wire core_root;
  wire ring_root;
  wire core_leaf;
  wire gated_clock;
  wire enable;
  wire first_0;
  wire second_0;
  wire lockup_0;
  wire third_0;
  wire first_1;
  wire inverted_1;
  wire restored_1;
  wire second_1;
  wire third_1;
  wire out_1;

  INVx1_ASAP7_75t_R mode_inverter (.A(scan_mode), .Y(mode_n));
  AO22x2_ASAP7_75t_L \u_clkrst.u_core_clock_mux.u_mux  (.A1(scan_mode), .A2(scan_clk), .B1(mode_n), .B2(1'b0), .Y(core_root));
  AO22x2_ASAP7_75t_L \u_clkrst.u_ring_clock_mux.u_mux  (.A1(scan_mode), .A2(scan_clk), .B1(mode_n), .B2(ring_clk), .Y(ring_root));
  BUFx12f_ASAP7_75t_L clock_buffer (.A(core_root), .Y(core_leaf));
  BUFx4f_ASAP7_75t_L enable_buffer (.A(scan_en), .Y(enable));
  ICGx2_ASAP7_75t_R gate (.CLK(core_leaf), .ENA(1'b0), .SE(enable), .GCLK(gated_clock));

  SDFHx1_ASAP7_75t_L flop_0_0 (.CLK(gated_clock), .D(1'b0), .SE(enable), .SI(scan_in[0]), .QN(first_0));
  SDFHx1_ASAP7_75t_L flop_0_1 (.CLK(gated_clock), .D(1'b0), .SE(enable), .SI(first_0), .QN(second_0));
  DLLx1_ASAP7_75t_L scan_lockup_0_0 (.CLK(core_leaf), .D(second_0), .Q(lockup_0));
  SDFHx1_ASAP7_75t_L flop_0_2 (.CLK(ring_root), .D(1'b0), .SE(enable), .SI(lockup_0), .QN(scan_out[0]));

  SDFHx1_ASAP7_75t_L flop_1_0 (.CLK(core_leaf), .D(1'b0), .SE(scan_en), .SI(scan_in[1]), .QN(first_1));
  INVx1_ASAP7_75t_R hold_0 (.A(first_1), .Y(inverted_1));
  INVx1_ASAP7_75t_R hold_1 (.A(inverted_1), .Y(restored_1));
  SDFHx1_ASAP7_75t_L flop_1_1 (.CLK(core_leaf), .D(1'b0), .SE(scan_en), .SI(restored_1), .QN(second_1));
  SDFHx1_ASAP7_75t_L flop_1_2 (.CLK(core_leaf), .D(1'b0), .SE(scan_en), .SI(second_1), .QN(third_1));
  INVx1_ASAP7_75t_R out_1_inverter (.A(third_1), .Y(out_1));
  BUFx2_ASAP7_75t_R out_1_buffer (.A(out_1), .Y(scan_out[1]));
endmodule
