Release 1.0: SIGNOFF PASS with the release bars, from a clean checkout
======================================================================

Commit cd83141 was cloned into an empty folder with an empty build folder, and
``make signoff THREADS=4 SIGNOFF_JOBS=7 SIGNOFF_ARGS=--release`` rebuilt
everything from committed files: synthesis, the layout from floorplan to GDS,
the hand-off views and the PLL's views took 10 minutes, the sign-off run 59
minutes, and the project's checks, the routed equivalence, the drop maps and
the model check followed. The first call also passed ``--record``, which the
sign-off command refuses in a release ("CI and releases compare figures with
the record; write it in a run of your own"), so the run was started again
without it on the same build. A whole run with ``--record`` on the same build,
from a second clone of the same commit, ended SIGNOFF PASS at the same time
and wrote a runs/signoff.csv equal to the committed one byte for byte.

Lines from the report::

    PASS  rebuilt      10 of 10 items passed, 2 s
    PASS  lvs          7 of 7 items passed, 648 s
    PASS  equiv        6 of 6 items passed, 652 s
    PASS  slack        45 of 45 items passed, 1442 s
    PASS  routing      6 of 6 items passed, 2567 s
    PASS  ir           3 of 3 items passed, 2692 s
    PASS  gatesim      24 of 24 items passed, 3089 s
    PASS  drc          3 of 3 items passed, 3284 s
    PASS  mutants      2 of 2 items passed, 3391 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS vdec: 30 passed; not applicable: frozen, antenna, levels, faults

The synthesized netlist, the final DEF and the final netlist are byte for byte
those of run 012, so the layout, its pictures and every layout figure are run
012's. Of the 105 figures in the report only the RTL simulation's run time
differs. The rebuilt check held the committed abstract, the three timing
models, the scan file and the PLL's LEF and Liberty files equal to the ones
just built.

.. list-table:: Release figures (sign-off, unless marked)
   :header-rows: 1

   * - figure
     - value
   * - setup WNS, ``func`` and ``shift`` at SS
     - +43.8 ps, +217.8 ps
   * - hold WNS at FF, both modes
     - +3.7 ps
   * - router markers, DRC
     - 0, 0 violations
   * - IR drop
     - VDD 2.10%, VSS 2.16%, VDDPLL 0.03% (estimate)
   * - power of the workload
     - 89.5 mW, 62.9 mW of it in the macros (estimate)
   * - workload
     - 29.66 and 58.05 cycles a macroblock, whole rows 30.39 (P) and 54.89
       (B), latency 19 and 22 cycles
   * - cells
     - 56,445 after synthesis, 66,866 placed, 11,083 um2
   * - project's checks
     - scan shift through 8 chains (13,044 flops); insertion and skew 301 and
       36 ps at SS, 184 and 29 ps at FF; SLVT 5.7%; VDDPLL 0.03%; PLL views
       agree
   * - equivalence
     - routed netlist equal to the placed one in 7 s, placed one equal to
       the RTL in 39 s
   * - timing models in a small top
     - every check timed against its forwarded clock at SS, TT and FF, in both
       timers

The exceptions check notes that the hold false path through the PLL's lock
output (constraints/common.sdc, line 34) needs the project's own proof. The
lock output is asynchronous and reaches only the two-flop synchronizer, the
lock-loss latch and the asynchronous set of the core's warm reset
synchronizer, which the crossings check holds to their structure, and the
bench's ``lock_drop`` run drops lock for 3 ns and 1 us in mid-traffic and
checks the sticky bit, that a core register access during the drop ends in
error, and that every stream completes afterwards.

Open
----

Global routing starts detailed routing from four gcell edges one track over
their adjusted capacity (run 012), which stays in signoff/pending as the
project's own item; detailed routing leaves no marker. Hold at FF has 3.7 ps
of margin. CI ran on the commits that follow the release, which change only
documents and CI's step list: 10 of 10 steps passed on a fresh clone with an
empty home folder in 14.6 minutes at 8 threads. Not run: flat timing with a
chip, and scan capture timing.
