module vdec (scan_clk, scan_en, scan_mode, rst_n, ring_rst_n, scan_in, scan_out);
  input scan_clk;
  input scan_en;
  input scan_mode;
  input rst_n;
  input ring_rst_n;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire gated_clock;
  wire first_0;
  wire second_0;
  wire lockup_0;
  wire third_0;
  wire first_1;
  wire second_1;
  wire third_1;

  ICGx2_ASAP7_75t_R gate (.CLK(scan_clk), .ENA(1'b0), .SE(scan_en), .GCLK(gated_clock));
  SDFHx1_ASAP7_75t_L flop_0_0 (.CLK(gated_clock), .D(1'b0), .SE(scan_en), .SI(scan_in[0]), .QN(first_0));
  SDFHx1_ASAP7_75t_L flop_0_1 (.CLK(gated_clock), .D(1'b0), .SE(scan_en), .SI(first_0), .QN(second_0));
  DLLx1_ASAP7_75t_L lockup_0_0 (.CLK(gated_clock), .D(second_0), .Q(lockup_0));
  SDFHx1_ASAP7_75t_L flop_0_2 (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(lockup_0), .QN(third_0));
  BUFx2_ASAP7_75t_R out_0 (.A(third_0), .Y(scan_out[0]));

  // chain 1 skips its second flop
  SDFHx1_ASAP7_75t_L flop_1_0 (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[1]), .QN(first_1));
  SDFHx1_ASAP7_75t_L flop_1_1 (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(first_1), .QN(second_1));
  SDFHx1_ASAP7_75t_L flop_1_2 (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(first_1), .QN(third_1));
  BUFx2_ASAP7_75t_R out_1 (.A(third_1), .Y(scan_out[1]));
endmodule
