`timescale 1ns/1ps

module pll_dec (
  input  logic        ref_clk,
  input  logic        reset,
  // bits 15:12 set the loop, which the model leaves out
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] cfg,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        clk_out,
  output logic        lock
);

  localparam int LOCK_CYCLES = 32;

  realtime last_reference_edge;
  realtime reference_period;
  realtime half_period;
  realtime next_edge;
  int unsigned multiplier;
  int unsigned divider;
  int unsigned reference_count;
  int unsigned run_count;
  int unsigned this_run;
  logic sampled;
  logic locked;
  logic running;

  initial begin
    last_reference_edge = 0.0;
    reference_period = 0.0;
    multiplier = 0;
    divider = 1;
    reference_count = 0;
    run_count = 0;
    sampled = 1'b0;
    locked = 1'b0;
    clk_out = 1'b0;
  end

  // reference period from the last two rising edges
  always @(posedge ref_clk) begin
    if (last_reference_edge > 0.0) begin
      reference_period <= $realtime - last_reference_edge;
    end
    last_reference_edge <= $realtime;
  end

  // configuration is taken when reset is released
  always @(posedge reset or negedge reset) begin
    if (reset) begin
      sampled <= 1'b0;
    end else begin
      multiplier <= int'(cfg[7:0]);
      divider <= int'(cfg[11:8]) + 1;
      sampled <= 1'b1;
    end
  end

  always @(posedge ref_clk or posedge reset) begin
    if (reset) begin
      reference_count <= 0;
      locked <= 1'b0;
    end else if (reference_count < LOCK_CYCLES) begin
      reference_count <= reference_count + 1;
      locked <= (reference_count == LOCK_CYCLES - 1);
    end
  end

  assign running = sampled && !reset && !pll_dec_test_pkg::force_unlock && reference_period > 0.0 && multiplier > 0;
  assign lock = locked && !reset && !pll_dec_test_pkg::force_unlock;

  // a stop ends the current run even if the PLL restarts within a half period
  always @(negedge running) begin
    run_count <= run_count + 1;
  end

  // edges are placed on the exact grid and rounded to 1 ps, so half periods
  // of 444 and 445 ps alternate for a 0.8889 ns period and the mean is kept
  always begin
    wait (running);
    this_run = run_count;
    half_period = reference_period * divider / (2.0 * multiplier);
    next_edge = $realtime;
    while (running && run_count == this_run) begin
      next_edge = next_edge + half_period;
      /* verilator lint_off ZERODLY */
      #(next_edge - $realtime);
      /* verilator lint_on ZERODLY */
      clk_out = running && run_count == this_run ? !clk_out : 1'b0;
    end
    clk_out = 1'b0;
  end

endmodule
