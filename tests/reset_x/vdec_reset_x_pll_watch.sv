`timescale 1ns/1ps

module vdec_reset_x_pll_watch (
  input logic        reset,
  input logic [15:0] pll_config
);

  // the pins may move only while the harness is not holding them
  always @(reset or pll_config) begin
    $display("%0.1f ns: PLL reset %b, config %h", $realtime, reset, pll_config);
    if ($isunknown({reset, pll_config}) && vdec_reset_x.pins_known) begin
      vdec_reset_x.failures++;
      $error("PLL pins unknown: reset %b config %b", reset, pll_config);
    end
    if (vdec_reset_x.pins_held) begin
      vdec_reset_x.failures++;
      $error("PLL pins moved while held: reset %b config %h", reset, pll_config);
    end
  end

endmodule
