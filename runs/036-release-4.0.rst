Release 4.0: SIGNOFF PASS from a clean checkout
===============================================

Commit fe5d6c7 was cloned into an empty folder with an empty build
folder, and ``make signoff SIGNOFF_ARGS=--release THREADS=8 SIGNOFF_JOBS=8``
ran there. It synthesized the RTL, laid the block out and wrote its views,
signed off ``vdec`` with the release bars, and then ran every project check on
the layout, the core period check among them, the routed equivalence, the drop
maps, the views' model checks, the metal-only stage's empty-list baseline and
every must-fail case. The make took 4,112 s, of which 3,383 s were the
sign-off run, while a CI run of the same commit shared the machine for its
first 25 minutes. An earlier clean checkout, of commit 619a687, which differs
only in the later commits' records, documents and the grade-runs script, gave
the same verdict and the same final DEF. Its make took 3,539 s (2,767 s the
sign-off run) beside the scaled-power and grade runs. Release 3.0's took
1,934 s with the machine to itself (run 033).

Lines from the report::

    PASS  rebuilt      10 of 10 items passed
    PASS  lock         3 of 3 items passed
    PASS  slack        45 of 45 items passed
    PASS  clocks       13 of 13 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           3 of 3 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        14 of 14 items passed
    PASS  faults       6 of 6 items passed
    PASS  record       24 of 24 items passed
    SIGNOFF PASS vdec: 31 passed; not applicable: frozen, antenna, levels

The lock check compares the checkout with the locked testbench, model and
vectors, and passes. The final DEF is byte for byte that of run 035's build
(SHA-256 a4a19b2f...), and every committed view equals the rebuilt one.

Every project check passed::

    scan_shift   PASS 8 chains, 13166 flops, 26346 bits compared in 4938 shift cycles
    clock_tree   PASS insertion/skew ss 309/67 ps, ff 193/43 ps against 350/80 ps
    slvt_share   PASS SLVT 6701 of 68802 standard cells, 9.7% against 25%
    vddpll_drop  PASS VDDPLL drop 0.241 mV, 0.03% of 0.7 V against 2%
    spare_cells: PASS, 40 spare groups, 400 spare cells (44.9 um2), 0 used and 360 left, 13140 registers, the farthest 23.71 um from a group (limit 25 um)
    pll_clock_wires: PASS, none of 1219 clock nets runs over the PLL but the exceptions _014673_, pll_ref_buffer_clock, within the opening at its pins; signal nets over it on M6 256, M7 212
    clock_leaves: PASS, 1140 leaf nets within their fanout limits and the edge bar
    forwarded_clocks: PASS, ss leads 129/132 ps, tt leads 96/100 ps, ff leads 77/83 ps (north/south), within 20 ps of each other, spread at most 25 ps at ss
    core_period: PASS, core_clk 0.8000 ns in the SS func constraints, 0.8000 ns measured by the workload run, against 0.800 ns within 1%
    RESET_X PASS
    gate_copies: PASS, 146 clock gates placed and 792 routed, 0 of the placed clocking more than flip-flops
    Verdict: EQUIVALENT (exit 0) ... register by register ...   (routed against placed)
    Verdict: EQUIVALENT (exit 0) ... mode replace ...           (placed against the RTL)
    model_check: every check is timed against its forwarded clock   (both timers)
    eco: the baseline's DEF equals the release's, and 2 gcell edges are over capacity on its incremental global routes

All 19 must-fail cases were refused, the two of the core period check (888.9
ps, and a workload log without the period line) and the 8 forwarded chain
cases of the tree stage among them, and the routed netlist with one gate
changed was found different.

CI on the release commit (``bash .ci/run`` in a clean clone with no home
folder) passed 11 of 11 steps three times: in 1,523 s at 4 threads beside the
release run, in 1,396 s at 4 threads with the machine to itself, and in
1,011 s at the script's default of 8 threads. At 4 threads it misses the
20-minute aim that runs 030 to 033 kept (766 to 857 s at 4 threads). Most of
the time is the bench's build and its mutants (806 s at 4 threads) and the
early run (341 s); the bench's own runs at 0x0032 take about a second each.

.. image:: 036-layout.png
   :width: 600
   :alt: layout of release 4.0

Release 3.0 against release 4.0
-------------------------------

Release 3.0's figures are those of run 029 at 0.8889 ns, and release 4.0's
those of this run and run 035 at 0.800 ns. Tree buffers are counted as the
tree builder's buffers, the SRAM clock buffers, and the trunk, taps, branches
and pads.

.. list-table::
   :header-rows: 1

   * - figure
     - release 3.0
     - release 4.0
   * - ``core_clk`` period at SS (constraints and measured by the workload)
     - 0.8889 ns
     - 0.800 ns
   * - cells after synthesis
     - 56,778
     - 58,565
   * - standard cells routed, with the spares; of them clock gates
     - 67,161; 846
     - 68,802; 792
   * - tree buffers on the core clock
     - 425, 32, 19
     - 359, 32, 18
   * - spare groups and cells
     - 40, 400 (none used)
     - 40, 400 (none used)
   * - standard-cell area, utilization
     - 10,426.3 um2, 55.0%
     - 10,524.6 um2, 55.3%
   * - SLVT share
     - 6.5%
     - 9.7%
   * - setup slack at SS, ``func`` and ``shift``
     - +34.4 ps, +194.4 ps
     - +27.6 ps, +298.7 ps
   * - setup slack at TT and FF, ``func``
     - +154.5 ps, +218.1 ps
     - +117.7 ps, +163.3 ps
   * - hold slack at FF, ``func`` and ``shift``
     - +9.3 ps, +9.3 ps
     - +10.7 ps, +7.2 ps
   * - hold slack at SS and TT, ``func``
     - +23.3 ps, +17.6 ps
     - +32.0 ps, +22.7 ps
   * - insertion and skew at SS (project's clock check)
     - 309, 56 ps
     - 309, 67 ps
   * - ``clock_latency_ns``, ``clock_skew_ns`` (``scan_clk``, ``shift``, SS)
     - 433.1, 117.6 ps
     - 397.9, 90.7 ps
   * - core clock at its registers (``func``, SS): mean
     - 266.9 ps
     - 259.9 ps
   * - leads at SS, north and south, and their spreads
     - 144.6, 139.8 ps; 16.8, 17.3 ps
     - 129.4, 131.5 ps; 16.6, 17.0 ps
   * - static drop VDD, VSS, VDDPLL
     - 2.04%, 2.11%, 0.03%
     - 2.19%, 2.25%, 0.03%
   * - ``clock_power_mw`` (goal)
     - 6.98 (11.4)
     - 7.17 (8.2)
   * - ``sequential_power_mw``
     - 7.95
     - 8.43
   * - ``combinational_power_mw``
     - 5.30
     - 5.60
   * - ``macro_power_mw``
     - 62.87
     - 62.88
   * - ``power_mw`` (goal 87.0)
     - 83.10
     - 84.08
   * - ``power_mw`` and drop on VSS with the SRAMs at 2.78 mW (estimate)
     -
     - 90.80, 2.34%
   * - gcell edges over capacity, repaired global routes
     - 3
     - 2
   * - router markers, DRC violations
     - 0, 0
     - 0, 0
   * - ``bench_mb_cycles``, ``bench_bidir_mb_cycles``
     - 29.66, 58.05
     - 29.66, 58.05
   * - ``bench_vector_latency``, ``bench_bidir_vector_latency``
     - 19, 22
     - 19, 22
   * - latency run, macroblocks 1 to 8
     - 22, 21, 18, 22, 22, 22, 24
     - 22, 21, 18, 22, 22, 22, 24

Release 3.0's power was measured at 1.125 GHz and release 4.0's at 1.25 GHz.
Scaled by the clock, release 3.0's standard cells (20.23 mW) would draw
22.48 mW, and release 4.0's draw 21.20 mW. The clock check's skew rose from
56 to 67 ps with the new placement and stays under 80 ps.

Not checked
-----------

Global routing ends with two edges over capacity against the aim of none,
which stays open in ``signoff/pending``, narrowed from release 3.0's three.
The early run on the synthesized netlist keeps its tool row. The PLL's lock
and jitter at 1.25 GHz, flat chip timing and the items of the integration
notes' section Not checked were not run.
