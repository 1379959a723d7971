Release 3.0 with the grade testbench, rebuilt on a new machine
==============================================================

Commit 1463622 was cloned into an empty folder on a machine with no earlier
build, and ``make signoff SIGNOFF_ARGS=--release THREADS=8 SIGNOFF_JOBS=8``
ran there. The make took 1,934 s, about 1,567 s of it the sign-off run,
while CI ran beside it on 4 more cores.

Lines from the report (``report.json``, seconds as it gives them)::

    lock     pass   1.2 s   0 of 76 locked files are missing or changed
    bench    pass   936.8 s 12 runs, BENCH PASS each
    gatesim  pass   1204.4 s
    mutants  pass   1298.9 s 30 of 30 and 20 of 20 caught
    goals    pass   14 of 14
    faults   pass   179.0 s  6 of 6 caught
    record   pass
    SIGNOFF PASS vdec: 31 passed; not applicable: frozen, antenna, levels

The final DEF's SHA-256 is 0c26c149..., that of release 3.0's build (run
029) and of runs 030 and 032, and the figures of the report equal run 029's:
setup +34.4 ps (func) and +194.4 ps (shift) at SS, hold +9.3 ps at FF,
power 83.10 mW, clock network power 6.98 mW, drop 2.04% (VDD) and 2.11%
(VSS). Every project check passed and every must-fail case was refused.

CI on 1463622 (``bash .ci/run`` in a clean clone with an empty home and 4
threads) passed 11 of 11 steps in 803 s.

The early sign-off run on the synthesized netlist (``make early
EARLY_INPUT=build/vdec/synth/vdec.v``) was tried again with signoff 1.6d.
It still reports that ``set_false_path -to scan_out`` (func mode) matches no
path, and ends SIGNOFF PARTIAL with the exception open; the tool row stays
in ``signoff/pending``.
