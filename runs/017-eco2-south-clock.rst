ECO 2: clk_out_south taken from the trunk on release 1.1's layout
==================================================================

Run 016 found that ``clk_out_south``'s first buffer (``_105874_``) hangs on
leaf 65 of the register tree, so the south pin trails its port registers.
ECO 2 moves that buffer's input to ``net384``, the net that
``clock_forward`` drives to ``clk_out_north``'s port buffer. The release's
and ECO 1's RTL and scripts stay as they are. ``eco/forward.tcl`` runs on
ECO 1's final database, ``eco/final.tcl`` (ECO 1's own final stage) writes
the DEF, netlist and SPEF, and ``signoff/vdec_eco2.toml`` signs the layout
off against ECO 1's final DEF with the same limits.

The change
----------

The stage finds both chains by query: north's port buffer and the net ahead
of it, and south's port buffer and the repeaters behind it that drive
nothing else, up to the first net with other loads. It reconnects the first
of those repeaters, checks that no cell changed master, place or
orientation, destroys the wires of the leaf that lost a load, and lets
incremental global routing and the detailed router add the branch to
``net384``. Fill stays in place and no repair runs. The stage takes 9 s and
the final files 21 s on 8 threads. Detailed routing leaves no marker and
no wiring fault, and the incremental global route stores no congestion.

Three trials came before it, each judged by the lead check on the layout's
extraction and by a comparison of the DEF's nets with ECO 1's:

.. list-table::
   :header-rows: 1

   * - trial
     - nets changed
     - north's move at SS, early / late
     - outcome
   * - ``net384``'s wires destroyed and the whole net routed again
     - 2
     - -6.0 / -6.5 ps
     - north's route moved from the band's south edge to its north edge,
       past the 6 ps bound; dropped
   * - the branch kept off the PLL by M6 and M7 obstructions over it
     - 6,936 router violations after 421 s
     -
     - the obstructions fell on wires already there; stopped
   * - the branch kept off the PLL by a global-route adjustment of M6 and
       M7 over it and its halo
     - 15 (13 neighbours)
     - -3.7 / -4.1 ps
     - the router moved 13 other nets and north's route; dropped
   * - ``net384`` keeps its wires, the branch is added
     - 2
     - +4.9 / +5.5 ps
     - kept

The kept branch leaves ``clock_forward``'s pin on M7, crosses the PLL on
M7 and M6 to x = 224 um and drops to ``_105874_``. The plan's blockage over
the PLL covers M1 to M5, and 154 signal nets of release 1.1 already cross it
on M6 and 127 on M7. ``net384`` grows from 204.0 um (M6 163.2, M7 40.6) to
263.8 um (M6 181.6, M7 81.4). The leaf is routed again in 10.3 um.

.. image:: 017-layout.png
   :width: 800
   :alt: ECO 2's layout with the changed nets

``runs/017-layout.png`` (``make eco2``) draws only the wires of the changed
nets and of the south pin's own two nets, and marks ``_105874_``;
``runs/017-pll.png`` shows the south side of the PLL at three times the
scale.

Results
-------

The lead check (``checks/forwarded_clocks``) on the layout's extraction,
with north's latency bounded against release 1.1's committed models, in ps:

.. list-table::
   :header-rows: 1

   * - corner
     - pin
     - latency, release 1.1
     - latency, ECO 2
     - spread
     - lead, release 1.1
     - lead, ECO 2
   * - SS
     - ``clk_out_north``
     - 120.4 to 137.4
     - 125.3 to 142.9
     - 17.7
     - 139.7
     - 134.5
   * - SS
     - ``clk_out_south``
     - 256.6 to 307.3
     - 116.8 to 134.0
     - 17.2
     - -25.0
     - 131.5
   * - TT
     - ``clk_out_north``
     - 93.0 to 105.7
     - 96.3 to 109.5
     - 13.1
     - 103.4
     - 99.8
   * - TT
     - ``clk_out_south``
     - 187.9 to 222.7
     - 82.9 to 94.9
     - 11.9
     - -15.6
     - 100.8
   * - FF
     - ``clk_out_north``
     - 77.8 to 87.9
     - 80.3 to 90.7
     - 10.4
     - 82.8
     - 80.2
   * - FF
     - ``clk_out_south``
     - 149.2 to 175.7
     - 64.0 to 72.8
     - 8.8
     - -10.1
     - 83.8

The leads now differ by -3.0, +1.0 and +3.7 ps (south less north) against
the 20 ps bound, and north moved +4.9/+5.5, +3.3/+3.7 and +2.5/+2.8 ps at
SS, TT and FF against 6 ps. The edges at the pins are 26.5 and 22.8 ps at SS
with the 5 fF load. On sign-off's parasitics the same layout gives leads of
129.8 and 133.7 ps at SS, 95.4 and 102.8 at TT and 75.9 and 85.5 at FF
(north and south), and north moves +4.8/+5.4, +3.3/+3.6 and +2.5/+2.7 ps
from run 016's figures on sign-off's parasitics of release 1.1. Against the
committed models, whose extraction differs, the check fails by design on
sign-off's parasitics (north +11.9/+13.3 ps at SS), which is why every bound
is judged on one extraction.

.. list-table:: Sign-off, release 1.1 against ECO 2
   :header-rows: 1

   * - figure
     - release 1.1
     - ECO 2
   * - cells added, removed, resized, moved
     - (ECO 1: 3,018, 827, 0, 0)
     - 0, 0, 0, 0
   * - nets rerouted
     - (ECO 1: 7,040)
     - 2 (``net384``, ``clknet_leaf_65_clock_tap_3_clock``)
   * - setup WNS, ``func``, at SS, TT and FF
     - +37.0, +169.3, +224.3 ps
     - +36.9, +169.3, +224.3 ps
   * - setup WNS, ``shift``, at SS, TT and FF
     - +201.6, +463.9, +587.0 ps
     - +201.6, +463.9, +587.0 ps
   * - hold WNS, ``func``, at SS, TT and FF
     - +39.2, +23.0, +12.0 ps
     - +39.2, +23.0, +12.0 ps
   * - hold WNS, ``shift``, at SS, TT and FF
     - +39.2, +23.0, +12.0 ps
     - +39.2, +23.0, +12.0 ps
   * - clock skew and port skew (sign-off)
     - 76.8, 50.7 ps
     - 76.8, 50.7 ps
   * - insertion and skew at the registers (project's clock check)
     - 303 and 36 ps at SS, 185 and 29 ps at FF
     - 303 and 36 ps at SS, 185 and 29 ps at FF
   * - static drop VDD, VSS, VDDPLL
     - 2.10%, 2.16%, 0.03%
     - 2.10%, 2.16%, 0.03%
   * - global-route overflow, router markers, DRC
     - 60 gcell edges (ECO 1's incremental route), 0, 0
     - no congestion stored by ECO 2's incremental route, 0, 0

The whole sign-off of ECO 2's layout with ``--record`` ended SIGNOFF PASS
(30 passed; antenna, levels, faults and record not applicable), in 33
minutes on 8 jobs, the mutants taking 32 of them:

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 273 s
   PASS  slack        45 of 45 items passed, 353 s
   PASS  goals        17 of 17 items passed, 0 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS vdec_eco2: 30 passed; not applicable: antenna, levels, faults, record

``[frozen]`` keeps ports, pins, pin order, outline, placement, logic, the
clock tree and the base layers with no exception: every cell, fill included,
has its master and place, and the clock tree check reads the moved buffer
as one of the same clock's buffers. The goals are no cell added, removed,
resized or moved and at most two nets rerouted, the count that the trial
gave for the two nets whose pins changed.

The project's checks on ECO 2's layout (``make eco2-checks``) all passed:
scan shift through 8 chains (13,114 flops), insertion and skew 303/36 ps at
SS and 185/29 ps at FF, SLVT 5.7%, VDDPLL 0.03%, the 16 clock leaves of
ECO 1 and leaf 65 under 60 ps at TT (leaf 65 now 5 sinks, 29.8 ps), and the
lead check. The routed netlist is equivalent to ECO 1's (4 s). The views'
model check passes in both timers at every corner. The lead check refuses
the layouts of releases 1.0 and 1.1 for the south lead at SS, TT and FF and
the south spread at SS (``make forwarded-clocks-broken``).

Also run
--------

The four-state reset check on ECO 1's patched RTL, which release 1.1 left
out, passes (``make eco-reset-x``): every control output is known after
reset, and the PLL pins hold through scan shift. The early run on ECO 1's
synthesized netlist was tried again with signoff 1.6d and gives the same
``exceptions`` item as before, so its tool row stays.

Not checked
-----------

The coupling of the branch's M6 and M7 wires into the PLL, which has no
model for it. The small-top model check at the two ends of the insertion
range that the integration notes give each neighbour (it checks the arcs at
the lead only). Flat timing with the neighbours.
