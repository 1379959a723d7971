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
       ``--north-reference`` bound on ECO 2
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
