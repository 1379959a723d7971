Release 1.1: SIGNOFF PASS with the release bars on both configurations
======================================================================

Commit 30ff8ae was cloned into an empty folder with an empty build folder.
``make final views pll-views`` rebuilt release 1.0 from committed files, and
its synthesized netlist, final DEF and final netlist are byte for byte those
of run 013. ``make eco eco-views`` then rebuilt ECO 1 on that database: the
patched copy, its synthesis, the patch, sign-off's parasitics of the patched
layout, the hold repair, the final files and the views. The two sign-off runs
with ``--release`` ran side by side on that build, as ``make signoff`` runs
them one after the other.

Lines from the two reports::

    PASS  rebuilt      11 of 11 items passed, 2 s
    PASS  frozen       7 of 7 items passed, 501 s
    PASS  equiv        6 of 6 items passed, 581 s
    PASS  slack        45 of 45 items passed, 916 s
    PASS  clocks       13 of 13 items passed, 2928 s
    PASS  drc          3 of 3 items passed, 3054 s
    PASS  mutants      2 of 2 items passed, 3140 s
    PASS  goals        16 of 16 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS vdec_eco1: 31 passed; not applicable: antenna, levels, faults

    PASS  rebuilt      10 of 10 items passed, 2 s
    PASS  drc          3 of 3 items passed, 3386 s
    PASS  mutants      2 of 2 items passed, 3507 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS vdec: 30 passed; not applicable: frozen, antenna, levels, faults

The ECO's run took 53 minutes and the release's 59, side by side at 7 and 6
jobs. The ECO's figures equal those of run 014's ``--record`` run on the
same layout, which a rebuild gave byte for byte, and the record check
compared 22 of them with ``runs/signoff.csv``. The rebuilt check held the
ECO's abstract, three timing models, scan file, frozen exceptions and the
PLL's views equal to the ones just built, and release 1.0's own views to
theirs. The release's figures equal run 013's.

.. list-table:: Release 1.1 figures (sign-off, unless marked)
   :header-rows: 1

   * - figure
     - value
   * - setup WNS at SS, ``func`` and ``shift``
     - +37.0 ps, +201.6 ps
   * - hold WNS at FF, both modes
     - +12.0 ps
   * - ECO against release 1.0
     - 3,018 cells added, 827 removed, 0 resized, 0 moved, 7,040 nets
       rerouted
   * - router markers, DRC
     - 0, 0 violations
   * - IR drop
     - VDD 2.10%, VSS 2.16%, VDDPLL 0.03% (estimate)
   * - power of the workload
     - 89.6 mW, 62.9 mW of it in the macros (estimate)
   * - workload
     - 29.66 and 58.05 cycles a macroblock, whole rows 30.39 (P) and 54.89
       (B), latency 19 and 22 cycles
   * - cells
     - 56,994 after synthesis of the patched copy, 69,057 placed, 11,243 um2
   * - project's checks on the ECO's layout
     - scan shift through 8 chains (13,114 flops); insertion and skew 303 and
       36 ps at SS, 185 and 29 ps at FF; SLVT 5.7%; VDDPLL 0.03%; the 16
       clock leaves under 60 ps at the typical corner (slowest 50.2 ps);
       routed netlist equal to the patched layout's before the hold repair
   * - project's checks on release 1.0's layout
     - scan shift through 8 chains (13,044 flops); insertion and skew 301 and
       36 ps at SS, 184 and 29 ps at FF; SLVT 5.7%; VDDPLL 0.03%; PLL views
       agree; routed netlist equal to the placed one and the placed one to
       the RTL; the timing models in a small top

Open: the project's own item on global routing and the tool row for the early
run on the ECO's synthesized netlist (``signoff/pending``). Not run: the
four-state reset check on the patched RTL, scan capture timing and flat
timing with a chip.
