module vdec_top (
  input coef_valid,
  input [63:0] fill_data,
  input recon_ready,
  output recon_valid,
  output [47:0] fetch_data,
  output clk_north,
  output clk_south
);

  vdec u_vdec (
    .clk_out_north(clk_north),
    .clk_out_south(clk_south),
    .coef_valid(coef_valid),
    .fill_data({192'b0, fill_data}),
    .recon_ready(recon_ready),
    .recon_valid(recon_valid),
    .fetch_data(fetch_data)
  );

endmodule
