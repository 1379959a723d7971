Hamadan-VDEC integration notes
==============================

``vdec`` is one hard block of 411.102 x 85.59 um, placed with its long edges
between the parser cluster to the north and the memory fabric to the south.
It makes the decode-domain clock with its own PLL and hands it to both
neighbours. Signals use M1 to M7 inside it, and M8 and M9 carry its power
straps over the whole area, so chip signals must not cross it. The port
functions, formats and register map are in the interface specification, and
the outline and clock tree in the plan.

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - layers
     - place
   * - north
     - ``coef_valid``, ``coef_ready``, ``coef_data[63:0]``, ``hdr_valid``,
       ``hdr_ready``, ``hdr_data[63:0]``
     - 132
     - M5, M7
     - west part of the edge, 42.8 to 120.1 um, over the intake
   * - north
     - ``clk_out_north``
     - 1
     - M5
     - west end of the same group, at 43.1 um
   * - south
     - ``fill_valid``, ``fill_ready``, ``fill_data[255:0]``
     - 258
     - M5, M7
     - 154.2 to 186.6 um, in the gap between the west SRAM cluster and the
       PLL keep-out
   * - south
     - ``fetch_valid``, ``fetch_ready``, ``fetch_data[47:0]``,
       ``recon_valid``, ``recon_ready``, ``recon_first``,
       ``recon_data[63:0]``, ``clk_out_south``
     - 118
     - M5, M7
     - 224.6 to 256.3 um, in the gap between the PLL keep-out and the east
       SRAM cluster
   * - west
     - ``ring_clk``, ``ring_rst_n``, ``ring_in_data[7:0]``, ``ring_in_frame``,
       ``ring_out_data[7:0]``, ``ring_out_frame``, ``pll_ref_clk``,
       ``rst_n``, ``scan_clk``, ``scan_en``, ``scan_mode``, ``scan_in[7:0]``,
       ``scan_out[7:0]``
     - 41
     - M4, M6
     - upper 41 um of the edge
   * - top
     - VDD, VSS
     - straps
     - M9
     - whole area
   * - top
     - VDDPLL
     - straps
     - M9
     - over the PLL, center of the south edge

The LEF of the block gives the exact pin positions. The constraints assume
that every input is driven as strongly as by a BUFx4_ASAP7_75t_R and that every
output sees at most 5 fF. Every data and handshake input goes to a register
beside its pin, and every output comes straight from a register. The ring
ports are budgeted at 4 ns against ``ring_clk``, and in scan shift every port
at 4 ns against ``scan_clk``.

Clocks
------

.. list-table::
   :header-rows: 1

   * - pin
     - direction
     - frequency
     - use
   * - ``pll_ref_clk``
     - in
     - 25 MHz
     - PLL reference, no registers
   * - ``ring_clk``
     - in
     - 100 MHz
     - register ring
   * - ``scan_clk``
     - in
     - 100 MHz
     - scan shift, held low in functional operation
   * - ``clk_out_north``
     - out
     - 1.125 GHz
     - core clock for the parser cluster's side of the north interfaces
   * - ``clk_out_south``
     - out
     - 1.125 GHz
     - core clock for the memory fabric's side of the south interfaces

The three input clocks and the core clock are asynchronous to each other. The PLL's output has 20
ps of period jitter, and the block's uncertainty of 27 ps for setup includes
it. In scan shift both clock outputs carry ``scan_clk``.

The parser cluster and the memory fabric must clock their side of the north
and south interfaces from ``clk_out_north`` and ``clk_out_south``. The port
budgets, 355 ps on the north edge and 445 ps on the south edge, count from the
mean clock arrival at the block's port registers. The layout run reports in
runs/ the latency from the PLL output to each clock output pin and to that
mean arrival. The clock outputs leave the trunk ahead of the leaf buffers, so
their latency is the smaller. The chip should make each neighbour's insertion
delay, including its wire from the block's pin, equal to the difference, so
that the neighbour's registers see the edge with the block's. Whatever remains
of that difference comes out of the port budgets and must be closed in the
chip's own timing of the two interfaces.

While the PLL is in reset (``PLL_CONTROL`` or a cold reset) both clock
outputs stop. The neighbours stop at the same time, so no transfer is lost,
and the block's port registers clear on the first edges after the clock
returns. A loss of lock holds the core in reset, and the outputs carry
whatever the PLL gives until lock returns.

Resets
------

.. list-table::
   :header-rows: 1

   * - input
     - kind
     - effect
   * - ``rst_n``
     - active low, asynchronous assertion
     - warm reset of the core domain
   * - ``ring_rst_n``
     - active low, asynchronous assertion
     - cold reset of the block, which also puts the PLL in reset
   * - ``scan_mode``
     - static
     - selects ``scan_clk`` for every register, holds the PLL in reset

Both resets may be asserted at any time. The core domain leaves reset on the
third core clock edge after ``rst_n`` is high, the PLL is out of reset and
lock is high. While the core is in reset every valid and ready output of the
core domain is low.

Power-up
~~~~~~~~

#. Hold ``rst_n``, ``ring_rst_n`` and ``scan_mode`` low, and start
   ``pll_ref_clk`` and ``ring_clk``.
#. Release ``ring_rst_n``. The PLL is now in reset (``PLL_CONTROL`` reads 1)
   and its configuration follows ``PLL_CONFIG``.
#. Over the ring, write ``PLL_CONFIG`` if the reset value (0x002D, 45 times
   the 25 MHz reference) is not wanted. The write is accepted only while
   ``PLL_CONTROL`` is 1.
#. Write 0 to ``PLL_CONTROL``. The PLL starts with the configuration that it
   samples as its reset is released.
#. Read ``STATUS`` until ``LOCK`` is 1, then release ``rst_n`` and read it
   until ``CORE_IN_RESET`` is 0. Clear the sticky bits by writing 1 to them.
#. Write the configuration sets. A ring access to a core register made while
   the core is in reset returns an error and has no effect.

To change the PLL's configuration later, write 1 to ``PLL_CONTROL``, which
stops the PLL, the core and both neighbours, then write ``PLL_CONFIG``, write
0 to ``PLL_CONTROL`` and wait for ``LOCK``. The configuration pins never move
while the PLL runs.

Memory fabric and parser cluster
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After a warm reset (``rst_n``, a loss of lock or ``PLL_CONTROL``) the block
keeps the count of fill beats that it still owes for requests made before the
reset. It accepts and discards those beats before it issues any new request.
The memory fabric must therefore not be reset with ``rst_n``, and must keep
answering every request that it has taken, in order. A reconstructed
macroblock cut short by the reset is never completed, and the fabric must drop
it when the next ``recon_first`` arrives. The parser cluster needs no action,
because the block discards both input streams up to their next start beat and
pairs them again by sequence number.

A cold reset (``ring_rst_n``) clears the owed-beat count and the request serial
number, which restarts at 0. The memory fabric must be reset with it and drop
every request that it has not answered. The block restarts only after the PLL
is programmed and locks again, as in Power-up.

Scan mode
~~~~~~~~~

``scan_mode`` may change only while ``rst_n`` and ``ring_rst_n`` are both low
and ``scan_clk`` and ``ring_clk`` are low. The clock selects are plain
multiplexers, and the ring reset has stopped the PLL, so no multiplexer input
then toggles. ``scan_en`` selects shift for the 8 chains from ``scan_in`` to
``scan_out`` and opens every clock gate. On leaving scan mode the block starts
again from Power-up.

Power
-----

.. list-table::
   :header-rows: 1

   * - net
     - pins
     - fed
     - load
     - drop within the block
   * - VDD
     - M9 straps
     - over the whole block
     - standard cells and 24 SRAMs at 2.5 mW each
     - 2.5%
   * - VSS
     - M9 straps, and three M9 straps over the PLL that reach the south edge
     - over the whole block, and at the center of the south edge beside
       VDDPLL for the PLL's return
     - shared by the core and the PLL
     - 2.5%
   * - VDDPLL
     - M9 straps over the PLL
     - at the center of the south edge, from its own quiet feed
     - the PLL, 4 mA (2.8 mW at 0.7 V)
     - 2%

The nominal supply is 0.7 V. The block's drops are measured from its own pins,
and the chip's drop to those pins adds to them. The chip must therefore keep
its own share of each rail's total budget to what is left after these figures.
VDDPLL is fed from its own points and must stay apart from VDD in the chip's
grid.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - view
     - contents
     - status
   * - GDS
     - merged layout with the kit's cells; the SRAMs and the PLL are empty
       cells of their LEF outlines
     - built (run 012)
   * - LEF
     - abstract with outline, pins, obstructions and supply straps
     - built (run 012)
   * - Liberty
     - timing model of the block at SS, TT and FF, one corner a session
     - built (run 012), estimates where paths touch the SRAMs
   * - netlist
     - final Verilog netlist with scan chains
     - built (run 012)
   * - SPEF
     - parasitics extracted from the final layout, by corner; one set of RC
       rules serves all three corners
     - built (run 012)
   * - SDC
     - constraints/func.sdc and constraints/shift.sdc, each with
       constraints/common.sdc
     - read by the sign-off run of run 012
   * - PLL views
     - macros/pll_dec/, LEF, Liberty at SS, TT and FF without power groups,
       and a behavioural model
     - generated by macros/pll_dec/make_views.py
   * - simulation models
     - the RTL, the PLL's behavioural model and the project's model of the
       SRAM macro
     - in macros/ and rtl/

The PLL's views carry no timing arc or check at its boundary. Each pin is
connected, timed and constrained as follows. The functional constraints are in
constraints/func.sdc and constraints/common.sdc. In scan shift
``set_case_analysis 1 [get_ports scan_mode]`` holds ``reset`` high and
``cfg[15:0]`` at 0x002D, and the PLL output drives no clock.

.. list-table::
   :header-rows: 1

   * - PLL pin
     - direction
     - in ``vdec``
     - timing
     - exception in the constraints
     - written reason
   * - ``ref_clk``
     - input
     - the port ``pll_ref_clk``, through the wrapper ``vdec_pll`` and nothing
       else
     - ``create_clock -name ref_clk -period 40000 [get_ports pll_ref_clk]``,
       a 40 ns period. No register uses this clock, and the views have no arc
       from ``ref_clk`` to ``clk_out``.
     - ``set_clock_groups -asynchronous -allow_paths -group {core_clk
       clk_out_north clk_out_south} -group ring_clk -group ref_clk``
     - "the PLL output, the ring clock and the PLL reference come from
       unrelated sources; -allow_paths keeps the bounds below"
   * - ``reset``
     - input, active high
     - ``pll_reset`` of ``u_ring``, which is ``!ring_rst_n || pll_held ||
       scan_mode``. ``pll_held`` is the ring reset or ``PLL_CONTROL``.
     - The pin has no check. The PLL acts on it only through its own loop.
     - ``set_max_delay 1000 -ignore_clock_latency -from [get_ports
       ring_rst_n]`` and ``set_false_path -hold -from [get_ports
       ring_rst_n]``. No exception is needed at the pin itself.
     - "ring_rst_n is asynchronous and reaches the ring reset synchronizer and
       the PLL reset, so only its wire is bounded" and "a synchronizer needs
       no hold check on ring_rst_n"
   * - ``cfg[15:0]``
     - input
     - ``pll_config`` of ``u_ring``, the holding register
       ``pll_config_holding`` on ``ring_clk``, or 0x002D while ``scan_mode``
       is high
     - The pins have no check, because they are static while the PLL runs.
       The holding register loads only on a ring edge where ``pll_held`` was
       already high at the edge before, so only after the PLL reset has been
       held for a full ring cycle. The PLL's model reports an error if
       ``cfg`` moves while ``reset`` is low or within 5 ns after it rises, or
       if ``reset`` falls within 5 ns after ``cfg`` moved.
     - none, since the paths end at a pin without a check
     - "cfg is static while the PLL runs" (the Liberty files)
   * - ``lock``
     - output
     - ``u_clkrst``: the two-flop synchronizer ``u_lock_sync`` on
       ``ring_clk``, the asynchronous set of the lock-loss latch, and the
       asynchronous set of the core's warm reset synchronizer
     - asynchronous, with no arc in the views
     - ``set_max_delay 1000 -ignore_clock_latency -from $pll_lock`` and
       ``set_false_path -hold -through $pll_lock``
     - "the PLL lock output is asynchronous to every clock and goes only to
       synchronizers and the lock-loss latch" and "a synchronizer needs no
       hold check on the lock output"
   * - ``clk_out``
     - output
     - the core clock multiplexer ``u_core_clock_mux`` of ``u_clkrst``
       alone. Its output clocks the core and leaves as ``clk_out_north`` and
       ``clk_out_south``.
     - ``create_clock -name core_clk -period 888.9`` on the pin, with
       ``clk_out_north`` and ``clk_out_south`` generated from it.
       ``set_clock_uncertainty -setup 27 [all_clocks]`` includes the PLL's
       20 ps of period jitter, and the hold uncertainty is 8 ps.
     - ``set_clock_groups`` as for ``ref_clk``
     - as for ``ref_clk``
   * - VDDPLL
     - supply
     - M7 stripes of the macro, joined to M8 and M9 straps over it that are
       fed at the center of the south edge
     - not timed. The Liberty files give its voltage at each corner (0.63,
       0.70 and 0.77 V) and no power groups. Sign-off takes the PLL as a
       fixed 2.8 mW (4 mA at 0.7 V).
     - none
     - not a signal
   * - VSS
     - ground
     - M7 stripes of the macro, shared with the core, with a return at the
       center of the south edge beside VDDPLL
     - not timed
     - none
     - not a signal

``make views`` builds each view from the final layout into the build
folder's ``views/``. Figures that rest on
the SRAM's typical-only view are estimates in every view.
