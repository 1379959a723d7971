First whole sign-off run
========================

The routed layout of run 004 (RTL e0e9460, flow 176b8e3) was given the whole
sign-off run in both modes, ``func`` and ``shift``, at SS and FF with
extracted parasitics, 4 jobs, in 67 minutes. It ended SIGNOFF FAIL with
22 checks passed.

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - items
   * - lock, design, placement, size, grid, macros, lvs, drc
     - pass
     - all
   * - bench, coverage, mutants, rtl, equiv, goals
     - pass
     - all
   * - slack, corners, parasitics, clocks, constrained, exceptions, sdc
     - pass
     - 45 slack items in both modes at both corners
   * - power
     - pass
     - 4 of 4
   * - structure
     - fail
     - 4 of 6
   * - crossings
     - fail
     - 12 of 14
   * - electrical
     - fail
     - 12 of 13
   * - routing
     - fail
     - 5 of 7
   * - ir
     - fail
     - 2 of 3
   * - gatesim
     - fail
     - 23 of 24
   * - record
     - error
     - no row in runs/signoff.csv yet

Main figures: setup slack +28.9 ps (``func``, SS) and +199.8 ps
(``shift``, SS), hold +12.5 ps (FF, both modes), 68,742 placed cells with
11,395 um2 of cell area, 57.9% utilization with fill excluded, power
92.1 mW on the workload of which 62.9 mW is macro power (24 SRAMs at 2.5 mW
and the PLL at 2.8 mW, as the specification counts them), VDD drop 2.10%.
The mutant draw caught 28 of 30 mutants and all 20 control mutants. The two
survivors are ``u_winfill.far_start_high_next[4]`` stuck at 0, a sign bit of
a far row's x that no run reaches because no far block lies left of the
picture (a test with such a block is the next addition), and the lower bound
of ``u_regs.set_hit``, which no port reaches because the ring node answers
addresses below 0x10 itself.

Lines from the report:

::

    FAIL  structure  fail latch: 3 latches not listed under [[allow]]: scan_lockup_0_0, ...
    FAIL  crossings  fail reset/rst_n: ring_rst_n to u_clkrst.cold_pending: stage 1 of 2
                     (u_clkrst.cold_pending) must feed one flip-flop of its own clock ...
    FAIL  electrical fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_clk
    FAIL  routing    fail rules/Metal_Spacing/M5: 6 ... and inst:u_pll.u_pll at 207.636 37.968 um
                     fail rules/Short/M6: 17 ... and inst:u_pll.u_pll at 206.684 37.968 um
    FAIL  ir         fail drop/VSS: 7.6211 % (at most 2.5), 53.3 mV at u_pll.u_pll (207.532, 20.16)
    FAIL  gatesim    fail final/test=ring_reset: fails from seed1, seed2, seed3, ones:
                     ring_out_frame high during the ring reset

Diagnosis of each class:

* Structure. The scan lockup latches and the reserved bits of the token beat
  were not listed. Both are now listed with their reasons.
* Crossings. Synthesis folded the scan-mode reset bypass into one AOI222
  cell with a consensus term, so ``ring_rst_n`` stays an input of the cell
  that drives the ring reset even with ``scan_mode`` held at 0, and every
  ring register looked like the first stage of a reset synchronizer. The
  bypass now stands behind ``vdec_reset_mux``, an AO22 kit cell that
  synthesis keeps. The scan outputs' entry also had to come before the ring
  frame's. Run 006 checks the fix.
* Electrical. ``scan_clk`` is held by case analysis in ``func``, so the port
  buffering passed it by. Placement now buffers it with the scan ports.
* Routing. All 23 markers sit on the PLL's north edge, where its M5 pins
  are. The PLL abstract's M6 obstruction covers the pin row, so wires and
  vias beside the pins break spacing. Open.
* IR drop. VDD drops 2.10% and VDDPLL 0.03% (the project's own check), but
  VSS 7.62% at the PLL: its 4 mA returns through its own M7 stripes, which
  reach the M8 and M9 grid through few vias. Open.
* Gatesim. The final netlist fails the scan-mode part of ``ring_reset``
  from every start: ``ring_out_frame`` toggles each ``scan_clk`` cycle while
  ``ring_rst_n`` is low. The synthesized netlist passes the same run, and
  the equivalence check covers only the functional mode. Cause not found.

The exceptions check notes that the hold false path through the PLL lock
output is not proved by the command. The lock output is asynchronous and
reaches only the two-flop synchronizer and the lock-loss latch, which the
crossings check holds to the synchroniser structure, and ``lock_drop``
drops it for 3 ns and 1 us.

The project's own checks on the same layout (``make checks``) passed: 8
scan chains shifted (12,989 flops, 25,995 bits compared), clock insertion
and skew 315 and 54 ps at SS and 189 and 34 ps at FF, SLVT 9.1% of cells,
VDDPLL drop 0.03%. The floorplan check passed 78 items: 53.9% utilization,
regions at 47.8 to 50.9% in the band.

Power figures rest on the SRAM's typical-only view and the macro powers of
the specification, so power and IR drop are estimates.
