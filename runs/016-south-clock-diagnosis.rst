Diagnosis: clk_out_south on release 1.1's layout
=================================================

Release 1.1's hand-off models give ``clk_out_south`` a latency of 256.6 to
307.3 ps at SS, against 120.4 to 137.4 ps at ``clk_out_north``, so the south
pin trails its own port registers by 25.0 ps where north leads its
registers by 139.7 ps. This record traces both paths on release 1.1's final
layout (ECO 1's final database, rebuilt byte for byte by ``make eco``) before
any change. The figures come from ``checks/forwarded_clocks --path`` on that
database, once with sign-off's own parasitics of the layout (``signoff run
signoff/vdec_eco1.toml --only parasitics``) and once with the layout's own
extraction, which the hand-off models use. Times are from the PLL output,
with the constraints' 5% derates, in ps.

Paths at SS, on sign-off's parasitics
-------------------------------------

Each row is a cell with the arrival at its clock input (late), its output
(early and late), its own late delay and output slew, and the net that it
drives. The wire delay of a net is the step from the driver's output to the
next cell's input.

.. list-table:: ``clk_out_north``
   :header-rows: 1

   * - cell
     - master, place (um)
     - in
     - out
     - delay
     - slew
     - net driven
   * - ``u_clkrst.u_core_clock_mux.u_mux``
     - AO22x2_ASAP7_75t_L, 205.3, 43.7
     - 0.1
     - 32.6 / 38.9
     - 38.8
     - 48.1
     - ``core_clock_root``
   * - ``clock_forward``
     - BUFx12f_ASAP7_75t_L, 205.3, 44.0
     - 39.5
     - 59.3 / 69.5
     - 30.0
     - 41.4
     - ``net384``: 204.0 um (M6 163.2, M7 40.6), 41.4 ps of wire, 127.6 ps
       slew at its end
   * - ``output384``
     - BUFx3_ASAP7_75t_SL, 43.0, 83.2
     - 110.9
     - 126.9 / 144.6
     - 33.7
     - 27.2
     - ``clk_out_north``: 2.4 um (M3 2.1)

.. list-table:: ``clk_out_south``
   :header-rows: 1

   * - cell
     - master, place (um)
     - in
     - out
     - delay
     - slew
     - net driven
   * - ``u_clkrst.u_core_clock_mux.u_mux``
     - AO22x2_ASAP7_75t_L, 205.3, 43.7
     - 0.1
     - 32.6 / 38.9
     - 38.8
     - 48.1
     - ``core_clock_root``
   * - ``clock_spine``
     - BUFx24_ASAP7_75t_L, 204.8, 59.1
     - 40.6
     - 69.9 / 82.1
     - 41.6
     - 46.0
     - ``clock_spine_clock``
   * - ``clock_pad_1``
     - BUFx4f_ASAP7_75t_L, 203.1, 59.9
     - 88.0
     - 99.9 / 116.5
     - 28.5
     - 14.0
     - ``clock_pad_1_clock``
   * - ``clock_tap_3``
     - BUFx12f_ASAP7_75t_L, 204.7, 59.9
     - 116.7
     - 115.9 / 135.0
     - 18.3
     - 8.8
     - ``clock_tap_3_clock``
   * - ``clkbuf_0_clock_tap_3_clock``
     - BUFx12f_ASAP7_75t_L, 204.6, 63.2
     - 135.6
     - 142.7 / 166.4
     - 30.9
     - 50.2
     - ``clknet_0_clock_tap_3_clock``, 9.9 ps of wire
   * - ``clkbuf_3_7__f_clock_tap_3_clock``
     - BUFx6f_ASAP7_75t_L, 227.2, 22.9
     - 176.3
     - 183.0 / 215.2
     - 38.9
     - 36.6
     - ``clknet_3_7__f_clock_tap_3_clock``: 25.6 um (M7 19.8, M6 5.1)
   * - ``clkbuf_leaf_65_clock_tap_3_clock``
     - BUFx12f_ASAP7_75t_L, 224.9, 5.9
     - 218.1
     - 213.3 / 255.6
     - 37.5
     - 39.1
     - ``clknet_leaf_65_clock_tap_3_clock``: 13.9 um (M3 7.3, M4 6.0), six
       sinks
   * - ``_105874_``
     - BUFx2_ASAP7_75t_L, 224.4, 2.7
     - 256.7
     - 235.3 / 283.5
     - 26.7
     - 10.9
     - ``net385``: 0.5 um
   * - ``output385``
     - BUFx3_ASAP7_75t_SL, 224.6, 2.2
     - 283.5
     - 255.3 / 305.9
     - 22.4
     - 22.6
     - ``clk_out_south``: 2.3 um (M3 2.1)

At FF the same paths give ``clock_forward`` 14.7 ps, ``net384`` 39.1 ps of
wire with a 117.6 ps edge at its end and ``output384`` 19.1 ps (pin 84.6 to
95.5 ps), and on the south path the spine 21.6, the pad buffer 15.0, the
tap 10.5, the tree's three levels 15.5, 20.7 and 20.7, ``_105874_`` 14.2 and
``output385`` 12.4 ps (pin 149.1 to 175.7 ps). The edge at each pin is 27.2
and 22.6 ps at SS and 15.5 and 11.9 ps at FF, with the 5 fF load, against
the kit's 320 ps.

.. list-table:: Latency at each pin and lead over its port registers, release 1.1
   :header-rows: 1

   * - corner
     - pin
     - latency, sign-off's parasitics
     - port registers
     - lead
     - latency, layout's extraction
     - lead
   * - SS
     - ``clk_out_north``
     - 127.5 to 145.3
     - 271.3 (229)
     - 134.9
     - 120.4 to 137.4
     - 139.7
   * - SS
     - ``clk_out_south``
     - 255.9 to 306.7
     - 258.0 (380)
     - -23.3
     - 256.6 to 307.3
     - -25.0
   * - TT
     - ``clk_out_north``
     - 100.0 to 113.5
     - 205.6
     - 98.8
     - 93.0 to 105.7
     - 103.4
   * - TT
     - ``clk_out_south``
     - 187.7 to 222.5
     - 190.9
     - -14.1
     - 187.9 to 222.7
     - -15.6
   * - FF
     - ``clk_out_north``
     - 84.6 to 95.5
     - 168.6
     - 78.5
     - 77.8 to 87.9
     - 82.8
   * - FF
     - ``clk_out_south``
     - 149.1 to 175.7
     - 153.6
     - -8.8
     - 149.2 to 175.7
     - -10.1

The lead is the mean arrival at the port registers less the middle of the
pin's early to late latency. The layout's extraction reproduces the
committed models of release 1.1 to 0.1 ps, and the same extraction judges
the ECO. Sign-off's parasitics make ``net384``'s long M6 run about 7 ps
slower at SS, so its north figures are later by that much.

What the flow did to the south path
-----------------------------------

- The RTL drives both clock outputs from the core clock. Synthesis gives
  ``clk_out_north`` the clock net itself and ``clk_out_south`` a BUFx2
  (``_105874_``) on that net, because two output ports cannot share one
  net.
- Placement buffers the ports (``output384``, ``output385``). In the placed
  database ``_105874_`` still hangs on the bypass mux's output net
  (``net384``, 2,558 pins), and is placed at 224.4, 2.7 um, 0.5 um from its
  port buffer and just east of the PLL's halo, which ends at 222.6 um.
- The clock tree script leaves on ``net384`` only a repeater whose output
  net holds a port, and moves every other load to the nearest tap. That
  keeps ``output384``, one buffer deep, but takes ``_105874_``, two buffers
  deep, for a register: it goes to ``tap_3`` (205.6 um), and the tree
  builder puts it on leaf 65 with five copies of a window fill clock gate.
  The stage's log line "0 forwarded clock ports" counts ports on
  ``net384`` itself.
- Repair resized none of these cells. The south path never routes around
  the PLL's keep-out: the tree's level 3 buffer sits east of it, and the
  leaf's 13.9 um stay there.
- ECO 1 changed neither path's cells. Its reroutes beside the trunk moved
  north's pin from 115.3 to 131.8 ps (release 1.0) to 120.4 to 137.4 ps at
  SS on the layout's extraction.

Cause and the fix that follows
------------------------------

The south pin carries the register tree's full insertion because its first
buffer is a sink of leaf 65. The rule that recognizes a forwarded clock port
only one buffer behind ``net384`` is the cause, and the plan's intent is
restored by moving ``_105874_``'s input from the leaf to ``net384``, next to
``output384``. The buffer already sits by its port, so no cell needs to be
added, moved or resized: the branch is about 60 um from ``clock_forward``,
and on the figures above it puts the south pin's middle latency about 10 to
20 ps from north's, inside the 20 ps target. The clock tree script itself
stays as it is, because ``make`` must still rebuild release 1.0.

A check that can read every figure above now exists as
``checks/forwarded_clocks``. On release 1.0's and 1.1's layouts it fails on
the south lead at every corner and on the south spread at SS (50.7 ps
against 25 ps).
