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

Scan
----

The block has 8 scan chains from ``scan_in[i]`` to ``scan_out[i]``, with
13,044 scan flops and 4 lockup latches. The chains are stitched by placement,
and a lockup latch is placed where a chain passes between the core and ring
clock trees. In ``scan_mode`` both trees carry ``scan_clk``. ASAP7's scan flop
has only an inverting output, so the chains of 1,631 flops show the complement
of what was shifted in.

The table comes from the scan hand-off file (Scan chains of vdec, section
Chains) of the signed-off layout of run 012. ``make views`` writes that file
with the other views, together with each chain's first and last flop, the full
flop order and the flops that no chain reaches. The release run will refresh
the figures.

.. list-table::
   :header-rows: 1

   * - chain
     - flops
     - clock trees, by flop position
     - lockup latch
     - ``scan_out``
   * - 0
     - 1,630
     - core 1 to 1630
     - none
     - true
   * - 1
     - 1,631
     - core 1 to 1583, ring 1584 to 1631
     - ``scan_lockup_1_0``
     - complement
   * - 2
     - 1,630
     - core 1 to 1550, ring 1551 to 1630
     - ``scan_lockup_2_1``
     - true
   * - 3
     - 1,631
     - core 1 to 1580, ring 1581 to 1631
     - ``scan_lockup_3_2``
     - complement
   * - 4
     - 1,630
     - core 1 to 1613, ring 1614 to 1630
     - ``scan_lockup_4_3``
     - true
   * - 5
     - 1,631
     - core 1 to 1631
     - none
     - complement
   * - 6
     - 1,630
     - core 1 to 1630
     - none
     - true
   * - 7
     - 1,631
     - core 1 to 1631
     - none
     - complement

Flop 1 takes ``scan_in``. The lockup latches take no flop position and add no
shift cycle. A full load or unload takes 1,631 shift cycles, and the chains of
1,630 flops take one padding bit first.

Shift protocol
~~~~~~~~~~~~~~

#. Hold ``rst_n`` and ``ring_rst_n`` low, and ``scan_clk``, ``ring_clk`` and
   ``scan_en`` low.
#. Raise ``scan_mode``. Both clock multiplexers select ``scan_clk``, the PLL
   is held in reset with its configuration pins at their reset value, and the
   reset synchronizers are bypassed.
#. Raise ``rst_n`` and ``ring_rst_n`` if the capture cycles are to run the
   logic out of reset. In ``scan_mode`` they act on the next ``scan_clk``
   edge.
#. Raise ``scan_en``. Every clock gate opens, and every scan flop takes its
   scan input whatever its synchronous reset.
#. Shift with ``scan_clk`` at up to 100 MHz. The flops take ``scan_in`` on the
   rising edge, and ``scan_out`` changes after it.
#. For capture, lower ``scan_en``, give the capture edges on ``scan_clk``,
   and raise ``scan_en`` again for the next shift.
#. To leave scan, lower ``scan_en``, hold ``scan_clk`` and ``ring_clk`` low,
   pull ``rst_n`` and ``ring_rst_n`` low, and lower ``scan_mode``.
#. Start the block again from Power-up.

The chip must hold the following:

* ``scan_mode`` changes only while ``rst_n`` and ``ring_rst_n`` are both low
  and ``scan_clk`` and ``ring_clk`` are low. The clock selects are plain
  multiplexers, and the ring reset has stopped the PLL, so no multiplexer
  input then toggles.
* In functional operation ``scan_mode``, ``scan_en``, ``scan_clk`` and
  ``scan_in`` are held low, as the functional constraints assume.
* While ``scan_mode`` is high, every output that comes from a register carries
  chain data, even with both resets low, and both clock outputs carry
  ``scan_clk``. The parser cluster and the memory fabric must be held in reset
  or must ignore the block's ports until it has started again from Power-up.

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

The PLL's views carry no timing arc or check at its boundary, each for a
written reason:

.. list-table::
   :header-rows: 1

   * - PLL pin
     - in the views
     - reason
   * - ``clk_out``
     - no arc from ``ref_clk``
     - it is the root of ``core_clk``, created on this pin in the constraints
   * - ``reset``, ``cfg[15:0]``
     - no setup or hold check
     - the reset is asynchronous, and the configuration is static while the
       PLL runs
   * - ``lock``
     - asynchronous output
     - every receiver synchronizes it or uses it to assert a reset

``make views`` builds each view from the final layout into the build
folder's ``views/``. Figures that rest on
the SRAM's typical-only view are estimates in every view.
