Load-enable banks behind clock gates
====================================

Release 2.1's power breakdown (run 026) puts about 1,830 registers with a
load enable on the always-on core clock tree. They take about 2.40 mW, about
1.31 uW a register, against about 0.44 uW for a register behind a clock gate
at the workload's mean enable duty of 0.167. This run moved the largest of
those banks behind clock gates of their own, in a trial copy of the RTL of
the release 3.0 freeze (commit 33ef0fc). The change was not taken into the
release: the plan allows such an RTL change only where the equivalence tool
proves it against the freeze commit, and every proof ended without an
answer. The freeze RTL stays as it is, and release 3.0 meets both power goals
without the change (run 029).

Change
------

A bank is gated where at least 8 bits share one enable and the enable is a
short term of registers or of a port with its input budget. Every gate is a
``vdec_clock_gate`` with ``test_enable`` on ``scan_en``. The enable is the
RTL's own load condition, so each register takes the same next state in
every cycle, and every register keeps its name. The macroblock count's reset
acts through its gate, whose enable includes ``core_reset``.

.. list-table::
   :header-rows: 1

   * - module
     - registers
     - bits
     - gate enable
   * - ``vdec_winfill``
     - ``context_block``, ``context_left``, ``context_right``,
       ``context_top``, ``context_bottom``, ``context_window_line``,
       ``context_group``, ``context_slot_base``, ``context_set``,
       ``context_field``, ``context_bidirectional``,
       ``context_first_direction``, ``window_group``, ``window_row``,
       ``window_above``
     - 446
     - ``transfer`` (the window registers keep their own
       ``command_uses`` term behind the gate)
   * - ``vdec_winfill``
     - ``outstanding[0]`` to ``[15]``, a gate each
     - 16 x 10
     - ``!outstanding_full && outstanding_write == entry``
   * - ``vdec_mvscale``
     - ``first_beat``
     - 64
     - ``take_first``
   * - ``vdec_mvscale``
     - ``forward_half0``, ``forward_half1``
     - 114
     - ``take_vector & need_forward``
   * - ``vdec_mvscale``
     - ``backward_half0``, ``backward_half1``
     - 114
     - ``take_vector & !need_forward``
   * - ``vdec_mvscale``
     - ``descriptor_entry[0]`` to ``[3]``, a gate each
     - 4 x 64
     - ``descriptor_room && descriptor_write == entry``
   * - ``vdec``
     - ``header_data``
     - 64
     - ``(!header_valid || header_out) && (header_spare_valid || header_in)``
   * - ``vdec``
     - ``header_spare_data``
     - 64
     - ``!header_spare_valid && header_in && header_valid && !header_out``
   * - ``vdec_intake``
     - ``queue_entry[0]``, ``[1]``, a gate each
     - 2 x 47
     - ``coef_ready && queue_write == entry``
   * - ``vdec_regs``
     - ``register_read_data``
     - 32
     - ``access && !register_write``
   * - ``vdec_regs``
     - ``mb_count``
     - 32
     - ``core_reset || mb_retire``

In all, 1,440 registers move behind 30 new gates, and 176 gates are
instantiated. ``vdec_mvscale`` takes ``scan_en`` as a new input. The queue
entries are written from one generate block per entry into the same array,
which Verilator's lint reports as MULTIDRIVEN, so that warning is turned off
on the three arrays alone.

Left on the tree, about 390 core registers with an enable: the fetch request
register and its spare (74 bits), which load in nearly every cycle, the far
and read sequencers, whose enables follow the row issue, and flags and
counters of fewer than 8 bits a bank.

Results
-------

Synthesis at LANES = 4, from ``build/vdec/synth/summary.txt``:

.. list-table::
   :header-rows: 1

   * - figure
     - freeze (33ef0fc)
     - with the gates
   * - standard cells
     - 56,778
     - 54,427
   * - standard cell area
     - 8,710.4 um2
     - 8,511.4 um2
   * - LVT and RVT cells
     - 23,251 and 33,527
     - 24,064 and 30,363
   * - registers
     - 13,125
     - 13,125
   * - clock gates
     - 146
     - 176
   * - worst slack, ideal clocks
     - -129.0 ps
     - -75.1 ps
   * - layout estimate (FLOW-040)
     - met with 12 ps
     - met with 27 ps

Most of the 2,351 fewer cells are the enable multiplexers of the moved
banks. Each new gate's enable must settle before the clock edge at the gate,
which comes about one gate delay ahead of the edge at its flops, and the
layout's timing of those enables is not yet run.

``make bench THREADS=4 SIGNOFF_JOBS=4`` on the new RTL, in 351 s::

    PASS  design       14 of 14 items passed, 10 s
    PASS  bench        17 of 17 items passed, 322 s
    PASS  coverage     3 of 3 items passed, 324 s
    PASS  mutants      2 of 2 items passed, 349 s
    figures: bench_vector_latency=19 bench_bidir_vector_latency=22 bench_mb_cycles=29.66
    bench_bidir_mb_cycles=58.05 bench_p_row_mb_cycles=30.39 bench_b_row_mb_cycles=54.89

The workload figures are release 2.0's to the last digit. The lock check
read not applicable, because the work tree had no lock folder beside it.
The mutant draw left survivors 20, 28 and 103, and the draw on the freeze RTL
was not run for comparison.

At the per-register figures above, each moved register saves about 0.87 uW,
so the estimate of the sequential power gain is 1,440 x 0.87 uW = 1.25 mW.
The figure is an estimate at the mean duty. The entry at the write pointer
of the coefficient and descriptor queues loads in every cycle in which the
queue has room, which gives those 350 registers a duty of about 0.5 and 0.25,
and their gain is smaller. The 30 gates add 30 clock pins to the always-on
tree. Sign-off's ``sequential_power_mw`` and ``clock_power_mw`` wait for a
layout of this RTL.

Equivalence
-----------

The trial's check synthesized the new RTL, wrote the reference from the
freeze commit's RTL, and compared the two with each clock gate read as the
enable of its flops. It did not pass. Every run ended without an
answer (INCONCLUSIVE) and named the 30 new gates as registers without a
partner::

    diagnosis: registers without partner (clock gates): candidate u_regs.u_read_gate.u_icg,
    candidate u_regs.u_count_gate.u_icg, ... and 26 more
    Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found

.. list-table::
   :header-rows: 1

   * - comparison
     - result
     - time
   * - freeze netlist against freeze RTL, gates as enables (control)
     - equivalent
     - 26 s (2 threads)
   * - new netlist against freeze RTL, gates as enables
     - inconclusive
     - 89 s
   * - the same without hints, with mode settled, or with settle ticks
     - inconclusive
     - 80 to 170 s
   * - the same with the resets named
     - inconclusive
     - 1,093 s
   * - the same with the core clock driven from a port in copies of both
     - inconclusive
     - 213 s
   * - freeze netlist against new netlist, register by register
     - not equivalent at the moved banks' data pins
     - 5 s

Small cases show why. A bank behind a mux-enable against the same bank behind
a new gate proves in seconds, as a counter with its reset through the gate,
queue entries with a gate each and a gated block with an inner enable do.
When the clock passes a multiplexer before the gate, the same pair ends
without an answer, with ``scan_mode`` held at 0 or not. The core clock of
``vdec`` comes from the PLL's output through the bypass multiplexer.

The must-fail case (a gate with a wrong enable) was not added, since it
cannot show anything while the good case has no answer.

Outcome
-------

The change is not in the release, and the trial's RTL, make target and
equivalence recipe were not kept. Not done:

- A passing proof against the freeze commit, and its must-fail case.
- Layout, timing of the new enables at the gates, and sign-off's power
  figures of the changed RTL.
