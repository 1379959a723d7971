Sign-off with the grade testbench and the flag's faults
=======================================================

Commit 210e969 holds release 3.0's RTL, constraints and layout scripts with
the testbench of run 031 and the six faults of ``SET_WRITE_CONFLICT`` in the
sign-off configuration. It was cloned into an empty folder with an empty
build folder, and ``make signoff SIGNOFF_ARGS=--release THREADS=8
SIGNOFF_JOBS=8`` ran there. The make took 1,896 s, 1,526 s of it the
sign-off run, while CI ran beside it on 4 more cores.

Lines from the report::

    PASS  lock         2 of 2 items passed, 1 s
    PASS  bench        17 of 17 items passed, 901 s
    PASS  gatesim      24 of 24 items passed, 1223 s
    PASS  mutants      2 of 2 items passed, 1318 s
    PASS  goals        14 of 14 items passed, 0 s
    PASS  faults       6 of 6 items passed, 199 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS vdec: 31 passed; not applicable: frozen, antenna, levels

The final DEF and netlist are byte for byte those of release 3.0's build
(run 029) and of its clean checkout (run 030), and every figure of the
report equals run 029's, the run times aside. The faults check is new at a
release, and the lock check passed.

.. list-table:: Faults of the sign-off configuration
   :header-rows: 1

   * - fault
     - caught by
     - first error
   * - ``conflict_set_early``
     - ``config_sets``
     - ``CORE_STATUS 00000103``, flag expected 0
   * - ``conflict_set_late``
     - ``config_sets``
     - ``CORE_STATUS 00000101``, flag expected 1
   * - ``conflict_other_set``
     - ``warm_reset``
     - ``CORE_STATUS 00000200``, flag expected 1
   * - ``conflict_no_reset``
     - ``warm_reset``
     - ``CORE_STATUS 00000203``, flag expected 0
   * - ``conflict_clear_bit0``
     - ``config_sets``
     - ``CORE_STATUS 00000003``, flag expected 0
   * - ``conflict_clear_any_address``
     - ``config_sets``
     - ``CORE_STATUS 00000001``, flag expected 1

The same six were caught, by the same runs and at the same cycles, with the
testbench of release 3.0 before run 031's change (``signoff run --only
faults``, 535 s at 4 jobs).

Every project check passed with the figures of run 029: scan shift through
the 8 chains, the clock check (309/56 ps at SS), SLVT (6.5%), the VDDPLL drop
(0.03%), the PLL's views, the spare groups (23.71 um at most), the PLL
clock-wire check, the clock leaves, the lead check (145/140 ps at SS), the
four-state reset check, the routed and placed equivalence, the drop maps and
the views' model checks. The metal-only baseline left the DEF unchanged, and
all 17 must-fail cases were refused.

In the same checkout ``make grade-runs THREADS=8 GRADE_JOBS=8``, on the
gate-level inputs of this sign-off run, passed 48 of 48 runs in 96 s, and its
result lines equal those of run 031 line for line::

    48 runs: 48 passed, 0 failed; 0 with cycle figures that differ between configurations

``scripts/grade_runs.py`` was also given two bad benches: one that prints
other cycle figures at 0x0032, and one that fails every run. It refused both
(exit 1, 12 runs with differing figures, and 24 failed runs).

CI on commit 210e969 (``bash .ci/run`` in a clean clone with an empty home
and 4 threads) passed 11 of 11 steps in 857 s, with the release run beside
it. Its bench step took the new testbench through the bench, mutants (30 of
30 and 20 of 20 caught) and coverage (99.86% of lines, 99.51% of branches).

The early run on the synthesized netlist was tried again with signoff 1.6d.
It still finds that ``set_false_path -to scan_out`` matches no path, so the
tool row stays in ``signoff/pending``. Global routing still ends with three
gcell edges over capacity, as in release 3.0, and its row stays open too.
