`timescale 1ns/1ps

package pll_dec_test_pkg;

  // set by a testbench to model a loss of lock
  /* verilator lint_off UNDRIVEN */
  bit force_unlock;
  /* verilator lint_on UNDRIVEN */

  // breaks of the configuration rule, counted by the model for the testbench's verdict
  int config_faults;

endpackage
