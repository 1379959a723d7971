Release 3.0's sign-off
======================

``make final views handoff THREADS=4``, then ``make signoff THREADS=8
SIGNOFF_JOBS=8`` in the project's checkout built release 3.0 from the folded
RTL (commit 33ef0fc) with the tree stage of run 028 and its fixes (commits
e7482e1 and 20fadbe), ran the whole sign-off, every project check on the
layout with its must-fail case, the routed equivalence, the drop maps, the
views' model checks and the metal-only stage's empty-list baseline. The
sign-off passed every check but ``record``, whose figures were still release
2.0's; a second whole run with ``--record`` on the same build wrote
``runs/signoff.csv``::

    PASS  slack        45 of 45 items passed
    PASS  clocks       13 of 13 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           3 of 3 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        14 of 14 items passed
    FAIL  record       18 of 22 items passed
            fail power_mw: 83.099, recorded as 90.405 (within 1.81)
    SIGNOFF FAIL vdec (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, levels, faults

Every project check passed::

    scan_shift   PASS 8 chains, 13155 flops, 26333 bits compared in 4935 shift cycles
    clock_tree   PASS insertion/skew ss 309/56 ps, ff 193/38 ps against 350/80 ps
    slvt_share   PASS SLVT 4370 of 67161 standard cells, 6.5% against 25%
    vddpll_drop  PASS VDDPLL drop 0.241 mV, 0.03% of 0.7 V against 2%
    spare_cells: PASS, 40 spare groups, 400 spare cells (44.9 um2), 0 used and 360 left, 13129 registers, the farthest 23.71 um from a group (limit 25 um)
    pll_clock_wires: PASS, none of 1351 clock nets runs over the PLL but the exceptions _014662_, pll_ref_buffer_clock, within the opening at its pins; signal nets over it on M6 291, M7 231
    clock_leaves: PASS, 1248 leaf nets within their fanout limits and the edge bar
    forwarded_clocks: PASS, ss leads 145/140 ps, tt leads 107/107 ps, ff leads 87/89 ps (north/south), within 20 ps of each other, spread at most 25 ps at ss
    RESET_X PASS
    gate_copies: PASS, 146 clock gates placed and 846 routed, 0 of the placed clocking more than flip-flops
    Verdict: EQUIVALENT (exit 0) ... register by register ...   (routed against placed, 5 s)
    Verdict: EQUIVALENT (exit 0) ... mode replace ...           (placed against the RTL, 23 s)
    eco: the baseline's DEF equals the release's, and 3 gcell edges are over capacity on its incremental global routes

and every must-fail case was refused, the forwarded chain cases of the tree
stage among them (8 of 8).

The clock structure
-------------------

The tree stage split the 146 gates of synthesis into 846 gates, each driving
at most 24 registers within 20 um, and sized each by its gated net's
estimated load: 74 ICGx1, 97 ICGx2, 308 ICGx3 and 367 ICGx4, all LVT. No DC
master is left in the routed netlist, and no repair resized a gate. The
estimate first left out the wires of the gated nets, which are ideal clock
nets until the tree is built, and twelve ICGx1 gates with 7 to 10 fF edged
their registers at up to 83.6 ps at TT, against 60 ps; the clocks are now
propagated for the estimate, and the slowest edge at a sink is 46.4 ps.

The tree stage's log has each gate's master and load, the taps' means after
each padding pass (aim 293.9 ps, the means 287.2 to 303.1 ps after the
second round) and the leads:

.. list-table:: Leads of the forwarded clocks over their port registers, north and south
   :header-rows: 1

   * - corner
     - tree stage, placement wires
     - routed, the lead check
   * - SS
     - 145.3, 141.8 ps
     - 144.6, 139.8 ps (spreads 16.8 and 17.3 ps)
   * - TT
     - 107.0, 107.5 ps
     - 107.5, 107.1 ps
   * - FF
     - 85.3, 88.0 ps
     - 86.5, 88.6 ps

The leads were within the 6 ps aim at SS and FF from the start, so the
south chain's first repeater kept its BUFx4f and no pad was added. The
trunk carries its rule: the router wrote none of its wire as TAPER, and the
final DEF gives the spine its rule and its M6 and M7 wires at the rule's
default width, only the pin patches being tapered::

    [INFO DRT-9922] 0 um of the wire of nets with a non-default rule are written as TAPER.

    - clock_spine_clock ( clock_spine Y ) ( clock_tap_0 A ) ... + USE CLOCK + NONDEFAULTRULE clock_trunk
      + ROUTED M4 TAPER ( 379413 59436 ) RECT ( 8 -12 52 12 )
      NEW M6 ( 31696 59920 ) ( 81680 * )
      NEW M7 ( 224144 44496 ) ( * 59088 )

``runs/029-gates.tsv`` lists each of the 146 gates of synthesis with its
instances, registers, masters and the range of their loads. It is written
from the tree stage's log by ``python3 scripts/gate_table.py
build/vdec/cts/log.txt``, and the log has the master and load of each of the
846 gates.

.. image:: 029-layout.png
   :width: 800
   :alt: release 3.0's layout with the clock trunk and the forwarded clocks

The layout (``make release-images``): the spare groups marked, and the wires
of the trunk (the root north from the mux, the spine along the band and the
branches down to the gap taps) and of the two forwarded clocks.

.. image:: 029-pll.png
   :width: 800
   :alt: the PLL's surroundings with every clock net

The PLL's surroundings at four times the scale, with every clock net: the
gap taps' branches and the south forwarded clock turn beside the keep-out,
and only the PLL's own output and reference nets reach its pins.

Release 2.1 against release 3.0
-------------------------------

Release 2.1's figures are those of runs 024 to 026, and its setup and hold
by mode and corner come from sign-off's slack check alone
(``--only slack``) on the rebuild of run 026. The tree stage's estimate of clock power
(``make clock-power STAGE=cts``) read 6.954 mW, and the same on the final
layout with sign-off's parasitics 6.976 mW, against sign-off's 6.980 mW.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.1
     - release 3.0
   * - cells after synthesis
     - 56,994 (release 2.0's RTL)
     - 56,778
   * - standard cells routed, with the spares; of them clock gates
     - 68,238; 1,474
     - 67,161; 846
   * - tree buffers on the core clock: leaf, SRAM, trunk and pads
     - 584, 32, 21
     - 425, 32, 19
   * - spare groups and cells
     - 40, 400 (14 used by ECO 3)
     - 40, 400 (none used)
   * - standard-cell area, utilization
     - 11,267.4 um2, 57.6%
     - 10,426.3 um2, 55.0%
   * - setup slack at SS, ``func`` and ``shift``
     - +36.1 ps, +293.4 ps
     - +34.4 ps, +194.4 ps
   * - setup slack at TT and FF, ``func``
     - +170.7 ps, +227.0 ps
     - +154.5 ps, +218.1 ps
   * - hold slack at FF, ``func`` and ``shift``
     - +13.3 ps, +13.3 ps
     - +9.3 ps, +9.3 ps
   * - hold slack at SS and TT, ``func``
     - +39.4 ps, +24.4 ps
     - +23.3 ps, +17.6 ps
   * - insertion and skew at SS (project's clock check)
     - 313, 53 ps
     - 309, 56 ps
   * - ``clock_latency_ns``, ``clock_skew_ns`` (``scan_clk``, ``shift``, SS)
     - 417.0, 103.3 ps
     - 433.1, 117.6 ps
   * - core clock at its registers (``func``, SS): mean
     - 272.6 ps
     - 266.9 ps
   * - leads at SS, north and south, and their spreads
     - 147.2, 139.0 ps; 16.9, 17.3 ps
     - 144.6, 139.8 ps; 16.8, 17.3 ps
   * - static drop VDD, VSS, VDDPLL
     - 2.03%, 2.12%, 0.03%
     - 2.04%, 2.11%, 0.03%
   * - ``clock_power_mw``
     - 14.30
     - 6.98
   * - ``sequential_power_mw``
     - 7.99
     - 7.95
   * - ``combinational_power_mw``
     - 5.25
     - 5.30
   * - ``macro_power_mw``
     - 62.87
     - 62.87
   * - ``power_mw``
     - 90.41
     - 83.10
   * - gcell edges over capacity, repaired global routes
     - 1
     - 3
   * - router markers, DRC violations
     - 0, 0
     - 0, 0

.. list-table:: The breakdown of run 026 on both releases, sign-off's parasitics
   :header-rows: 1

   * - part
     - release 2.1
     - release 3.0
   * - always-on tree, switched capacitance
     - 14.32 pF
     - 6.41 pF
   * - of it gate clock pins
     - 9.09 pF (1,474)
     - 1.92 pF (846)
   * - of it wire
     - 1.53 pF
     - 1.32 pF
   * - of it buffer inputs
     - 1.32 pF
     - 0.78 pF
   * - of it SRAM and register clock pins
     - 1.20 and 1.18 pF
     - 1.20 and 1.18 pF
   * - the tree's repeaters: internal, switching
     - 3.58, 7.63 mW
     - 2.19, 3.42 mW
   * - the gates: internal and gated nets' switching, in all
     - 3.06 mW
     - 1.35 mW
   * - gated nets: wire and pins
     - 2.43 and 5.01 pF
     - 2.42 and 5.01 pF

The clock saving of 7.32 mW comes mostly from the gates' clock pins on the
always-on tree (7.17 pF fewer, 3.8 mW of switching), their own internal
energy (1.7 mW) and the leaf buffers that fewer sinks need (159 fewer, 1.4
mW inside). Sequential power moved by 0.04 mW, since no register left the
always-on tree (run 027).

Not checked
-----------

The sign-off figures above come from the project's checkout; the release run
from a clean checkout is run 030. Global routing ends with three edges over
capacity against release 2.0's one, which stays open in ``signoff/pending``.
Flat chip timing and the items of the integration notes' section Not checked
were not run.
