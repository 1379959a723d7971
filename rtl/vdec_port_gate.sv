// a ready or valid output of the core domain: its register, held low from the moment the PLL is
// put in reset, which stops the core clock, until the first core clock edge in reset has cleared
// the register; with the clock running the register alone clears the output, on the next edge
module vdec_port_gate (
  input  logic clock,
  input  logic ring_clear,
  input  logic pll_clear,
  input  logic core_reset,
  input  logic scan_mode,
  input  logic port_register,
  output logic port_out
);

  // each enable is cleared at once, one by ring_rst_n and one by the PLL's hold from the ring, and
  // set on an edge in reset, the edge that also clears the register. Two registers, so that each
  // clear reaches a pin of its own and a simulation started with the PLL held still sees ring_rst_n
  // fall. A clear is released with the core in reset, when the set is already 1 and the register
  // already cleared or clearing, so a release near an edge can only set an enable one edge later.
  logic ring_live;
  logic pll_live;

  always_ff @(posedge clock or posedge ring_clear) begin
    if (ring_clear) begin
      ring_live <= 1'b0;
    end else if (core_reset) begin
      ring_live <= 1'b1;
    end
  end

  always_ff @(posedge clock or posedge pll_clear) begin
    if (pll_clear) begin
      pll_live <= 1'b0;
    end else if (core_reset) begin
      pll_live <= 1'b1;
    end
  end

  // scan mode shows the register, which the chains control
  assign port_out = port_register & ((ring_live & pll_live) | scan_mode);

endmodule
