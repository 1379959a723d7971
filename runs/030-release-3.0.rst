Release 3.0: SIGNOFF PASS from a clean checkout
===============================================

Commit 8c63a0f was cloned into an empty folder with an empty build folder,
and ``make signoff SIGNOFF_ARGS=--release THREADS=8 SIGNOFF_JOBS=8`` ran
there. It synthesized the RTL, laid the block out and wrote its views, signed
off ``vdec`` with the release bars, and then ran every project check on the
layout, the routed equivalence, the drop maps, the views' model checks, the
metal-only stage's empty-list baseline and every must-fail case. The make
took 1,664 s, of which 1,266 s were the sign-off run.

Lines from the report::

    PASS  rebuilt      10 of 10 items passed
    PASS  slack        45 of 45 items passed
    PASS  clocks       13 of 13 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           3 of 3 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        14 of 14 items passed
    PASS  record       24 of 24 items passed
    SIGNOFF PASS vdec: 29 passed; not applicable: lock, frozen, antenna, levels, faults

The goals hold ``clock_power_mw`` at 6.98 mW against 11.4 and ``power_mw`` at
83.10 mW against 87.0, setup at SS at +34.4 ps in ``func`` and +194.4 ps in
``shift``, and hold at FF at +9.3 ps in both modes against 6 ps. The
synthesized netlist and the final DEF, netlist and SPEF are byte for byte
those of the project's build (run 029), and every committed view equals the
rebuilt one. The lock check reads not applicable in a clone outside the
project's folder; it passed in the project's checkout.

Every project check passed, with the figures of run 029: scan shift through
the 8 chains, the clock check (309/56 ps at SS), the SLVT share (6.5%), the
VDDPLL drop (0.03%), the PLL's views, the spare groups (all 360 cells free,
23.71 um at most), the PLL clock-wire check, the clock leaves, the lead check
(144.6 and 139.8 ps at SS), the four-state reset check, the routed netlist
proved equal to the placed one and the placed one to the RTL, the drop maps
and the views' model checks in both timers. The metal-only stage's baseline
left the release's DEF unchanged byte for byte::

    eco: the baseline's DEF equals the release's, and 3 gcell edges are over capacity on its incremental global routes

All 17 must-fail cases were refused, the 8 forwarded chain cases of the tree
stage among them, and the routed netlist with one gate changed was found
different.

CI on commit 8c63a0f (``bash .ci/run`` in a clean clone with no home folder
and 4 threads) passed 11 of 11 steps in 766 s: the bench with its lock and
design checks, mutants and coverage on the sources, the reset check, the PLL
model, synthesis, placement with the placed-design, floorplan and spare
checks, equivalence, the early run on the placed layout and the broken cases
of the project's checks, the forwarded chain cases among them. An earlier
CI run on commit e5c0b3f passed the same 11 steps in 738 s.

The early run on the synthesized netlist still fails ``exceptions`` on
``set_false_path -to scan_out`` with signoff 1.6d, and the tool row in
``signoff/pending`` keeps it open. Global routing ends with three gcell
edges over capacity against release 2.0's one, which its row in
``signoff/pending`` keeps open.
