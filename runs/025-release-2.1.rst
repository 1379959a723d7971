Release 2.1: SIGNOFF PASS of both layouts from a clean checkout
===============================================================

Commit 6675749 was cloned into an empty folder with an empty build folder,
and ``make THREADS=8 SIGNOFF_JOBS=7 signoff SIGNOFF_ARGS=--release`` ran
there. It synthesized the RTL, laid release 2.0 out and wrote its views, ran
ECO 3's metal-only stage, baseline and views, signed off ``vdec`` and
``vdec_eco3`` side by side with the release bars, and then ran every project
check on both layouts and every must-fail case. The make took 2,176 s, of
which 1,393 s were the two sign-off runs.

Lines from the reports::

    PASS  rebuilt      10 of 10 items passed
    PASS  record       22 of 22 items passed
    SIGNOFF PASS vdec: 29 passed; not applicable: lock, frozen, antenna, levels, faults

    PASS  rebuilt      18 of 18 items passed
    PASS  frozen       13 of 13 items passed
          note: netlist: frozen.except allows 15 changes
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        17 of 17 items passed
    PASS  record       22 of 22 items passed
    SIGNOFF PASS vdec_eco3: 30 passed; not applicable: lock, antenna, levels, faults

The synthesized netlist, release 2.0's final DEF and netlist, ECO 3's final
DEF, netlist and SPEF, and the baseline's DEF are byte for byte those of the
project's build (runs 023 and 024), and every committed view equals the
rebuilt one. The lock check reads not applicable in a clone outside the
project's folder; it passed in the project's checkout. Every project check
passed on both layouts and the 18 must-fail cases were refused, as in run
024.

A first clean run, of commit cf94231, failed one item of ``vdec_eco3``'s
``rebuilt``: ``handoff/vdec_eco3/vdec.gds.xz: differs``. The GDS merge writes
the time of writing into the library and structure records, so two merges
of one DEF differ in those bytes alone. The hand-off GDS now has those dates
set to zero (``scripts/gds_fixed_dates.py``) before it is compressed, and
the two clean builds' GDS files then agree. Everything else of that run
passed, ``vdec`` included.

CI on commit 6675749 (``bash .ci/run`` with an empty home folder and 4
threads) passed 12 of 12 steps in 779 s: the lock and design checks,
ECO 3's bench, mutants and coverage on the patched copy, the reset check, the
PLL model, synthesis, placement with the placed-design, floorplan and spare
checks, equivalence, the early run on the placed layout and the broken cases.

The early run on the synthesized netlist still fails ``exceptions`` on
``set_false_path -to scan_out`` with signoff 1.6d, as in runs 017 and 021; it
was tried again on release 2.0's netlist during this work, and the tool row
in ``signoff/pending`` keeps it open.
