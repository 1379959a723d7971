Reset multiplexer and scan_clk port buffer
==========================================

The structure, crossings and electrical misses of run 005 were fixed and
the layout rebuilt from synthesis with the whole flow (RTL 4857e04, flow
e4f2d4b), then checked with a partial sign-off run of the changed checks.

.. list-table::
   :header-rows: 1

   * - check
     - run 005
     - run 006
   * - structure
     - 4 of 6
     - 7 of 7
   * - crossings
     - 12 of 14
     - 16 of 16
   * - electrical
     - 12 of 13
     - 13 of 13
   * - slack
     - 45 of 45, setup +28.9 ps, hold +12.5 ps
     - 45 of 45, setup +43.5 ps (SS), hold +7.4 ps (shift, FF)

The flow's own figures after routing: setup +31.3 ps at SS, hold +12.9 ps
at FF, ``shift`` setup +71.0 ps at SS, 23 router markers (the same PLL pin
row as run 005).

The first crossings run on the new layout still failed one item: an entry
named ``u_ring.pll_control`` as a source into the lock-loss latch, and that
path lies inside the ring domain, so nothing matched it. The name was taken
out and the check passed.

Not run on this layout: routing, IR drop, DRC, LVS, power, gate-level
simulation and the mutants. Run 005 stays the last whole run, and its open
items stand in ``signoff/pending``.

The equivalence check of the routed netlist of this layout against the RTL
ran for 13.5 minutes and ended inconclusive (exit 2): it found no relation
between the registers and asked for the resets to be named. The same check
on the placed netlist had proved it equivalent in about a minute, and the
sign-off command's own equiv and rtl checks passed on the routed netlist of
run 005. The routed check stays open.

The mutant draw on this RTL (the CI bench step) still passes its bars, and
names one new survivor: ``u_clkrst.u_cold_reset_mux.select`` stuck at 0 at
the core reset multiplexer's inverter, which would take the core reset from
its synchronizer instead of ``rst_n`` in scan mode. No run releases
``rst_n`` in scan mode while the PLL is held in reset, which would tell the
two apart. That run is the next test to write, with the far block left of
the picture edge that survivor ``far_start_high_next[4]`` asks for.
