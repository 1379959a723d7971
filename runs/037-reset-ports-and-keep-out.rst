Handshake outputs in reset, the cold reset's release and the PLL keep-out
==========================================================================

Release 4.0 broke three rules of the requirements and the specification. Its
handshake outputs kept their registers' values while the PLL was in reset, at
power-up and over a ``PLL_CONTROL`` restart or a cold reset, so the
neighbours could transfer on the first edge after the clock returned. The cold
reset was released on the third edge of an unlocked PLL. And other nets ran on
M5 through the opening in the blockage at the PLL's pins, which nothing
judged after routing. This run records the repairs and the layouts that led
to the new release. Every stage ran on this machine with the flow's fixed
thread counts.

Release 4.0 rebuilt
-------------------

``make final`` rebuilt release 4.0's layout with a final DEF equal to the
release's (SHA-256 a4a19b2f...). The PLL wire check, now judging the keep-out
on M1 to M5 as well (commit 1f21323), fails it::

    pll_clock_wires: FAIL, 114 shapes of 23 nets in the keep-out on M1 to M5 (_019042_, _026114_,
    net1418, net1439, net1451, net1461 and 17 more); signal nets over it on M6 256, M7 212; keep-out
    on M1 to M5: 36 shapes of the PLL's pin nets within the opening at its pins, 114 others

All 23 run on M5 in the corridor through the halo, and two of them reach
over the outline in the strip at the pins. Most are short M6 to M5 to M6
jogs, since M5 in the corridor was the only vertical layer below M7 there.

The route stage now takes out the wires of every other net in the opening
after detailed routing, closes the opening around the PLL nets' own wires and
routes those nets again (commit 3c9867c). On release 4.0's tree-stage
database 23 nets were routed again in 2 s, with 0 router violations, and
setup and hold moved by at most 0.1 ps.

Layouts of the repaired RTL
---------------------------

Synthesis of the repaired RTL (commit 81844b3) gave 59,001 cells, 436 more
than release 4.0, with the clock of 800 ps met by 16 ps on its estimate.

.. list-table::
   :header-rows: 1

   * - layout
     - change before it
     - result
   * - 1
     - the repaired RTL
     - keep-out passed (18 nets moved); the reference clock's port net ran
       4.15 um of M6 along the PLL's top edge, so the PLL wire check failed
   * - 2
     - a buffer at the keep-out's west corner on the reference clock
       (commit 3021c3d)
     - PLL wire check passed. A trial sign-off of every logic, layout,
       timing and deck check passed but ``routing``: 44 M5 spacing
       violations between the PLL nets' wires and the closing blockages
   * - 3
     - closing blockages spaced as wide metal
     - the route stage stopped: 9 nets took the tracks between the PLL's
       pins again, which the wider spacing had left open
   * - 4
     - closing blockages spaced as minimum-width wires while the stage
       routes, and removed before its rule check (commit 5b52263)
     - PLL wire check passed, 0 router violations, ``routing``, ``drc``
       and ``lvs`` passed

The reference clock enters at the west edge level with the PLL's top, and
its net had run along that edge to a buffer above the PLL's pin, as on run
034's first layout. It now meets a buffer at the keep-out's west corner first,
so that its port net stays west of the keep-out.

Sign-off's routing check reads each blockage as metal of its own width, and
the kit's spacing table gives 72 nm for M5 wider than 25 nm. Blockages at
that distance left a track free between two pin wires 192 nm apart. Spaced as
wires of minimum width, 24 nm, they leave no gap that a wire fits, and the
router holds them while it routes. They are then removed, so the layout keeps
only the blockages of the floorplan.

The fourth layout, from synthesis::

    place: after repair, default corner: WNS 35.4 ps, TNS 0.0 ps, hold 19.2 ps
    cts: forwarded clocks' leads 7.4 ps apart at the worst of SS and FF
    route: 1 gcell edges over capacity on the repaired global routes
    route: 18 other nets took the opening at the PLL's pins: _010475_, _015302_, ...
    route: 18 nets routed again outside the PLL keep-out in 2 s
    route: 0 router violations, 0 antenna violations, 0 wiring faults
    route: extracted, slow corner: WNS 28.8 ps, TNS 0.0 ps, hold 28.3 ps
    route: extracted, fast corner: WNS 172.7 ps, TNS 0.0 ps, hold 13.3 ps
    route: 68943 cells, LVT 18761, RVT 42142, SLVT 8040 (11.7%, limit 25%)
    pll_clock_wires: PASS, none of 1272 clock nets runs over the PLL but the exceptions _014673_,
    pll_ref_buffer_clock, within the opening at its pins; signal nets over it on M6 251, M7 200;
    keep-out on M1 to M5: 20 shapes of the PLL's pin nets within the opening at its pins, 0 others

.. list-table::
   :header-rows: 1

   * - figure
     - release 4.0
     - fourth layout
   * - cells after synthesis
     - 58,565
     - 59,001
   * - cells routed
     - 68,802
     - 68,943
   * - SLVT share
     - 9.7%
     - 11.7%
   * - gcell edges over capacity, repaired global routes
     - 2
     - 1
   * - setup at SS, route stage
     - +24.7 ps
     - +28.8 ps
   * - hold at FF, route stage, func and shift
     - +9.4 and +11.5 ps
     - +13.3 and +13.3 ps
   * - other nets on M1 to M5 over the PLL and its halo
     - 23
     - 0

The trial sign-off ran with ``--only logic,layout,timing,decks,rebuilt`` on
the second layout: ``crossings`` passed 17 of 17 with the new entries for the
cold reset's register and the handshake outputs' enables, and ``equiv``,
``rtl``, ``slack``, ``power``, ``ir`` and ``drc`` passed. The testbench,
mutants, coverage and gate-level runs were not part of it.
