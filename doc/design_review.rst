Hamadan-VDEC design review
==========================

The plan was reviewed before design work by reviewers who had no part in it
and were given only the requirements and the plan. Each finding below is a
case that they worked through and showed to fail, with the fix now in the
plan and the interface specification, or the reason for none. A finding is
high when it breaks a function, a goal or a limit, and medium when it costs
margin or counts a figure wrongly. A revised plan and the changes made while
writing the specification were reviewed the same way. The status names the run in runs/ that shows it.

First plan
----------

.. list-table::
   :header-rows: 1

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R1
     - One horizontal filter output a lane a cycle needs two cycles a source
       row. A field-motion P macroblock then takes 48 cycles and a
       bidirectional one 96, over 40 and 80 and short of the rate for 48
       feeds.
     - high
     - Two horizontal filters a lane, so a lane filters its part of a row in
       one cycle. A macroblock takes 25 or 34 cycles single and 50 or 68
       bidirectional.
     - ``workload`` with field-motion P and B pictures (``mb_cycles``,
       ``bidir_mb_cycles``), sign-off goals
     - passed in run 005 (bench)
   * - R2
     - Each window step costs 24 beats on the one fill port. Moving both
       windows in a B picture costs 48 beats a macroblock, over the 40-cycle
       pace, and each new row reloads 384 beats a window.
     - high
     - None to the port, whose width is fixed. The plan states the fill bounds
       and the row averages, ``mb_cycles`` is measured on P pictures and
       ``bidir_mb_cycles`` on bidirectional macroblocks of B pictures, and the
       row averages are held under 95.8 cycles.
     - ``workload`` against a fabric that returns one beat a cycle, printing
       the row averages
     - passed in run 005 (bench)
   * - R3
     - A strip fill was requested before its slot was free, and a far-row
       request queued behind it. The strip's beats could not be written while
       the stalled macroblock could still read the slot, so the far row never
       arrived.
     - high
     - A strip is requested only once no macroblock can read the strip that
       it replaces, so every beat is written as it arrives.
     - ``far_pan`` with a fabric latency longer than a strip's lead time,
       under the watchdog
     - passed in run 005 (bench)
   * - R4
     - Four consecutive chroma words of one line fall in two banks, so each
       chroma beat needed two write cycles.
     - medium
     - A chroma beat holds two words of each of two adjacent lines, one in
       each of the four banks.
     - ``chroma_beats``, the SRAM wrapper's assertion of one write a bank a
       cycle
     - passed in run 005 (bench)
   * - R5
     - With the header and coefficients offered together after idle, one row
       and one column unit gave the first residual row at cycle 25 and the
       output at 28, over 24.
     - medium
     - Y0 and Y1 are taken first, through two row and two column units side
       by side. The residual path is planned at 21 cycles.
     - ``latency`` and ``workload`` (``vector_latency``), sign-off goals
     - passed in run 005 (bench, goals)
   * - R6
     - A warm reset with 20 fetches outstanding cleared the request queue,
       and the beats that followed were matched to new requests. A reset
       inside a macroblock left the coefficient and output streams shifted. A
       3 ns lock drop slipped past the ring's synchronizer, and ports gated
       by the asynchronous reset gave untimed paths.
     - high
     - The owed-beat count survives a warm reset and those beats are drained.
       Both input streams mark the first beat of each macroblock, and each
       output macroblock starts with an address beat marked by
       ``recon_first``. A lock loss sets an asynchronous sticky latch. Port
       valid and ready outputs are cleared by ``core_clk`` registers.
     - ``warm_reset``, ``lock_drop``, sign-off crossings and constrained
     - bench passed in run 005; crossings failed there and passed in run 006 after the reset multiplexer fix
   * - R7
     - In a bidirectional macroblock with both blocks far, the forward rows
       came back first while the lanes took forward and backward rows in
       turn, and no buffer could hold the far rows.
     - high
     - Far rows are requested one a request, in the order the lanes take
       them.
     - ``far_both`` with 200 cycles of fabric latency, under a progress
       watchdog
     - passed in run 005 (bench)
   * - R8
     - At 2 lanes the first prediction row takes 29 cycles, 45 bidirectional,
       over 24 and 32. From 5 to 7 lanes throughput does not improve.
     - high
     - The plan derives the schedule for every ``LANES`` from 2 to 8. The
       goals hold from 4 lanes, and the RTL accepts 4 and 8.
     - every bench run at ``LANES`` = 4, a synthesis and bench trial at
       ``LANES`` = 8 in runs/
     - passed: run 001 and run 005
   * - R9
     - The PLL control flops were on the scan chains, so every shift cycle
       toggled the PLL's reset and configuration pins, and a ring reset
       changed the configuration on the same edge as the PLL reset.
     - high
     - The ring reset and ``scan_mode`` assert the PLL reset pin directly.
       The configuration pins hold their reset values in ``scan_mode`` and
       come from a holding register that loads only after the PLL reset has
       been asserted for a ring cycle.
     - four-state reset check (``func``, 2,000 shift cycles, ``func``, with
       ``ring_rst_n`` high), ``ring_reset``
     - passed (reset check and run 005 bench)
   * - R10
     - The first floorplan put 36,000 of 48,000 cells into a center 106 um
       wide, 83% before growth, while the channels between the SRAMs stayed
       near 15%.
     - high
     - SRAMs along the south edge under a 41 um logic band the length of the
       block, utilization counted over every instance as the tools count it,
       and every region planned at 65% or less.
     - CI floorplan check of region densities after global placement
     - passed (floorplan check on run 004)
   * - R11
     - The planned SRAM abstract of 21.6 x 24 um left its pins facing a
       neighbour's obstruction and wasted the center when rotated, while the
       kit has a two-port 128 x 64 macro.
     - high
     - The kit's ``fakeregfile_128x64`` (8.36 x 33.6 um, pins on M4 on its
       west edge) in mirrored pairs facing 8 um channels, with the project's
       own behavioural model.
     - CI floorplan check of orientation and pin sides, sign-off macros,
       global routing of the first layout in runs/
     - passed (floorplan check, run 005 macros)
   * - R12
     - A gated flop at the west end was clocked about 405 ps after the PLL
       output, against 350, with a trunk of 250 ps.
     - high
     - A trunk of BUFx12f LVT stages about 45 um apart on double-width M6 and
       M7 (120 ps for 190 um), ICGx2 or larger where a gate drives many flops,
       and the bypass multiplexer counted, about 280 ps.
     - the clock-tree trial at SS to the end SRAM pins and gated flops in
       runs/, sign-off clocks
     - passed: 302.8 ps and 55.0 ps in run 004, run 005 clocks
   * - R13
     - The cells limit of 100,000 lets synthesis reach 150,000 cells, because
       the size check allows 1.5 times the setting.
     - medium
     - None to the limit. It is a ceiling against a runaway synthesis at twice
       the plan, because synthesis settings alone move the count by half. The
       planned size stays 50,000, ``LANES`` is set to come nearest it, and the
       README reports the count.
     - first synthesis count in runs/, sign-off size
     - passed: run 001, run 005 size
   * - R14
     - Sign-off adds the stated macro power to the Liberty's own, and the
       kit's SRAM view carries about 6 mW of clock energy at full clocking,
       so each SRAM would count 5 to 8.7 mW against 2.5.
     - medium
     - The SRAM view reaches sign-off as a run-time copy without power
       groups, and the PLL's Liberty has none, so the 2.5 and 2.8 mW count
       once, about 62.8 mW for the macros.
     - sign-off power (``macro_power_mw`` near 62.8, 2.5 mW an SRAM in the
       instance table)
     - passed: run 005 power

Revised plan
------------

.. list-table::
   :header-rows: 1

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R15
     - The parser cluster and the memory fabric run on the core clock, but
       the block had no output to give it to them.
     - high
     - Clock outputs ``clk_out_north`` and ``clk_out_south``, generated
       clocks on their ports timed as forwarded clocks. The integration
       notes state how the chip balances them.
     - sign-off sdc, clocks and slack in ``func`` and ``shift``, the bench
       measuring the core clock on ``clk_out_north``
     - passed in run 005 (sdc, clocks, slack in both modes)
   * - R16
     - A glitch-free clock multiplexer switches only on edges of both clocks,
       and its enable flops power up at random. With the PLL stopped it could
       block forever.
     - high
     - Plain combinational multiplexers with ``scan_mode`` as a static
       select, which changes only in reset with the clocks low.
     - four-state reset check through entry to and exit from scan mode,
       ``ring_reset``
     - passed (reset check, run 005 bench)
   * - R17
     - A bidirectional macroblock with a far forward block issued its far-row
       requests before the strip that its backward block needed. The lanes
       took the first forward row and waited for the strip, whose beats were
       queued behind the far rows that waited for the lanes.
     - high
     - A macroblock's far-row requests are issued only after every strip
       request of that and earlier macroblocks.
     - ``far_strip``
     - passed in run 005 (bench)
   * - R18
     - Filters, weights, quantizer settings and window height could only be
       changed while macroblocks of the previous picture were in flight, with
       nothing marking the picture boundary.
     - high
     - Two configuration sets, chosen per macroblock by a header bit, with
       ``SET_IN_FLIGHT`` counts so that software writes only the idle set.
     - ``config_sets``
     - passed in run 005 (bench)
   * - R19
     - After a warm reset inside a macroblock, a header could be paired with
       another macroblock's coefficients, such as the header of macroblock
       101 with the coefficients of 100.
     - high
     - A sequence number in the start beat of both streams. They are paired
       only when the numbers match, and the stream that is behind loses whole
       macroblocks and sets ``SEQUENCE_MISMATCH``.
     - ``warm_reset``, ``config_sets``
     - passed in run 005 (bench)

Changes made with the specification
-----------------------------------

.. list-table::
   :header-rows: 1

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R20
     - With one vertical filter a lane and a sliding store, an output row
       takes two filter cycles, and a field-motion macroblock takes 42
       cycles, over 40.
     - high
     - Two vertical filters a lane, one for each of its columns, with a
       sliding store of four rows for each direction. A field-motion
       macroblock takes 34 cycles.
     - ``workload`` (``mb_cycles`` on field motion)
     - passed in run 005 (bench)
   * - R21
     - A Cb line and a Cr line of the same parity sit in the same banks, so
       a schedule that read both in one cycle needed two reads of one bank.
     - high
     - One line of one plane is read a cycle, with Cb and Cr rows
       alternating. Chroma takes 14 cycles a reference in frame motion and 20
       in field motion.
     - ``workload``, every run's check of chroma beats against the model
     - passed in run 005 (bench)
   * - R22
     - A window that moved by one word column a macroblock was filled with
       one word of four lines a beat. Those words lie in two banks, so each
       beat needed two write cycles.
     - medium
     - Windows of four 32-pixel strips, one strip replaced every four
       macroblocks. A luma beat is four words of one line in four banks, and
       the average stays 24 beats a macroblock.
     - ``workload`` and ``far_pan`` across strip groups, ``chroma_beats``,
       the SRAM wrapper's assertion
     - passed in run 005 (bench)
   * - R23
     - Windows that moved with every macroblock fetched strips that nothing
       read, 48 beats a macroblock in a B picture even where one reference is
       used, and fills for intra macroblocks whose references the fabric may
       not hold.
     - medium
     - A window moves only when a macroblock that uses its reference needs
       it, and any move beyond the next strip group replaces all four
       strips.
     - ``workload`` (fetch requests against the expected list), ``intra``
       (no fetch request)
     - passed in run 005 (bench)

ECO 1: far-fetch cycle counter
------------------------------

The change that release 1.1 takes as an ECO (the ``FAR_FETCH_CYCLES``
register at 0x52) was reviewed before its RTL by a reviewer with no part in
it, given the requirements, the plan and the change's description (E1 to
E5). A second reviewer then worked cases through the specification text and
the first RTL patch (E6 to E9); E6 and E7 changed that patch before any
layout.

.. list-table::
   :header-rows: 1

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - E1
     - The ring node decides in the ring domain which addresses are core
       registers (0x10 to 0x20, 0x30 to 0x40, 0x50, 0x51). A read of 0x52
       is answered as unmapped, zero with error, and never reaches the
       register unit.
     - high
     - The patch extends the node's decode to 0x52. Its changed ring
       registers are brought into the layout with the rest of the patch.
     - ``intra``: 0x52 read without error, 0x53 read as zero with error and
       a write to it refused; every run reads 0x52 at its end
     - passed in run 014 (bench)
   * - E2
     - A count of cycles in which prediction is held depends on strip beats
       queued ahead of a far row, on the owed beats after a warm reset, on
       the fabric's latency and on the lanes' credits. With random fill gaps
       the bench has no figure to compare, and the model has no clock.
     - high
     - The count is defined on port events: cycles in which a far-row
       request has transferred and its fill beat has not. The bench counts
       it from the ports, and the model gives the number of far-row
       requests.
     - ``far_pan``, ``far_both``, ``far_strip`` with random fill gaps and
       reads in mid-traffic; ``backpressure``; ``warm_reset``,
       ``lock_drop`` and ``ring_reset`` with a reset in mid-fetch
     - passed in run 014 (bench)
   * - E3
     - Raising hold at FF from 3.7 to 6 ps takes buffers on many of the 512
       fill-data nets to the far SRAMs, each then routed again, and the
       router moves neighbouring wires too. Bounds on cells and nets taken
       from the patch alone cannot hold.
     - medium
     - The bounds are a patch part and a hold part, the hold part taken
       from a trial ECO run, and hold is repaired on sign-off's own
       parasitics of each corner.
     - goals ``cells_added`` and ``nets_rerouted`` of the ECO's
       configuration
     - met in run 014 (sign-off)
   * - E4
     - A new load upsizes a release driver, which then overlaps its
       neighbour or is moved by legalization. New flops on the root clock
       net need a leaf or a new buffer, which the clock tree comparison
       lists.
     - medium
     - Release cells are fixed and kept at their sizes, hold is repaired by
       insertion alone, and the new flops take existing leaves of the core
       tree, named with their load in the run record.
     - ``[frozen]`` with placement and clock tree kept, goal
       ``cells_moved`` at 0
     - passed in run 014 (sign-off)
   * - E5
     - The release's bench, mutants and coverage took 554 s in one run, and
       CI 14.6 minutes at 8 threads. A second such step makes about 24
       minutes.
     - medium
     - With the release's RTL and bench locked, CI runs the ECO's bench,
       mutants and coverage, and only the lock and design checks of the
       release's. The release's bench moves to the whole sign-off.
     - CI's measured time
     - 18.8 minutes in run 014
   * - E6
     - The first patch kept a saturating 11-bit count of owed beats: a zero
       test, an 11-bit sum of three terms and a select in one cycle. At
       synthesis it had 11 ps to spare at 888.9 ps, before any wire, and
       the ECO can neither move nor resize release cells to help it.
     - high
     - Beats requested and beats taken are counted separately, each by an
       adder on registers alone, and a far row's beat is found by comparing
       two registers.
     - setup at SS in both modes in the ECO's sign-off
     - +43.5 ps in run 014 (sign-off)
   * - E7
     - The first patch took a fill transfer from ``fill_valid`` and
       ``fill_ready`` into a new flop. That flop would sit outside the fill
       port's rows, since the release cells there are fixed, and load the
       port's input buffer, which also drives the 256 fill-data flops'
       clock gate enable within the south budget.
     - medium
     - The transfer is taken from the existing port register and a copy of
       ``fill_ready`` a cycle late, so ``fill_valid`` gets no new load.
     - the RTL patch; port budgets and port register skew in the ECO's
       sign-off
     - passed in run 014 (sign-off)
   * - E8
     - In ``scan_mode`` with ``scan_en`` low the reset synchronizers are
       bypassed. A reset of one edge lets a far request transfer at that
       edge, whose transfer flag is not reset, and the count would take
       that request after the reset.
     - low
     - A flop low in the first cycle after any reset keeps that cycle's
       transfer flags out of the count.
     - by reasoning only: the bench does not run the functional logic in
       ``scan_mode``
     - not tested
   * - E9
     - The first specification text promised zero for a read that reaches
       the core in the first cycle after a reset. The release's register
       unit takes no access in that cycle, so such a read cannot happen.
     - low
     - The specification now says that every read taken after a reset and
       before the next far-row request returns zero, and that a request
       waiting in the first cycle is completed as an access during reset.
     - ``warm_reset`` and ``lock_drop``: twelve reads timed across short
       resets, which must give both outcomes
     - passed in run 014 (bench)

ECO 2: the south forwarded clock
--------------------------------

The clock change that release 1.2 takes as an ECO (``clk_out_south`` taken
from the trunk, as ``clk_out_north`` is) was reviewed before its edit. A
first reviewer worked cases through the change's plan, given the
requirements, the plan, release 1.1 and a rebuild of release 1.0's layout
(F1 to F5). A second reviewer with no part in it, given the requirements,
the plan, the integration notes and the change, worked cases through it by
reading and by arithmetic on the committed figures (R1 to R8). Run 016 is
the diagnosis that the change rests on, and run 017 the ECO.

.. list-table::
   :header-rows: 1

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - F1
     - A south lead within 20 ps of north's needs a middle latency of about
       97 to 137 ps at SS. Only ``net384``, the trunk's root and the spine
       are that early, and a tap ahead of the bypass mux loses ``scan_clk``
       in ``shift``, so a plan that froze north's path and the whole
       register tree could not meet its own target.
     - high
     - The south branch joins ``net384``, which may then be rerouted.
       North's pin latency stays within 6 ps of release 1.1's, and leaf 65,
       which loses the buffer, is the only tree net whose load changes.
     - the lead check with its north bound, the project's clock check, and
       ``[frozen]`` in ECO 2's sign-off run
     - passed in run 017
   * - F2
     - A lead check run on every layout fails ``make signoff`` for releases
       1.0 and 1.1, whose south leads are about -25 ps at SS.
     - high
     - The check gates ECO 2's layout and runs on the two earlier layouts
       as their broken case, which must refuse them for the south lead at
       SS.
     - ``make signoff`` (target ``forwarded-clocks-broken``)
     - passed in run 018
   * - F3
     - The plan's figures were release 1.0's, and ECO 1 moved north's pin
       by about 5 ps.
     - medium
     - The diagnosis and the before column are release 1.1's.
     - runs 016 and 017
     - done
   * - F4
     - One published lead for both neighbours conflicts with a 20 ps
       tolerance against a 0 ps hold budget.
     - medium
     - The integration notes give each pin's lead and spread per corner,
       and each neighbour's insertion from its own pin.
     - the notes' Port timing table, from release 1.2's views
     - done
   * - F5
     - A README cannot name the commit that holds it.
     - low
     - The README naming release 1.2's commit lands in the commit after it.
     - run 018
     - done
   * - R1
     - Release 1.1's figures exist three ways (the committed models, the
       integration notes' table, sign-off's parasitics), which differ by up
       to about 7 ps on north's long net, more than the 6 ps bound.
     - medium
     - Every bound is judged on the layout's own extraction, as the
       committed models are, and the lead check on release 1.1 reproduces
       those models. North's early and late latencies are each bounded
       against the committed release 1.1 model. The notes take release
       1.2's views.
     - the lead check on release 1.1 (to 0.1 ps of the models) and its
       bound on north's latency against release 1.1's model on ECO 2 (an
       option of the check until release 2.0)
     - passed in runs 016 and 017
   * - R2
     - A metal-only branch adds about 10 fF to ``net384``, about +4.8 ps at
       north's pin at SS, and a full reroute of ``net384`` can add or take
       as much again.
     - high
     - The trial was built first. ``net384`` keeps its wires to north's
       port buffer and takes only the new branch. A trial that destroyed
       them moved north by -6.5 ps at SS, and one that kept the branch off
       the PLL rerouted north's part and 13 neighbouring nets; both were
       dropped.
     - the lead check's north bound at SS, TT and FF
     - passed in run 017 (+5.5 ps late at SS)
   * - R3
     - The clock leaf check's broken case, which F2's fix follows, was run
       by no make target, and a loose match would count a crash as the
       refusal.
     - medium
     - ``make signoff`` runs ``eco-leaves-broken`` and
       ``forwarded-clocks-broken``, and each refusal must match its own
       failure line (the south lead at SS).
     - ``make signoff``
     - passed in run 018
   * - R4
     - Once the south pin leads, the south inputs' hold arcs against the pin
       turn positive (about +35 ps at FF), so a fabric with too little
       insertion fails hold at the block's inputs, which the planned notes
       did not say.
     - medium
     - The notes give each pin a range of insertion for its neighbour: the
       least from the input hold arcs, the most from the output hold, and
       the lead as the aim.
     - the notes' Port timing text, from release 1.2's views
     - done; the small-top model check was not extended to the two ends of
       the range
   * - R5
     - Sign-off's clock skew reads 76.8 ps against 80 ps, and a reroute
       beside the trunk moved it by 7.9 ps in ECO 1.
     - medium
     - ``net384`` keeps its wires, so nothing beside the trunk is routed
       again.
     - sign-off's clocks check and the project's clock check on ECO 2
     - passed in run 017
   * - R6
     - The lead counts from each interface's port registers, the budgets
       from the mean over every register, 8 to 9 ps apart on the south
       side.
     - low
     - The notes state both reference points per corner.
     - the notes' Port timing table
     - done
   * - R7
     - Sign-off can count more rerouted nets than the script destroys, and a
       copy of ECO 1's stage would take fill out and run repair.
     - low
     - The stage keeps fill and runs no repair. The bound on
       ``nets_rerouted`` comes from the trial (2).
     - ``[frozen]`` and the goals in ECO 2's sign-off run
     - passed in run 017
   * - R8
     - A second make include that reuses ECO 1's variable names would run
       ECO 1's rules on ECO 2's folder.
     - low
     - ECO 2's include uses its own names (``ECO2_*``, ``eco2-*``), and adds
       no early run, since ECO 2 changes no RTL, netlist or constraint.
     - ``make signoff`` runs three configurations
     - passed in run 018

Release 2.0: the next base layout
---------------------------------

Release 2.0 folds ECO 1 and ECO 2 into the sources and lays the block out
again from RTL, with spare cell groups and both forwarded clocks taken from
the net after the bypass mux. The change was reviewed before the layout
work. A first reviewer worked cases through the plan's section on release
2.0, given the requirements, the plan and release 1.2 (B1 to B5). A second
reviewer with no part in the change, given the requirements, the plan, the
integration notes and the change, worked cases through it by reading and by
measurements on release 1.2's routed layout (C1 to C10). Places are in um,
in die coordinates, as in run 016.

C3, C4 and C5 stayed open on the base layout of releases 2.0 and 2.1, as did
the one gcell edge of global routing that ends over its adjusted capacity
against the aim of none (run 020). Release 3.0, a new base layout, took
them and closed C3, C4 and C5 (run 029), as their status below says. Its
global routing ends with three such edges, and the row stays open in the
pending list.

.. list-table::
   :header-rows: 1

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - B1
     - The first landing of release 2.0 fails the lock. The lock held every
       file of the RTL and the flow scripts, and release 2.0 must apply ECO 1's
       RTL patch and change the clock tree script, the placement script and the
       settings, so CI's lock step fails from the first such commit.
     - high
     - The lock holds the limits and release 1.1's testbench and model. The
       RTL, constraints and flow scripts leave it until release 2.0 is signed
       off, and an RTL change for the forwarded clocks lands before the freeze
       commit.
     - CI's lock step on every landing
     - passed: lock and design checks on commit f8eae1d and in CI
   * - B2
     - A spare grid over the logic band alone cannot reach the south port
       registers. A fill register in the bottom row of the west gap, at about
       168, 0.5 um in the core, is 33.1 um from the band's lower edge, so the
       25 um rule fails at any pitch.
     - high
     - The grid extends into both gaps between the SRAM clusters and the PLL
       keep-out, with about two groups in each, about 38 groups in all.
     - the spare check (group count and largest register distance) on the
       placed and routed layouts
     - passed: the spare check, 23.71 um on the placed layout and 23.65
       um on the routed one (runs 019 and 020)
   * - B3
     - The rule of no clock net over the PLL or its halo cannot be met. The
       PLL's output and reference pins are on M5 at its north edge, so their
       nets cross the 5 um halo in every layout, and ``tap_3`` takes sinks from
       176.5 to 234.6 um, on both sides of the keep-out, so a leaf can run over
       the PLL on M6 or M7. Obstructions on M6 and M7 gave 6,936 router
       violations in ECO 2's trial and would push off the signal nets that may
       cross.
     - medium
     - The rule excepts the PLL's own pin nets and covers the macro. Each side
       of the keep-out gets its own tap or leaves, and the south branch is
       guided or pre-routed around the PLL.
     - the PLL clock-wire check on the routed layout, and the lead check
     - passed: the PLL clock-wire check on the routed layout and the
       lead check (run 020)
   * - B4
     - A spare DFFHQNx1 taken by a later ECO would leave a functional register
       off the chains. It has no scan input, and the project's checks count
       only chained scan flops, so full scan would be lost without any check
       failing.
     - medium
     - The spare flop is an SDFHx1 in LVT with D tied low, stitched into the
       nearest chain.
     - the scan shift simulation through every chain, with the spare flops
       counted
     - passed: scan shift through the 8 chains with the 40 spare flops
       (run 020)
   * - B5
     - Spare flops clocked from the nearest leaf have no clock in the placed
       netlist. Leaves exist only after the tree is built, so CI's early run on
       the placed design would find unclocked registers, and wiring them on
       later loads finished leaves.
     - medium
     - Each spare flop's clock pin joins the core clock net after the bypass
       mux when it is created, and the tree script hangs it on a tap with the
       other registers.
     - CI's early run on the placed layout, and the project's clock check
     - passed: the early run on the placed layout and the clock check
       (run 020)
   * - C1
     - Keeping the two sides' sinks apart does not keep tree nets off the PLL.
       In release 1.2's routed layout four clock nets besides the PLL's pin
       nets have wires over its outline (193.6 to 217.6 by 2.2 to 38.2 um):
       ``net384``, ``clknet_3_2__f_clock_tap_3_clock`` (M6 straight across at y
       = 31.6, with loads in both gaps), ``clknet_4_1__f_clock_tap_3_clock``
       (M7 and M6 over the north-east corner) and
       ``clknet_leaf_98_clock_tap_2_clock`` (M6 and M7 over the north-west
       corner at y = 37.5). The last two have no loads on both sides. Each
       joins a buffer beside the keep-out to loads in the band above it (a leaf
       buffer at 214.8, 45.9, and flops from 195.6 to 203.0 at y = 43.5 to
       46.7), so the bounding box of its pins overlaps the outline, and the
       router took the free M6 and M7 over the macro.
     - high
     - The tree script keeps the bounding box of every clock net's pins, the
       two pin nets aside, clear of the PLL's outline. Sinks in the band above
       the keep-out take leaves apart from those in the gaps, and the stage
       ends with a check of every clock net's box. The PLL clock-wire check
       also reads the guides of the repaired global routes, and the route stage
       stops before detailed routing when a clock net's guide crosses the
       outline.
     - the box check at the end of the clock tree stage, and the PLL clock-wire
       check on the global routes' guides and on the routed layout
     - passed: the tree stage stops if a clock net below the trunk spans
       the PLL, the spine aside, and the PLL clock-wire check passes on
       the routed layout (run 020); the guides of the global routes are
       not read
   * - C2
     - The PLL's pin nets do not reach its pins through the halo on M5, as the
       exception assumes. In release 1.2, ``pll_ref_clk`` runs on M6 at y =
       37.90 for 10.0 um over the macro to the ``ref_clk`` pin at 203.6, and
       the output net ``_014591_`` comes down through the halo on M7 and runs
       on M6 at y = 38.10 for 2.1 um to ``clk_out``. Both stay within the pins'
       depth (the top 0.384 um of the macro). A check that excuses the two nets
       whole would also pass a reference wire anywhere over the VCO, and one
       that excuses only M5 in the halo fails every layout on its own pin nets.
     - medium
     - The exception is stated as geometry. Wires of the two pin nets may lie
       in the halo and, over the macro, only within the M5 opening that the
       route stage makes above the pin strip (203.1 to 208.2, from y = 37.3).
       The reference clock gets a buffer in the corridor above its pin, as the
       output has the bypass mux, so its last net drops straight to the pin.
     - the PLL clock-wire check on the routed layout, with small cases of a
       pin-net wire in the opening (must pass) and one along the pin row
       outside it, as release 1.2's reference net runs (must fail)
     - passed: the exception is the opening at the pins, and the
       reference clock passes through a buffer above its pin (runs 019
       and 020); the case of a pin-net wire inside the opening that must
       pass was not written
   * - C3
     - A forwarded chain that the query misses can still fall silently onto a
       leaf. The change says how the tree script finds a chain, not what it
       does when the walk does not reach the net after the mux through
       repeaters alone: a synthesis buffer that also drives a register, a cell
       that is not a repeater, or an odd number of inverters, which would
       invert a clock that the constraints generate with ``-divide_by 1``. In
       releases 1.0 and 1.1 such a miss put ``_105874_`` on ``tap_3``, the log
       read 0 forwarded clock ports, and only the lead check after routing
       showed it (run 016).
     - medium
     - The walk starts at each port on which the constraints create a forwarded
       clock and goes back through repeaters that drive nothing else. It must
       end on the net after the mux with an even number of inversions, and
       exactly two chains must be found. Any other end stops the stage with the
       port and the cell named.
     - the tree stage on a small netlist whose south chain buffer also clocks a
       flop, which must stop it, and the lead check on the routed layout
     - passed in part: the walk from the constrained ports stops with the
       port and cell named on each bad case of ``make
       forwarded-chains-cases`` (a buffer that also clocks a flop, an odd
       inverter, a clock gate, three ports and one). Closed by release 3.0,
       whose tree stage found both chains on the layout and whose lead check
       passes (run 029)
   * - C4
     - Whether the south pin has a repeater to turn beside the keep-out is
       synthesis's choice, and the RTL way out closes before it is known. Both
       ports are assigned from one clock net, so synthesis buffers one of them,
       and in releases 1.0 and 1.1 ``clk_out_north`` took the bare net and
       ``clk_out_south`` a BUFx2 (``_105874_``). If the choice flips, the south
       chain is only its port buffer, and no repeater of its own can carry the
       branch around the PLL. The wrapper that would give each port its own
       driver must land before the freeze commit, which is the commit that
       folds the sources and the change's first, before any tree run can show
       the need.
     - medium
     - The tree script inserts its own repeater at the keep-out's corner when a
       chain to a pin beside the PLL has none, so the layout does not depend on
       synthesis's choice and the RTL stays as folded. If a wrapper is still
       wanted, this row is its reason, the freeze moves to it, and the record
       shows the rest of the design equal to ECO 1's patched RTL.
     - the tree stage's log of each chain, a tree run on a netlist with the two
       ports' drivers swapped, and the lead check
     - passed in part: a south chain of only its port buffer gets a
       BUFx4f at the keep-out's corner in ``make forwarded-chains-cases``.
       Closed by release 3.0 with its lead check (run 029); no tree run on
       the whole netlist with the two ports' drivers swapped
   * - C5
     - Nothing in the flow aims the difference of the two leads, and both sides
       of the south lead move. Release 1.2's leads agree within 3.7 ps through
       the geometry of one branch, where run 016 expected 10 to 20 ps. The
       south port registers move to the gap taps, and the tap balancing adds a
       20 ps delay buffer only when a tap trails the latest by 15 ps, so their
       mean can move by about 15 ps against the north port registers' (11.7 ps
       earlier at SS in release 1.2). The south pin's path gains a repeater
       stage and a drop of about 40 um down the east gap, against about 16 ps
       left under the 20 ps bound.
     - medium
     - After the tree is built, the script measures both leads at SS and aims
       the south one at the north one, by the size of the south chain's first
       repeater and by padding the gap taps in finer steps, then reports the
       leads at TT and FF. The stage logs the difference, and the integration
       notes take the routed figures.
     - the lead check at SS, TT and FF on the routed layout, and the tree
       stage's log of the leads
     - passed: the south chain's first repeater is a BUFx4f, sized by
       run 019's measurement, and the lead check passes at every corner
       (run 020). Closed by release 3.0, whose tree stage aims the leads at
       SS and FF and logs them at SS, TT and FF (run 029)
   * - C6
     - Two groups in a gap reach all of it only if they stand low in it. The
       west gap runs from the SRAM cluster at 152.2 to the halo at 188.6 and
       from 2.2 to 35.8. Two groups on its middle line at a quarter and three
       quarters of its height (10.6 and 27.4) leave its side edges, at mid
       height and at the lower corners, 25.8 to 25.9 um from a group, and on
       release 1.2's placement three fill path registers by the halo (187.8 at
       y = 2.8, 18.5 and 19.6) would be 25.1 to 25.4 um away. The best two
       places (7.8 and 22.7 on the middle line) reach 24.6 um, leaving 0.4 um
       for a group moved to a free site.
     - medium
     - Three groups in each gap, 40 groups in all. A row of three on each gap's
       middle line at 6.6, 18.0 and 29.4 reaches 23.0 um in both gaps, and the
       band's grid of 2 rows and 17 columns reaches 23.6 um.
     - the spare check's largest register distance on the placed and routed
       layouts, and its must-fail case with a register in a gap's corner
     - passed: three groups in each gap, 40 in all, 23.65 um at most
       (runs 019 and 020)
   * - C7
     - Nothing uses a spare before the next ECO needs one, and the ECO scripts
       that stay cannot use one in metal alone. ECO 1's cone copy and hold
       repair take out the fill, insert cells and place fill again. The only
       metal-only procedure, ECO 2's stage that reconnected a pin, routed the
       changed nets with fill in place and checked that no cell moved, leaves
       main. The first spare-cell ECO would then also be the first test of its
       own script, on a layout that has been handed off.
     - medium
     - A metal-only stage stays with the ECO scripts, taken from ECO 2's. It
       reconnects named pins of named spares, destroys the wires of the changed
       nets only, routes them with fill and every cell in place, and refuses
       any change of master, place or orientation. A make target runs it once
       as a trial on release 2.0's routed layout in a build folder of its own,
       replacing one design NAND2 with the nearest group's spare NAND2 and
       cloning one ungated register into the nearest spare flop, which takes
       half of its loads.
     - the trial's sign-off run with ``[frozen]`` base_layers except the two
       spares, equiv, routing, DRC and hold at FF, and its record in runs/
     - open for release 2.0, which had no such stage; closed by release
       2.1, whose metal-only stage (``eco/metal.tcl``) rewired 14 spares of
       ECO 3 on release 2.0's routed layout, with its empty-list baseline as
       the trial that changes no wire, and signed off (runs 023 to 025)
   * - C8
     - A flow that meets its own hold margins can end under the +6 ps goal, and
       a late repair costs the overflow goal. The route stage aims hold at 10
       ps on global routes and repairs after detailed routing only when a slack
       is negative or a limit broken, and release 1.0's final stage read +8.9
       ps at FF where sign-off read +3.7 ps (run 013). ECO 1 reached +12.0 ps
       only by repairing on sign-off's parasitics of each corner, one mode a
       session, with 1,607 buffers, and its incremental route left the 60
       overflowing gcell edges that release 2.0 is to remove (run 014).
     - medium
     - The repair on global routes aims hold at the goal plus the difference
       between the flow's extraction and sign-off's (5.2 ps in release 1.0),
       and the loop after detailed routing stops on that aim, not on zero. A
       hold stage on sign-off's parasitics then only touches up, and the
       overflow is judged after its incremental route too.
     - sign-off's goals ``hold_slack_func_FF_ns`` and
       ``hold_slack_shift_FF_ns`` at 0.006, and the release record's table of
       the flow's hold against sign-off's and of the overflow after the last
       incremental route
     - passed: hold is repaired to 16 ps on global routes, and sign-off
       reads the goal met (run 020); no hold stage on sign-off's
       parasitics was needed
   * - C9
     - The old releases no longer pass sign-off in the project's own checkout.
       Its lock check compares the checkout with the lock, which now holds
       release 1.1's testbench, while the commits of releases 1.0, 1.1 and 1.2 carry
       release 1.0's (ECO 1's bench patch was applied to a copy), so a
       ``--release`` run of any of them fails the lock there, where run 018
       passed it. A checkout of an old commit in that folder also shares the
       build folder with release 2.0, whose stages the stamps would rebuild
       over.
     - low
     - The README's table gives each rebuild as a fresh clone in an empty
       folder outside the project's, with its own build folder, where the lock
       check reads not applicable (as in run 018), and says so.
     - a rebuild of release 1.0 from such a clone with ``--release``, its
       record check against that commit's figures
     - passed: the README rebuilds each earlier release from a fresh
       clone
   * - C10
     - The PLL clock-wire check's must-fail case cannot run where it must, and
       would not show what it is for. Make on main cannot build release 1.2's
       layout once ECO 1's and ECO 2's make files have left, and release 1.0's
       layout already fails the check on two ``tap_3`` nets (C1), so a refusal
       of release 1.2 does not show that the check sees the south branch.
     - low
     - A short excerpt of release 1.2's routed DEF (the PLL, ``net384``, the
       tree nets of C1 and the two pin nets) stays in the test cases, and the
       must-fail run refuses it with a line that names ``net384``. A second
       excerpt with only the pin nets, inside the opening of C2, must pass.
     - ``make signoff``'s must-fail case of the PLL clock-wire check, and CI's
       broken checks, which need no layout for it
     - passed: two committed excerpts of release 1.2, refused by the
       must-fail case in CI and in make signoff

These cases were worked through and gave no finding:

* Spare tie cells. One TIELOx1 drives the 15 gate inputs and the flop's D of
  its group within about 4.2 um, the kit sets no capacitance limit on its
  output, and its net is apart from the scan outputs' tie cells.
* Scan stitching and balance. 13,114 flops and 38 spare flops make 8 chains
  of 1,644, and a spare flop's D comes from a tie cell, so the stitcher never
  takes it for a synchronizer's first stage.
* Equivalence with extra registers. The check against the RTL leaves
  registers unpaired, holds ``scan_en`` at 0 and drops ``scan_out``, so a
  spare flop reaches nothing that it compares. The routed check pairs spares
  by name, and sign-off's equiv takes a register with a constant next state
  as constant, not as one without a partner.
* Sign-off's structure check judges constant outputs and unread inputs at
  ports only, and every spare input is driven, so the spares need no
  ``[[allow]]`` entry. A tied D is no crossing, and scan paths are not
  judged. Power runs the workload on the final netlist, so spare pins have
  activity. LVS traces each pin to its net in the database, and an
  unconnected output has none.
* The spare flop's clock at placement. The early run sees it clocked, and
  the tree script takes it as a sink of the net after the mux.
* Chains of one, two and three repeaters and an inverter pair. The repeater
  test takes BUF, INV and HB cells, so an even chain of any depth is walked.
  No repair buffer joins a chain after the tree, because the route stage's
  repairs leave clock nets alone and the tree stage's clock-net repair acts
  only on nets from clock input ports (``net384`` stayed unbuffered at
  204 um).
* SRAM clock buffers near the PLL. In release 1.2 the innermost ones
  (``clock_sram_15`` at 141.4 and ``clock_sram_16`` at 267.9) took sources
  whose pins lie within 136.9 to 150.3 and 243.9 to 292.9, none across the
  PLL.
* Pins kept in place. The pin script places every port from the port table
  and the macros' places, which are unchanged, and no port is added.
* Utilization. 38 groups add about 42.7 um2 (4.158 by 0.27 um each) after the
  floorplan stage has measured its 52%, about 0.13% of the core.
* Global-route overflow. The route stage already refuses to start detailed
  routing above 4 edges, the bound that the change sets. C8 covers a later
  stage.
* CI time. Release 1.2's CI took 1,126 s at 4 threads with the ECO's bench,
  mutants and coverage, which release 2.0's bench replaces one for one, and
  the spares add seconds to placement.
* The lock and the ECO files leaving main. The lock and design checks pass on
  the commit that folds the sources, and the ECOs' rows stay in this table as
  history.

Release 2.1: ECO 3 in metal alone
---------------------------------

Release 2.1 adds ``SET_WRITE_CONFLICT`` to release 2.0 as ECO 3, on spare
gates and a spare flop rewired in metal alone. Two reviews worked cases
through it. The first reviewer, given the requirements, the plan with its
section on release 2.1, release 2.0 as it landed and the sign-off command's
notes on frozen checks and ECOs, worked through the plan by reading (D1 to
D5). A second reviewer with no part in the change, given the requirements,
the plan, the interface specification, the RTL patch, the connection list,
the planned stage and the sign-off configuration, worked cases through the
mapping and the stage by reading and by measurements on release 2.0's
routed layout (E1 to E10). The second review came back while the stage's
first drafts were being tried, and found the first connection list's timing
misses (E4) as the trial runs did.

The rows stay as the record of ECO 3. Release 2.1 (commit 6675749) closed
every row but two. E6 stays open with the metal-only stage for a later ECO,
and E9's trunk width was taken by release 3.0, which closed it.

.. list-table::
   :header-rows: 1

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - D1
     - The project's spare check fails the ECO's layout by construction.
       Every spare input moved off its tie net and every loaded spare output
       is a failure of the check as release 2.0 wrote it.
     - high
     - The spare check reads the ECO's connection list, requires exactly the
       listed pins off their tie nets and every other spare tied with its
       output open, and reports the cells used and left in each group.
     - the spare check on release 2.0 with an empty list and on ECO 3 with
       its list, and a must-fail case with an unlisted spare connected
     - passed: 0 used on release 2.0, 14 used and 346 left on ECO 3, and the
       unlisted spare refused (runs 023 and 024)
   * - D2
     - The spares are dont_touch, so the stage stops at its first
       reconnection.
     - medium
     - The stage clears dont_touch on the listed spares and their groups'
       tie nets, and after routing sets it again on every object that had it
       in the release.
     - the stage's log and the spare check
     - passed: the flag cleared for the list and set again on all 475
       instances and nets (run 023)
   * - D3
     - Writes go unflagged for two cycles after pairing, not one, because
       the accept is registered before it is counted.
     - medium
     - The interface specification states that a macroblock paired in cycle
       t counts from cycle t + 2, and that the flag does not cover writes in
       the pairing cycle or the next.
     - bench writes in the pairing cycle, the next and the first counted
       cycle, expected clear, clear and set
     - passed: on each set, reads placed by a binary search find the first
       counted cycle, and writes placed in the pairing cycle, the next and the
       first counted cycle leave the flag clear, clear and set (bench run
       ``config_sets``, run 024)
   * - D4
     - The overflow goal had no figure to compare with, since an incremental
       route is not a full one.
     - medium
     - The baseline is the stage run on release 2.0's database with an
       empty list, which must change no wire, and ECO 3 adds no edge over
       capacity to it.
     - both runs' global-route figures in the ECO's run record
     - passed: the baseline's DEF equals release 2.0's, and both read 1 edge
       over capacity (run 023)
   * - D5
     - Nothing held the wiring of untouched nets, clock wires included.
     - medium
     - The touched nets are routed in a session where every other net is
       special, and their wiring is joined into the release's DEF, whose
       other statements are checked equal to the release's. The goal on
       rerouted nets is the count that the list touches.
     - ``nets_rerouted`` in ECO 3's sign-off run, the PLL clock-wire check
       and the lead check on its layout
     - passed: 29 nets rerouted against 29 touched, both checks pass with
       release 2.0's figures (runs 023 and 024)
   * - E1
     - The goal of 25 rerouted nets counts the first list; the second
       touches 29, so sign-off would fail.
     - high
     - The goal is the edit step's count of touched nets, 29.
     - ``nets_rerouted`` in ECO 3's sign-off run
     - passed: 29 (run 024)
   * - E2
     - The project's checks cannot run on the ECO's layout: they default to
       release 2.0's folder, and the ECO has no placed stage for the scan
       chain file.
     - high
     - Make targets run every check on the ECO's netlist, database, DEF and
       parasitics with the release's chain file and the connection list; the
       four-state reset check reads the patched copy; an equivalence of the
       ECO's own takes the place of the routed one.
     - the checks' logs, which name the ECO's files, and the must-fail cases
     - passed (runs 023 and 024)
   * - E3
     - The bench never sets the flag, since the patches for the bench and
       model did not exist yet and the released bench rewrites only the
       idle set.
     - high
     - Bench and model patches test the flag as the plan lists.
     - the bench, mutants and coverage on the patched copy
     - passed: 12 of 12 bench runs, every drawn mutant caught, 99.86% of
       lines and 99.51% of branches; the four changed runs fail on release
       2.0's RTL, each reading the flag 0 where 1 is due (run 024)
   * - E4
     - The first connection list misses hold by 4.6 ps in the scan mode and
       leaves about 2 ps of setup into the read data register.
     - medium
     - The second list takes write data bit 1 behind its hold buffer and
       puts a NAND in the read multiplexer inverter's place.
     - the goals on setup at SS and hold at FF, and the paths through the
       used spares
     - passed: +40.4 ps setup and +20.2 ps hold through the spares on
       sign-off's parasitics (runs 022 and 023)
   * - E5
     - The read term costs about 88 ps of the read multiplexer's path, not
       one gate's delay as the list's comment said.
     - low
     - The comment gives the cost, and the margin is accepted.
     - the paths through the used spares
     - passed: 40.4 ps left, above the block's 36.1 ps (run 023)
   * - E6
     - The stage has no fallback when the scratch route fails: reused nets
       are rerouted whole among held wires, the scratch global route ran
       without allowing congestion, and a touched pin without access stops
       the join.
     - medium
     - The scratch global route allows congestion and the join judges the
       router's markers on the whole layout. A bounded list of released
       neighbour nets was not written.
     - the join's marker count and sign-off's DRC
     - open: ECO 3 routed with no marker, but no fallback exists for a list
       that does not; stays open with the metal-only stage
   * - E7
     - The ECO's views cannot be built without a placed stage, and no
       configuration holds its views or its abstract against release 2.0's.
     - medium
     - The ECO's views take the release's chain file, and ECO 3's
       configuration holds its views and holds its abstract equal to
       release 2.0's committed one.
     - ``rebuilt`` in ECO 3's sign-off run
     - passed (run 024)
   * - E8
     - A name with escaped brackets in the list of dont_touch objects would
       lose its backslashes when the join reads it back.
     - low
     - The join splits each line at its first space only.
     - none: release 2.0 has no dont_touch object with a bracket in its
       name
     - fixed by reading, not exercised
   * - E9
     - The clock trunk's M6 and M7 wires in release 2.0 are of default width
       (the router tapered every segment of ``clock_spine_clock`` and
       ``core_clock_root``), not at the double width and spacing that the
       plan and the tree script's rule ask for; ECO nets cross the spine.
     - low
     - For ECO 3, the lead check and the clock checks on its layout. For
       the trunk, a later base layout.
     - the lead check on ECO 3's layout
     - passed for ECO 3 (leads as release 2.0's); the trunk's rule is
       closed by release 3.0, default width with double spacing, which the
       routed trunk carries (runs 028 and 029)
   * - E10
     - The frozen check could prove that no connection changed but the
       listed ones.
     - low
     - The frozen table also keeps the netlist, except the 14 listed spares
       and the read multiplexer ``_064289_``, with a reason.
     - ``frozen`` in ECO 3's sign-off run
     - passed: 15 changes allowed, every exception used (run 024)

These cases were worked through and gave no finding: each reused net's
function on every value of its inputs; the whole mapping against the RTL
patch over 20,000 random states, resets and both modes included; the spare
flop's clock leaf, synchronous reset and place on its chain; hold and setup
of every new path from the core and ring registers; the load added to the
set-enable nets, which keep 152 and 165 ps at the clock gates' enables; the
frozen table's layers; the DEF round trip of the PLL's blockages and its
supply; and pin access over the spare rows.

Release 3.0: clock power on a new base layout
---------------------------------------------

Release 3.0 lays the block out again from RTL with a clock structure built for
power. The registers of each clock gate are split into the band and the two
gaps beside the PLL keep-out, each part into groups of at most 24 registers
within 20 um, and each group takes a copy of its gate. In a second variant a
gate with more than three groups keeps one gate a region, which drives a gated
tree of its own. Every gate then takes the smallest of ICGx1 to ICGx5 in LVT
whose load limit holds its gated net, and is set dont_touch. The trunk, taps,
SRAM clock buffers and ring padding are release 2.1's, and the tap padding
repeats until a pass adds nothing. The trunk's rule keeps the default width and
widens the spacing, and the tree stage trims the south chain's turn repeater
until the two forwarded clocks' leads agree within 6 ps at SS.

Two reviews worked cases through it. The first, given the requirements and the
plan with its section on release 3.0, read release 2.1 as it landed and
measured its build (G1 to G5), and the plan took its fixes. A second reviewer
with no part in the tree stage, given the requirements, the plan, the first
power breakdown (run 026) and the change, worked cases through the proposed
structure by reading, by the kit's Liberty tables and by measurements on two
trial layouts of release 3.0's netlist, routed from one placement (G6 to G12).
Variant B has copies alone (871 gates) and variant A gated trees (264 gates,
161 of them with a tree). Times are at SS with the constraints' derates where
no corner is named. The status of each row is that of release 3.0's layout
(run 029).

.. list-table::
   :header-rows: 1

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - G1
     - The gate masters come from the repair after the tree, not from
       synthesis, so sizing the gates in synthesis changes nothing. Synthesis
       makes 146 ICGx2, the tree stage copies them to 1,474, and its setup
       repair swaps every copy to a DC master (1,219 ICGx8DC), because the
       placement stage's dont_use of the ICG cells holds only in its own
       session. A DC master puts 6.17 fF on the always-on tree against 2.27 fF
       for ICGx1 to ICGx5. A small gate is slower. With 12 fF ICGx2 takes 67 ps
       against 28 ps for ICGx8DC, which would move the latest gated sink from
       312 to about 352 ps.
     - high
     - The tree stage sets each gate's master by its load from ICGx1 to ICGx5
       in LVT before the leaf trees are built, and sets it dont_touch, so that
       no repair resizes it or picks a DC master. Insertion and skew are read
       after sizing, and the first run record lists each gate's master and
       load.
     - the tree stage's log and the record's gate table
     - closed: 846 gates, 74 ICGx1, 97 ICGx2, 308 ICGx3 and 367 ICGx4, none
       resized or on a DC master after the repairs; insertion and skew 309 and
       56 ps at SS (run 029)
   * - G2
     - Sign-off counts a register's own clock pin as sequential power, so an
       enable added in the RTL lowers ``sequential_power_mw`` and hardly moves
       ``clock_power_mw``. Gating the load-enable registers of the always-on
       tree saves about 1.6 mW of sequential power and moves clock power by
       -0.05 to +0.19 mW. The first goals asked 2.899 mW off the clock and
       2.905 mW off the total, so a layout that met the first missed the second
       by 6 uW.
     - medium
     - The breakdown covers the registers on the always-on tree and behind
       gates, and says which figure each lever moves. The total's bound is 87.0
       mW, the clock saving and about a third of the register saving.
     - ``clock_power_mw``, ``sequential_power_mw`` and ``power_mw`` in the
       release's record
     - closed: 6.98, 7.95 and 83.10 mW in the record (run 029)
   * - G3
     - The forwarded clocks' lead difference rested on the tree's 20 ps padding
       steps. At SS release 2.1's leads are 147.2 ps north and 139.0 ps south.
       All 229 north port registers are on the always-on tree, and 320 of the
       380 south ones sit behind the fill and output gates on the gap taps and
       ``tap_3``. The padding ran three passes and never measured the third, in
       which both gap taps trailed by 18.7 and 18.5 ps and were padded.
       Trailing by 15 ps they would not have been, and the south lead would
       fall to 123.0 ps, 24.2 ps from north's. Sizing the gates moves gated
       registers by about 10 ps.
     - medium
     - Padding runs until a pass adds nothing and is measured after its last
       pass. The stage then measures both leads at SS, trims the south chain's
       first repeater or pads the earlier side in finer steps, and logs the
       leads at SS, TT and FF (C5).
     - the tree stage's lead log, and the project's lead check at SS, TT and FF
     - closed: leads 145.3 and 141.8 ps at SS in the tree stage's log, 144.6
       and 139.8 ps on the routed layout, 107.5 and 107.1 ps at TT, 86.5 and
       88.6 ps at FF (run 029)
   * - G4
     - The copy rule let one gated net take registers on both sides of the PLL.
       ``u_winfill.g_data[1].u_data_gate`` drives 256 registers, 137 west of
       the PLL and 118 east, and its nearest pair across the keep-out lies 35.7
       um apart, inside the tree's 40 um. Such a net spans the PLL, which stops
       the stage, or runs about 82 um round the keep-out. The read gate of
       ``g_window[1]`` (16 west, 83 east) and the data gate of the
       interpolation unit (26 west, 5 east) are alike.
     - medium
     - A gate with registers on both sides of the keep-out has at least one
       copy on each side, and no gated net or gated tree has sinks on both
       sides.
     - the tree stage's span check, and the project's check of clock wires over
       the PLL
     - closed: no gated net spans the PLL, and the PLL clock-wire check passes
       (run 029)
   * - G5
     - No check could judge "changes no value at a port" for an enable that the
       equivalence tool cannot prove. 378 DFF and 219 SDFF registers on the
       always-on tree have no load enable, so gating one changes its next
       state. A bank that drives a port (``fetch_data`` from the fill unit's
       serializer) and is held while its valid is low changes the port in idle
       cycles, which the bench never takes.
     - low
     - The rule is stated as the bench and the proof judge it: port data in
       every cycle where its valid is high, the valid and ready signals, and
       every register as the ring reads it. A bank with a load enable is proved
       equal to the freeze commit. A bank without one is gated only where its
       value is seen through a valid, and the record names it with the bench
       runs that cover it.
     - the equivalence proof against the freeze commit, and the locked bench
       with its mutants and coverage
     - closed with no RTL change: the load-enable banks behind new gates were
       not taken, since their proof against the freeze commit ended without an
       answer (run 027)
   * - G6
     - Nothing keeps the spine off the PLL. The spine drives both gap taps,
       through their delay buffers at about y = 19 um, so its pins lie on both
       sides of the macro, and the tree stage's span check leaves the trunk
       nets out. Both trial layouts take the spine down on M7 at about x = 205
       um and across the middle of the PLL on M6 at y = 18 to 22 um. The
       project's PLL clock-wire check fails both, with ``clock_spine_clock``
       over the PLL on 24.1 um of M6 and 20.1 um of M7 in variant A, and on
       24.0 and 18.6 um in variant B.
     - high
     - Each gap tap takes its clock from a buffer of its own in the band at its
       corner of the keep-out, fed by the spine, as the south chain turns at
       the east corner. Every pin of the root and the spine then lies above the
       keep-out's top, and the span check covers the trunk nets too. The branch
       buffer takes the place of the delay buffer that each gap tap takes now.
     - the tree stage's span check with the trunk nets in it, and the PLL
       clock-wire check on the routed layout
     - closed: the spine keeps to the band, and no clock net runs over the PLL
       (run 029)
   * - G7
     - The taps are balanced before the SRAM clock buffers load their trees.
       The buffers are hung after the padding's last pass, with up to 15.8 fF
       of input on a tap and none on ``tap_3``, and six of ``tap_1``'s on one
       second-level net. In variant B the last pass puts the registers of
       ``tap_3`` at 271.9 ps and those of ``tap_1`` at 282.9 ps, the same
       estimate on the stage's final database at 268.5 and 298.6 ps, and the
       clock check on the routed layout at 255.5 and 291.7 ps, 36.2 ps apart
       within a skew of 76.3 ps against 80. The taps moved with the buffers'
       load: ``tap_1`` +15.7 ps (15.8 fF), ``tap_0``, ``tap_5`` and ``tap_6``
       +13.0 to +14.8 ps (11.3 to 13.6 fF), ``tap_3`` -3.4 ps (none). Variant A
       moved alike (``tap_1`` from 313.1 to 329.1 ps, ``tap_3`` from 298.5 to
       295.6 ps).
     - medium
     - The SRAM buffers are hung before the padding, each on a leaf net and at
       most two on one net, so that the delay buffers ahead of a tap move them
       with its registers. The stage logs the tap means at its end beside those
       of the last pass.
     - the tree stage's log of the tap means after the last pass and at its
       end, and the project's clock check at SS
     - closed: a second padding round after the SRAM buffers takes a buffer
       back from a tap that they made late (runs 028 and 029)
   * - G8
     - The lead trim's sizes are not in order of delay, and its pad is coarser
       than its aim. At the turn's routed load (5.8 fF, a 43 ps edge in) BUFx6f
       takes 28.0 ps, BUFx4f 31.5, BUFx10 32.1, BUFx3 34.5, BUFx8 35.8 and
       BUFx2 40.4 ps, in the same order at TT and FF, so a step up from BUFx6f
       makes the south pin later. A BUFx2 ahead of the north port buffer, whose
       input edge at the end of the 226 um forward net is 103.5 ps, adds about
       26 ps, more than twice the 12 ps width of the aim. With north ahead by
       9.6 to 11.3 ps at BUFx4f (trial A's routed layout reads 10.3 ps), these
       delays take the trim through BUFx6f, BUFx8 and BUFx10, a pad on north,
       down to BUFx2 and a pad on south, and the stage stops after ten steps
       with the leads 19 ps apart.
     - medium
     - The turn's sizes are taken in the order of their delay at its load
       (BUFx2, BUFx8, BUFx3, BUFx10, BUFx4f, BUFx6f), which spans 12.4 ps in
       steps of at most 4.6 ps. Past them the north port buffer is sized in the
       same way, and a pad is added only where both ranges are spent, with the
       sizes tried again after it.
     - the tree stage's lead log of each step, and the project's lead check at
       SS, TT and FF
     - closed: each size of a chain's first repeater is tried and the nearest
       kept, the north chain's before any pad; the release needed neither (run
       029)
   * - G9
     - The lead aim is judged at SS alone, while the difference moves 10 to 12
       ps toward the south pin from SS to FF, and about 3 ps toward north from
       the tree stage to the routed layout. North's lead less south's reads
       +8.2, +1.5 and -1.8 ps at SS, TT and FF on release 2.0's routed layout,
       and +10.3, +2.6 and -1.7 ps on trial A's, whose tree stage read +7.3 ps
       at SS. A result at the aim's south edge (-6 ps at SS) then lands near
       -15 ps at FF after routing, 5 ps from the lead check's bound.
     - low
     - Each step measures SS and FF and aims the mean of their differences at
       zero, and the stage logs all three corners. Release 2.0 and trial A
       would then sit within about 6 ps at both ends.
     - the tree stage's lead log at SS, TT and FF, and the project's lead check
     - closed: the aim holds the worst of SS and FF; the tree stage's log reads
       3.5, 0.5 and 2.7 ps apart at SS, TT and FF (run 029)
   * - G10
     - The padding raises its own aim. A tap that trails the latest by 15 to 35
       ps takes one 20 ps buffer and can end up to 5 ps past it, so that other
       taps trail by 15 ps again. In variant A the buffers of passes 2 and 3
       (``tap_4``, then ``tap_1`` and the west gap tap) moved the latest tap
       mean from 307.4 to 313.1 ps and the spread from 15.5 to 14.6 ps, 5.7 ps
       of insertion for 0.9 ps of balance. Variant A's routed insertion is
       339.6 ps against 350.
     - low
     - Every pass pads toward the latest tap mean of the first pass, so that a
       buffer's overshoot is not chased by the next pass.
     - the tree stage's log of each pass, and the project's clock check at SS
     - closed: one aim for both rounds, 293.9 ps (run 029)
   * - G11
     - Variant A's gated trees add their latency under the tap trees, which the
       tree builder balances to the deepest of them. They reach 103 to 109 ps
       behind the gate (a copy of lane 0's pipeline gate with 571 registers,
       the far gate of ``g_window[1]`` with 131 registers on 394 um). A
       region's one gate also takes the registers over a whole SRAM cluster
       with those of its gap, since every register below the keep-out's top
       counts as the gap's (857 registers over the clusters). The trees of
       ``tap_0``, ``tap_1``, ``tap_5`` and ``tap_6`` end at 149.9 to 158.3 ps
       against 125.3 to 146.3 ps in variant B, and the routed insertion is
       339.6 ps at an ungated flop against 313.2 ps, 10.4 ps from the limit.
       The enables lose the same latency. After the tree the largest clock skew
       against a setup path is 164.5 ps, into that copy's enable, against 109.5
       ps in variant B, and the hold repair added 5,522 buffers against 1,727.
     - medium
     - A gate takes a gated tree only where the tree stays one level of leaf
       buffers deep (about 40 ps), and the gaps end at the SRAM clusters' inner
       edges, as the taps' gaps do. Larger gates are copied as in variant B,
       which met both power goals (``clock_power_mw`` 6.96, ``power_mw``
       83.06). The stage logs each gated tree's latency.
     - the tree stage's log of the gated trees, the project's clock check at
       SS, and setup and hold by sign-off
     - closed: gated trees are not taken (run 028), and the gap regions end at
       the clusters' inner edges
   * - G12
     - The plan, section Clocks, still gives the trunk double width and
       spacing, and neither trial carries the proposed rule. Both declare a
       width of 0.064 um on M6 and M7, which the width table (0.032, 0.160,
       0.288 um) does not hold, and the router tapered the whole trunk. In
       variant A 418.5 um of M6 and 47.2 um of M7 on the spine and 14.8 um of
       M7 on the root lie at default width and spacing, as in E9. The trials'
       tap arrivals and skew rest on that trunk.
     - low
     - The plan derives and states the rule as default width at double spacing
       on M6 and M7, and the tree stage writes it so. The record gives the
       trunk's M6 and M7 length with and without taper, and every length
       outside pin access must carry the rule.
     - the record's table of the trunk's wires, and the project's clock check
       on a layout with the rule
     - closed: the plan states the rule, and the routed trunk carries it with
       no wire written as TAPER (run 029)

These cases were worked through and gave no finding:

* Gate enables in variant B. After the tree 151 enables missed setup by up to
  200.7 ps, since a copy's clock arrives about 110 ps before its enable's
  launch register. The repair after the tree met them without touching a gate,
  and the routed layout keeps 19.6 ps at SS.
* Gate edges at TT. At each master's load limit with a 30 ps edge in, ICGx1 to
  ICGx5 give 32.8, 29.3, 33.7, 41.5 and 50.4 ps, under the 60 ps bar, and the
  routed clock wire is about 0.71 of the placement estimate that sizes them. In
  variant B the copies of one tap differ by master by at most 8 ps in mean
  arrival.
* The span rule at the keep-out's corners. A copy pushed clear of the keep-out
  keeps its height, so a band group above the keep-out stays in the band on
  ``tap_3``, and a gap group stays west of 188.6 um or east of 222.6 um. No
  gated net of either trial spans the PLL, and the turn at 223.6, 40.7 um keeps
  the south chain's nets off it.
* Hold at FF. Both routed trials keep 11.7 ps by the flow in both modes,
  against the +6 ps goal and the 2 to 5 ps by which sign-off's extraction has
  differed from the flow's.
* Scan shift. Every copy takes its gate's SE net, so ``scan_en`` opens every
  copy and gated tree in the shift mode, and a lockup latch takes the clock
  ahead of a gate, so no copy splits a gate that clocks a latch. The trials
  keep 13.3 and 34.4 ps of hold in the shift mode at SS and 11.7 ps at FF.
* Spare flops. They join the net after the bypass mux and hang on the taps with
  the ungated registers, and the copy rule groups only a gate's loads, so no
  spare flop lands behind a gate.
* Clock power counting. Sign-off counts the tree's buffers, the delay buffers,
  the gates and the gated trees' buffers as clock power. The tree stage's
  estimate of variant B with run 026's wire scale, 6.93 mW, is within 0.5% of
  sign-off's 6.96 mW, so the scale holds for copies of 24 registers. Variant B
  meets both goals (``clock_power_mw`` 6.96 of 11.4, ``power_mw`` 83.06 of
  87.0), with ``sequential_power_mw`` at 7.94 mW.

Release 4.0: the 1.25 GHz speed grade
-------------------------------------

Release 4.0 is release 3.0's block signed off with the core clock at 0.800 ns
at SS, so that a part runs at 1.25 GHz with ``PLL_CONFIG`` 0x0032. Function,
outline, pins, macro places, spare groups and clock structure stay. The plan
closes the failing stages by synthesis and repair at 0.800 ns, then retiming
inside the stages, then SLVT, and adds a pipeline stage only within the
latency goal. The testbench takes the PLL configuration first, and is locked
before the grade is laid out.

One reviewer, given the requirements and the plan with its section on
release 4.0, read release 3.0 as it landed (interface specification, plan,
the RTL of the fill unit, header and reconstruction, the constraints, the
bench and its vectors) and its sign-off timing at SS in the func mode, with
each slack taken 88.9 ps lower for the grade. Each row's status is that of
release 4.0's layout and sign-off (run 035).

.. list-table::
   :header-rows: 1

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - H1
     - A register on ``fetch_ready`` breaks the fetch port's handshake. The
       block sends on that port, so its valid and data in cycle t+1 depend on
       whether the fabric took a transfer in cycle t. With ready low in t-1
       and high in t and t+1, request A is sent twice with one serial and the
       fabric returns 96 beats that are not owed. With ready high in t-1 and
       low in t, request B loads over A, and prediction waits for A's strip
       forever. At 0.800 ns the 25 endpoints behind ``fetch_ready`` miss by
       up to 49.3 ps (``fetch_serial[10]``).
     - high
     - No register on ``fetch_ready``. It drives only the load enables of the
       port registers in the cycle that it is seen. The next serial and
       request are computed a cycle ahead, so the enable selects between held
       values, and the port registers sit beside the pins behind a buffer tree
       of their own.
     - the bench's ``backpressure`` and far-row runs, setup at SS on the
       south input group
     - closed in release 4.0: the next serial is held a cycle ahead and
       ``fetch_ready`` reaches only the 64 port registers' load enables and
       valid flags, with no register on it (commit 5cde782, run 034); the
       bench passes, and its worst path at SS has +36.1 ps (run 035)
   * - H2
     - The latency room was charged to the wrong path. The latency run's 22
       cycles single-reference come from the residual path (macroblocks of
       six coefficient beats, 16 cycles and one a beat), and the prediction
       path takes about 17 single-reference and 22 bidirectional. Most
       failing stages at the grade are on the residual path: the inverse
       DCT's row input to row (-54.5 ps), pair rows and transpose to column
       (-50.0, -49.4 ps), column to residual (-38.7 ps) and the intake's
       stages (-40.6 to -11.6 ps). A header register and one stage in each of
       the row and column passes give 25 cycles on the latency run's
       macroblocks 1 and 7, over the limit of 24.
     - high
     - The plan states the room per path: 2 cycles on the residual path,
       about 7 and 10 on the prediction path. ``hdr_valid`` reaches only the
       valid flags and ``hdr_ready``, since the header's data and spare data
       load whenever their slot is free, with no stage added. The intake and
       inverse DCT close by retiming and SLVT before any stage is added
       there, and every added stage enters the latency tables of both paths.
     - the bench's ``latency`` run and its limit of 24 cycles on every
       single-reference macroblock
     - closed in release 4.0: ``hdr_valid`` reaches 3 registers, and no
       stage was added, since synthesis and the placement's repair at
       0.800 ns left every stage of both paths within 734 ps (inverse DCT
       +27.6 ps, intake +44.7 ps at SS); the latency run's figures are
       release 3.0's (runs 034 and 035)
   * - H3
     - No sign-off figure gives the core period. Sign-off's ``period_ns`` is
       the first clock's, the 25 MHz reference, which the record holds as
       40 ns. ``core_clk`` is created on the PLL's output pin, so there is no
       port period for it, and a goal of ``period_ns`` at most 0.8 fails every
       run.
     - medium
     - No period goal. A project check reads ``core_clk``'s period from
       sign-off's effective constraints at SS and the core period that the
       workload run measured, and fails unless both are 0.800 ns within 1%,
       with a must-fail case at 0.8889 ns.
     - that check in ``make signoff`` and its must-fail case
     - closed in release 4.0: the core period check passes with both
       figures at 0.8000 ns and refuses its cases at 0.8889 ns and without
       the period line (run 035)
   * - H4
     - The bench cannot take a run at each configuration, and its default
       power run would be the standard grade's. design.json lists twelve runs,
       sign-off's limit, so a run at 0x0032 beside each one fails the bench
       check. With no configuration given, the runs use 0x002D, so the
       workload, and sign-off's power with it, would run at 0.8889 ns against
       constraints at 0.800 ns, about a tenth low with nothing to say so.
     - medium
     - The testbench takes the configuration from ``+pll_config``, writes it
       before the PLL starts and after every reset that restores the reset
       value, and checks the core period against it. For the grade every one
       of the twelve entries carries 0x0032. A run record shows once, by the
       simulator outside sign-off, that all twelve runs pass at 0x002D and
       0x0032 with the same cycle figures, and the period check of H3 holds
       the workload's clock.
     - run 031 (the twelve runs at both configurations, on the RTL and on
       release 3.0's final netlist); H3's check
     - closed: the testbench in run 031; every entry at 0x0032, the
       period check, and the twelve runs at both configurations on release
       4.0's RTL and final netlist in run 035
   * - H5
     - The SRAMs' power at 1.25 GHz is understated. The specification's
       2.5 mW an SRAM at full access is a 1.125 GHz figure. With the same
       energy an access an SRAM draws 2.78 mW at 1.25 GHz, so the 24 macros
       draw 66.7 mW rather than 60.0 and the block about 92 mW against
       sign-off's figure of about 85 mW. The drop with the scaled current is
       about 2.35% on VSS.
     - low
     - The specification's 2.5 mW stays sign-off's macro power. The
       integration notes give the grade's power and drop with the SRAMs
       scaled, as estimates, beside sign-off's figures.
     - the integration notes' power table, and a drop run with the scaled
       macro power
     - closed in release 4.0: ``make sram-scaled-power`` on its layout,
       and the integration notes' section Power and drop (run 035)

These cases were worked through and gave no finding:

* The budgets at 0.800 ns: 734.4 ps a stage, 397.1 ps from the north pins and
  311.6 ps from the south pins to their first register.
* The SRAM read path at +17.7 and +29.7 ps and the read address at +53.7 ps,
  against the SRAM's minimum period of 157 ps.
* The outputs: ``recon_data`` at +34 ps and ``fetch_valid`` at +45 ps.
  ``recon_ready`` into the output gate's enable sits at +0.1 ps and is to be
  watched.
* The ring crossings at 800 ps, with +19.8 ps from the ring to the core.
* Hold, since the RTL has no falling-edge flops or latches and the func
  constraints no multicycle paths, so it does not depend on the period.
* The configuration 0x0032 in the PLL model and the rule that the
  configuration pins move only while the PLL is held in reset.
* The workload's cycle figures, which do not depend on the period, and
  throughput with added prediction stages (12 inverse DCT cycles a macroblock
  against 40).
* Power and drop with the specification's SRAM figure (85.35 mW, about 2.2%),
  insertion, skew and SLVT.
