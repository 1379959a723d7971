Release 2.1's power: where the clock power goes
===============================================

Release 3.0 is to recover clock power: sign-off's ``clock_power_mw`` at most
11.4 and ``power_mw`` at most 87.0 at the locked workload. This record breaks
release 2.1's power down from a clean rebuild and names what each lever
moves.

Commit 6675749 was cloned into ``/var/cache/r21`` with an empty build folder,
and ``make eco3-final THREADS=4``, then ``make eco3-copy eco3-synth lib``,
built release 2.0 and ECO 3's final layout. Its DEF is byte for byte the one
of the project's build that run 025 signed off, and the extracted parasitics
differ from that build's in the date line alone. Sign-off's power check of
release 2.1 ran alone::

    signoff run signoff/vdec_eco3.toml -D build=build/vdec -D eco=build/vdec_eco3 -j 4 \
      --only power --out build/signoff-power-r21

It used the activity ``activity/activity.tcl`` of the gate-level run
``test=workload,cases=cases`` of the final netlist (core clock at 0.8889 ns,
37,210 ns long, 283,010 pins annotated, 100%), and the parasitics
``parasitics/TT.spef`` that it extracted from the final layout with the kit's
``rcx_patterns.rules``, at the typical corner (TT), in mode ``func``.

.. list-table:: Sign-off's power of release 2.1 (report.json of the run above)
   :header-rows: 1

   * - figure
     - mW
   * - ``power_mw``
     - 90.406
   * - ``clock_power_mw``
     - 14.299
   * - ``sequential_power_mw``
     - 7.990
   * - ``combinational_power_mw``
     - 5.247
   * - ``macro_power_mw`` (24 SRAMs at 2.5, the PLL at 2.8)
     - 62.869
   * - ``internal_power_mw``, ``switching_power_mw``, ``leakage_power_mw``
     - 14.752, 12.785, 0.069

Standard cells draw 27.54 mW, 14.30 mW of it in the clock network.

How sign-off counts it
----------------------

The power check runs OpenSTA's ``instance_power`` with no clock defined,
each pin taking the workload's activity. An instance is clock power if one
of its outputs carries a clock in the mode's SDC: the tree's buffers, the
clock gates and the clock multiplexers (2,137 instances; the PLL counts as a
macro). Registers (``all_registers``) are sequential power, the rest
combinational. A buffer's switching power is that of its whole output net,
wire and load pins together. So the clock pin capacitance of the gates, the
SRAMs and the registers on the always-on tree is clock power, through the
buffer that drives it; what a register spends inside, its clock pin's
internal energy included, is sequential power. Moving a register's clock
pin off the always-on tree therefore lowers both figures.

The breakdown
-------------

``scripts/clock_power.py`` traces the clock network of a layout from the PLL
output and the clock ports through buffers, multiplexers and gates, sets the
activity of its pins from ``scripts/clock_gate_duty.tsv`` (the core clock's
rate before the gates; behind each gate that rate times the share of edges
that the gate passed in this workload, copies sharing their gate's row), and
computes each instance's power in OpenROAD as sign-off does. With sign-off's
parasitics it gives 14.296 mW of clock power against sign-off's 14.299
(-0.004 mW, -0.03%); with
the workload's whole activity file in place of the table it gives the same.
Its traced clock instances are sign-off's clock group, plus two on
``scan_clk`` that carry nothing in ``func``. Made by::

    python3 scripts/clock_power.py run --def build/vdec_eco3/final/vdec.def \
      --spef build/signoff-power-r21/parasitics/TT.spef --signoff build/signoff-power-r21 \
      --sram-lib build/vdec/lib/fakeregfile_128x64.lib --out build/clock_power/final_spef

(in ``/var/cache/r21``, with this branch's scripts). Registers' power in the
tables is sign-off's own, from ``power/instances.tsv``.

Of the 14.30 mW: the always-on tree's 637 repeaters 11.21 mW (internal
3.58, switching 7.63), the 1,474 gate instances 3.06 mW (internal 2.34, most
of it at every clock edge whether the gate is open or not; switching of the
gated nets 0.71), the ring clock 0.02 mW. The always-on tree switches 14.32
pF every cycle, 4,630 load pins on 638 nets:

.. list-table:: Capacitance switched by the always-on core tree, and its drivers' switching power
   :header-rows: 1

   * - load
     - pins
     - pF
     - share
     - switching mW
   * - gate clk
     - 1474
     - 9.088
     - 63.5%
     - 4.844
   * - wire
     - -
     - 1.529
     - 10.7%
     - 0.814
   * - buffer in
     - 637
     - 1.318
     - 9.2%
     - 0.702
   * - sram clk
     - 48
     - 1.200
     - 8.4%
     - 0.640
   * - register clk
     - 2471
     - 1.182
     - 8.3%
     - 0.630
   * - total
     - 4630
     - 14.317
     - 100%
     - 7.630

.. list-table:: Repeaters of the always-on core tree
   :header-rows: 1

   * - part
     - cells
     - internal mW
     - switching mW
     - leakage mW
   * - SRAM clock buffers
     - 32
     - 0.248
     - 0.651
     - 0.0002
   * - leaf buffers (tree synthesis and repair)
     - 584
     - 3.231
     - 6.887
     - 0.0020
   * - trunk (forward, spine, taps, delay pads)
     - 21
     - 0.102
     - 0.091
     - 0.0001

The leaf buffers are mostly BUFx12f (423 of 584, 6.35 uW of internal power
each, against 3.20 for BUFx6f), and their nets are small: the tree's 636 nets
with sinks carry 7.3 sinks each on average, against the 64 that the leaf
clustering allows, because the gate copies stand among their registers.

The gates
---------

Synthesis makes 146 gates (ICGx2). The tree stage copies each gate with
more than 16 registers or a spread over 12 um (``clock_gate_fanout``,
``clock_gate_span``), 1,474 instances in all, and the repair after the tree
makes every one a DC master (6.17 fF at CLK against 2.27 fF for ICGx1 to
ICGx5), so the gates' clock pins are 63.5% of what the tree switches.

.. list-table:: Clock gates by master
   :header-rows: 1

   * - master
     - instances
     - CLK pins pF
     - registers
     - internal mW
     - switching mW
     - total mW
   * - ICGx8DC_L
     - 1219
     - 7.516
     - 9954
     - 1.978
     - 0.687
     - 2.675
   * - ICGx5p33DC_L
     - 171
     - 1.055
     - 272
     - 0.260
     - 0.012
     - 0.274
   * - ICGx6p67DC_L
     - 84
     - 0.518
     - 271
     - 0.105
     - 0.009
     - 0.115

.. list-table:: Clock gate instances by registers driven
   :header-rows: 1

   * - registers
     - instances
     - CLK pins pF
     - gates' power mW
   * - 1 to 4
     - 546
     - 3.367
     - 0.735
   * - 5 to 8
     - 322
     - 1.985
     - 0.510
   * - 9 to 12
     - 465
     - 2.867
     - 1.404
   * - 13 to 16
     - 141
     - 0.869
     - 0.415

546 instances (37%) drive 1 to 4 registers. The 1,474 gated nets have 2.43 pF
of wire and 5.01 pF of pins (10,497 register clock pins), switched at each
gate's rate.

The duty of the gates
---------------------

``scripts/clock_gate_duty.tsv`` holds, for each of the 146 gates, the share
of clock edges that it passed (GCLK over CLK transitions in the activity
file; its copies agree), and ENA's share of time high and transitions. It
was generated by ``python3 scripts/clock_power.py duty --activity
build/signoff-power-r21/activity/activity.tcl``. The mean share is 0.056 by
gate (ENA high 0.062), and 0.191 weighted by registers, since the four
interpolation lanes' pipeline gates (616 registers each) pass 0.47. Three
gates never opened in the workload: both windows' far-row gates and ``u_recon.u_skid_gate``.

.. list-table:: Gates by the share of clock edges passed
   :header-rows: 1

   * - pass
     - gates
     - instances
     - registers
   * - 0 (never enabled)
     - 3
     - 51
     - 355
   * - above 0 to 0.05
     - 113
     - 747
     - 4505
   * - 0.05 to 0.10
     - 4
     - 38
     - 321
   * - 0.10 to 0.20
     - 13
     - 156
     - 1452
   * - 0.20 to 0.30
     - 1
     - 27
     - 160
   * - 0.30 to 0.50
     - 12
     - 455
     - 3704

.. list-table:: The 20 largest gates by registers
   :header-rows: 1

   * - gate
     - registers
     - instances
     - masters
     - pass
     - gates' power mW
   * - u_interp.g_group[0].g_lane[0].u_lane.u_pipeline_gate.u_icg
     - 616
     - 83
     - ICGx8DC 69, ICGx5p33DC 8, ICGx6p67DC 6
     - 0.4715
     - 0.348
   * - u_interp.g_group[0].g_lane[1].u_lane.u_pipeline_gate.u_icg
     - 616
     - 64
     - ICGx8DC 64
     - 0.4715
     - 0.291
   * - u_interp.g_group[0].g_lane[2].u_lane.u_pipeline_gate.u_icg
     - 616
     - 78
     - ICGx8DC 67, ICGx5p33DC 8, ICGx6p67DC 3
     - 0.4716
     - 0.333
   * - u_interp.g_group[0].g_lane[3].u_lane.u_pipeline_gate.u_icg
     - 616
     - 80
     - ICGx8DC 62, ICGx5p33DC 17, ICGx6p67DC 1
     - 0.4716
     - 0.338
   * - u_intake.u_pair_gate.u_icg
     - 428
     - 32
     - ICGx8DC 32
     - 0.0359
     - 0.036
   * - u_winfill.g_data[0].u_data_gate.u_icg
     - 256
     - 21
     - ICGx8DC 20, ICGx5p33DC 1
     - 0.3321
     - 0.080
   * - u_winfill.g_data[1].u_data_gate.u_icg
     - 256
     - 30
     - ICGx8DC 24, ICGx5p33DC 4, ICGx6p67DC 2
     - 0.1660
     - 0.062
   * - u_winfill.u_fill_gate.u_icg
     - 256
     - 21
     - ICGx8DC 21
     - 0.4981
     - 0.109
   * - g_window[0].u_window.u_read_gate.u_icg
     - 160
     - 29
     - ICGx8DC 19, ICGx5p33DC 8, ICGx6p67DC 2
     - 0.4348
     - 0.107
   * - g_window[1].u_window.u_read_gate.u_icg
     - 160
     - 27
     - ICGx8DC 20, ICGx5p33DC 7
     - 0.2726
     - 0.074
   * - g_window[0].u_window.u_far_gate.u_icg
     - 144
     - 23
     - ICGx8DC 17, ICGx6p67DC 3, ICGx5p33DC 3
     - 0.0000
     - 0.018
   * - g_window[1].u_window.u_far_gate.u_icg
     - 144
     - 20
     - ICGx8DC 18, ICGx5p33DC 1, ICGx6p67DC 1
     - 0.0000
     - 0.016
   * - u_intake.u_parameter_gate.u_icg
     - 141
     - 18
     - ICGx8DC 17, ICGx6p67DC 1
     - 0.0120
     - 0.016
   * - u_interp.u_data_gate.u_icg
     - 136
     - 27
     - ICGx8DC 18, ICGx5p33DC 7, ICGx6p67DC 2
     - 0.4727
     - 0.102
   * - u_idct4.g_transpose[0].u_row_gate.u_icg
     - 112
     - 8
     - ICGx8DC 8
     - 0.1618
     - 0.020
   * - u_idct4.g_transpose[1].u_row_gate.u_icg
     - 112
     - 8
     - ICGx8DC 8
     - 0.1617
     - 0.020
   * - u_idct4.g_transpose[2].u_row_gate.u_icg
     - 112
     - 8
     - ICGx8DC 8
     - 0.1581
     - 0.020
   * - u_idct4.g_transpose[3].u_row_gate.u_icg
     - 112
     - 8
     - ICGx8DC 8
     - 0.1564
     - 0.019
   * - u_interp.g_group[0].g_lane[0].u_lane.g_two_stores.u_back_gate.u_icg
     - 108
     - 14
     - ICGx8DC 14
     - 0.1835
     - 0.033
   * - u_interp.g_group[0].g_lane[0].u_lane.g_two_stores.u_front_gate.u_icg
     - 108
     - 11
     - ICGx8DC 11
     - 0.3546
     - 0.045

Registers
---------

A register is a load enable here when the cell before its D input takes the
register's own output, directly or through one inverter (mostly AO32x1):
1,832 registers, 1,687 of them on the always-on tree. The power is
sign-off's; the four rows add up to ``sequential_power_mw``.

.. list-table:: Registers by clock
   :header-rows: 1

   * - clock
     - registers
     - power mW
     - each uW
   * - always-on, load enable
     - 1687
     - 2.210
     - 1.310
   * - always-on, no enable
     - 784
     - 1.119
     - 1.427
   * - behind a gate
     - 10497
     - 4.638
     - 0.442
   * - ring clock
     - 201
     - 0.024
     - 0.121

Over the registers behind gates, sign-off's power fits 0.044 + 2.084 x pass
uW, so a register behind a gate at the register-weighted share (0.191) draws
0.44 uW and at 0.167 0.39 uW, against 1.31 uW for a load-enable register on
the always-on tree. The cells before D of the 1,687 always-on load enables
draw 0.023 mW in all.

The levers
----------

Gains are against release 2.1's figures, with the layout otherwise as it
is; timing was not checked for any of them.

.. list-table::
   :header-rows: 1

   * - lever
     - figure it moves
     - estimated gain
     - how
   * - gate master sizing: every gate instance on a non-DC master
     - ``clock_power_mw`` (and ``power_mw``)
     - -4.25 mW: 14.30 to 10.05 (gates 3.06 to 1.90 mW, tree switching
       -3.06 mW for 5.74 pF less at CLK)
     - the estimate with sign-off's parasitics on release 2.1's final DEF
       with ICGx8DC, ICGx6p67DC and ICGx5p33DC renamed ICGx5 (a what-if, not a
       layout)
   * - fewer gate copies
     - ``clock_power_mw``
     - about 4.9 uW for each DC instance removed (3.3 uW of CLK pin on the
       tree, 1.6 uW inside the gate), 2.0 uW for an ICGx5; at most 16
       registers a gate needs 679 instances, not 1,474: -3.9 mW with DC
       masters, -1.6 mW on top of the sizing; the gated nets grow, but they
       switch at the gates' rates (2.43 pF now, 0.25 mW at the weighted share)
     - the breakdown's figures per instance
   * - leaf buffers and wire: fewer, smaller leaf buffers
     - ``clock_power_mw``
     - the 584 leaf buffers spend 3.23 mW inside and 0.70 mW at their
       inputs, the tree's wire 0.81 mW: half as many leaf buffers about
       -1.9 mW; BUFx12f to BUFx6f at the leaves about -1.3 mW; fewer gate
       copies already cut sinks
     - the breakdown's figures per buffer
   * - load-enable registers behind gates
     - ``sequential_power_mw`` mostly; ``clock_power_mw`` a little;
       combinational at most -0.02 mW
     - sequential -1.55 mW at share 0.167 (1,687 x (1.31 - 0.39) uW; -1.26
       mW at 0.25); clock -0.43 mW for their 0.81 pF of CLK pins off the tree,
       less about +0.2 (ICGx5) to +0.5 mW (DC) for some 106 new gate instances
     - sign-off's register power and the fit above; the enables' own duty
       was not measured

Sizing alone would meet both goals on paper (``clock_power_mw`` 10.05 of
11.4, ``power_mw`` about 86.2 of 87.0); with fewer copies and the load
enables there is margin for the timing that the DC masters were chosen for.

The estimate at the tree stage
------------------------------

Without parasitics, the script estimates the wires from the placement
(``estimate_parasitics -placement`` with the flow's fitted signal values;
no clock is defined, as in sign-off). On release 2.1's final layout the
clock nets then carry 5.54 pF of wire against 3.95 pF extracted (tree 2.15
against 1.53, gated nets 3.39 against 2.43), a ratio of 0.7135 that the make
target applies to placement wires.

.. list-table:: Clock power estimates of release 2.1 against sign-off's 14.299 mW
   :header-rows: 1

   * - layout, wires
     - estimate mW
     - error
   * - final, sign-off's parasitics
     - 14.296
     - -0.004 mW (-0.03%)
   * - final, placement wires
     - 14.727
     - +0.43 mW (+3.0%)
   * - clock-tree stage (``build/vdec/cts/vdec.def``), placement wires
     - 14.730
     - +0.43 mW (+3.0%)
   * - clock-tree stage, placement wires x 0.7135
     - 14.294
     - -0.006 mW (-0.04%)

The tree stage's network is the final one (2,138 clock instances, the same
1,474 gates and 4,630 tree pins; the final layout adds one buffer on ``scan_clk``),
so the error at the tree stage is the wires' alone. The scale was fitted on
this same layout, so the last row's error is small by construction; a new
tree is judged by it only as far as its wires resemble release 2.1's.
Made by ``make clock-power STAGE=cts FLOW_BUILD=/var/cache/r21-build/vdec
CLOCK_POWER_SIGNOFF=/var/cache/r21-build/signoff-power-r21 THREADS=1`` and,
for the unscaled rows, ``python3 scripts/clock_power.py run --def ...
--wire-scale 1``. Each run takes about 2.5 minutes on one thread, most of it
the instance power.

Not checked
-----------

* Timing of any lever: the DC masters come from the repair after the tree
  and may be needed for slew or delay at SS.
* The enables' own duty for the load-enable registers (0.167 is assumed).
* The estimate's sequential and combinational figures: off the clock network
  it sets no activity, so only the clock figures are estimates.
