The specification corrections of release 4.1
============================================

Commit 1a20c28 changes the interface specification, the plan and the
integration notes, and one line of the README. No RTL, constraint, flow or
test file changed, so release 4.1's layout and sign-off (runs 038 and 039)
stand for this head.

- The fill unit's queue of outstanding requests has 16 entries, and the
  documents now give that limit beside the far-row pace: while 16 requests
  are outstanding the next one waits. The pace and limit are as measured in
  verification of release 4.1. They were not simulated again here. The queue's
  size was read from the RTL.
- The handshake outputs' gate passes the register in ``scan_mode``, and both
  of its enables' clears are off in ``scan_mode``. This was read from the RTL
  (the gate and the clock and reset block). The documents now say the outputs
  go low at once when ``ring_rst_n`` or ``PLL_CONTROL`` puts the PLL in reset,
  and that in ``scan_mode`` they hold their registers' values until the first
  ``scan_clk`` edge.

The early run on the synthesized netlist was tried again (``make early
EARLY_INPUT=build/vdec/synth/vdec.v``, signoff 1.6d, 77 s). It still reports
that ``set_false_path -to scan_out`` (constraints, func mode) matches no path,
so the tool row stays:

.. code-block:: text

   OPEN  exceptions   2 of 3 items passed, 77 s
           fail paths: 1 of 18 exceptions match no path in any mode:
           set_false_path at constraints/func.sdc:78
   PASS  constrained  19 of 19 items passed, 77 s
   PASS  sdc          22 of 22 items passed, 77 s
   figures: timed_endpoints=30613 exceptions=18 excepted_endpoints=7138 max_delays_ns=1.8

CI passed 12 of 12 in 554 s at 8 threads with an empty environment on a
clean clone of 1a20c28.

Synthesis of the same RTL gave 58,828 cells with the 25 macros, 58,803
without them, as for release 4.1, 13,141 of them registers.
