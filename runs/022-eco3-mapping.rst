ECO 3: the flag mapped onto spare cells
=======================================

ECO 3 adds ``SET_WRITE_CONFLICT``, bit 1 of ``CORE_STATUS``, to release 2.0
in metal alone. The RTL patch (``eco/conflict_rtl.patch``) adds one register
to the register block with its set, clear and reset terms and one read term.
Its logic was mapped by hand onto the spare groups nearest the register
block's status logic and written as the connection list
``eco/eco3.connections``. This run records how the list was found, the
first list, which failed its timing, and the list that stands.

Nets of the release that the list reads
---------------------------------------

The register block's synthesized logic already holds most terms of the new
function. Each candidate net of release 2.0's routed netlist was evaluated
from the Liberty functions of its cells on every value of the registers
behind it (256 values of the eight bits of one set's count, 512 of the
address and the write strobe) and compared with the term it must carry.

.. list-table::
   :header-rows: 1

   * - term
     - net
     - found as
   * - bits 0 to 6 of ``SET_IN_FLIGHT`` 0 all zero
     - ``_053374_``
     - the decrement's borrow into bit 7
   * - bits 0 to 6 of ``SET_IN_FLIGHT`` 1 all zero
     - ``_016317_``
     - the same for set 1
   * - a write taken to set 0, to set 1
     - ``_015451_``, ``_015392_``
     - the terms shared by each set's 17 register enables
   * - a write taken (``write_access``)
     - ``_015391_``
     - the strobe behind both
   * - the address is 0x50
     - ``_015921_``, and ``net8957`` behind a hold buffer
     - the decode of the status clear
   * - write data bit 1
     - ``net9028``
     - the frame register's bit behind an inverter and a hold buffer
   * - the core reset
     - ``net3073``
     - the buffered output of the scan reset multiplexer
   * - read data bit 1, inverted
     - ``_016005_``
     - the read multiplexer's last gate ahead of its inverter

A full 8-bit nonzero test from the registers' outputs would take 7 gates a
set. With the borrow nets each set's test is one NAND of the top bit's QN and
the borrow. The mapped logic was then simulated against the RTL patch's
next state and read bit over 4,096 random states, with counts, addresses and
resets biased towards the cases that set, clear and read the flag, and
matched in every one. The evaluation and the simulation were one-off
scripts of the mapping work and are not kept in the repository; the
equivalence checks of run 023 are the proof.

First list: 10 gates, failed timing
-----------------------------------

The first list (commit 8acf073) put the next-state logic and the flop in
group 20 and the clear term in group 3, took write data bit 1 from the frame
register's QN, and joined the read term with an AO22 behind the read
multiplexer's inverter. The stage of run 023 routed it without a marker, and
the flow's extraction of the routed layout showed two paths short of the
goals::

    slow  setup  10.0 ps  u_ring.frame[21]/QN -> u_regs.register_read_data[1]/D
    shift_fast hold  4.0 ps  u_ring.frame[25]/QN -> spare_20_flop/D

The setup path runs through the read multiplexer, the longest path into
the read data register, and the AO22 with its wires to group 20 added 77 ps
to it. The hold path is the clear term in the scan mode, where
``scan_clk`` reaches the ring registers about 90 ps before the core
registers, and four NOR2 stages were too few.

Second list: 13 gates and the flop, met
---------------------------------------

The read term became a NAND of the inverted read data and the inverted
status term (``spare_3_nand_1``), which takes the inverter's place on the
read multiplexer's path; the inverter ``_064288_`` keeps its place with its
output open. The status term is an AO22 of the hold-buffered address decode
and the flag, then a spare inverter, both in group 20. Write data bit 1 now
comes from behind the frame register's hold buffer, through a spare inverter
in group 3.

.. list-table:: Spares used, from the spare check on ECO 3's layout
   :header-rows: 1

   * - group
     - place (um)
     - used
     - left
   * - 3
     - 85.3, 47.5
     - ``inv_0``, ``nand_0``, ``nand_1``, ``nor_0``, ``nor_1``, ``ao22``
     - ``inv_1``, ``buf``, ``flop``
   * - 20
     - 85.3, 71.3
     - ``inv_0``, ``inv_1``, ``nand_0``, ``nand_1``, ``nor_0``, ``nor_1``,
       ``ao22``, ``flop``
     - ``buf``
   * - the other 38
     -
     - none
     - all 9 cells each

.. list-table:: Timing of the paths into the new logic, flow's extraction at SS and FF
   :header-rows: 1

   * - path
     - first list
     - second list
   * - setup at SS into ``register_read_data[1]`` (``func``)
     - +10.0 ps
     - +33.4 ps
   * - hold at FF into ``spare_20_flop`` (``shift``)
     - +4.0 ps
     - +32.3 ps
   * - worst setup of the block at SS (``func``)
     - +10.0 ps
     - +26.6 ps, release 2.0's
   * - worst hold of the block at FF (``shift``)
     - +4.0 ps
     - +14.6 ps, release 2.0's

The list touches 29 nets: 13 new ones, 14 nets of the design whose pins
change, among them the spare flop's output and ``_016006_``, which keeps
only its driver, and the tie nets of groups 3 and 20. The design review's
estimate of about 24 gates and six to nine groups assumed 8-bit nonzero tests
built from the registers' outputs; the reused nets cut that to 13 gates in
two groups.

Not done: a list that used more groups to shorten the read term's wires was
not tried, since the second list met every goal.
