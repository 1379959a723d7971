Release 1.2: SIGNOFF PASS with the release bars on all three configurations
===========================================================================

Commit 96279d7 was cloned into an empty folder with an empty build folder,
and ``make signoff SIGNOFF_ARGS=--release`` ran there on 8 threads. It
rebuilt release 1.0 from committed files, then ECO 1 on that database and
ECO 2 on ECO 1's, with the views of all three. Release 1.0's synthesized
netlist and final DEF, ECO 1's final DEF and ECO 2's final DEF and netlist
are byte for byte those of the working build on which run 017 was signed
off, and the rebuilt check held every committed hand-off view of the three
releases equal to the one just built. The three
sign-off runs then ran side by side at 4 jobs each, followed by the
project's checks on each layout.

Lines from the three reports::

    PASS  rebuilt      10 of 10 items passed, 1 s
    PASS  slack        45 of 45 items passed, 1019 s
    PASS  drc          3 of 3 items passed, 2973 s
    PASS  mutants      2 of 2 items passed, 3050 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS vdec: 29 passed; not applicable: lock, frozen, antenna, levels, faults

    PASS  rebuilt      11 of 11 items passed, 1 s
    PASS  frozen       7 of 7 items passed, 288 s
    PASS  goals        16 of 16 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS vdec_eco1: 30 passed; not applicable: lock, antenna, levels, faults

    PASS  rebuilt      10 of 10 items passed, 1 s
    PASS  frozen       8 of 8 items passed, 301 s
    PASS  slack        45 of 45 items passed, 583 s
    PASS  clocks       13 of 13 items passed, 2385 s
    PASS  goals        17 of 17 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS vdec_eco2: 30 passed; not applicable: lock, antenna, levels, faults

The lock check has nothing to compare in a clone outside the project's own
folder, so it reads not applicable there. In the project's checkout of the
same commit, ``signoff run ... --only lock`` passed for all three
configurations. The record check compared 22 figures of each run with
``runs/signoff.csv``, ECO 2's with those of run 017's ``--record`` run.

The whole ``make signoff`` took 4,603 s (77 minutes), of which the three
sign-off runs took 3,157 s (53 minutes) side by side, about as long as the
slowest of them alone. CI on the same commit (``bash .ci/run``, empty
``HOME``, 4 threads, beside the build above) passed 12 of 12 steps in 1,126
s.

.. list-table:: Release 1.2 figures (sign-off, unless marked)
   :header-rows: 1

   * - figure
     - value
   * - setup WNS at SS, ``func`` and ``shift``
     - +36.9 ps, +201.6 ps (release 1.1: +37.0, +201.6)
   * - hold WNS at FF, both modes
     - +12.0 ps
   * - clock skew and port skew
     - 76.8 ps and 50.7 ps, as release 1.1
   * - ECO 2 against release 1.1
     - 0 cells added, removed, resized or moved, 2 nets rerouted
   * - forwarded clocks' leads, north and south (project's lead check)
     - 134.5 and 131.5 ps at SS, 99.8 and 100.8 at TT, 80.2 and 83.8 at FF;
       spreads at SS 17.7 and 17.2 ps
   * - router markers, DRC
     - 0, 0 violations
   * - IR drop
     - VDD 2.10%, VSS 2.16%, VDDPLL 0.03% (estimate)
   * - power of the workload
     - 89.6 mW, 62.9 mW of it in the macros (estimate)
   * - cells
     - 56,994 after synthesis of ECO 1's patched copy, 69,057 placed,
       11,243 um2
   * - project's checks on ECO 2's layout
     - scan shift through 8 chains (13,114 flops); insertion and skew 303 and
       36 ps at SS, 185 and 29 ps at FF; SLVT 5.7%; VDDPLL 0.03%; 17 clock
       leaves under 60 ps at TT; the lead check; routed netlist equal to
       ECO 1's; the timing models in a small top
   * - project's checks on ECO 1's layout
     - as run 015, and the four-state reset check of its patched RTL
   * - project's checks on release 1.0's layout
     - as run 015
   * - broken cases
     - the clock leaf check refuses a leaf of more than 16 sinks, and the lead
       check refuses the layouts of releases 1.0 and 1.1 for the south lead

Open: the project's own item on global routing and the tool row for the
early run on ECO 1's synthesized netlist (``signoff/pending``), the clock
tree script's rule that missed the south pin (plan, section Clocks), and
sign-off's clock skew of 76.8 ps against 80 ps. Not run: scan capture
timing, flat timing with a chip, the neighbours' insertion range at both of
its ends in the small top, and any check of the branch's coupling into the
PLL.
