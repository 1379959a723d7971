First routed layout
===================

The RTL of commit e0e9460 (interpolation, inverse DCT, window fill and clock
multiplexer fixes) was taken through the whole flow with the scripts of
commit 176b8e3, 4 threads (8 for routing), in 20 minutes: synthesis 20 s,
placement 65 s, clock tree 116 s, routing 998 s, final files 40 s.

.. list-table::
   :header-rows: 1

   * - stage
     - SS setup WNS
     - hold WNS (worst corner)
     - cells
     - notes
   * - synthesis
     - -275 ps (ideal clocks, fan-out wires)
     -
     - 56,417
     - 0 SLVT
   * - placement, before repair
     - -150.2 ps
     - 18.8 ps
     -
     - ideal clocks
   * - placement, after repair
     - +57.0 ps
     - 18.8 ps
     - 62,471
     - 53.8% utilization, 8.1% SLVT
   * - clock tree, after repair
     - +27.0 ps
     - 15.0 ps (FF)
     - 66,622
     - 1,477 clock gate copies
   * - global route
     - -184.2 ps
     - -74.5 ps (shift, FF)
     -
     - 505 tracks over, no edge short
   * - detailed route, repaired and extracted
     - +21.3 ps
     - 13.7 ps (FF)
     - 68,742
     - 23 router violations, 0 antenna, 9.3% SLVT

Shift mode after routing: setup +185.2 ps at SS, hold +13.7 ps at FF.

The clock tree met both targets from the PLL output at SS: insertion 302.8 ps
against 350 and skew 55.0 ps against 80. At FF insertion was 183.6 ps and
skew 28.6 ps. The multiplexer now costs about 46 ps, against 79 in the trial
(run 003), and the taps along the band balance the two ends.

Placed timing is within the 5% the trial netlist asked for (+57 ps after
repair against a floor of -44 ps). The -150 ps before repair sits in the
lanes' horizontal sums, where synthesis chose a slow adder.

The slack figures above are the flow's own, with its extraction. The
sign-off run on this layout is recorded in run 005. Not judged here: DRC,
LVS, IR drop and power.
