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

  // configuration rule
  // The ring node moves cfg only after it has held reset for a full ring cycle (10 ns), and the
  // write that releases reset comes at least a frame after the last move. Half a cycle on each
  // side still catches a move on the ring edge that starts or ends the reset, and leaves room
  // for the delays of a netlist.
  localparam realtime CONFIG_AFTER_RESET = 5.0;
  localparam realtime CONFIG_BEFORE_RELEASE = 5.0;

  realtime reset_rise;
  realtime config_change;
  realtime last_fault;
  logic [15:0] config_before;
  bit started;

  initial begin
    reset_rise = 0.0;
    config_change = 0.0;
    last_fault = 0.0;
    config_before = 'x;
    started = 1'b0;
  end

  // one fault a time step, because cfg and reset moving together is one break whichever
  // of the two the simulator takes first
  /* verilator lint_off SYNCASYNCNET */
  function automatic void config_fault(string message);
    if (pll_dec_test_pkg::config_faults > 0 && last_fault == $realtime) begin
      return;
    end
    last_fault = $realtime;
    pll_dec_test_pkg::config_faults++;
    $error("PLL configuration rule: cfg %h, %s", cfg, message);
  endfunction

  // blocking, so that a check later in the same time step sees the new time
  /* verilator lint_off BLKSEQ */
  always @(posedge reset) begin
    reset_rise = $realtime;
  end

  // values at time 0 and the first value after X are settling, not moves; the window after a
  // rise counts only once the PLL has run, so the first reset at power-up is left out
  always @(cfg) begin
    if ($realtime > 0.0 && !$isunknown(config_before)) begin
      if (reset !== 1'b1) begin
        config_fault($sformatf("moved from %h while reset is %b", config_before, reset));
      end else if (started && $realtime - reset_rise < CONFIG_AFTER_RESET) begin
        config_fault($sformatf("moved from %h %0.3f ns after reset rose, %0.1f ns allowed", config_before,
                               $realtime - reset_rise, CONFIG_AFTER_RESET));
      end
    end
    config_before = cfg;
    config_change = $realtime;
  end

  always @(negedge reset) begin
    if ($realtime > 0.0) begin
      if ($realtime - config_change < CONFIG_BEFORE_RELEASE) begin
        config_fault($sformatf("reset fell %0.3f ns after cfg moved, %0.1f ns needed", $realtime - config_change,
                               CONFIG_BEFORE_RELEASE));
      end
      started = 1'b1;
    end
  end
  /* verilator lint_on SYNCASYNCNET */
  /* verilator lint_on BLKSEQ */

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
