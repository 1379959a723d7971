Release 4.1's sign-off
======================

The fifth layout of the repaired RTL, after the RTL's second step (commit
658577d, below), signed off with ``make signoff SIGNOFF_ARGS=--record
THREADS=8 SIGNOFF_JOBS=8`` in the project folder. The run wrote
``runs/signoff.csv``.

The RTL's second step
---------------------

The testbench's new monitor and the unit bench found two faults of the first
repair (commit 81844b3) in simulation starts that the sign-off's gate-level
runs also use:

- From all ones, ``PLL_CONTROL`` is 1 from time zero, so the PLL reset that
  cleared the outputs' enable never changed and a two-state simulation never
  cleared it. The outputs showed their registers, and the neighbours took a
  transfer on the first core edge. Each output now has two enables, one
  cleared by ``ring_rst_n`` and one by the PLL's hold from the ring, each on
  its own pin, so the fall of ``ring_rst_n`` at power-up clears the outputs
  from any start.
- From random starts 1 and 3 the unit bench's assertion fired. The warm
  synchronizer takes its set level on the PLL's first edge, so its second
  stage could still be 0 there, and the cold reset was released on that
  edge. The release now also waits for the warm reset's inputs to clear.

The bench's power-up drops both resets 1 ns in, so that the asynchronous
registers see an edge in a two-state simulation. With both steps, all 12
runs pass from zeros, from all ones and from random starts 1 and 2 outside
sign-off. Start 3 stops on the interpolator's RTL assertion
``one_row_per_cycle`` at the first core edge, on release 4.0's RTL as well.
Sign-off runs the RTL from zeros and the netlists, which hold no assertions,
from all four starts. The unit bench passes three random starts and the
four-state run.

The fifth layout, from synthesis of this RTL::

    route: 1 gcell edges over capacity on the repaired global routes
    route: 19 other nets took the opening at the PLL's pins: _010463_, _011839_, ...
    route: 19 nets routed again outside the PLL keep-out in 2 s
    route: 0 router violations, 0 antenna violations, 0 wiring faults
    route: extracted, slow corner: WNS 19.3 ps, TNS 0.0 ps, hold 36.2 ps
    route: extracted, fast corner: WNS 157.2 ps, TNS 0.0 ps, hold 12.3 ps

Result
------

::

    PASS  crossings    17 of 17 items passed, 232 s
    PASS  slack        45 of 45 items passed, 411 s
    PASS  bench        17 of 17 items passed, 745 s
    PASS  gatesim      24 of 24 items passed, 1381 s
    PASS  mutants      2 of 2 items passed, 1433 s
    PASS  goals        14 of 14 items passed, 0 s
    PASS  faults       6 of 6 items passed, 395 s
    SIGNOFF PASS vdec: 30 passed; not applicable: frozen, antenna, levels, record
    sign-off run: 1879 s

Every project check passed, and every must-fail case was refused::

    clock_tree   PASS insertion/skew ss 331/79 ps, ff 202/46 ps against 350/80 ps
    slvt_share   PASS SLVT 8707 of 69637 standard cells, 12.5% against 25%
    vddpll_drop  PASS VDDPLL drop 0.241 mV, 0.03% of 0.7 V against 2%
    spare_cells: PASS, 40 spare groups, 400 spare cells (44.9 um2), 0 used and 360 left, 13143
                 registers, the farthest 23.49 um from a group (limit 25 um)
    pll_clock_wires: PASS, none of 1357 clock nets runs over the PLL but the exceptions _014678_,
                 pll_ref_buffer_clock, within the opening at its pins; signal nets over it on M6 266,
                 M7 216; keep-out on M1 to M5: 43 shapes of the PLL's pin nets within the opening at
                 its pins, 0 others
    forwarded_clocks: PASS, ss leads 141/139 ps, tt leads 103/108 ps, ff leads 82/89 ps (north/south)
    core_period: PASS, core_clk 0.8000 ns in the SS func constraints, 0.8000 ns measured by the
                 workload run
    eco: the baseline's DEF equals the release's, and 1 gcell edges are over capacity on its
         incremental global routes

.. list-table::
   :header-rows: 1

   * - figure
     - release 4.0 (run 035)
     - this run
   * - setup at SS, ``func`` and ``shift``
     - +27.6 and +298.7 ps
     - +19.1 and +258.7 ps
   * - worst setup endpoint
     - IDCT row input
     - ``fill_data[50]`` into the fill port register
   * - hold at FF, ``func`` and ``shift``
     - +10.7 and +7.2 ps
     - +11.0 and +11.0 ps
   * - ``power_mw``, ``clock_power_mw``
     - 84.08, 7.17 mW
     - 84.36, 7.36 mW
   * - register power
     - 8.43 mW
     - 8.45 mW
   * - static drop, worst net
     - 2.25% (VSS)
     - 2.37% (VSS)
   * - cells after synthesis, placed
     - 58,565, 68,802
     - 58,803, 69,637
   * - cell area, utilization
     - 10,524.6 um2, 55.3%
     - 10,587.4 um2, 55.5%
   * - clock insertion and skew at SS, project check
     - 309 and 67 ps
     - 331 and 79 ps
   * - gcell edges over capacity
     - 2
     - 1
   * - other nets on M1 to M5 over the PLL and its halo
     - 23
     - 0

The bench's cycle figures are release 4.0's: ``bench_mb_cycles`` 29.66,
``bench_bidir_mb_cycles`` 58.05, ``bench_vector_latency`` 19 and
``bench_bidir_vector_latency`` 22.

Sign-off's mutants caught 29 of the 30 drawn over all modules and passed
the bar. The survivor holds the set term of ``ring_live`` in
``fill_ready``'s gate at 1, so the enable is set on every core edge, not
only in reset. The two differ only on a core edge with the core out of reset
after ``ring_rst_n`` has cleared the enable, and a ring reset holds the PLL
in reset until software releases it, after which the core is in reset until
three edges after lock. So no sequence that the interface allows tells them
apart, and no bench run was added for it. Sign-off's proof, from a start of
zeros with the PLL cut out, does find a difference, so the survivor stays
listed (integration notes, section Not checked).

The clock skew of the project's check is 79 ps against its bar of 80 ps,
1 ps of margin where release 4.0 had 13. Sign-off's own ``clock_skew_ns``,
from ``scan_clk`` in ``shift``, is 88.0 ps. The early run on the
synthesized netlist was tried again and still reports that
``set_false_path -to scan_out`` matches no path, so the tool row stays. Not
run for this layout: ``make sram-scaled-power`` and ``make grade-runs``.
