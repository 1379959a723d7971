ECO 1: the far-fetch cycle counter on release 1.0's routed database
===================================================================

The register ``FAR_FETCH_CYCLES`` at 0x52 (interface specification, section
Core-domain registers) was added as an ECO. The release's sources stay as
they are, so ``make`` still rebuilds release 1.0. ``eco/far_fetch_rtl.patch``
and ``eco/far_fetch_bench.patch`` are applied to a copy in
``build/vdec_eco1/copy``, the copy is synthesized as the release is, and the
changed logic is brought into the release's final database by the stages in
``eco/``. The ECO has its own sign-off configuration, ``vdec_eco1``, with
the release's limits, a ``[frozen]`` table against the release's final DEF
and its own goals.

Patch
-----

Synthesis of the copy gave 13,114 registers, 70 of them new, and every
release register kept its name. ``eco/cones.py`` compares each register's
fan-in between the two synthesized netlists. In the three units that the
patch changes (the register unit, the ring node and the window fill unit), a
register is changed when it is new or when the logic behind a pin differs,
and logic that synthesis only built otherwise is proved equal over its
boundary registers and ports. That left 138 changed registers: the 70 new
flops, the 32 bits of the register unit's read data and 36 ring-node
registers that follow its address decode. Every gate of their cones is
copied, 1,266 in all, and the 827 gates that then drive nothing are removed.
Outside the three units the RTL is the same, and the 5,674 register pins
whose logic synthesis built otherwise keep the release's gates.

Three faults were found and mended before the layout was kept:

- The first tracking logic compared a far row's mark with the count of all
  beats taken, so strip beats after a far row were counted. The testbench
  patch, written from the specification, failed ten of its twelve runs on
  it (``workload``: 22,806 cycles where no far row exists). The tracking
  now keeps an open flag that closes on the far row's own beat.
- Reusing release gates whose synthesized logic matched the patched one left
  33 register inputs different in the routed netlist, because repair had
  rebuilt logic under those names in the layout. Every cone gate is now
  copied, and the same equivalence job then reports no differing point.
- New flops made in the database took unescaped names and two output nets,
  which left 164 nets without parasitics and 70 undriven nets. They now take
  the netlist's escaped names and one output net.

Layout
------

Every release cell is locked and kept at its size. The new cells start at
the mean place of the cells they connect to and are legalized into free
sites, which fill had held, with the fill taken out and put back after
routing. The new flops are scan flops: each follows the nearest core flop
on a chain that still has room, never between a synchronizer's stages, so
the chains hold 1,639 and 1,640 flops. Scan enable comes from the nearest
buffer of its tree, and the clock from the nearest ungated leaf of the core
tree that stays within 35 sinks, the largest leaf that the tree builder made,
and has taken fewer than six new flops. No clock buffer was added.

.. list-table:: Clock leaves that took the new flops
   :header-rows: 1

   * - leaf net
     - sinks
     - new flops
   * - ``clknet_leaf_87_clock_tap_3_clock``
     - 26
     - 6
   * - ``clknet_leaf_40_clock_tap_4_clock``
     - 8
     - 6
   * - ``clknet_leaf_38_clock_tap_4_clock``
     - 14
     - 6
   * - ``clknet_leaf_39_clock_tap_4_clock``
     - 13
     - 6
   * - ``clknet_leaf_88_clock_tap_3_clock``
     - 27
     - 6
   * - ``clknet_leaf_86_clock_tap_3_clock``
     - 25
     - 6
   * - ``clknet_leaf_81_clock_tap_3_clock``
     - 34
     - 6
   * - ``clknet_leaf_102_clock_tap_2_clock``
     - 27
     - 6
   * - ``clknet_leaf_98_clock_tap_2_clock``
     - 19
     - 6
   * - ``clknet_leaf_43_clock_tap_4_clock``
     - 21
     - 5
   * - ``clknet_leaf_82_clock_tap_3_clock``
     - 35
     - 5
   * - ``clknet_leaf_42_clock_tap_4_clock``
     - 10
     - 2
   * - ``clknet_leaf_41_clock_tap_4_clock``
     - 10
     - 1
   * - ``clknet_leaf_45_clock_tap_4_clock``
     - 9
     - 1
   * - ``clknet_leaf_100_clock_tap_2_clock``
     - 23
     - 1
   * - ``clknet_leaf_104_clock_tap_2_clock``
     - 29
     - 1

The first whole sign-off of the ECO (a ``--record`` run) failed one check
and passed the other 29: with the leaves filled up to the tree's fanout limit
of 64, one leaf drove 54 sinks, and sign-off read its clock pins' edges at
67.2 ps at the typical corner, over the 60 ps that it allows on ASAP7::

    FAIL  clocks       11 of 13 items passed, 2479 s
            fail slew/func/TT: 67.177 ps (at most 60), u_winfill.tracking$_DFF_P_/CLK; 39 of 13128 pins over

The leaves were then held to the release tree's largest, 35 sinks, and the
project's leaf check now reads the typical libraries and holds each sink's
edge to 60 ps. It reports the failed layout's leaf at 70.4 ps and fails. On
the next layout it failed again: one leaf of 35 sinks spread over the
register unit reached 65.3 ps. Each leaf now takes six new flops at most, and
the 70 flops spread over the 16 leaves above.

On the final layout, at the typical corner, the largest of the 16 leaves
drives 35 sinks, and the slowest edge at a new flop's clock pin is under
60 ps on each (project's leaf check); sign-off's clock check passed, with the
slowest clock-pin edge of the block at 47.3 ps.

The new logic came out of synthesis without its buffering: placed, the read
path from the ring node's address to the register unit's read data missed
its 888.9 ps bound by 766 ps. Repair of the new cells and the nets that reach
them, with every release cell kept, added 75 buffers and brought setup to
+8.0 ps at SS on the flow's extraction after routing (sign-off's parasitics
read +39.5 ps). Legalization moved no new cell more than 11.2 um from its
first place. 2,924 nets were routed again, detailed routing took 18 s and
left no marker, and global routing left 60 gcell edges over their adjusted
capacity, each with free tracks.

Hold
----

Hold is repaired after routing on sign-off's own parasitics of the patched
layout (``signoff run --only parasitics``), read per corner, with 10 ps
aimed for: 6 ps for the goal and 4 ps for the wires that the buffers
change. Each mode is repaired in a session of its own, because a second
mode's scenes take no parasitics by corner. Only buffers are inserted.

Before the repair, sign-off's parasitics gave hold at FF of -4.1 ps in the
functional mode and -1.8 ps in the scan mode. The repair inserted 1,256
buffers in the functional mode and 351 in the scan mode, and 3,081 nets were
routed again in 12 s with no marker. The five worst hold paths at FF before the
repair (sign-off's parasitics of the patched layout, flow's timer):

.. list-table::
   :header-rows: 1

   * - mode
     - slack
     - from
     - to
   * - ``func``
     - -4.1 ps
     - ``u_intake.mb_weights[92]$_DFF_P_/QN``
     - ``u_winfill.far_fetch_pending$_SDFF_PP0_/SI``
   * - ``func``
     - +3.7 ps
     - ``u_winfill.beats_requested[6]$_SDFFE_PP0P_/QN``
     - ``u_winfill.beats_taken[6]$_SDFFE_PP0P_/SI``
   * - ``func``
     - +3.9 ps
     - ``u_winfill.g_data[0].beat_data[252]$_DFF_P_/QN``
     - ``g_window[0].u_window.g_luma_bank[3].u_bank.u_macro/wdata_in[60]``
   * - ``func``
     - +5.2 ps
     - ``u_winfill.owed_high[4]$_SDFF_PP0_/QN``
     - ``u_winfill.fill_ready_last$_SDFF_PP0_/SI``
   * - ``func``
     - +6.7 ps
     - ``u_winfill.far_last_beat[4]$_SDFFE_PP0P_/QN``
     - ``u_winfill.beats_taken[10]$_SDFFE_PP0P_/SI``
   * - ``shift``
     - -1.8 ps
     - ``u_winfill.g_data[1].beat_data[210]$_DFF_P_/QN``
     - ``g_window[1].u_window.g_luma_bank[3].u_bank.u_macro/wdata_in[18]``
   * - ``shift``
     - -1.5 ps
     - ``u_winfill.g_data[1].beat_data[156]$_DFF_P_/QN``
     - ``g_window[1].u_window.g_luma_bank[6].u_bank.u_macro/wdata_in[28]``
   * - ``shift``
     - -0.8 ps
     - ``u_winfill.g_data[0].beat_data[198]$_DFF_P_/QN``
     - ``g_window[0].u_window.g_luma_bank[3].u_bank.u_macro/wdata_in[6]``
   * - ``shift``
     - -0.2 ps
     - ``u_winfill.g_data[1].beat_data[242]$_DFF_P_/QN``
     - ``g_window[1].u_window.g_luma_bank[3].u_bank.u_macro/wdata_in[50]``
   * - ``shift``
     - +3.2 ps
     - ``u_winfill.g_data[1].beat_data[239]$_DFF_P_/QN``
     - ``g_window[1].u_window.g_luma_bank[3].u_bank.u_macro/wdata_in[47]``

The worst paths of the functional mode are the new flops' scan inputs, which
that mode also times, and the release's worst path, the fill data's wires to
the far SRAMs, leads the scan mode. After the repair, by sign-off:

.. list-table::
   :header-rows: 1

   * - mode
     - slack
     - from
     - to
   * - ``func`` and ``shift``
     - +12.0 ps
     - ``u_winfill.g_data[1].beat_data[156]``
     - ``u_winfill.fetch_spare[14]`` (scan input)
   * - ``func`` and ``shift``
     - +13.8 ps
     - ``u_winfill.g_data[1].beat_data[243]``
     - ``u_winfill.g_data[1].beat_data[238]`` (scan input)
   * - ``func`` and ``shift``
     - +14.6 ps
     - ``u_idct4.g_transpose[2].stored[1][0][11]``
     - ``u_idct4.g_transpose[2].stored[1][3][10]`` (scan input)
   * - ``func`` and ``shift``
     - +14.8 ps
     - ``u_winfill.context_left[1][2]``
     - ``u_winfill.context_right[1][2]`` (scan input)
   * - ``func`` and ``shift``
     - +14.9 ps
     - ``u_interp.g_group[0].g_lane[0].u_lane.partial_valid``
     - ``u_interp.g_group[0].g_lane[0].u_lane.g_two_stores.front_direction``

The fill data's wires to the far SRAMs no longer lead the list.

Sign-off
--------

The ECO's configuration, ``signoff/vdec_eco1.toml``, includes the locked
limits and adds the ``[frozen]`` table, whose exceptions
(``signoff/vdec_eco1.except.toml``) are written by ``eco/frozen.py`` from
the patch stage's lists and held equal to them: the 827 removed gates and the
70 new flops, with one reason. A whole run with ``--record`` on the rebuilt
layout of commit 13a865f ended::

    PASS  frozen       7 of 7 items passed, 429 s
    PASS  equiv        6 of 6 items passed, 530 s
    PASS  clocks       13 of 13 items passed, 1812 s
    PASS  drc          3 of 3 items passed, 2256 s
    PASS  mutants      2 of 2 items passed, 2298 s
    PASS  goals        16 of 16 items passed, 0 s
    SIGNOFF PASS vdec_eco1: 30 passed; not applicable: antenna, levels, faults, record

.. list-table:: Release 1.0 (run 013) against ECO 1 (sign-off)
   :header-rows: 1

   * - figure
     - 1.0
     - ECO 1
   * - cells added, removed, resized, moved
     -
     - 3,018 (goal 3,100), 827, 0, 0
   * - nets rerouted
     -
     - 7,040 (goal 7,200)
   * - setup WNS ``func``: SS, TT, FF
     - +43.8, +170.9, +224.9 ps
     - +37.0, +169.3, +224.3 ps
   * - setup WNS ``shift``: SS, TT, FF
     - +217.8, +473.4, +605.4 ps
     - +201.6, +463.9, +587.0 ps
   * - hold WNS ``func``: SS, TT, FF
     - +38.5, +22.2, +3.7 ps
     - +39.2, +23.0, +12.0 ps
   * - hold WNS ``shift``: SS, TT, FF
     - +38.5, +22.2, +3.7 ps
     - +39.2, +23.0, +12.0 ps
   * - static drop VDD, VSS, VDDPLL
     - 2.10%, 2.16%, 0.03%
     - 2.10%, 2.16%, 0.03%
   * - global routing over adjusted capacity
     - 4 gcell edges
     - 60 edges after the patch, each with free tracks
   * - router markers, DRC
     - 0, 0
     - 0, 0
   * - cells, area, utilization
     - 66,866, 11,083 um2, 57.0%
     - 69,057, 11,243 um2, 57.5%
   * - sign-off's clock skew and slowest clock-pin edge
     - 68.9 ps, 30.4 ps
     - 76.8 ps, 47.3 ps
   * - power of the workload (estimate)
     - 89.5 mW
     - 89.6 mW

The project's checks on the ECO's layout passed: scan shift through all 8
chains (13,114 flops), clock insertion and skew 303 and 36 ps at SS and 185
and 29 ps at FF, SLVT 5.7%, the 16 clock leaves, and the routed netlist
equal to the patched layout's before the hold repair (5 s, after the clock
gate rule). An equivalence job of the routed netlist against the patched
copy's synthesized netlist gave no answer, because the chains' four lockup
latches have no partner there, as for release 1.0's pair, so the patch
itself rests on sign-off's equivalence and RTL checks, which passed. The
leaf check's broken case (a limit of 16 sinks) fails as it must. The
testbench patch's checks were each seen to fail on a bad RTL: a count one
cycle long per far row, no clear on a warm reset, and 0x52 left out of the
ring node's decode.

Not run: the four-state reset check on the patched RTL, scan capture timing,
and flat timing with a chip. The sign-off clock skew rose from 68.9 to
76.8 ps against the 80 ps bar, because rerouting moved wires beside the
clock trunk and the leaves grew; the project's check, which measures skew at
the registers from the PLL output, reads 36 ps as before.

CI
--

CI now runs the lock and design checks of the release, the ECO's bench,
mutants and coverage on the patched copy, the release's flow through global
placement with its equivalence and early run, and the early run of the ECO's
configuration on its synthesized netlist. On a fresh clone of 9f06a7d with an
empty home folder, ``.ci/run`` at 8 threads took 1,126 s (18.8 minutes) while
the ECO's layout stages ran beside it; 11 of 12 steps passed. The ECO's
bench, mutants and coverage took 435 s of that, in place of the release's
554 s. The twelfth step, the early
run on the ECO's synthesized netlist, failed on one item: it found that the
exception on ``scan_out`` matches no path, although the command's help says
that it does not judge that while the chains are not stitched. That item
stands in ``signoff/pending`` as a tool row, and the step now ends open.
