// a ready or valid output of the core domain: its register, held low from the moment the PLL is
// put in reset, which stops the core clock, until the first core clock edge in reset has cleared
// the register; with the clock running the register alone clears the output, on the next edge
module vdec_port_gate (
  input  logic clock,
  input  logic clear,
  input  logic core_reset,
  input  logic scan_mode,
  input  logic port_register,
  output logic port_out
);

  // cleared at once by the PLL reset, so it holds at power-up and over a stopped clock; set on an
  // edge in reset, the edge that also clears the register, so the output stays low over that edge.
  // The clear is released while the core is in reset, when the set is already 1 and the register
  // already cleared or clearing, so a release near an edge can only set it one edge later.
  logic port_live;

  always_ff @(posedge clock or posedge clear) begin
    if (clear) begin
      port_live <= 1'b0;
    end else if (core_reset) begin
      port_live <= 1'b1;
    end
  end

  // scan mode shows the register, which the chains control
  assign port_out = port_register & (port_live | scan_mode);

endmodule
