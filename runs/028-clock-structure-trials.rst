Release 3.0 clock structure: trials on one placement
====================================================

Release 2.1's tree stage copied each clock gate until a copy drove at most 16
registers within 12 um, and its repair after the tree swapped the copies to
DC masters (run 026). The trials below ran the tree, routing and final stages
on one placement of the folded RTL (commit 33ef0fc, 56,778 cells from
synthesis), 4 threads in the tree stage and 8 in routing, from scripts
copied out of the tree stage under change. Each is judged by sign-off's power
check (``signoff run ... --only power``), the project's clock check and lead
check on the routed layout at SS, and the repaired global routes. The tree
stage's estimate of clock power (``make clock-power``, run 026) read 6.93 mW
on trial B's tree against sign-off's 6.96 mW on its routed layout.

Gates
-----

Every trial splits a gate's registers into those of the band and those of
each gap beside the PLL keep-out, bisects each part into groups of at most
24 registers within 20 um, and sizes every gate by its gated net's
capacitance from ICGx1 to ICGx5 in LVT (4, 7, 12, 20 and 30 fF at most, an
edge within 50 ps at TT). The gates are dont_touch from then on, so no repair
resizes one. The first trial split the regions at the PLL's centre alone.
The tree builder then put a leaf buffer of a gated tree in the east gap and
another above the keep-out, and five nets spanned the PLL's corner by less
than a micron, which stopped the stage::

    cts: clknet_0__014716_ from clkbuf_0__014716_ spans 174.5 37.7 to 199.7 80.6 um

The regions since take the keep-out's top as the band's lower edge.

.. list-table::
   :header-rows: 1

   * - trial
     - gates
     - clock / total power (mW)
     - insertion / skew (ps)
     - edges over capacity
   * - release 2.1 (run 026)
     - 1,474, all DC masters
     - 14.30 / 90.41
     - 313 / 53
     - 1
   * - release 2.1's tree stage on the new netlist, at the tree stage
     - 1,474 copies before repair
     - 
     - 355 / 82 (tree stage's estimate)
     - 
   * - A: a gate of more than three groups drives a gated tree of its own,
       one gate a region
     - 264 (161 with a gated tree)
     - 6.35 / 82.85
     - 340 / 67
     - 3
   * - B: a copy for every group
     - 871 (725 copies): ICGx1 218, x2 176, x3 460, x4 17
     - 6.96 / 83.06
     - 313 / 76
     - 2

Trial A saved 0.61 mW of clock power against B, 0.21 mW in all, since its
sequential and combinational power rose by 0.40 mW, and its gated trees made
every tap's tree deeper: 27 ps more insertion and 5,522 hold buffers against
1,727. The gated trees are therefore not taken, and every gate is copied by
its groups as in B. Both trials routed the spine across the PLL on M6 and M7
(24.0 um and 18.6 um in B), because it fed both gap taps from the band.

Taps, trunk and leads
---------------------

In B the routed layout's tap means spread 35 ps (tap_3 earliest at about 255
ps, tap_1 latest at about 290 ps), where the padding's estimate had left
them within 15 ps. Part of that came from the SRAM clock buffers, which load
the taps' trees after the padding, and part from the padding's moving aim.
Trial B3 pads toward the first pass's latest mean, pads again after the SRAM
buffers, hangs each gap tap on a branch buffer in the band beside the
keep-out's upper corner, and chooses the south chain's first repeater by the
worst of the SS and FF lead differences. B2 before it had the trunk rule of
default width and double spacing.

.. list-table::
   :header-rows: 1

   * - trial
     - insertion / skew (ps)
     - leads SS, TT, FF (north / south, ps)
     - trunk wire written as TAPER
     - clock wires over the PLL
     - edges over capacity
   * - B
     - 313 / 76
     - 
     - all of it (447 um in release 2.1)
     - spine, 24.0 um M6 and 18.6 um M7
     - 2
   * - B2: trunk rule, padding rounded at half a buffer
     - 312 / 60
     - 139 / 135, 102 / 102, 81 / 84
     - none
     - 
     - 3
   * - B3: branch buffers, fixed aim, padding after the SRAM buffers, lead
       search
     - 308 / 58
     - 125 / 123, 92 / 95, 74 / 80
     - none
     - none
     - 1
   * - B4: one aim for both padding rounds, a delay buffer taken back from
       a tap that the SRAM buffers made late
     - 308 / 58
     - 
     - none
     - 
     - 4

The trunk's rule carries default width: the kit's next legal width on M6
and M7 is 0.160 um, and wide wires need the bar vias of cut classes
``Vx_0p640`` and up, which the router does not make, so release 2.0's
double width was written as TAPER at default width and spacing::

    [WARNING DRT-9973] Wires of wide rules on M6 M7 keep the least width and are written as taper, ...
    [INFO DRT-9922] 447 um of the wire of nets with a non-default rule are written as TAPER.

With spacing alone, B2 and B3 read ``0 um ... written as TAPER``. Padding
rounded at half a buffer with the latest mean as its aim did not converge
(every pass padded other taps), which the fixed aim cured. Trimming the taps
by the size of their own buffers moved the means by less than 3 ps and was
dropped.

Global routing
--------------

On B2's tree the repaired global routes ended with 3 edges over capacity,
each one track over with free tracks (``GRT-9010``): two over the east
cluster (M6, capacity 8) and one above the west cluster's edge. The nets
there are SRAM write data that feed one bit of a luma and a chroma bank in
different pairs. Run on the tree stage's database of B2:

.. list-table::
   :header-rows: 1

   * - global routing
     - first routes
     - repaired
   * - as the flow runs it
     - 6
     - 3
   * - a full second route after repair, 150 congestion rounds
     - 6
     - 2
   * - M2 to M5 adjustments 0.05 lower
     - 3
     - 2
   * - both of the above
     - 3
     - 2
   * - M6 adjustment 0 in place of 0.05
     - 11
     - 4
   * - the last with the full second route
     - 11
     - 7

The one to four edges of the trees above moved from run to run, always one
track of M6 over the macro row or at the keep-out's upper corners. The guides
of a layout with three such edges hold 29,009 gcells of M6 in the macro row,
over 3,382 nets: SRAM write data that feed banks in different pairs (596 nets,
11,222 gcells), SRAM read data (1,154 nets, 7,216 gcells), other logic (1,252
nets, 8,532 gcells) and few clock nets. Cutting M6 over the macro row by a
region adjustment of 0.15 gave 129 edges, and 0.3 gave 411, so those routes
have no room elsewhere. Routes that follow slack take the late nets, the SRAM
read data among them, to M6, the horizontal layer of least resistance.
Global routing without slack (``-critical_nets_percentage 0``):

.. list-table::
   :header-rows: 1

   * - tree
     - repaired, with slack
     - repaired, without slack
   * - B2
     - 3
     - 2
   * - B4
     - 4
     - 1
   * - the release's tree at commit 93af5d2
     - 3
     - 1

On the release's own tree (run 029) the flow's routes without slack ended
with three edges, and taking M6's 5% reserve off the macro row alone, with the
band's kept, gave three as well (one on B4's tree), so that was not kept
either.

Timing on the global routes stayed met after repair (+27.8 ps at SS on the
last tree, against +24.9 ps with slack). The flow routes without slack since,
and detailed routing starts from at most one edge. Letting clock nets that
reach no register use M4 to M7 gave one edge as well, but took the trunk's
nets off M6 and M7, so it was not kept.

Not checked
-----------

Trials A and B were not run through sign-off's timing. The tree stage's
estimate of clock power was compared with sign-off's on trial B alone.
