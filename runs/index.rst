Runs
====

Every run that decided something, with its record. Slack is at SS unless
stated, hold at the worst corner, area is the standard-cell area without
fill. Figures from the flow's own timing are marked (flow); the sign-off
command's are marked (sign-off).

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
   * - 001 first synthesis (LANES 4 and 8)
     - 1028477
     - synthesis
     - -145 ps (estimate)
     -
     -
     -
     -
     - 8,632 um2
   * - 002 first placement
     - 1028477
     - placement
     - -197.1 ps (flow)
     - -37.4 ns
     - -2.8 ps
     - none (hard)
     -
     - 10,039 um2
   * - 003 clock-tree trial
     - 1028477
     - clock tree (trial)
     -
     -
     -
     -
     -
     -
   * - 004 first routed layout
     - e0e9460, flow 176b8e3
     - GDS
     - +21.3 ps (flow)
     - 0
     - +13.7 ps (FF)
     - 505 tracks, no edge short
     - 23 router markers
     - 11,554 um2
   * - 005 first whole sign-off
     - e0e9460, flow 176b8e3
     - sign-off (SIGNOFF FAIL)
     - +28.9 ps (sign-off)
     - 0
     - +12.5 ps (FF)
     - 505 tracks, no edge short
     - 23 router markers, DRC deck clean
     - 11,395 um2
   * - 006 reset multiplexer and port buffer
     - 4857e04, flow e4f2d4b
     - GDS, partial sign-off
     - +31.3 ps (flow)
     - 0
     - +12.9 ps (FF)
     -
     - 23 router markers
     -
   * - 007 ring_reset in scan shift
     - 4857e04, flow e4f2d4b
     - gate-level simulation, sign-off gatesim
     -
     -
     -
     -
     -
     -
   * - 008 tests for three mutant survivors
     - 4857e04, bench a62cc7e
     - bench, coverage and mutants (partial sign-off)
     -
     -
     -
     -
     -
     -
   * - 009 routing congestion and wire estimates
     - 4857e04, flow 1cb4bd5
     - global routes (a series)
     - -10.7 ps on global routes
     - -13.4 ps
     - +29.5 ps (SS, global routes)
     - 1,452 tracks down to 2 before repair
     -
     -
   * - 010 layout of the fixed outline
     - 4857e04, flow 1cb4bd5
     - GDS, sign-off stopped after 43 minutes
     - +28.0 ps (flow), +19.8 ps on global routes
     - 0
     - +7.9 ps (FF)
     - 2 edges before repair, 1 after
     - 0 router markers
     - 11,157 um2
   * - 011 whole sign-off of the rebuilt layout
     - 4857e04, flow f92bb6e
     - SIGNOFF PASS
     - +32.5 ps (sign-off), +18.8 ps (flow), +29.1 ps on global routes
     - 0
     - +3.0 ps (FF, sign-off)
     - 5 edges before repair, 3 after
     - 0 router markers, 0 DRC
     - 10,994 um2
   * - 012 lockup latches ahead of the clock gates
     - 4857e04, flow c5d5b0d
     - SIGNOFF PASS, routed equivalence proved
     - +43.8 ps (sign-off), +32.6 ps (flow), +24.7 ps on global routes
     - 0
     - +3.7 ps (FF, sign-off)
     - 5 edges before repair, 4 after
     - 0 router markers, 0 DRC
     - 11,083 um2
   * - 013 release 1.0
     - cd83141 (RTL 4857e04, flow c5d5b0d)
     - SIGNOFF PASS with the release bars, from a clean checkout
     - +43.8 ps (sign-off), +32.6 ps (flow)
     - 0
     - +3.7 ps (FF, sign-off)
     - 5 edges before repair, 4 after
     - 0 router markers, 0 DRC
     - 11,083 um2

   * - 014 ECO 1, the far-fetch cycle counter
     - 81e6ff8 to e896b59 (patches in ``eco/``)
     - SIGNOFF FAIL on clock edges at one leaf, then SIGNOFF PASS
     - +37.0 ps (sign-off), +17.5 ps (flow)
     - 0
     - +12.0 ps (FF, sign-off)
     - 60 edges after the patch's incremental global route, each with free
       tracks
     - 0 router markers, 0 DRC
     - 11,243 um2
   * - 015 release 1.1
     - 30ff8ae (ECO 1 on release 1.0's layout)
     - SIGNOFF PASS with the release bars on both configurations, from a
       clean checkout
     - +37.0 ps (sign-off)
     - 0
     - +12.0 ps (FF, sign-off)
     - as run 014
     - 0 router markers, 0 DRC
     - 11,243 um2
   * - 016 diagnosis of ``clk_out_south`` on release 1.1's layout
     - 6373575
     - the paths of both forwarded clocks on sign-off's parasitics; the lead
       check fails on the south pin at every corner
     - as run 015
     -
     -
     -
     -
     -
   * - 017 ECO 2, the south forwarded clock from the trunk
     - 099bcdf and 96279d7 (script in ``eco/``)
     - SIGNOFF PASS with ``--record``; the lead check passes
     - +36.9 ps (sign-off)
     - 0
     - +12.0 ps (FF, sign-off)
     - no congestion stored by the ECO's incremental global route
     - 0 router markers, 0 DRC
     - 11,243 um2
   * - 018 release 1.2
     - 96279d7 (ECO 2 on release 1.1's layout)
     - SIGNOFF PASS with the release bars on all three configurations, from
       a clean checkout
     - +36.9 ps (sign-off)
     - 0
     - +12.0 ps (FF, sign-off)
     - as run 017
     - 0 router markers, 0 DRC
     - 11,243 um2

   * - 019 release 2.0 layout: spare groups, forwarded clocks, congestion
     - f8eae1d to 11eb597
     - ten layouts to global route, the kept one signed off (SIGNOFF FAIL
       only on the stale views and record)
     - +38.9 ps (sign-off)
     - 0
     - +8.6 ps (FF, sign-off)
     - 9 to 21 gcell edges, then 1
     - 0 router markers, 0 DRC
     - 11,251 um2
   * - 020 release 2.0 sign-off
     - cc47560
     - SIGNOFF PASS with ``--record``; every project check passes
     - +36.1 ps (sign-off)
     - 0
     - +13.3 ps (FF, sign-off)
     - 1 gcell edge, one track
     - 0 router markers, 0 DRC
     - 11,267 um2
   * - 021 release 2.0
     - 2c31875
     - SIGNOFF PASS with the release bars from a clean checkout; every
       project check passes; CI 11 of 11
     - +36.1 ps (sign-off)
     - 0
     - +13.3 ps (FF, sign-off)
     - as run 020
     - 0 router markers, 0 DRC
     - 11,267 um2
   * - 022 ECO 3 mapping
     - 8acf073, 8546faa
     - first list met no goal (+10.0 ps setup, +4.0 ps hold in ``shift``);
       second list of 13 gates and the flop met both
     - +26.6 ps (flow)
     - 0
     - +14.6 ps (FF, flow)
     - as release 2.0
     - 0 router markers
     - 11,267 um2
   * - 023 ECO 3 layout
     - 7aca567
     - the stage's baseline changes no wire; ECO 3 reroutes 29 nets, adds
       no edge over capacity; equivalence, project checks and a sign-off
       trial pass
     - +36.1 ps (sign-off)
     - 0
     - +13.3 ps (FF, sign-off)
     - 1 gcell edge, the baseline's
     - 0 router markers
     - 11,267 um2
   * - 024 release 2.1 sign-off
     - cf94231
     - ``vdec`` SIGNOFF PASS; ``vdec_eco3`` SIGNOFF PASS with ``--record``
       after the goal of E1 and the committed views; every project check
       passes on both layouts
     - +36.1 ps (sign-off)
     - 0
     - +13.3 ps (FF, sign-off)
     - 1 gcell edge, the baseline's
     - 0 router markers, 0 DRC
     - 11,267 um2
   * - 025 release 2.1
     - 6675749
     - SIGNOFF PASS of ``vdec`` and ``vdec_eco3`` with the release bars from
       a clean checkout; every project check passes on both layouts; CI 12
       of 12
     - +36.1 ps (sign-off)
     - 0
     - +13.3 ps (FF, sign-off)
     - as run 023
     - 0 router markers, 0 DRC
     - 11,267 um2
   * - 026 release 2.1's power
     - 6675749
     - sign-off's power check alone: ``power_mw`` 90.41, ``clock_power_mw``
       14.30, ``sequential_power_mw`` 7.99; breakdown of the clock power and
       a tree-stage estimate within 0.04% (3.0% unscaled)
     - as run 025
     - as run 025
     - as run 025
     - as run 023
     - as run 025
     - 11,267 um2
   * - 027 load-enable banks behind gates
     - 33ef0fc (trial, not taken)
     - synthesis, bench, mutants and coverage pass; the proof against the
       freeze RTL ends without an answer, so the change is not taken
     - +27 ps (synthesis estimate)
     - 
     - 
     - 
     - 
     - 8,511 um2 (synthesis)
   * - 028 clock structure trials
     - 33ef0fc to e7482e1
     - routed trials on one placement: gates copied and sized (B) against
       gated trees (A), the trunk rule, tap padding, leads and global routing
     - +16.0 to +32.3 ps (flow)
     - 0
     - +11.7 to +12.8 ps (FF, flow)
     - 1 to 4 gcell edges
     - 0 router markers
     - 
   * - 029 release 3.0 sign-off
     - 20fadbe
     - every check but ``record`` passes, then ``--record``; every project
       check passes; ``clock_power_mw`` 6.98, ``power_mw`` 83.10
     - +34.4 ps (sign-off)
     - 0
     - +9.3 ps (FF, sign-off)
     - 3 gcell edges
     - 0 router markers, 0 DRC
     - 10,426 um2
   * - 030 release 3.0
     - 8c63a0f
     - SIGNOFF PASS of ``vdec`` with the release bars from a clean checkout;
       every project check passes; CI 11 of 11
     - +34.4 ps (sign-off)
     - 0
     - +9.3 ps (FF, sign-off)
     - 3 gcell edges
     - 0 router markers, 0 DRC
     - 10,426 um2
   * - 031 testbench at both speed grades
     - 8c63a0f, bench adf9de5
     - bench, mutants and coverage pass (partial sign-off); 48 of 48 runs
       pass at 0x002D and 0x0032 on the RTL and on release 3.0's final
       netlist
     -
     -
     -
     -
     -
     -
   * - 032 sign-off with the grade testbench and faults
     - 210e969
     - SIGNOFF PASS of ``vdec`` with the release bars from a clean checkout,
       faults 6 of 6; every project check passes; 48 of 48 grade runs; CI
       11 of 11
     - +34.4 ps (sign-off)
     - 0
     - +9.3 ps (FF, sign-off)
     - 3 gcell edges
     - 0 router markers, 0 DRC
     - 10,426 um2
   * - 033 rebuild on a new machine
     - 1463622
     - SIGNOFF PASS of ``vdec`` with the release bars from a clean checkout,
       faults 6 of 6; release 3.0's DEF; CI 11 of 11
     - +34.4 ps (sign-off)
     - 0
     - +9.3 ps (FF, sign-off)
     - 3 gcell edges
     - 0 router markers, 0 DRC
     - 10,426 um2
   * - 034 first layout at 0.800 ns
     - 9fa6807
     - routed and signed off: every goal met; ``rtl`` and ``exceptions``
       failed on files changed during the run, ``record`` and ``rebuilt`` on
       release 3.0's record and views; spare reach 28.78 um and the
       reference clock over the PLL failed
     - +21.0 ps (sign-off)
     - 0
     - +12.1 ps (FF, sign-off)
     - 1 gcell edge
     - 0 router markers, 0 DRC
     - 10,538 um2
   * - 034 port change at 0.800 ns
     - 5cde782
     - routed; bench, mutants and coverage pass on the RTL
     - +24.7 ps (flow)
     - 0
     - +9.4 ps (FF, flow)
     - 2 gcell edges
     - 0 router markers
     -
   * - 035 release 4.0's sign-off
     - c08f1da
     - SIGNOFF PASS of ``vdec`` with ``--record``, every goal met, faults
       6 of 6; 48 of 48 grade runs
     - +27.6 ps (sign-off)
     - 0
     - +7.2 ps (FF, shift, sign-off)
     - 2 gcell edges
     - 0 router markers, 0 DRC
     - 10,525 um2
   * - 036 release 4.0
     - fe5d6c7
     - SIGNOFF PASS of ``vdec`` with the release bars from a clean checkout,
       faults 6 of 6, lock passed; every project check passes; CI 11 of 11
     - +27.6 ps (sign-off)
     - 0
     - +7.2 ps (FF, shift, sign-off)
     - 2 gcell edges
     - 0 router markers, 0 DRC
     - 10,525 um2
   * - 037 release 4.0 rebuilt, keep-out check
     - 1f21323
     - PLL wire check fails release 4.0's layout: 23 other nets on M5 in
       the opening at the PLL's pins
     - +24.7 ps (route stage)
     - 0
     - +9.4 ps (FF, route stage)
     - 2 gcell edges
     - 0 router markers
     - 10,525 um2
   * - 037 fourth layout of the repaired RTL
     - 5b52263
     - PLL wire check passes, 18 nets routed again outside the opening;
       trial sign-off on the second layout failed ``routing`` alone (44 M5
       spacing violations to the closing blockages)
     - +28.8 ps (route stage)
     - 0
     - +13.3 ps (FF, route stage)
     - 1 gcell edge
     - 0 router markers, 0 DRC
     - not recorded
   * - 038 release 4.1's sign-off
     - d6df9eb
     - SIGNOFF PASS of ``vdec`` with ``--record``, every goal met, faults
       6 of 6; every project check passes
     - +19.1 ps (sign-off)
     - 0
     - +11.0 ps (FF, both modes, sign-off)
     - 1 gcell edge
     - 0 router markers, 0 DRC
     - 10,587 um2
   * - 039 release 4.1
     - 7dfab86
     - SIGNOFF PASS of ``vdec`` with the release bars from a clean checkout,
       faults 6 of 6, record 24 of 24; every project check passes; CI 12 of
       12
     - +19.1 ps (sign-off)
     - 0
     - +11.0 ps (FF, both modes, sign-off)
     - 1 gcell edge
     - 0 router markers, 0 DRC
     - 10,587 um2
   * - 040 specification corrections
     - 1a20c28
     - documents alone; early run on the synthesized netlist still open on
       the tool row; CI 12 of 12
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - 041 the limit of 16 fetch requests
     - 896fd4c
     - documents alone; early run on the synthesized netlist still open on
       the tool row; CI 12 of 12
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run

Records: run 001 first synthesis, run 002 first placement, run 003 clock-tree
trial, run 004 first routed layout, run 005 first whole sign-off, run 006
reset multiplexer and port buffer, run 007 ring_reset in scan shift, run 008
tests for three mutant survivors, run 009 routing congestion and wire
estimates, run 010 layout of the fixed outline, run 011 whole sign-off of the
rebuilt layout, run 012 lockup latches ahead of the clock gates, run 013
release 1.0, run 014 ECO 1 (the far-fetch cycle counter), run 015 release
1.1, run 016 the diagnosis of the south forwarded clock, run 017 ECO 2 (the
south forwarded clock taken from the trunk), run 018 release 1.2, run 019
release 2.0's layout, run 020 release 2.0's sign-off, run 021 release 2.0,
run 022 ECO 3's mapping onto spare cells, run 023 ECO 3's metal-only stage,
its baseline, equivalence and checks, run 024 release 2.1's sign-off, run
025 release 2.1, run 026 release 2.1's power and where its clock power goes,
run 027 load-enable banks behind new gates (not taken), run 028 release
3.0's clock structure trials, run 029 release 3.0's sign-off, run 030
release 3.0, run 031 the testbench at both speed grades, run 032 the
sign-off with it and the flag's faults, run 033 its rebuild on a new
machine, run 034 the layouts at 0.800 ns, run 035 release 4.0's sign-off,
run 036 release 4.0, run 037 the keep-out check and the layouts of the
repaired RTL, run 038 release 4.1's sign-off, run 039 release 4.1, run 040 the
specification corrections of release 4.1, run 041 the limit of 16 fetch
requests.
