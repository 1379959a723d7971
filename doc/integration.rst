Hamadan-VDEC integration notes
==============================

.. note::

   These notes describe releases 2.0 and 2.1. They will be rewritten for
   release 3.0, the new base layout in progress, when it is signed off.

``vdec`` is one hard block of 411.102 x 85.59 um, placed with its long edges
between the parser cluster to the north and the memory fabric to the south.
It makes the decode-domain clock with its own PLL and hands it to both
neighbours. Signals use M1 to M7 inside it, and M8 and M9 carry its power
straps over the whole area, so chip signals must not cross it. The port
functions, formats and register map are in the interface specification, and
the outline and clock tree in the plan.

These notes describe release 2.0, a new base layout of the block with the
same pins, outline, power grid and macro places as releases 1.0 to 1.2. Its
function is release 1.1's, the register ``FAR_FETCH_CYCLES`` included, both
forwarded clocks are taken from the net after the PLL's bypass multiplexer,
and 40 groups of spare cells are placed for metal-only ECOs. The figures are
those of release 2.0's layout and sign-off (run 020), and its hand-off views
are in ``handoff/``. The section Changes from release 1.2 lists what an
integrator of release 1.2 must take up.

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
beside its pin, and every output comes straight from a register.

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

The three input clocks and the core clock are asynchronous to each other.
The PLL's output has 20 ps of period jitter, and the block's uncertainty of
27 ps for setup includes it. In scan shift both clock outputs carry ``scan_clk``.

The parser cluster and the memory fabric must clock their side of the north
and south interfaces from ``clk_out_north`` and ``clk_out_south``. Port timing
below gives the budgets and the forwarded clocks' delays.

While the PLL is in reset (``PLL_CONTROL`` or a cold reset) both clock
outputs stop. The neighbours stop at the same time, so no transfer is lost,
and the block's port registers clear on the first edges after the clock
returns. A loss of lock holds the core in reset, and the outputs carry
whatever the PLL gives until lock returns.

Port timing
-----------

Every port budget counts from the mean arrival of the port's clock at the
block's registers, which is the reference point of the constraints. An input
budget is the time that the outside may take from that edge, and the block
meets its setup within the rest of the period. An output budget is the time
that the outside needs after the output leaves, so the block's clock-to-output
must fit in the rest. Each input is driven by BUFx4_ASAP7_75t_R and each
output carries 5 fF in the budgets.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - mode
     - clock
     - input budget
     - output budget
   * - north
     - ``coef_*``, ``hdr_*``
     - ``func``
     - ``core_clk``, forwarded as ``clk_out_north``
     - 355 ps
     - 355 ps
   * - south
     - ``fill_*``, ``fetch_*``, ``recon_*``
     - ``func``
     - ``core_clk``, forwarded as ``clk_out_south``
     - 445 ps
     - 445 ps
   * - register ring
     - ``ring_in_*``, ``ring_out_*``
     - ``func``
     - ``ring_clk``
     - 4 ns
     - 4 ns
   * - every data port and ``scan_in``, ``scan_out``
     - all
     - ``shift``
     - ``scan_clk``
     - 4 ns
     - 4 ns
   * - ``rst_n``, ``ring_rst_n``
     - 
     - both
     - none
     - 1 ns of wire to the synchronizer
     - 

The hold budgets are 0 ps: an input may change at the reference edge and an
output holds until it. The minimum delay of every path from a port to its
register, and from a register to its port, is met by the block at FF with 8 ps
of hold uncertainty.

Both forwarded clocks leave the core clock tree at the net after the bypass
multiplexer, ahead of the register tree, so each pin leads the registers
behind its own ports by about the tree's depth below that net. The table
gives, at each corner, the latency from the PLL output to each pin (early to
late, with the 5% derates), its spread, the mean clock arrival at the
registers behind that edge's ports, and the lead of the pin's middle latency
over that mean. The mean over every register of the core clock, which is the
budgets' reference point, is 269.3, 201.0 and 162.7 ps at SS, TT and FF, so
the south port registers sit 2.5 to 4.6 ps before it and the north ones 4.2
to 5.1 ps after it. Figures are from the views of release 2.0
(``handoff/``, run 020) and are in ps.

.. list-table::
   :header-rows: 1

   * - corner
     - pin
     - latency at the pin
     - spread
     - mean at the port registers
     - lead of the pin
   * - SS
     - ``clk_out_north``
     - 117.8 to 134.7
     - 16.9
     - 273.5 (229 registers)
     - 147.2
   * - SS
     - ``clk_out_south``
     - 119.2 to 136.5
     - 17.3
     - 266.8 (380 registers)
     - 139.0
   * - TT
     - ``clk_out_north``
     - 90.5 to 103.1
     - 12.5
     - 205.9
     - 109.0
   * - TT
     - ``clk_out_south``
     - 83.7 to 95.7
     - 11.9
     - 197.2
     - 107.5
   * - FF
     - ``clk_out_north``
     - 75.4 to 85.3
     - 9.9
     - 167.8
     - 87.4
   * - FF
     - ``clk_out_south``
     - 64.4 to 73.3
     - 8.8
     - 158.1
     - 89.2

Each neighbour should give the registers of its own side of the interface
an insertion delay from its pin, wire included, equal to that pin's lead, so
that they see the edge with the block's port registers: about 147, 109 and
87 ps at SS, TT and FF for the parser cluster from ``clk_out_north``, and
about 139, 108 and 89 ps for the memory fabric from ``clk_out_south``.
Whatever the chip's insertion differs from the lead comes out of the port
budgets, and must stay within a range that the arcs below set at each
corner. Its least value is the worst hold arc of the block's inputs less the
neighbour's least clock-to-output, because the block's input registers need
their data held that long after the pin's edge. Its greatest value is the
block's least clock-to-output after the pin's edge less the neighbour's hold
time, because that is when the block's outputs first change.

.. list-table::
   :header-rows: 1

   * - corner
     - pin
     - input hold after the pin's edge
     - first output change after the pin's edge
     - hold left at the outputs with the lead as insertion
     - hold left at the inputs with the lead as insertion
   * - SS
     - ``clk_out_north``
     - 46.4
     - 284.8
     - 137.5
     - 100.8
   * - SS
     - ``clk_out_south``
     - 90.0
     - 249.4
     - 110.4
     - 49.0
   * - TT
     - ``clk_out_north``
     - 45.7
     - 198.2
     - 89.2
     - 63.3
   * - TT
     - ``clk_out_south``
     - 76.1
     - 182.7
     - 75.2
     - 31.4
   * - FF
     - ``clk_out_north``
     - 42.2
     - 149.2
     - 61.8
     - 45.3
   * - FF
     - ``clk_out_south``
     - 66.9
     - 143.8
     - 54.6
     - 22.4

With the lead as insertion, the hold budgets of 0 ps keep at least 54.6 ps at
the block's south outputs and 61.8 ps at its north outputs at FF, for the
neighbour's own hold time and the spread of its tree. At its inputs the
block's registers keep the lead less the input hold, 22.4 ps on the south
side at FF, to which the neighbour's clock-to-output adds. The worst south
input is ``fill_valid``, whose hold arc (66.9 ps at FF, 90.0 ps at SS) is that
of the enable of the fill path's clock gates. Every other south input needs
at most 52.4 ps at FF. The south inputs therefore need a neighbour insertion
of at least about 67 ps at FF less the memory fabric's clock-to-output.

The timing models give the same relation per port, as setup and hold arcs of
each input and clock-to-output arcs of each output against the rising edge at
its forwarded clock pin, without clock uncertainty. The worst of each
interface, in ps against the pin's edge:

.. list-table::
   :header-rows: 1

   * - corner
     - interface
     - setup
     - hold
     - clock to output, max and min
   * - SS
     - north
     - 297.0
     - 46.4
     - 403.4, 284.8
   * - SS
     - south
     - 191.4
     - 90.0
     - 432.9, 249.4
   * - FF
     - north
     - 144.4
     - 42.2
     - 206.7, 149.2
   * - FF
     - south
     - 84.6
     - 66.9
     - 228.8, 143.8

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

Warm reset, cold reset and loss of lock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - event
     - the block
     - the chip
   * - ``rst_n`` low (warm reset), any length
     - The core domain enters reset at once and clears every valid and ready
       output of the north and south interfaces on the next core clock edge.
       The PLL, both clock outputs, the ring node and the configuration sets
       keep running. The core leaves reset on the third core clock edge after
       ``rst_n`` rises
     - keeps the memory fabric running (next subsection)
   * - loss of lock
     - The core domain is held in reset while ``lock`` is low, as for
       ``rst_n``, and the sticky ``LOCK_LOST`` is set however short the drop.
       The clock outputs carry whatever the PLL gives
     - reads ``STATUS``, clears ``LOCK_LOST`` by writing 1 to it, and resets
       the neighbours if their state depends on the lost cycles
   * - ``ring_rst_n`` low (cold reset)
     - The PLL enters reset, so both clock outputs stop low and the core is in
       reset. The ring node ignores input frames and drives no frame, and every
       ring and core register returns to its reset value
     - resets the memory fabric with it, then starts again from step 2 of
       Power-up
   * - ``PLL_CONTROL`` written 1
     - The PLL enters reset and both clock outputs stop low. The core is in a
       warm reset until the PLL is released and locks. The ring node and the
       configuration sets keep their values
     - lets the neighbours stop with the clock, and keeps the memory fabric's
       requests as for a warm reset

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
13,154 scan flops, the 40 spare flops among them, and 5 lockup latches. The
chains are stitched by placement, and a lockup latch is placed where a chain
passes between the core and ring clock trees. In ``scan_mode`` both trees
carry ``scan_clk``. ASAP7's scan flop has only an inverting output, and repair
put inverters on some scan paths, so whether a chain shows the complement of
what was shifted in is given for each chain.

The table comes from the scan hand-off file (Scan chains of vdec, section
Chains) of release 2.0 (run 020), committed as ``handoff/scan_chains.rst``
with its JSON twin. ``make views`` writes that file with the other views,
together with each chain's first and last flop, the full flop order and the
flops that no chain reaches.

.. list-table::
   :header-rows: 1

   * - chain
     - flops
     - clock trees, by flop position
     - lockup latch
     - spare flops
     - ``scan_out``
   * - 0
     - 1,644
     - core 1 to 1640, ring 1641 to 1644
     - ``scan_lockup_0_0``
     - 6
     - true
   * - 1
     - 1,644
     - core 1 to 1578, ring 1579 to 1644
     - ``scan_lockup_1_1``
     - 0
     - true
   * - 2
     - 1,644
     - ring 1 to 74, core 75 to 1644
     - ``scan_lockup_2_2``
     - 17
     - true
   * - 3
     - 1,645
     - core 1 to 1602, ring 1603 to 1645
     - ``scan_lockup_3_3``
     - 0
     - complement
   * - 4
     - 1,644
     - core 1 to 1635, ring 1636 to 1644
     - ``scan_lockup_4_4``
     - 0
     - true
   * - 5
     - 1,644
     - core 1 to 1644
     - none
     - 0
     - true
   * - 6
     - 1,644
     - core 1 to 1644
     - none
     - 17
     - true
   * - 7
     - 1,645
     - core 1 to 1645
     - none
     - 0
     - complement

Flop 1 takes ``scan_in``. The lockup latches take no flop position and add no
shift cycle. A full load or unload takes 1,645 shift cycles, and the chains of
1,644 flops take one padding bit first. A spare flop shifts like any other and
captures 0 until an ECO gives it a function.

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

Register ring
-------------

The block is one node of the chip's register ring, at address 0x21, clocked by
``ring_clk`` at 100 MHz. A frame is 7 bytes, one a cycle while the frame
signal is high: node address, command, register address and 4 data bytes.
The node passes on every frame, served or not, between 1 and 24 cycles after
its last byte arrives, and the sender must leave at least 32 idle cycles
between the ends of two frames. The chip must put the node on a ring whose
``ring_clk`` runs from power-up, because the PLL is programmed through it.

.. list-table::
   :header-rows: 1

   * - address
     - register
     - domain
   * - 0x00
     - ``PLL_CONTROL``, the PLL reset (1 after a cold reset)
     - ring
   * - 0x01
     - ``PLL_CONFIG``, written only while ``PLL_CONTROL`` is 1
     - ring
   * - 0x02
     - ``STATUS``: lock, lock lost, refused configuration, access in core
       reset, core in reset, frame error
     - ring
   * - 0x03
     - ``NODE_INFO``: node address and lane count
     - ring
   * - 0x10 to 0x20, 0x30 to 0x40
     - configuration sets 0 and 1: filters, weights, picture control
     - core
   * - 0x50, 0x51
     - ``CORE_STATUS``, ``MB_COUNT``
     - core
   * - 0x52
     - ``FAR_FETCH_CYCLES``: core cycles with a far-row fetch outstanding
       (release 1.1 on; unmapped in release 1.0)
     - core

The bits and reset values are in the interface specification, sections
Ring-domain registers and Core-domain registers. A core register access made
while the core is in reset, or with the core clock stopped, ends at once with
error set in the response.

Power
-----

The block's grid has M1 and M2 rails, M5 and M6 straps (M5 also across every
SRAM, to reach its M4 straps), M7 straps every 21.6 um, and M8 and M9 straps
of 1.6 um every 21.6 um, with the block's VDD and VSS pins on the M9 straps.
VDDPLL has its own M8 and M9 straps every 8 um over the PLL, and the core's
VDD straps stop short of them. Three VSS straps over the PLL are pins of their
own that reach the south edge beside VDDPLL, for the PLL's return.

.. list-table::
   :header-rows: 1

   * - net
     - pins
     - fed
     - load
     - limit
     - static drop
   * - VDD
     - 19 M9 straps
     - over the whole block
     - standard cells and 24 SRAMs
     - 2.5%
     - 2.03%
   * - VSS
     - 19 M9 straps, and 3 over the PLL that reach the south edge
     - over the whole block, and at the center of the south edge beside
       VDDPLL
     - shared by the core and the PLL
     - 2.5%
     - 2.12%
   * - VDDPLL
     - 3 M9 straps over the PLL, reaching the south edge
     - at the center of the south edge, from its own quiet feed
     - the PLL, 4 mA (2.8 mW at 0.7 V)
     - 2%
     - 0.03%

The drops are those of release 2.0 (run 020). They are static, at the
nominal 0.7 V, with the activity of the bench's workload and every M9 pin held
at its supply, so they are the block's own share. The chip's drop to those
pins adds to them, and the chip must keep its own share of each rail's budget
to what is left. VDDPLL must stay apart from VDD in the chip's grid and be fed
from its own quiet points. The SRAMs' power is taken as 2.5 mW each at full
access, applied in place of the power data of the kit's SRAM view, and the
PLL's as 2.8 mW. The kit gives the SRAM a typical timing view only, which the
sign-off derates by 10% at every corner, so every figure that rests on an
SRAM's timing or power, the drops included, is an estimate. The total power of
the workload was 90.4 mW, 62.9 mW of it in the macros.

Keep-outs
---------

.. list-table::
   :header-rows: 1

   * - where
     - kept out
     - why
   * - the whole block
     - chip signals on M1 to M9, and chip metal on M1 to M8
     - the block routes signals on M1 to M7 and its grid on M8 and M9, and
       its abstract obstructs M1 to M8 over the whole outline
   * - the PLL (24 x 36 um at the middle of the south edge) and its 5 um halo
     - cells, signal wires on M1 to M5, and clock wires on every layer but
       those of the PLL's own clock pins
     - the PLL's own keep-out; the block's signal wires cross it on M6 and M7
       only (248 nets on M6 and 194 on M7 in release 2.0), and its clock
       wires go round it
   * - the south edge beside the PLL
     - anything that loads VDDPLL or the PLL's VSS straps
     - VDDPLL is the PLL's quiet feed

Hand-off views
--------------

``make views`` cuts every view from the final layout into the build folder's
``views/``, and ``make handoff`` copies the abstract, the timing models and
the scan file into ``handoff/``. The sign-off run compares each committed copy
with the one just built, and passes only if they agree (the timing models
within 1% or 0.5 ps). The copies in ``handoff/`` are those of release 2.0
(run 020). The views of releases 1.0 to 1.2 and 2.1 are rebuilt from their
own commits (see the README).

.. list-table::
   :header-rows: 1

   * - view
     - file
     - contents
   * - abstract
     - ``handoff/vdec.lef``
     - outline 411.102 x 85.59 um, 550 signal pins on their edges (M4 and M6
       west, M5 and M7 north and south), VDD, VSS and VDDPLL pins on M9,
       obstructions on M1 to M8 over the whole block
   * - timing models
     - ``handoff/vdec_ss.lib``, ``vdec_tt.lib``, ``vdec_ff.lib``
     - one corner a session, from the extracted layout and constraints without
       a driving cell; the ring ports against ``ring_clk``, the north and
       south ports against their forwarded clock pins, and the forwarded
       clocks' latencies as pin attributes. Estimates where paths touch the
       SRAMs
   * - scan
     - ``handoff/scan_chains.rst``, ``scan_chains.json``
     - the chains, their lockup latches and flop order, and the shift protocol
   * - constraints
     - ``views/sdc/func.sdc``, ``shift.sdc`` in the build folder
     - each mode as the timer holds it on the final layout, with the port
       budgets' reference pins resolved; the files as written, with their
       reasons, beside them in ``sdc/source/``
   * - netlist
     - ``views/vdec.v`` in the build folder
     - the final Verilog netlist with the scan chains, without tap and fill
       cells
   * - SPEF
     - ``views/vdec_ss.spef`` and the TT and FF copies in the build folder
     - parasitics extracted from the final layout; the kit has one set of RC
       rules, so the three files are equal
   * - DEF, GDS
     - ``views/vdec.gds`` and the flow's ``final/vdec.def``
     - the merged layout with the kit's cells; the SRAMs and the PLL are empty
       cells of their LEF outlines
   * - PLL views
     - ``macros/pll_dec/``
     - LEF, Liberty at SS, TT and FF without power groups, and the
       behavioural model, from their generator
   * - simulation models
     - ``rtl/``, ``macros/``
     - the RTL, the PLL's model and the project's model of the SRAM macro

The netlist, SPEF, DEF and GDS are not committed, as the project commits no
netlist or layout data. They are rebuilt by ``make views`` from committed
files.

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
     - "ring_rst_n is asynchronous and reaches the ring and cold reset
       synchronizers, their scan-mode bypasses and the PLL reset, so only its
       wire is bounded" and "a synchronizer needs no hold check on
       ring_rst_n"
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
       hold check on the lock output". The testbench's ``lock_drop`` run drops
       lock for 3 ns and 1 us in mid-traffic and checks the sticky bit, the
       core reset and the streams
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

Spare cells
-----------

The block holds 40 spare groups for ECOs in metal alone: 34 on a grid of 2
rows and 17 columns over the logic band, and 3 in each gap between an SRAM
cluster and the PLL keep-out. Every register of the block lies within 25 um
of a group (23.65 um at most). A group stands on one row, named
``spare_<g>_<kind>`` with g from 0 to 39:

.. list-table::
   :header-rows: 1

   * - instance
     - cell
     - as placed
   * - ``spare_<g>_tie``
     - TIELOx1_ASAP7_75t_R
     - drives the net ``spare_<g>_low``
   * - ``spare_<g>_inv_0``, ``_inv_1``
     - INVx2_ASAP7_75t_R
     - input on ``spare_<g>_low``, output open
   * - ``spare_<g>_nand_0``, ``_nand_1``
     - NAND2x1_ASAP7_75t_R
     - as above
   * - ``spare_<g>_nor_0``, ``_nor_1``
     - NOR2x1_ASAP7_75t_R
     - as above
   * - ``spare_<g>_ao22``
     - AO22x1_ASAP7_75t_R
     - as above
   * - ``spare_<g>_buf``
     - BUFx4f_ASAP7_75t_R
     - as above
   * - ``spare_<g>_flop``
     - SDFHx1_ASAP7_75t_L
     - D on ``spare_<g>_low``, clock on the core clock tree, on a scan chain

The 400 spare cells take 44.9 um2, apart from the design's 67,838 cells. The
gates, the tie cell and its net are dont_touch, and the groups are fixed in
place. An ECO takes a gate by moving its inputs from ``spare_<g>_low`` to
the nets it needs and its output to its loads, and routes only those nets
again. A spare flop is already clocked and on its chain, so a register added
by an ECO keeps full scan: its D moves to the new logic and its QN may drive
functional loads besides the next scan input. The scan file names each spare
flop's chain and position. The metal-only stage in ``eco/`` takes a
connection list, rewires the listed spares and pins, and routes only the
nets that the list touches while every other wire stays as it was; ECO 3
(section Release 2.1) is its first use.

Changes from release 1.2
------------------------

* The function is release 1.1's, and the pins, the outline, the power grid
  and the abstract are unchanged (``handoff/vdec.lef`` equals release 1.2's).
* Every cell has a new place. The timing models, the SPEF and the forwarded
  clocks' leads are release 2.0's, and both neighbours' clock trees must be
  built to the leads in Port timing: 147.2 and 139.0 ps at SS against
  release 1.2's 134.5 and 131.5 ps.
* The south inputs' worst hold arc is 66.9 ps at FF (``fill_valid``), against
  51.7 ps in release 1.2, so the memory fabric's least insertion rises by
  about 15 ps.
* The scan chains hold 1,644 and 1,645 flops, the spare flops among them, and
  their order and polarity are new. Chip scan patterns must take release
  2.0's scan file.
* No clock wire crosses the PLL. The reference clock reaches it through a
  buffer above its pin, and the south forwarded clock runs round the
  keep-out's north-east corner.
* Hold at FF by sign-off is at least 6 ps in both modes, as in releases 1.1
  and 1.2.

Release 2.1
-----------

Release 2.1 is release 2.0 with ECO 3, a change in metal alone:
``CORE_STATUS`` bit 1 is ``SET_WRITE_CONFLICT`` (interface specification,
section Core-domain registers). The flag is built from spare cells of groups
3 and 20, rewired in metal from the ECO's connection list by the metal-only
stage (plan, section Metal-only ECOs). No cell was added,
removed, moved or resized, and the fill is release 2.0's.

.. list-table:: What changes for the chip
   :header-rows: 1

   * - view
     - release 2.1 against release 2.0
   * - pins, outline and abstract
     - unchanged; ``handoff/vdec.lef`` serves both releases, and sign-off
       holds the abstract cut from release 2.1's layout equal to it byte for
       byte
   * - base layers and M8, M9 with their vias
     - unchanged
   * - M1 to M7 and the vias between them
     - the wiring of 29 nets, about 500 um in all, most of it on M5 to M7;
       the wiring of every other net is release 2.0's
   * - netlist
     - 15 cells change connections (14 spares and the read multiplexer
       ``_064289_``) and 13 nets are new; the spare flop ``spare_20_flop``
       holds the flag, and ``_064288_`` drives nothing
   * - SPEF
     - the 29 nets and the coupling of their neighbours
   * - timing models
     - every arc within 0.5 ps of release 2.0's except the input
       ``hdr_data[2]``, whose setup and hold arcs move by up to 2.6 ps at SS
       (1.7 ps at TT, 1.2 ps at FF) where new wires run beside its path; the
       forwarded clocks' arcs are release 2.0's within 0.05 ps
   * - scan chains
     - unchanged; the spare flop that holds the flag keeps its place on
       chain 6 as flop 132 of the scan file
   * - GDS
     - release 2.0's with the wiring changes above

Release 2.1's views are built by make from its commit (6675749), as the
README gives, into ``build/vdec_eco3/views/``: the abstract, the timing
models at SS, TT and FF, the scan file, the SDC of each mode, the netlist,
the GDS and the SPEF of each corner (the three SPEF files are one
extraction, since one set of RC rules serves every corner). The netlist,
GDS and SPEF are build outputs, as for release 2.0. ECO 3's sign-off run
holds the abstract, the timing models, the scan file and the SDC equal to
the copies that the commit keeps.

.. list-table:: Spare cells used by ECO 3 and left
   :header-rows: 1

   * - group
     - used
     - left
   * - 3
     - ``inv_0``, ``nand_0``, ``nand_1``, ``nor_0``, ``nor_1``, ``ao22``
     - ``inv_1``, ``buf``, ``flop``
   * - 20
     - ``inv_0``, ``inv_1``, ``nand_0``, ``nand_1``, ``nor_0``, ``nor_1``,
       ``ao22``, ``flop``
     - ``buf``
   * - 0 to 2, 4 to 19, 21 to 39
     - none
     - all nine cells of each

Of the 360 spare cells that can be used (the tie cells aside), 14 are used
and 346 are left, among them 39 spare flops.

Sign-off's clock figures
~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's ``clock_skew_ns`` and ``clock_latency_ns`` are the largest
spread and the largest mean arrival over every clock, mode and corner. Both
come from ``scan_clk`` in the ``shift`` mode at SS, which reaches the ring
node's registers through the ring clock's tree and the core's through the
core clock's tree, about 90 ps later. The core clock in ``func`` mode is the
one that the chip times.

.. list-table:: Clock arrival at the register clock pins, from sign-off's timing of release 2.1 (run 024)
   :header-rows: 1

   * - clock, mode, corner
     - sinks
     - mean arrival
     - spread (earliest to latest)
   * - ``scan_clk``, ``shift``, SS
     - 13,169
     - 417.0 ps (``clock_latency_ns``)
     - 103.3 ps (``clock_skew_ns``), 346.4 to 449.7 ps
   * - ``core_clk``, ``func``, SS
     - 12,968
     - 272.6 ps
     - 48.0 ps, 244.8 to 292.8 ps
   * - ``ring_clk``, ``func``, SS
     - 201
     - 257.3 ps
     - 20.7 ps

Release 2.0's figures are the same within 0.2 ps (103.1 ps spread and 417
ps mean for ``scan_clk``, run 020).

What the chip must hold
-----------------------

* ``pll_ref_clk`` at 25 MHz and ``ring_clk`` at 100 MHz run from power-up,
  because the PLL is programmed over the ring before the core clock exists.
* ``PLL_CONFIG`` is written only while ``PLL_CONTROL`` is 1. The block refuses
  other writes and sets ``CONFIG_REFUSED``, and its configuration pins change
  only while the PLL's reset has been held for a ring cycle.
* ``scan_mode`` changes only while ``rst_n`` and ``ring_rst_n`` are low and
  ``scan_clk`` and ``ring_clk`` are low, and ``ring_rst_n`` has been low for at
  least 5 ns, so that the PLL is in reset before ``scan_mode`` moves its
  configuration pins. In functional operation
  ``scan_mode``, ``scan_en``, ``scan_clk`` and ``scan_in`` are held low.
* The memory fabric is reset with ``ring_rst_n`` and never with ``rst_n``.
* Every input is driven at least as strongly as by BUFx4_ASAP7_75t_R, and every
  output sees at most 5 fF, as the port budgets assume.
* VDDPLL has its own quiet feed at the center of the south edge, apart from
  VDD, and the chip routes nothing over the block.

Not checked
-----------

.. list-table::
   :header-rows: 1

   * - item
     - reason
   * - the block's timing models against flat timing of the chip
     - there is no chip netlist yet. The models were read in a small top in
       two timers (``make views-model-check``), which shows that their arcs
       are used, not that they equal flat timing
   * - hold inside the block in flat chip timing
     - not run. The block's own hold margin at FF by sign-off is given in the
       README for each release, and flat timing can read a few ps less than
       the block alone
   * - the neighbours' insertion range at both of its ends
     - the models were read in the small top with the forwarded clocks as
       the block gives them, not with a neighbour's tree at the least and
       greatest insertion of the Port timing section
   * - coupling of the signal nets that cross the PLL on M6 and M7
     - no clock wire crosses the PLL in release 2.0, but 248 signal nets on
       M6 and 194 on M7 do, above its M1 to M5 blockage. The PLL has no model
       of its sensitivity to such wires
   * - SRAM timing and power
     - the kit's SRAM has a typical view only, derated by 10%, and no layout,
       so every figure that rests on it is an estimate and the GDS holds
       empty SRAM cells
   * - the PLL
     - a black box with a behavioural model. Its jitter enters only as part of
       the setup uncertainty, and the GDS holds an empty PLL cell
   * - scan capture and test coverage
     - only shift is timed (mode ``shift``) and simulated through every
       chain. Capture with ``scan_en`` low, the switching of ``scan_en``, and
       fault coverage were not analysed
   * - dynamic drop and electromigration
     - only static drop was analysed, and the kit gives no current limits
   * - mutants of the flag logic of release 2.1
     - none of sign-off's drawn mutants fell in the flag's logic. Six
       variants made by hand (flag set a cycle early and late, the other
       set's count, no reset, cleared by bit 0, cleared by any write with bit
       1 high) were each caught by the patched bench, the last after writes
       of all ones to ``MB_COUNT`` and ``FAR_FETCH_CYCLES`` were added; the
       variants are not kept in the repository
   * - a write in the first core cycle after ``PLL_CONTROL`` and cold resets
     - the ring node refuses a core access until it sees the core out of
       reset, so the bench tests the earliest write that the node serves
       after each of these resets (found to one ring cycle), not the first
       core cycle
   * - the clock trunk's width
     - release 2.0's trunk wires on M6 and M7 are of default width, not the
       double width and spacing that the plan names (design review, E9);
       the clock checks and the lead check pass on both releases
