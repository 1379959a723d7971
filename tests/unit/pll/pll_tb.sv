`timescale 1ns/1ps

module pll_tb;

  logic        ref_clk = 1'b0;
  logic        reset;
  logic [15:0] cfg;
  logic        clk_out;
  logic        lock;

  always #20.0 ref_clk = !ref_clk;

  pll_dec dut (
    .ref_clk (ref_clk),
    .reset   (reset),
    .cfg     (cfg),
    .clk_out (clk_out),
    .lock    (lock)
  );

  int failures = 0;
  int expected = 0;

  task automatic check(bit condition, string message);
    if (!condition) begin
      failures++;
      $display("FAIL %0.3f ns: %s", $realtime, message);
    end
  endtask

  // each bad step must add exactly one fault, each good step none
  task automatic expect_faults(int added, string step);
    expected += added;
    #1.0;
    check(pll_dec_test_pkg::config_faults == expected,
          $sformatf("%s: %0d faults counted, %0d expected", step, pll_dec_test_pkg::config_faults, expected));
  endtask

  task automatic run_until_lock();
    fork
      wait (lock === 1'b1);
      #2000.0;
    join_any
    disable fork;
    check(lock === 1'b1, "no lock within 2 us of the release");
  endtask

  // good: settling at power-up, a move soon after the first reset, moves and releases at the limits
  task automatic good_sequence();
    reset = 1'bx;
    cfg = 'x;
    #1.0;
    reset = 1'b1;
    #1.0;
    cfg = 16'h002D;
    #1.0;
    cfg = 16'h0030;
    expect_faults(0, "moves while the first reset settles");
    #100.0;
    cfg = 16'h002D;
    #5.0;
    reset = 1'b0;
    expect_faults(0, "release 5 ns after the last move");
    run_until_lock();
    #100.0;
    reset = 1'b1;
    #5.0;
    cfg = 16'h0130;
    expect_faults(0, "move 5 ns after reset rose");
    #50.0;
    reset = 1'b0;
    expect_faults(0, "release 50 ns after the last move");
    run_until_lock();
  endtask

  task automatic start_running();
    reset = 1'b1;
    #50.0;
    cfg = 16'h002D;
    #50.0;
    reset = 1'b0;
    run_until_lock();
  endtask

  // bad: each break of the rule once, and twice on the same time step as the reset edge
  task automatic bad_sequence();
    reset = 1'b1;
    cfg = 'x;
    start_running();
    expect_faults(0, "start");

    cfg = 16'h0130;
    expect_faults(1, "move while the PLL runs");

    #100.0;
    reset = 1'b1;
    #3.0;
    cfg = 16'h002D;
    expect_faults(1, "move 3 ns after reset rose");

    #50.0;
    cfg = 16'h0130;
    #2.0;
    reset = 1'b0;
    expect_faults(1, "release 2 ns after a move");

    #500.0;
    reset = 1'b1;
    cfg = 16'h002D;
    expect_faults(1, "move on the time step of the reset's rise");

    #50.0;
    reset = 1'b0;
    cfg = 16'h0130;
    expect_faults(1, "move on the time step of the release");
  endtask

  initial begin
    string sequence_name;
    if (!$value$plusargs("sequence=%s", sequence_name)) begin
      sequence_name = "good";
    end
    if (sequence_name == "good") begin
      good_sequence();
    end else if (sequence_name == "bad") begin
      bad_sequence();
    end else begin
      check(1'b0, $sformatf("unknown sequence %s", sequence_name));
    end
    if (failures == 0) begin
      $display("PLL_TB PASS %s, %0d faults counted as expected", sequence_name, expected);
      $finish;
    end else begin
      $fatal(1, "PLL_TB FAIL %s, %0d failures", sequence_name, failures);
    end
  end

endmodule
