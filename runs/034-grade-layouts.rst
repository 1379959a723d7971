Layouts at 0.800 ns
===================

Release 3.0's RTL, floorplan and flow were laid out again with ``core_clk``
and the ring crossings' bounds at 800 ps (commit ce0ecfe), to judge the plan's
first step for the fast grade, synthesis and the placement's repair at the
new period, before any change of the RTL. Every stage ran on this machine
with the flow's fixed thread counts.

First layout
------------

Synthesis gave 58,395 cells (release 3.0: 56,778) with -82.6 ps at SS on
ideal clocks and wires by fanout. The placement's repair took 12 s::

    place: before repair, default corner: WNS -36.9 ps, TNS -113.0 ps, hold 16.1 ps
    place: after repair, default corner: WNS 45.8 ps, TNS 0.0 ps, hold 19.1 ps
    place: 63819 cells, LVT 29407, RVT 27171, SLVT 7241 (11.3%, limit 25%)

The tree stage then stopped. Its search sized the turned chain's first
repeater, then the other chain's, then added a pad, and never came within the
aim of 6 ps at both corners::

    cts: output384 of clk_out_north takes BUFx2_ASAP7_75t_L, leads -7.4 ps apart
    Error: cts.tcl, 633 cts: the forwarded clocks' leads stay -7.4 ps apart, over the aim of 6.0 ps

At 800 ps the south chain's lead moves less from SS to FF than the north
chain's, so each size that brings SS within the aim leaves FF outside it. The
two first repeaters are now sized together, 36 pairs with and without each
pad, and the aim is 8 ps (commit 9fa6807). The best pair of the old search
was 7.4 ps apart, and the lead check's bar is 20 ps. The layout then
completed, 6 min 13 s from synthesis to GDS::

    cts: forwarded clocks' leads 5.5 ps apart at the worst of SS and FF
    route: 1 gcell edges over capacity on the repaired global routes
    route: extracted, slow corner: WNS 13.5 ps, TNS 0.0 ps, hold 31.4 ps
    route: extracted, fast corner: WNS 160.2 ps, TNS 0.0 ps, hold 13.4 ps
    route: 68986 cells, LVT 19127, RVT 42755, SLVT 7104 (10.3%, limit 25%)

A whole sign-off run of this layout (the bench already at ``+pll_config=0032``)
met every goal: setup +21.0 ps at SS and hold +12.1 ps at FF in func, +290.2
and +12.1 ps in shift, ``power_mw`` 84.03 mW and ``clock_power_mw`` 7.12 mW.
Its ``rtl`` and ``exceptions`` checks failed only because the RTL and the
constraints' comments were changed while it ran, and ``record`` and
``rebuilt`` because the record and the hand-off views were still release
3.0's. Two project checks failed on this layout, and neither failed on the
layouts below: one register stood 28.78 um from its spare group, and the
reference clock's net ran 8.76 um on M6 over the PLL.

Every group that the plan lists as failing at the grade met 0.800 ns after
the repair. The slacks are the worst endpoint of each group in sign-off's
timing at SS in func mode; the estimate is release 3.0's slack less 88.9 ps,
as the plan gives it.

.. list-table::
   :header-rows: 1

   * - start and end
     - release 3.0 at 0.8889 ns
     - estimate at 0.800 ns
     - first layout at 0.800 ns
   * - ``fetch_ready`` to the fetch port's registers
     - +39.6 ps
     - -49.3 ps
     - +21.0 ps
   * - ``hdr_valid`` to the header's data registers
     - +37.6 ps
     - -51.3 ps
     - +61.9 ps
   * - interpolation filter
     - +40.1 ps
     - -48.8 ps
     - +37.4 ps
   * - inverse DCT row input to row
     - +34.4 ps
     - -54.5 ps
     - +38.6 ps
   * - inverse DCT transpose to column
     - +38.9 ps
     - -50.0 ps
     - +44.7 ps
   * - inverse DCT column to residual
     - +50.2 ps
     - -38.7 ps
     - +51.8 ps
   * - intake stages
     - +48.3 ps
     - -40.6 ps
     - +45.7 ps
   * - ``pred_valid`` to reconstruction's output data
     - +41.5 ps
     - -47.4 ps
     - +62.0 ps
   * - ``recon_ready`` to the output gate's enable
     - +89.0 ps
     - +0.1 ps
     - +41.3 ps
   * - SRAM read to the row pixels (estimate)
     - +106.6 ps
     - +17.7 ps
     - +66.2 ps

So the plan's second to fifth steps were judged against this report. No stage
holds more than 734 ps of logic after the repair, so nothing was retimed, no
pipeline stage was added and the latency tables stand. SLVT stayed at the
repair's 10.3%.

Port groups
-----------

The worst path was ``fetch_ready`` into ``fetch_serial[1]``, through the
enable merged with the serial's increment::

    445.0  741.8 v input external delay
     54.5  798.3 v hold10445/Y (HB2xp67_ASAP7_75t_R)
     20.7  819.0 v input49/Y (BUFx3_ASAP7_75t_SL)
     24.2  852.9 ^ _092762_/Y (OR2x2_ASAP7_75t_SL)
     39.3  892.2 ^ hold10492/Y (HB1xp67_ASAP7_75t_R)
     35.9  949.9 v _092764_/Y (AND2x2_ASAP7_75t_R)
     36.4  986.4 v _092953_/Y (OA211x2_ASAP7_75t_L)
           13.5   slack (MET)   (flow)

Commit 5cde782 holds the next serial in a register a cycle ahead, so that
``fetch_ready`` selects between two registers, and loads the header's data
registers whenever their slot is free, so that ``hdr_valid`` reaches only the
valid flags and ``hdr_ready`` (design review, H1 and H2). No register is put
on either input and no cycle is added. The locked bench passed on the changed
RTL at 0x0032 with release 3.0's figures (``bench_vector_latency`` 19,
``bench_bidir_vector_latency`` 22, ``bench_mb_cycles`` 29.66,
``bench_bidir_mb_cycles`` 58.05), and so did its mutants and coverage. The
four-state reset check passed.

.. list-table::
   :header-rows: 1

   * - figure (flow)
     - first layout
     - port change
   * - WNS at placement before repair
     - -36.9 ps
     - +15.4 ps
   * - SLVT at placement
     - 11.3%
     - 10.0%
   * - WNS at SS, extracted
     - +13.5 ps
     - +24.7 ps
   * - hold at FF, func and shift, extracted
     - +13.4, +8.9 ps
     - +9.4, +11.5 ps
   * - cells after routing, SLVT
     - 68,986, 10.3%
     - 68,802, 9.7%
   * - gcell edges over capacity
     - 1
     - 2

The layout with the port change was built twice, in two build folders, with
equal results. Its spare cells and clock wires over the PLL passed.

Overflow
--------

The edges over capacity moved with each layout. The first layout's was at
275.3, 1.7 um in the die's margin under the east cluster (20 nets on 19
tracks). The second layout's were at 365.9, 0.0 um in the same margin and at
110.0, 21.1 um over the west cluster (9 on 8 tracks), where M6 is the only
east-west layer. Global routing reports that every such edge is over its
adjusted capacity with free tracks. Release 3.0 had 3, so the pending row is
narrowed, not closed.

Power with the SRAMs scaled
---------------------------

``make sram-scaled-power`` on the first layout (its own configuration, with
each SRAM at 2.78 mW) gave 90.75 mW, with the drop 2.29% on VDD, 2.32% on VSS
and 0.03% on VDDPLL, against sign-off's 84.03 mW with the SRAMs at 2.5 mW.
The release's figures are in its record.

Early run
---------

The tool row of the early run was tried again with signoff 1.6d on the
synthesized netlist of the port change (``make early
EARLY_INPUT=build/vdec/synth/vdec.v``), and it still reports the one
exception as matching no path::

    OPEN  exceptions   2 of 3 items passed
            fail paths: 1 of 18 exceptions match no path in any mode: set_false_path at constraints/func.sdc:77
