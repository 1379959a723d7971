Release 4.0's sign-off
======================

``make final views pll-views``, ``make handoff`` and then ``make signoff
SIGNOFF_ARGS=--record THREADS=8 SIGNOFF_JOBS=8``, all with
``BUILD=build/rel4 FLOW_BUILD=build/rel4``, built release 4.0 from the RTL of
commit 5cde782 with the constraints at 800 ps (ce0ecfe) and the tree stage of
9fa6807, ran the whole sign-off and wrote ``runs/signoff.csv``. The run took
55 min, slower than usual because other runs shared the machine::

    PASS  rebuilt      10 of 10 items passed
    PASS  lock         3 of 3 items passed
    PASS  slack        45 of 45 items passed
    PASS  bench        17 of 17 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           3 of 3 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        14 of 14 items passed
    PASS  faults       6 of 6 items passed
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS vdec: 30 passed; not applicable: frozen, antenna, levels, record

The project's core period check read both periods::

    core_period: PASS, core_clk 0.8000 ns in the SS func constraints, 0.8000 ns measured by the workload run, against 0.800 ns within 1%

The other project checks of this run read their defaults in ``build/vdec``,
which still held the first layout of run 034, so the scan shift failed on
registers that only the new RTL has, and their figures are not release
4.0's. The clean checkout of the release (run 036) runs them on its own
build.

Goals
-----

.. list-table::
   :header-rows: 1

   * - figure
     - goal
     - release 4.0
   * - setup at SS, ``func`` and ``shift``
     - at least 0
     - +27.6 ps, +298.7 ps
   * - hold at FF, ``func`` and ``shift``
     - at least +6 ps
     - +10.7 ps, +7.2 ps
   * - ``clock_power_mw`` at the workload at 0x0032
     - at most 8.2 mW
     - 7.17 mW
   * - ``power_mw`` at the workload at 0x0032
     - at most 87.0 mW
     - 84.08 mW

The worst setup path at SS runs from the inverse DCT's row input into the row
terms. The worst hold paths at FF are inputs into their port registers:
``ring_in_data[7]`` in ``func`` (+10.7 ps) and ``hdr_data[44]`` into
``header_spare_data[44]`` in ``shift`` (+7.2 ps).

Groups at the grade
-------------------

The worst endpoint of each group from the design review, from sign-off's
timing at SS in ``func`` mode, against the first layout of run 034.

.. list-table::
   :header-rows: 1

   * - start and end
     - endpoints
     - first layout (run 034)
     - release 4.0
   * - ``fetch_ready`` to the fetch port's registers
     - 64
     - +21.0 ps
     - +36.1 ps
   * - ``hdr_valid`` to the header port's valid flags and ``hdr_ready``
     - 3
     - +61.9 ps (to the data registers)
     - +101.3 ps
   * - interpolation filter
     - 6,458
     - +37.4 ps
     - +35.0 ps
   * - inverse DCT row input to row
     - 269
     - +38.6 ps
     - +27.6 ps
   * - inverse DCT row to transpose
     - 565
     -
     - +120.8 ps
   * - inverse DCT transpose to column
     - 599
     - +44.7 ps
     - +45.9 ps
   * - inverse DCT column to residual
     - 248
     - +51.8 ps
     - +43.4 ps
   * - intake stages
     - 2,322
     - +45.7 ps
     - +44.7 ps
   * - ``pred_valid`` to reconstruction's output data
     - 73
     - +62.0 ps
     - +67.7 ps
   * - ``recon_ready`` to the output gate's enable
     - 16
     - +41.3 ps
     - +53.0 ps
   * - SRAM read to the row pixels, west and east cluster (estimate)
     - 156
     - +66.2 ps (west)
     - +84.3 ps, +69.9 ps
   * - ring to core crossings, at the 800 ps bound
     - 1,163
     - +60.9 ps
     - +80.6 ps

``fetch_ready`` now reaches 64 registers: the fetch port's valid flags, its
37 request bits, the serial and the next serial, and the two registers that
count requests sent. ``hdr_valid`` reaches the header port's valid flag, its
spare's valid flag and ``hdr_ready``.

Both grades
-----------

``make grade-runs`` ran all twelve bench runs at 0x002D and 0x0032 on
release 4.0's RTL and on the final netlist as the sign-off's gate-level runs
took it. Its first pass ran the 0x002D runs at 0x0032 too, since every entry
of the bench now carries ``+pll_config=0032`` and the script added its own
configuration after it. The script now drops an entry's configuration and
fails a run whose first core period is not the configured one, which it did
for 12 of 24 runs on the RTL with the old handling (commit f4bb5b8). Then::

    rtl test=workload 002D: BENCH PASS; period 0.8889 ns; vector_latency 19, bidir_vector_latency 22, mb_cycles 29.66, bidir_mb_cycles 58.05, p_row_mb_cycles 30.39, b_row_mb_cycles 54.89; latencies 1:19 3:22
    netlist test=workload 0032: BENCH PASS; period 0.8000 ns; vector_latency 19, bidir_vector_latency 22, mb_cycles 29.66, bidir_mb_cycles 58.05, p_row_mb_cycles 30.39, b_row_mb_cycles 54.89; latencies 1:19 3:22
    netlist test=latency 002D: BENCH PASS; period 0.8889 ns; vector_latency 22, bidir_vector_latency 22; latencies 1:22 2:21 3:18 5:22 6:22 7:22 8:24
    48 runs: 48 passed, 0 failed; 0 with cycle figures that differ between configurations

The latency run's figures equal release 3.0's (run 031), macroblock by
macroblock (18 to 24 cycles, ``vector_latency`` 22 and
``bidir_vector_latency`` 22), so neither path gained a cycle.

Power and drop
--------------

.. list-table::
   :header-rows: 1

   * - figure
     - sign-off (SRAMs at 2.5 mW)
     - estimate, SRAMs at 2.78 mW
   * - ``power_mw``
     - 84.08 mW
     - 90.80 mW
   * - drop on VDD
     - 2.19%
     - 2.27%
   * - drop on VSS
     - 2.25%
     - 2.34%
   * - drop on VDDPLL
     - 0.03%
     - 0.03%

The estimate is ``make sram-scaled-power BUILD=build/rel4`` (1,161 s) on the same
layout, which runs sign-off's power and drop with each SRAM at 2.78 mW, the
same energy an access at 1.25 GHz as the specification's 2.5 mW at 1.125 GHz.
Sign-off's parts at 2.5 mW: clock 7.17 mW, registers 8.43 mW, logic
5.60 mW, macros 62.88 mW, leakage 0.07 mW.
