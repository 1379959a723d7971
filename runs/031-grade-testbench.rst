Testbench at both speed grades
==============================

The testbench runs each of its twelve runs at the PLL configuration that the
plusarg ``+pll_config=HEX`` gives (``PLL_CONFIG``, 16 bits, for example
``+pll_config=0032``). Without the plusarg a run stays at the reset value
0x002D and writes no ``PLL_CONFIG``, so sign-off's twelve runs in
``design.json``, which give no such plusarg, drive the ports exactly as
before. The RTL was not changed.

Configuration
-------------

With the plusarg, at any value and 0x002D included, each cold start reads
``PLL_CONFIG`` as 0x002D, writes the run's configuration while
``PLL_CONTROL`` is 1, reads it back and only then starts the PLL, as the
fast grade's start-up in the integration notes does. The cold starts are
power-up, the cold reset that ends the scan excursion of ``ring_reset`` and
each cold reset of that run's search for the first served write. A warm
reset, a loss of lock and a ``PLL_CONTROL`` restart keep the configuration.

``ring_reset`` and ``config_sets`` set configurations of their own, 0x0130
(1.6667 ns) and 0x0401 (5 MHz), and keep them. Where they went back to
0x002D they now go back to the run's configuration, and the refused write
while the PLL runs carries it too. Reads after a cold reset still expect
0x002D, and the read of ``PLL_CONFIG`` in ``intra`` expects the value that
was written.

The testbench keeps the value that ``PLL_CONFIG`` holds from the writes that
it makes, and a cold reset sets it back to 0x002D. Every PLL start checks the
period measured over 64 rising edges of ``clk_out_north`` against that
value's multiplier and divider, within 1%, and prints it.

Expectations that follow the core period
----------------------------------------

Each expectation below was written for 0.8889 ns. At 0x002D every new
expression gives the old value exactly. Only limits that a passing run never
reaches moved: the watchdog, the waits for the core and the bound on the
first cycle after reset.

.. list-table::
   :header-rows: 1

   * - expectation
     - before
     - now
   * - expected core period
     - multiplier and divider given at each call (45 and 1, 48 and 2,
       1 and 5)
     - from the value that ``PLL_CONFIG`` holds
   * - bound on the first cycle after reset (6 cycles and 1 ns after the
       causes clear)
     - the last measured period, 0.8889 ns before the first measurement
     - the configured period from each PLL start, then the measured one
   * - wait for the core after a PLL start, and after a short reset or
       loss of lock
     - 100 ns and 200 ns
     - 100 and 200 core cycles
   * - watchdog
     - 400 us a run; 40 us without a transfer (20 us in ``far_both``,
       ``far_strip`` and ``chroma_beats``)
     - 450,000 cycles of the run's configuration; 45,000 (22,500) cycles of
       the core clock that runs
   * - widths of the short resets that meet an access (``warm_reset``,
       ``lock_drop``)
     - 13.5 to 16.25 ns in steps of 0.25 ns
     - ending 3.94 to 0.84 core cycles before the request reaches the core,
       17 ns after the reset starts, in steps of 9/32 of a cycle
   * - search for the last start beat that a read finds counted
       (``config_sets``)
     - 64 to 192 core cycles
     - 57 to 171 ns in whole core cycles: 64 to 192 at 0x002D, 71 to 213
       at 0x0032
   * - search for the first write served after a restart (``ring_reset``)
     - 112 to 144 ring cycles
     - 16 ring cycles either side of lock (32 reference cycles) and three
       core cycles: 112 to 144 at both grades
   * - ring clock phase of the timed accesses (``config_sets``)
     - every fourth ring cycle
     - every four ring cycles times the divider
   * - slow core accesses at 0x0401 (``config_sets``)
     - 3,000 ns to lock, phases 35 ns apart
     - lock and 8.5 core cycles, phases 0.175 of a core cycle apart (the
       same times)

The twelve runs without the plusarg were compared in Verilator 5.046, the
bench before and after the change, by a checksum of every port of ``vdec``
at the end of every time step, from a probe module bound to ``vdec`` for
this comparison and not kept. All twelve checksums are equal, and so are the
logs, line for line. Those logs are also line for line the bench logs of
release 3.0's sign-off record, so its bench figures, gate-level runs and the
workload's activity for power stand. With ``+pll_config=002D`` each cold
start has three more ring accesses, which shift the later events in time but
leave every result and figure as it was.

Commands
--------

The bench, mutants and coverage on the sources::

    make bench SIGNOFF_JOBS=4

The 48 runs, in 128 to 148 s at four runs at a time (three trials)::

    make grade-runs GATESIM_DIR=DIR

``DIR`` was a copy of the gate-level folder of run 029's sign-off run, so
it holds sign-off's inputs of release 3.0's final layout, ``flat.sv`` (the final netlist exported from the final DEF and
flattened) and ``models.sv`` (the cell models from Liberty, with the macro
models included). Without it the target looks in the sign-off run's own
``build/signoff/vdec/gatesim/final``, and it fails with a message when the
two files are not there. The target builds both benches with
``bench_build_recipe``, which runs ``BENCH_VERILATE`` (the simulator's
Verilator mode with sign-off's build options) and then the makefile that it
writes, and it starts each netlist run with ``NETLIST_START``
(``+verilator+rand+reset+2 +verilator+seed+1``). All three are in the tools'
make include::

    $(BENCH_VERILATE) --Mdir build/grade/rtl/obj rtl/vdec_pkg.sv
      macros/pll_dec/pll_dec_test_pkg.sv tb/vdec_tb_pkg.sv macros/pll_dec/pll_dec.sv
      macros/fakeregfile_128x64/fakeregfile_128x64.sv rtl/vdec_sync.sv rtl/vdec_clock_gate.sv
      rtl/vdec_clock_mux.sv rtl/vdec_reset_mux.sv rtl/vdec_pll.sv rtl/vdec_clkrst.sv rtl/vdec_ring.sv
      rtl/vdec_regs.sv rtl/vdec_sram_2p.sv rtl/vdec_window.sv rtl/vdec_winfill.sv rtl/vdec_mvscale.sv
      rtl/vdec_intake.sv rtl/vdec_idct4_pass.sv rtl/vdec_idct4.sv rtl/vdec_interp_lane.sv
      rtl/vdec_interp.sv rtl/vdec_recon.sv rtl/vdec.sv tb/vdec_tb_source.sv tb/vdec_tb_sink.sv
      tb/vdec_tb_fabric.sv tb/vdec_tb_ring.sv tb/vdec_tb.sv -v build/grade/cells.v
    make -s -C build/grade/rtl/obj -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE=
    $(BENCH_VERILATE) --Mdir build/grade/netlist/obj DIR/flat.sv rtl/vdec_pkg.sv
      macros/pll_dec/pll_dec_test_pkg.sv tb/vdec_tb_pkg.sv DIR/models.sv
      rtl/vdec_sync.sv ... rtl/vdec.sv tb/vdec_tb_source.sv ... tb/vdec_tb.sv   (as above)
    make -s -C build/grade/netlist/obj -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE=
    build/grade/rtl/obj/bench PLUSARGS +period_ns=40 +pll_config=CONFIG
    build/grade/netlist/obj/bench $(NETLIST_START) PLUSARGS +period_ns=40 +pll_config=CONFIG

``build/grade/cells.v`` is the kit's RVT cell models with an LVT copy, for
the four cells that the RTL instantiates. The netlist build takes its files
in the order of sign-off's build command for that netlist, less sign-off's
probe module, which only reports clock periods and reset times. Each run
writes a log and one line in ``build/grade/results.txt``.

Results
-------

``make bench SIGNOFF_JOBS=4`` passed in 443 s::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 5 s
    PASS  bench        17 of 17 items passed, 332 s
    PASS  coverage     3 of 3 items passed, 333 s
    PASS  mutants      2 of 2 items passed, 442 s
    figures: bench_vector_latency=19 bench_bidir_vector_latency=22 bench_mb_cycles=29.66
    bench_bidir_mb_cycles=58.05 bench_p_row_mb_cycles=30.39 bench_b_row_mb_cycles=54.89

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - bench
     - 12 of 12 runs pass, with the workload figures of release 3.0
   * - mutants, all modules
     - 30 of 30 caught, 3 proved equivalent
   * - mutants, control logic
     - 20 of 20 caught, 1 proved equivalent
   * - line coverage
     - 99.859% (1,419 of 1,421)
   * - branch coverage
     - 99.513% (613 of 616)

These are release 3.0's figures to the last digit. ``make grade-runs``
passed all 48 runs::

    48 runs: 48 passed, 0 failed; 0 with cycle figures that differ between configurations

The table gives every run on the RTL and on the netlist at both
configurations. Only ``workload`` and ``latency`` print cycle figures. The latencies of
``latency`` are those of its macroblocks 1, 2, 3, 5, 6, 7 and 8 in that
order, and the two of ``workload`` are its figures ``vector_latency`` and
``bidir_vector_latency``.

.. list-table::
   :header-rows: 1

   * - run
     - ``PLL_CONFIG``
     - design
     - result
     - cycle figures
     - core period (ns)
   * - ``test=workload``
     - 0x002D
     - RTL
     - BENCH PASS
     - vector_latency 19, bidir_vector_latency 22, mb_cycles 29.66, bidir_mb_cycles 58.05, p_row_mb_cycles 30.39, b_row_mb_cycles 54.89
     - 0.8889
   * - ``test=workload``
     - 0x002D
     - netlist
     - BENCH PASS
     - vector_latency 19, bidir_vector_latency 22, mb_cycles 29.66, bidir_mb_cycles 58.05, p_row_mb_cycles 30.39, b_row_mb_cycles 54.89
     - 0.8889
   * - ``test=workload``
     - 0x0032
     - RTL
     - BENCH PASS
     - vector_latency 19, bidir_vector_latency 22, mb_cycles 29.66, bidir_mb_cycles 58.05, p_row_mb_cycles 30.39, b_row_mb_cycles 54.89
     - 0.8000
   * - ``test=workload``
     - 0x0032
     - netlist
     - BENCH PASS
     - vector_latency 19, bidir_vector_latency 22, mb_cycles 29.66, bidir_mb_cycles 58.05, p_row_mb_cycles 30.39, b_row_mb_cycles 54.89
     - 0.8000
   * - ``test=intra``
     - 0x002D
     - RTL
     - BENCH PASS
     - none
     - 0.8889
   * - ``test=intra``
     - 0x002D
     - netlist
     - BENCH PASS
     - none
     - 0.8889
   * - ``test=intra``
     - 0x0032
     - RTL
     - BENCH PASS
     - none
     - 0.8000
   * - ``test=intra``
     - 0x0032
     - netlist
     - BENCH PASS
     - none
     - 0.8000
   * - ``test=backpressure,seed=1``
     - 0x002D
     - RTL
     - BENCH PASS
     - none
     - 0.8889
   * - ``test=backpressure,seed=1``
     - 0x002D
     - netlist
     - BENCH PASS
     - none
     - 0.8889
   * - ``test=backpressure,seed=1``
     - 0x0032
     - RTL
     - BENCH PASS
     - none
     - 0.8000
   * - ``test=backpressure,seed=1``
     - 0x0032
     - netlist
     - BENCH PASS
     - none
     - 0.8000
   * - ``test=far_pan``
     - 0x002D
     - RTL
     - BENCH PASS
     - none
     - 0.8889
   * - ``test=far_pan``
     - 0x002D
     - netlist
     - BENCH PASS
     - none
     - 0.8889
   * - ``test=far_pan``
     - 0x0032
     - RTL
     - BENCH PASS
     - none
     - 0.8000
   * - ``test=far_pan``
     - 0x0032
     - netlist
     - BENCH PASS
     - none
     - 0.8000
   * - ``test=far_both``
     - 0x002D
     - RTL
     - BENCH PASS
     - none
     - 0.8889
   * - ``test=far_both``
     - 0x002D
     - netlist
     - BENCH PASS
     - none
     - 0.8889
   * - ``test=far_both``
     - 0x0032
     - RTL
     - BENCH PASS
     - none
     - 0.8000
   * - ``test=far_both``
     - 0x0032
     - netlist
     - BENCH PASS
     - none
     - 0.8000
   * - ``test=far_strip``
     - 0x002D
     - RTL
     - BENCH PASS
     - none
     - 0.8889
   * - ``test=far_strip``
     - 0x002D
     - netlist
     - BENCH PASS
     - none
     - 0.8889
   * - ``test=far_strip``
     - 0x0032
     - RTL
     - BENCH PASS
     - none
     - 0.8000
   * - ``test=far_strip``
     - 0x0032
     - netlist
     - BENCH PASS
     - none
     - 0.8000
   * - ``test=chroma_beats``
     - 0x002D
     - RTL
     - BENCH PASS
     - none
     - 0.8889
   * - ``test=chroma_beats``
     - 0x002D
     - netlist
     - BENCH PASS
     - none
     - 0.8889
   * - ``test=chroma_beats``
     - 0x0032
     - RTL
     - BENCH PASS
     - none
     - 0.8000
   * - ``test=chroma_beats``
     - 0x0032
     - netlist
     - BENCH PASS
     - none
     - 0.8000
   * - ``test=latency``
     - 0x002D
     - RTL
     - BENCH PASS
     - vector_latency 22, bidir_vector_latency 22; latencies 22, 21, 18, 22, 22, 22, 24
     - 0.8889
   * - ``test=latency``
     - 0x002D
     - netlist
     - BENCH PASS
     - vector_latency 22, bidir_vector_latency 22; latencies 22, 21, 18, 22, 22, 22, 24
     - 0.8889
   * - ``test=latency``
     - 0x0032
     - RTL
     - BENCH PASS
     - vector_latency 22, bidir_vector_latency 22; latencies 22, 21, 18, 22, 22, 22, 24
     - 0.8000
   * - ``test=latency``
     - 0x0032
     - netlist
     - BENCH PASS
     - vector_latency 22, bidir_vector_latency 22; latencies 22, 21, 18, 22, 22, 22, 24
     - 0.8000
   * - ``test=warm_reset``
     - 0x002D
     - RTL
     - BENCH PASS
     - none
     - 0.8889
   * - ``test=warm_reset``
     - 0x002D
     - netlist
     - BENCH PASS
     - none
     - 0.8889
   * - ``test=warm_reset``
     - 0x0032
     - RTL
     - BENCH PASS
     - none
     - 0.8000
   * - ``test=warm_reset``
     - 0x0032
     - netlist
     - BENCH PASS
     - none
     - 0.8000
   * - ``test=lock_drop``
     - 0x002D
     - RTL
     - BENCH PASS
     - none
     - 0.8889
   * - ``test=lock_drop``
     - 0x002D
     - netlist
     - BENCH PASS
     - none
     - 0.8889
   * - ``test=lock_drop``
     - 0x0032
     - RTL
     - BENCH PASS
     - none
     - 0.8000
   * - ``test=lock_drop``
     - 0x0032
     - netlist
     - BENCH PASS
     - none
     - 0.8000
   * - ``test=ring_reset``
     - 0x002D
     - RTL
     - BENCH PASS
     - none
     - 0.8889, then 1.6667 twice at 0x0130, then 0.8889
   * - ``test=ring_reset``
     - 0x002D
     - netlist
     - BENCH PASS
     - none
     - 0.8889, then 1.6667 twice at 0x0130, then 0.8889
   * - ``test=ring_reset``
     - 0x0032
     - RTL
     - BENCH PASS
     - none
     - 0.8000, then 1.6667 twice at 0x0130, then 0.8000
   * - ``test=ring_reset``
     - 0x0032
     - netlist
     - BENCH PASS
     - none
     - 0.8000, then 1.6667 twice at 0x0130, then 0.8000
   * - ``test=config_sets``
     - 0x002D
     - RTL
     - BENCH PASS
     - none
     - 0.8889, then 200.0000 at 0x0401, then 0.8889
   * - ``test=config_sets``
     - 0x002D
     - netlist
     - BENCH PASS
     - none
     - 0.8889, then 200.0000 at 0x0401, then 0.8889
   * - ``test=config_sets``
     - 0x0032
     - RTL
     - BENCH PASS
     - none
     - 0.8000, then 200.0000 at 0x0401, then 0.8000
   * - ``test=config_sets``
     - 0x0032
     - netlist
     - BENCH PASS
     - none
     - 0.8000, then 200.0000 at 0x0401, then 0.8000

The workload's cycle figures and the latency run's latencies are the same at
0x002D and 0x0032, on the RTL and on the netlist, and they are those of
release 3.0's sign-off bench. The interface specification, section Speed
grades, gives every cycle count as the same at both grades, and the streams
of these two runs move on the core clock alone: their ring accesses wait for
the block to drain, and their fabric latency and ready rates are fixed, so
nothing in them is counted in ring time.

Ring crossings at the new clock ratio
-------------------------------------

At 0x0032 a ring access spans more core cycles, as the specification says,
and the crossings behave as at 0x002D. The core takes a read of
``config_sets`` about 115 ns after it is queued at both grades, so the last
start beat that it finds counted moves from 128 to 143 cycles. The first
write served after a restart is queued 121 ring cycles after the PLL start
at both grades, because lock is counted in reference cycles. The short
resets of ``warm_reset`` and ``lock_drop`` split their twelve reads and
twelve writes into served and refused ones at both grades, and all six reads
at 5 MHz in ``config_sets`` are refused.

.. list-table::
   :header-rows: 1

   * - figure (run)
     - 0x002D, RTL
     - 0x002D, netlist
     - 0x0032, RTL
     - 0x0032, netlist
   * - last start beat found counted, sets 0 and 1 (``config_sets``)
     - 128 cycles (113.8 ns)
     - 128 cycles
     - 143 cycles (114.4 ns)
     - 143 cycles
   * - first write served after a ``PLL_CONTROL`` restart and a cold reset
       (``ring_reset``)
     - 121 ring cycles
     - 121 ring cycles
     - 121 ring cycles
     - 121 ring cycles
   * - reads and writes served of twelve across short resets
       (``warm_reset``)
     - 8 and 5
     - 8 and 8
     - 8 and 8
     - 8 and 8
   * - the same (``lock_drop``)
     - 7 and 8
     - 8 and 5
     - 8 and 7
     - 7 and 7
   * - reads refused of six at 5 MHz (``config_sets``)
     - 6
     - 6
     - 6
     - 6

The splits differ between the RTL and the netlist, as they do between the
two simulators (Tools, section Testbench outside sign-off). The widths step
through the point where the request and the end of the reset meet, and there
the events of one time step can fall in another order. Each run needs at
least one served and one refused access, and has them.

No run failed at either configuration, so there is no fault to diagnose in
the testbench or in the RTL.

The watchdog now counts core cycles. The longest stretch without a transfer
while work was pending is in ``config_sets``, where a set is rewritten over
the ring while the other set's macroblocks are held: 15,772 cycles at 0x002D
and 17,560 at 0x0032, 14.0 us at both, against the limit of 45,000 cycles.
This stretch is ring time, so it takes more core cycles at a faster grade.

Not run
-------

* The netlist runs start from one random start (seed 1). Sign-off's
  gate-level check also runs three random starts, all ones and the
  synthesized netlist; it was not run with the new bench.
* The netlist runs were made in the team's simulator alone. The 24 runs on
  the RTL also passed in Verilator 5.046, with the same figures.
* The fast grade is checked for function only. Release 3.0 is signed off at
  0.8889 ns, and the PLL model neither limits its lock range nor adds
  jitter, so a part at 0x0032 still needs the layout and the PLL's
  confirmation that the integration notes, section Fast grade, ask for.
