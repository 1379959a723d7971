Hamadan-VDEC integration notes
==============================

``vdec`` is one hard block of 411.102 x 85.59 um, placed with its long edges
between the parser cluster to the north and the memory fabric to the south.
It makes the decode-domain clock with its own PLL and hands it to both
neighbours. Signals use M1 to M7 inside it, and M8 and M9 carry its power
straps over the whole area, so chip signals must not cross it. The port
functions, formats and register map are in the interface specification, and
the outline and clock tree in the plan.

These notes describe release 4.1, the block of the fast speed grade. It is
release 4.0 with three repairs, laid out again from RTL and signed off again
with the core clock at 0.800 ns (1.25 GHz, ``PLL_CONFIG`` 0x0032) at SS,
0.63 V and 100 C with 5% on-chip variation, and hold at FF. Each ready and
valid output of the core domain (``hdr_ready``, ``coef_ready``,
``fill_ready``, ``fetch_valid``, ``recon_valid``) is its register gated by
two enables, which ``ring_rst_n`` and the PLL's hold from the ring clear at
once and the first core clock edge in reset sets. The outputs are therefore
low from power-up and go low at once when ``ring_rst_n`` or ``PLL_CONTROL``
puts the PLL in reset. The core's cold reset is one register, set by
``ring_rst_n`` and released on the edge on which the core's warm reset ends.
The route keeps every net but the PLL's own pin nets out of the opening in
the PLL's blockage at its pins, and the reference clock passes a buffer at
the PLL keep-out's west corner.

The outline, pins, macro places, power grid, spare groups and clock
structure are release 4.0's, and the abstract is release 4.0's byte for
byte. Each clock gate is copied once for every group of at most 24 registers
within 20 um and sized for its load, no net of the core clock spans the PLL,
the clock trunk is routed on M6 and M7 at default width with double spacing,
and the forwarded clocks' leads are trimmed when the tree is built. A part of
either grade is the same silicon and starts at the reset configuration
0x002D (1.125 GHz). The RTL is frozen at commit 658577d. The figures are
those of release 4.1's layout, its sign-off run and the project's checks on
it (run 038), and its hand-off views are in ``handoff/``. The layouts that
led to it are in run 037. The section Changes from release 4.0 lists what an
integrator of release 4.0 must take up.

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
beside its pin, and every output comes straight from a register but the
five handshake outputs, which pass one gate after their registers, with
enables that fall only as ``ring_rst_n`` or ``PLL_CONTROL`` puts the PLL in
reset and rise on the first core clock edge in reset. In ``scan_mode`` the
gates pass the registers.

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
     - 1.25 GHz (1.125 GHz at the reset configuration)
     - core clock for the parser cluster's side of the north interfaces
   * - ``clk_out_south``
     - out
     - 1.25 GHz (1.125 GHz at the reset configuration)
     - core clock for the memory fabric's side of the south interfaces

The three input clocks and the core clock are asynchronous to each other.
The PLL's output is taken to have 20 ps of period jitter at either
configuration, and the block's uncertainty of 27 ps for setup includes it.
In scan shift both clock outputs carry ``scan_clk``.

The parser cluster and the memory fabric must clock their side of the north
and south interfaces from ``clk_out_north`` and ``clk_out_south``. Port timing
below gives the budgets and the forwarded clocks' delays.

While the PLL is in reset (``PLL_CONTROL`` or a cold reset) both clock
outputs stop. The neighbours stop at the same time, and every valid and ready
output of the core domain goes low as the PLL enters reset, so no transfer
completes on the first edge after the clock returns. A loss of lock holds the
core in reset, and the outputs carry whatever the PLL gives until lock
returns.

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

The budgets are absolute, so they stay the same at both configurations. At
0x0032 the block's side of each port has the 0.800 ns period less the budget,
88.9 ps less than at 0x002D, and the parser cluster and the memory fabric must
meet their side, 355 ps north and 445 ps south, with the forwarded clocks at
1.25 GHz. Sign-off meets the block's side at 0.800 ns with +19.1 ps of
setup slack at SS over every path of the ``func`` mode, port paths included,
and +93.9 ps on the outputs alone (run 038). The worst path of all is an
input, ``fill_data[50]`` into its port register.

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
budgets' reference point, is 270.5, 201.0 and 162.0 ps at SS, TT and FF
(13,009 registers). The port registers of both edges sit within 4.9 ps of
it. The north ones are 2.9 and 0.6 ps before it at SS and TT and 0.6 ps after
it at FF, and the south ones 4.9 and 1.6 ps after it at SS and TT and 0.2 ps
before it at FF. Figures are from the views of release 4.1 (``handoff/``) and
the project's lead check on its layout, both run 038, and are in ps.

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
     - 118.3 to 135.6
     - 17.3
     - 267.6 (233 registers)
     - 140.6
   * - SS
     - ``clk_out_south``
     - 127.0 to 145.3
     - 18.2
     - 275.4 (397 registers)
     - 139.3
   * - TT
     - ``clk_out_north``
     - 90.9 to 103.7
     - 12.9
     - 200.4
     - 103.1
   * - TT
     - ``clk_out_south``
     - 88.6 to 101.1
     - 12.5
     - 202.6
     - 107.8
   * - FF
     - ``clk_out_north``
     - 75.2 to 85.3
     - 10.1
     - 162.6
     - 82.4
   * - FF
     - ``clk_out_south``
     - 67.8 to 76.9
     - 9.2
     - 161.8
     - 89.4

Each neighbour should give the registers of its own side of the interface
an insertion delay from its pin, wire included, equal to that pin's lead, so
that they see the edge with the block's port registers: 140.6, 103.1 and
82.4 ps at SS, TT and FF for the parser cluster from ``clk_out_north``, and
139.3, 107.8 and 89.4 ps for the memory fabric from ``clk_out_south``.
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
     - 53.2
     - 275.3
     - 134.7
     - 87.5
   * - SS
     - ``clk_out_south``
     - 67.5
     - 217.5
     - 78.2
     - 71.8
   * - TT
     - ``clk_out_north``
     - 44.1
     - 194.0
     - 90.8
     - 59.0
   * - TT
     - ``clk_out_south``
     - 57.5
     - 161.8
     - 54.1
     - 50.2
   * - FF
     - ``clk_out_north``
     - 42.8
     - 147.1
     - 64.7
     - 39.6
   * - FF
     - ``clk_out_south``
     - 45.4
     - 129.9
     - 40.5
     - 44.1

With the lead as insertion, the hold budgets of 0 ps keep at least 64.7 ps at
the block's north outputs and 40.5 ps at its south outputs at FF, for the
neighbour's own hold time and the spread of its tree. At its inputs the
block's registers keep the lead less the input hold, 39.6 ps on the north
side and 44.1 ps on the south side at FF, to which the neighbour's
clock-to-output adds. The worst south input is ``fill_valid`` at 45.4 ps at
FF (67.5 ps at SS), followed by ``recon_ready`` at 42.9 ps, and the worst bits
of ``fill_data`` need 38.9 ps (``fill_data[249]`` and ``fill_data[254]``).
The worst north input is ``hdr_data[1]`` at 42.8 ps at FF (53.2 ps at SS).
The south inputs therefore need a neighbour insertion of at least about 45 ps
at FF less the memory fabric's clock-to-output, and the north inputs about
43 ps less the parser cluster's.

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
     - 189.3
     - 53.2
     - 412.1, 275.3
   * - SS
     - south
     - 158.1
     - 67.5
     - 401.9, 217.5
   * - TT
     - north
     - 120.4
     - 44.1
     - 284.1, 194.0
   * - TT
     - south
     - 96.6
     - 57.5
     - 286.0, 161.8
   * - FF
     - north
     - 86.7
     - 42.8
     - 212.5, 147.1
   * - FF
     - south
     - 73.7
     - 45.4
     - 225.9, 129.9

The worst setup arcs at SS are those of ``coef_valid`` on the north side and
``fill_data[50]`` on the south side, whose path is also sign-off's worst.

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
lock is high, and the readies rise on the fourth. While the core is in reset
every valid and ready output of the core domain is low. They are low from
power-up and go low at once when ``ring_rst_n`` or ``PLL_CONTROL`` puts the
PLL in reset. After ``rst_n`` falls or lock is lost with the clock running
they go low on the next core clock edge, and a transfer on that edge
completes at the port (interface specification, section Resets and modes).
In ``scan_mode`` the five handshake outputs show their registers, so from the
rise of ``scan_mode`` until the first ``scan_clk`` edge they hold the values
at which the clock stopped.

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

Fast grade
~~~~~~~~~~

The interface specification, section Speed grades, defines the standard
grade at 1.125 GHz (``PLL_CONFIG`` 0x002D) and the fast grade at 1.25 GHz
(0x0032). Release 4.1 is signed off at 0.800 ns at SS, as release 4.0 was,
so a part of either release can be run at 0x0032 or at 0x002D. Every path
that meets 0.800 ns also meets 0.8889 ns, and hold does not depend on the
period. Release 3.0 is signed off at 0.8889 ns alone, so a release 3.0 part
must still be run at 0x002D. In sign-off every testbench run is made at
0x0032 (run 038). That the testbench gives the same cycle figures at either
configuration was shown on release 4.0's RTL and netlist (run 035) and was
not repeated for release 4.1.

On a part of the fast grade the start-up of Power-up changes in step 3 only:

#. Hold ``rst_n``, ``ring_rst_n`` and ``scan_mode`` low, and start
   ``pll_ref_clk`` and ``ring_clk``.
#. Release ``ring_rst_n``. ``PLL_CONTROL`` reads 1 and ``PLL_CONFIG`` 0x002D.
#. Write 0x0032 to ``PLL_CONFIG`` and read it back.
#. Write 0 to ``PLL_CONTROL``.
#. Read ``STATUS`` until ``LOCK`` is 1, then release ``rst_n`` and read it
   until ``CORE_IN_RESET`` is 0. The core now runs at 1.25 GHz, and both
   clock outputs carry it.
#. Write the configuration sets.

From step 5 on, both neighbours see the forwarded clocks at 1.25 GHz and must
meet their side of the port budgets at 0.800 ns (Port timing). A warm reset,
a loss of lock and a ``PLL_CONTROL`` restart keep 0x0032. A cold reset and
every scan session return ``PLL_CONFIG`` to 0x002D, so the chip starts again
from step 2.

The fast grade rests on one open dependency, which the PLL's owner has to
confirm: that the PLL locks at a multiplier of 50 and keeps its period jitter
within 20 ps at 1.25 GHz, as at 1.125 GHz. Sign-off's setup uncertainty of
27 ps and hold uncertainty of 8 ps rest on that figure. The block's PLL model
only divides the reference period by the configuration and says nothing about
lock range or jitter.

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
       ``rst_n`` rises, and the readies rise on the fourth
     - keeps the memory fabric running (next subsection)
   * - loss of lock
     - The core domain is held in reset while ``lock`` is low, as for
       ``rst_n``, and the sticky ``LOCK_LOST`` is set however short the drop.
       The clock outputs carry whatever the PLL gives
     - reads ``STATUS``, clears ``LOCK_LOST`` by writing 1 to it, and resets
       the neighbours if their state depends on the lost cycles
   * - ``ring_rst_n`` low (cold reset)
     - The PLL enters reset, so both clock outputs stop low, the core is in
       reset and every valid and ready output goes low at once. The ring node
       ignores input frames and drives no frame, and every ring and core
       register returns to its reset value
     - resets the memory fabric with it, then starts again from step 2 of
       Power-up
   * - ``PLL_CONTROL`` written 1
     - The PLL enters reset, both clock outputs stop low and every valid and
       ready output goes low at once. The core is in a warm reset until the
       PLL is released and locks. The ring node and the configuration sets keep
       their values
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
13,163 scan flops, the 40 spare flops among them, and 2 lockup latches. The
chains are stitched by placement, and a lockup latch is placed where a chain
passes between the core and ring clock trees, clocked by the tree of the flop
before it. In ``scan_mode`` both trees carry ``scan_clk``. ASAP7's scan flop
has only an inverting output, and repair put inverters on some scan paths, so
whether a chain shows the complement of what was shifted in is given for each
chain. The 862 clock gates are on no chain, and ``scan_en`` opens every one of
them. The reset and lock registers of ``u_clkrst`` and the ten enables of the
handshake outputs are on no chain either, and in ``scan_mode`` each handshake
output shows its register.

The table comes from the scan hand-off file (Scan chains of vdec, section
Chains) of release 4.1 (run 038), committed as ``handoff/scan_chains.rst``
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
     - 1,645
     - core 1 to 1645
     - none
     - 6
     - complement
   * - 1
     - 1,645
     - ring 1 to 99, core 100 to 1645
     - ``scan_lockup_1_0``
     - 0
     - complement
   * - 2
     - 1,646
     - core 1 to 1552, ring 1553 to 1646
     - ``scan_lockup_2_1``
     - 17
     - true
   * - 3
     - 1,645
     - core 1 to 1645
     - none
     - 0
     - complement
   * - 4
     - 1,645
     - core 1 to 1645
     - none
     - 0
     - complement
   * - 5
     - 1,646
     - core 1 to 1646
     - none
     - 0
     - true
   * - 6
     - 1,645
     - core 1 to 1645
     - none
     - 17
     - complement
   * - 7
     - 1,646
     - core 1 to 1646
     - none
     - 0
     - true

Flop 1 takes ``scan_in``. The lockup latches take no flop position and add no
shift cycle. A full load or unload takes 1,646 shift cycles, and the chains of
1,645 flops take one padding bit first. A spare flop shifts like any other and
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
its last byte arrives. The last bytes of two frames must be at least 32
cycles apart (25 idle cycles between them). A frame may start on the third
``ring_clk`` edge after ``ring_rst_n`` rises or later. An earlier one is
dropped and may set ``FRAME_ERROR``. The chip must put the node on a ring whose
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
     - 2.29%
   * - VSS
     - 19 M9 straps, and 3 over the PLL that reach the south edge
     - over the whole block, and at the center of the south edge beside
       VDDPLL
     - shared by the core and the PLL
     - 2.5%
     - 2.37%
   * - VDDPLL
     - 3 M9 straps over the PLL, reaching the south edge
     - at the center of the south edge, from its own quiet feed
     - the PLL, 4 mA (2.8 mW at 0.7 V)
     - 2%
     - 0.03%

The drops are those of release 4.1's sign-off (run 038). They are static, at
the nominal 0.7 V, with the activity of the bench's workload at 0x0032 and
every M9 pin held at its supply, so they are the block's own share. The worst
VDD and VSS drops lie at (343.9, 33.8) and (343.9, 34.0) um, at the cell
``clock_sram_24``. The chip's drop to those pins adds to them, and the chip
must keep its own share of each rail's budget to what is left. VDDPLL must
stay apart from VDD in the chip's grid and be fed from its own quiet points.

Sign-off takes the SRAMs' power as 2.5 mW each at full access, applied in
place of the power data of the kit's SRAM view, and the PLL's as 2.8 mW. The
2.5 mW of the interface specification is a figure at 1.125 GHz. With the same
energy an access, an SRAM draws 2.78 mW at 1.25 GHz. The kit gives the SRAM a
typical timing view only, which sign-off derates by 10% at every corner, so
every figure that rests on an SRAM's timing or power, the drops included, is
an estimate. The total power of the workload at 0x0032 is 84.4 mW in
sign-off, 62.9 mW of it in the macros and 7.4 mW in the clock network. At
2.78 mW the 24 SRAMs draw 6.72 mW more, which gives 91.1 mW, and the chip
should budget the block's power from that sum. Sign-off's power and drop with
the SRAMs at 2.78 mW (``make sram-scaled-power``) were run on release 4.0's
layout (run 035) and not on release 4.1's, so the sum is not the result of a
run, and release 4.1's drops with that figure are not known (Power and drop
below).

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
     - cells, signal wires on M1 to M5 but those of the PLL's own pin nets,
       and clock wires on every layer but those of the PLL's own clock pins
     - the PLL's own keep-out. Only the PLL's pin nets run on M1 to M5 there,
       on M5 within the opening at its pins (x from 203.1 to 208.2 um) and the
       corridor north of it through the halo. The route stage keeps every
       other net out of the opening, and the PLL wire check fails on any
       other M1 to M5 signal shape over the PLL and its halo. Other signal
       wires cross on M6 and M7 only (266 nets on M6 and 216 on M7 in release
       4.1), and the block's clock wires go round it
   * - the south edge beside the PLL
     - anything that loads VDDPLL or the PLL's VSS straps
     - VDDPLL is the PLL's quiet feed

Hand-off views
--------------

``make views`` cuts every view from the final layout into the build folder's
``views/``, and ``make handoff`` copies the abstract, the timing models and
the scan file into ``handoff/``. The sign-off run compares each committed copy
with the one just built, and passes only if they agree (the timing models
within 1% or 0.5 ps). The copies in ``handoff/`` are those of release 4.1
(run 038). Release 4.0's are in ``handoff/`` of commit fe5d6c7 and release
3.0's in ``handoff/`` of commit 8c63a0f, and the views of releases 1.0 to 2.1
are rebuilt from their own commits (see the README).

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
     - ``macros/pll_dec/``, copied to ``views/pll_dec/`` in the build folder
     - LEF, Liberty at SS, TT and FF without power groups, and the
       behavioural model, from their generator
   * - simulation models
     - ``rtl/``, ``macros/``
     - the RTL, the PLL's model and the project's model of the SRAM macro

Only the abstract, the timing models and the scan file of release 4.1 are
committed. The netlist, SPEF, DEF and GDS are not, as the project commits no
netlist or layout data, and ``make views`` rebuilds them from committed files.
Release 2.1's commit (6675749) differs here, since it keeps compressed copies
of ECO 3's netlist, GDS and SPEF in ``handoff/vdec_eco3/``.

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
       else. In the layout it passes the buffers ``pll_ref_turn``, at the
       keep-out's west corner, and ``pll_ref_buffer``, above the PLL's pin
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
     - "ring_rst_n is asynchronous and reaches the ring reset synchronizer,
       the cold reset register, the PLL reset and the handshake outputs'
       enables behind it, and their scan-mode bypasses, so only its wire is
       bounded" and "a synchronizer needs no hold check on ring_rst_n, and the
       cold reset register and the enables see it change only while the PLL
       is in reset and the core clock stopped"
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
       ``ring_clk``, the asynchronous set of the lock-loss latch, the
       asynchronous set of the core's warm reset synchronizer, and the
       release of the cold reset register ``cold_hold``, which waits for the
       warm synchronizer's second stage and so sees lock settled
     - asynchronous, with no arc in the views
     - ``set_max_delay 1000 -ignore_clock_latency -from $pll_lock`` and
       ``set_false_path -hold -through $pll_lock``
     - "the PLL lock output is asynchronous to every clock and goes only to
       synchronizers, the lock-loss latch and the cold reset register's
       release, which waits for the warm synchronizer's second stage as well"
       and "a synchronizer needs no
       hold check on the lock output". The testbench's ``lock_drop`` run drops
       lock for 3 ns and 1 us in mid-traffic and checks the sticky bit, the
       core reset and the streams
   * - ``clk_out``
     - output
     - the core clock multiplexer ``u_core_clock_mux`` of ``u_clkrst``
       alone. Its output clocks the core and leaves as ``clk_out_north`` and
       ``clk_out_south``.
     - ``create_clock -name core_clk -period 800.0`` on the pin, with
       ``clk_out_north`` and ``clk_out_south`` generated from it. A part at
       the reset configuration runs at 888.9 ps, which every path that meets
       800 ps also meets.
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
cluster and the PLL keep-out. Every register of the block lies within 25 um of
a group (23.49 um at most over 13,143 registers, run 038). A group stands on
one row, named ``spare_<g>_<kind>`` with g from 0 to 39:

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

The 400 spare cells take 44.9 um2, apart from the design's 69,237 other
standard cells (run 038). The gates, the tie cell and its net are dont_touch,
and the groups are fixed in place. An ECO takes a gate by moving its inputs
from ``spare_<g>_low`` to the nets it needs and its output to its loads, and
routes only those nets again. A spare flop is already clocked and on its
chain, so a register added by an ECO keeps full scan: its D moves to the new
logic and its QN may drive functional loads besides the next scan input. The
scan file names each spare flop's chain and position. The metal-only stage in
``eco/`` takes a connection list, rewires the listed spares and pins, and
routes only the nets that the list touches while every other wire stays as it
was. Run with an empty list on release 4.1's layout, it gives back that
release's DEF unchanged (run 038), as it did on those of releases 3.0 and 4.0
(runs 029 and 036).

Release 2.1 took 14 spare cells of groups 3 and 20 for ECO 3. ECO 3 is part of
the RTL since release 3.0, so every spare of release 4.1 is free: all 40
groups, and all 360 cells besides the tie cells, among them 40 spare flops.

Changes from release 4.0
------------------------

Release 4.1 is laid out anew from the RTL frozen at commit 658577d. It is
release 4.0's RTL with the handshake outputs gated while the PLL is in reset
and the cold reset released with the warm reset, and its route keeps the
PLL's keep-out on M1 to M5. The constraints differ from release 4.0's only in
their written reasons. The bench's cycle figures are release 4.0's
(``bench_vector_latency`` 19, ``bench_bidir_vector_latency`` 22,
``bench_mb_cycles`` 29.66 and ``bench_bidir_mb_cycles`` 58.05, run 038). The
pins, the outline, the macro places, the power grid, the spare groups and the
clock structure are release 4.0's, and every standard cell has a new place.
The tree stage copies the 146 clock gates of synthesis into 862 (ICGx1 68,
ICGx2 113, ICGx3 317, ICGx4 363 and ICGx5 1), against 792, each driving at
most 24 registers. The netlist, SPEF, DEF and GDS are new and are built by
``make views`` alone (Hand-off views).

.. list-table:: What changes for the chip
   :header-rows: 1

   * - item
     - release 4.1 against release 4.0
   * - handshake outputs in reset
     - ``hdr_ready``, ``coef_ready``, ``fill_ready``, ``fetch_valid`` and
       ``recon_valid`` are low from power-up and go low at once when the PLL
       enters reset (cold reset or ``PLL_CONTROL`` written 1), so no transfer
       completes on the first edge after the clock returns. Release 4.0's
       kept their registers' values while the clock was stopped. After
       ``rst_n`` falls or lock is lost with the clock running, both releases
       clear them on the next core clock edge (Resets)
   * - cold reset release
     - ``core_cold_reset`` is released on the edge on which ``core_reset``
       falls, once the PLL has locked, where release 4.0 released it on the
       third edge of the unlocked PLL. The core leaves reset on the same edge
       as in release 4.0 (Resets)
   * - keep-out and the route
     - only the PLL's own pin nets run on M1 to M5 over the PLL and its halo,
       on M5 within the opening at its pins, where release 4.0 had 23 other
       nets on M5 in the opening. 266 signal nets cross the PLL on M6 and 216
       on M7, against 256 and 212 (Keep-outs)
   * - reference clock buffer
     - ``pll_ref_clk`` meets a new buffer, ``pll_ref_turn``, at the PLL
       keep-out's west corner before the buffer above the PLL's pin, so its
       port net stays west of the keep-out. The pin's capacitance falls from
       31.0 to 27.2 fF at SS
   * - timing models
     - every arc is new, and most move by tens of ps (Timing models below).
       The worst arc of each interface is in Port timing
   * - forwarded clocks
     - the leads rise by 5.0 to 11.2 ps and the spreads by 0.4 to 1.2 ps
       (Forwarded clocks below)
   * - scan chains
     - new order and lengths, 13,163 flops against 13,166, and 2 lockup
       latches against 4. Chains 0, 1, 3, 4 and 6 show the complement at
       ``scan_out``, where chains 0 and 4 did. Chip scan patterns must take
       release 4.1's scan file
   * - power and drop
     - 84.36 mW in the workload at 0x0032 with the SRAMs at 2.5 mW, 0.28 mW
       more than release 4.0, 0.19 mW of it in the clock network. The drops
       on VDD and VSS rise by 0.10 and 0.12 points, to 2.29% and 2.37%. The
       estimate with the SRAMs at 2.78 mW was not repeated (Power and drop
       below)
   * - sign-off timing
     - setup at SS +19.1 ps against +27.6 ps, and hold at FF, the worst of
       both modes, +11.0 ps against +7.2 ps, above the 6 ps that the project
       keeps for flat chip timing (run 038 and run 035)
   * - spare cells
     - unchanged, all 360 free (Spare cells)
   * - pins, outline and abstract
     - unchanged. ``handoff/vdec.lef`` equals release 4.0's (commit fe5d6c7)
       and release 3.0's (commit 8c63a0f) byte for byte, and sign-off holds
       it equal to the abstract cut from release 4.1's layout (run 038)

An integrator of release 3.0 takes up release 4.0's changes as well: the fast
grade at 0.800 ns, the two port groups changed to meet it, new timing models,
forwarded clock leads and scan chains, and the power at 0x0032. Release 4.0's
own integration notes (commit fe5d6c7, section Changes from release 3.0) give
those changes in full, and point on to release 3.0's for an integrator of
release 2.1.

Timing models
~~~~~~~~~~~~~

Each arc of release 4.1's timing models was compared with the same arc of
release 4.0's (``handoff/vdec_ss.lib`` and its TT and FF twins of commit
fe5d6c7) by ``scripts/liberty_compare.py OLD NEW``. The script takes each
pair of tables over the index range that both cover, interpolating where
their indices differ, and reports the least and greatest change of every kind
of arc in each port group. The north and south arcs are single values at zero
input transition and the constraints' 5 fF load, and the ring's are tables.
The table gives the changes in ps, release 4.1 less release 4.0. The early
clock-to-output arcs are those that the models give with an ``sdf_cond``.

.. list-table:: Changes of the timing arcs, release 4.1 less release 4.0 (ps)
   :header-rows: 1

   * - corner
     - ports
     - setup
     - hold
     - clock to output, late
     - clock to output, early
   * - SS
     - north
     - -47.8 to +80.5
     - -69.1 to +34.0
     - +21.4 to +38.2
     - +4.8 to +19.0
   * - SS
     - south
     - -5.0 to +101.4
     - -93.0 to +56.6
     - -79.7 to +59.3
     - -74.5 to +53.0
   * - SS
     - ring
     - -62.9 to +86.7
     - -20.1 to +56.4
     - -35.5 to +43.5
     - -32.5 to +48.3
   * - TT
     - north
     - -30.7 to +50.6
     - -44.1 to +14.6
     - +18.1 to +26.4
     - +5.3 to +15.6
   * - TT
     - south
     - -5.0 to +61.6
     - -55.7 to +38.6
     - -50.6 to +40.6
     - -45.3 to +36.1
   * - TT
     - ring
     - -38.1 to +55.0
     - -16.3 to +34.8
     - -18.7 to +25.2
     - -17.9 to +28.5
   * - FF
     - north
     - -25.4 to +37.2
     - -32.7 to +11.7
     - +14.5 to +20.8
     - +4.4 to +13.4
   * - FF
     - south
     - -5.1 to +39.3
     - -34.9 to +10.8
     - -36.2 to +30.4
     - -31.8 to +27.1
   * - FF
     - ring
     - -28.2 to +37.2
     - -9.1 to +24.3
     - -13.0 to +15.3
     - -12.6 to +17.2

The greatest moves at SS are those of ``fill_data[97]``, whose setup arc rises
by 101.4 ps and whose hold arc falls by 93.0 ps, the setup and hold arcs of
``coef_data[32]`` (+80.5 and -69.1 ps), and the clock-to-output arcs of
``fetch_data[0]`` (-79.7 ps) and ``fetch_data[12]`` (+59.3 ps). Every
clock-to-output arc of the north outputs rises. The ring ports move from
-62.9 ps, for the setup arc of ``ring_in_frame``, to +86.7 ps, for that of
``ring_rst_n``, against the ring clock's 10 ns and its 4 ns budgets. Chain 2
now ends on a ring flop and chains 3 and 4 on core flops, so ``scan_out[2]``
carries clock-to-output arcs against ``ring_clk`` and ``scan_out[3]`` and
``scan_out[4]`` have lost theirs. ``scan_out[2]`` carries ``same_signal`` as
the complement of ``ring_out_data[3]``, which its last flop drives, and
``scan_out[3]`` carries none. ``fetch_data[12]`` to ``fetch_data[14]`` now
carry ``same_signal`` equal to ``fetch_data[15]``, and ``fetch_data[29]`` and
``fetch_data[30]`` equal to ``fetch_data[31]``.

The pin ``ring_clk`` keeps its own arcs. At SS its minimum period rises by
1.6 ps to 852.1 ps, its clock tree path by 12.0 to 17.0 ps, and its pulse
width moves by -1.8 to +3.6 ps. The output transitions change by -101.4 to
+103.1 ps at SS. Every input's pin capacitance at SS is within 0.7 fF of
release 4.0's, except ``pll_ref_clk`` (31.0 to 27.2 fF), ``scan_en`` (1.9 to
8.2 fF), ``scan_mode`` (7.1 to 4.5 fF) and ``scan_clk`` (1.1 to 2.3 fF). On
the outputs, 9 south outputs show a pin capacitance over 10 fF, up to
18.3 fF at ``recon_data[60]``, against 27 outputs and 22.8 fF at most in
release 4.0. 73 outputs allow 92.16 fF of load against 85, and
``clk_out_north`` now allows 184.32 fF. The cell's area attribute rises from
17,993.2 to 18,055.9 um2. No arc of release 4.0 is missing from release 4.1
but those of ``scan_out[3]`` and ``scan_out[4]``, and none is new but those of
``scan_out[2]``.

Forwarded clocks
~~~~~~~~~~~~~~~~

The forwarded clocks' attributes are new figures of the same kind, on the
same pins. Release 4.0's leads and spreads are those of its timing models and
lead check (run 035), and release 4.1's those of its timing models and lead
check (run 038). The pins' capacitance rises by at most 0.3 fF
(``clk_out_south``, 0.26 to 0.54 fF).

.. list-table:: Forwarded clocks (ps)
   :header-rows: 1

   * - corner
     - pin
     - lead, release 4.0
     - lead, release 4.1
     - spread, release 4.0
     - spread, release 4.1
   * - SS
     - ``clk_out_north``
     - 129.4
     - 140.6
     - 16.6
     - 17.3
   * - SS
     - ``clk_out_south``
     - 131.5
     - 139.3
     - 17.0
     - 18.2
   * - TT
     - ``clk_out_north``
     - 95.9
     - 103.1
     - 12.3
     - 12.9
   * - TT
     - ``clk_out_south``
     - 100.4
     - 107.8
     - 11.8
     - 12.5
   * - FF
     - ``clk_out_north``
     - 77.3
     - 82.4
     - 9.7
     - 10.1
   * - FF
     - ``clk_out_south``
     - 83.0
     - 89.4
     - 8.7
     - 9.2

The pins' latencies are 1.9 to 11.7 ps longer than in release 4.0, the south
pin's most, and the mean arrival at the port registers rises by more, 15.2 ps
on the north side and 18.8 ps on the south side at SS, so every lead rises.
The south pin leads by 4.6 ps at TT and 7.1 ps at FF, and at SS the north pin
leads by 1.3 ps. Each neighbour's insertion should follow its pin's new lead.
The range of insertion that each neighbour may use moves with the arcs. At FF
the worst north input hold falls from 50.8 to 42.8 ps, so the parser
cluster's least insertion falls by about 8.0 ps, and the north outputs first
change 147.1 ps after the pin's edge against 142.7 ps, so its greatest
insertion rises by about 4.4 ps. On the south side the worst input hold falls
from 57.2 to 45.4 ps and the first output change from 132.9 to 129.9 ps, so
the memory fabric's least insertion falls by about 11.8 ps and its greatest by
about 3.0 ps.

Power and drop
~~~~~~~~~~~~~~

Release 4.0's figures are its sign-off run (run 035) and release 4.1's its
sign-off run (run 038), both with the workload ``test=workload`` at 0x0032,
at TT, in mode ``func``, on the parasitics that sign-off extracts from the
final layout, with each SRAM at the interface specification's 2.5 mW. The
last column is release 4.0's estimate with each SRAM at 2.78 mW, the same
energy an access at 1.25 GHz, from ``make sram-scaled-power`` on release
4.0's layout (run 035). That run takes only sign-off's power and drop checks,
with the macro power changed, so every figure but the macros' equals
sign-off's. It was not run for release 4.1. The SRAMs' power is a figure
given to sign-off, not one of a characterized view, so the totals and drops
of every column are estimates (section Power).

.. list-table:: Sign-off's power (mW)
   :header-rows: 1

   * - figure
     - release 4.0
     - release 4.1
     - goal
     - release 4.0, SRAMs at 2.78 mW (estimate)
   * - ``power_mw``
     - 84.08
     - 84.36
     - at most 87.0
     - 90.80
   * - ``clock_power_mw``
     - 7.17
     - 7.36
     - at most 8.2
     - 7.17
   * - ``sequential_power_mw``
     - 8.43
     - 8.45
     -
     - 8.43
   * - ``combinational_power_mw``
     - 5.60
     - 5.68
     -
     - 5.60
   * - ``macro_power_mw`` (24 SRAMs, the PLL at 2.8)
     - 62.88
     - 62.87
     -
     - 69.60

The goals are the same for both releases, at the workload at 0x0032, and
sign-off meets both with the SRAMs at 2.5 mW. Release 4.1 draws 0.28 mW more
than release 4.0, 0.19 mW of it in the clock network. With the SRAMs at
2.78 mW release 4.0 drew 90.80 mW, 3.8 mW over the power goal, which the goal
does not judge because sign-off keeps the specification's figure.

.. list-table:: Static drop, sign-off's ``ir`` check (run 035 for release 4.0, run 038 for release 4.1)
   :header-rows: 1

   * - net
     - release 4.0
     - release 4.1
     - release 4.0, SRAMs at 2.78 mW (estimate)
     - limit
   * - VDD
     - 2.19% (15.3 mV)
     - 2.29% (16.0 mV)
     - 2.27% (15.9 mV)
     - 2.5%
   * - VSS
     - 2.25% (15.8 mV)
     - 2.37% (16.6 mV)
     - 2.34% (16.4 mV)
     - 2.5%
   * - VDDPLL
     - 0.03% (0.241 mV)
     - 0.03% (0.241 mV)
     - 0.03% (0.241 mV)
     - 2%

Sign-off's ``ir_drop_pct`` is the worst of the three, 2.37% (16.6 mV on VSS)
in release 4.1 against 2.25% in release 4.0, which leaves VSS 0.13 points
under its limit for the chip's own share. Release 4.1's drops with the SRAMs
at 2.5 mW already exceed release 4.0's estimate at 2.78 mW, and release 4.1's
drops at 2.78 mW were not run.

Sign-off's clock figures
~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's ``clock_skew_ns`` and ``clock_latency_ns`` are the largest
spread and the largest mean arrival over every clock, mode and corner. In
release 4.1, as in release 4.0, both come from ``scan_clk`` in the ``shift``
mode at SS, which reaches the ring node's registers through the ring clock's
tree and the core's through the core clock's tree. Its earliest sink is a ring
register (``ring_data_in[2]``, 345.3 ps). The core clock in ``func`` mode is
the one that the chip times. Its spread at SS falls from 46.4 to 41.0 ps.
Over its 630 port registers alone the spread is 15.0 ps at SS, against the
40 ps that sign-off allows them. The ring clock's spread falls from 16.3 to
15.2 ps. Only the lockup latch of chain 1 (274.5 ps) sits on its tree, and
its 197 registers lie within 3.1 ps.

.. list-table:: Clock arrival at the register clock pins, from sign-off's timing (run 035 for release 4.0, run 038 for release 4.1)
   :header-rows: 1

   * - clock, mode, corner
     - sinks
     - mean arrival, release 4.1
     - spread, release 4.1 (earliest to latest)
     - mean and spread, release 4.0
   * - ``scan_clk``, ``shift``, SS
     - 13,183
     - 408.8 ps (``clock_latency_ns``)
     - 88.0 ps (``clock_skew_ns``), 345.3 to 433.3 ps
     - 397.9 ps, 90.7 ps
   * - ``core_clk``, ``func``, SS
     - 12,985
     - 272.4 ps
     - 41.0 ps, 254.9 to 295.9 ps
     - 259.9 ps, 46.4 ps
   * - ``ring_clk``, ``func``, SS
     - 198
     - 260.5 ps
     - 15.2 ps, 259.3 to 274.5 ps
     - 246.5 ps, 16.3 ps

The core clock's mean at SS, 272.4 ps, is sign-off's
``clock_arrival_core_clk_func_SS_ns``. The lead check's mean of 270.5 ps in
Port timing is taken over 13,009 registers at the middle of their early and
late arrivals, so the two differ by about 2 ps.

What the chip must hold
-----------------------

* ``pll_ref_clk`` at 25 MHz and ``ring_clk`` at 100 MHz run from power-up,
  because the PLL is programmed over the ring before the core clock exists.
* ``PLL_CONFIG`` holds 0x002D or 0x0032 while the PLL runs, the two
  configurations that release 4.1 is signed off for, as release 4.0 was. A
  release 3.0 part runs at 0x002D alone.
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
     - there is no chip netlist yet. Release 4.1's models were read in a
       small top in two timers (``make views-model-check``, run 038), which
       shows that their arcs are used, not that they equal flat timing
   * - hold inside the block in flat chip timing
     - not run. The block's own hold margin at FF by sign-off is 11.0 ps in
       both ``func`` and ``shift``, on a path into an SRAM's write data pin,
       which is an estimate (run 038). Flat timing can read a few ps less than
       the block alone, and the 6 ps that the project keeps for it leaves
       5.0 ps
   * - the neighbours' insertion range at both of its ends
     - the models were read in the small top with the forwarded clocks as
       the block gives them, not with a neighbour's tree at the least and
       greatest insertion of the Port timing section
   * - coupling of the signal nets that cross the PLL on M6 and M7
     - no clock wire crosses the PLL in release 4.1 outside the opening at
       its pins, but 266 signal nets on M6 and 216 on M7 do, above its M1 to
       M5 keep-out (run 038). The PLL has no model of its sensitivity to such
       wires
   * - SRAM timing and power
     - the kit's SRAM has a typical view only, derated by 10%, and no layout,
       so every figure that rests on it is an estimate and the GDS holds
       empty SRAM cells. Its power at 1.25 GHz is taken from the
       specification's 1.125 GHz figure at the same energy an access
   * - the PLL
     - a black box with a behavioural model. Its jitter enters only as part of
       the setup uncertainty, and the GDS holds an empty PLL cell. Its lock
       at a multiplier of 50 and its jitter at 1.25 GHz wait for the PLL's
       owner (Fast grade)
   * - scan capture and test coverage
     - only shift is timed (mode ``shift``) and simulated through every
       chain. Capture with ``scan_en`` low, the switching of ``scan_en``, and
       fault coverage were not analysed. Every equivalence proof of the
       routed netlist holds ``scan_en`` at 0 and leaves the scan outputs out
   * - dynamic drop, electromigration and glitch power
     - only static drop was analysed, and the kit gives no current limits.
       Sign-off's activity comes from a simulation without cell delays, so
       its power leaves glitches out
   * - mutants of the flag logic of ``SET_WRITE_CONFLICT``
     - none of the mutants that sign-off drew in runs 029 and 038 fell in
       the flag's logic. In their place, six variants of the flag are faults
       of the sign-off configuration, each a patch of the RTL that the bench
       must fail: set a cycle early and a cycle late, judged against the
       other set's count, kept over a reset, cleared by bit 0, and cleared by
       any write with bit 1 high. Sign-off's faults check catches all six,
       in the ``config_sets`` and ``warm_reset`` runs at 0x0032 (run 038).
       Other changes to the flag's logic are covered only as far as these runs
       reach
   * - the set term of the handshake outputs' enables
     - sign-off's mutants caught 29 of 30, and the survivor (run 038) sets
       ``ring_live`` of ``fill_ready``'s gate on every core clock edge, not
       only in reset. The two differ only if ``ring_rst_n`` rose with the
       core out of reset, and a ring reset holds the PLL in reset, so no
       bench run tells them apart
   * - a write in the first core cycle after ``PLL_CONTROL`` and cold resets
     - the ring node refuses a core access until it sees the core out of
       reset, so the bench tests the earliest write that the node serves
       after each of these resets (found to one ring cycle), not the first
       core cycle
   * - the clock trunk's double spacing
     - sign-off's routing check holds nets of a non-default rule to the LEF's
       spacing, not to the rule's. The trunk's double spacing on M6 and M7
       rests on the router, which wrote none of the trunk's wire as TAPER in
       release 4.1's routing
   * - design rules over the whole block
     - sign-off's DRC deck ran on 76 of the die's 378 windows, and its
       37,879 markers in 15 rules that stock blocks break too were not
       judged (run 038). The SRAMs and the PLL are black boxes of their LEF pins
   * - devices in LVS
     - the kit has no LVS deck for ASAP7. Sign-off traced the GDS's metal
       and vias to the cells' pins, without extracting any device
