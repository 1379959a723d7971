Clock-tree trial
================

The first placement was given a trial clock tree at SS: a trunk of BUFx12f
LVT stages from the PLL output through the bypass multiplexer, north into
the logic band and east and west on M6 and M7 with a double-width,
double-spacing rule, five taps, and leaf trees below. Clock gates that
drive more than 16 registers were copied in the trial so that each gate is
a leaf driver. The SRAM clock pins were taken off before the tree and hung
on the register tree after it.

.. list-table::
   :header-rows: 1

   * - sinks
     - pins
     - insertion from the PLL output
   * - flops
     - 2,074
     - 332 to 397 ps
   * - gated flops
     - 9,990
     - 331 to 398 ps
   * - SRAM clock pins
     - 48
     - 319 to 391 ps

Insertion missed the 350 ps target by 48 ps, and skew was 79 ps against 80.
The bypass multiplexer alone took 79 ps (planned 40), because synthesis made
it an OA222x2. The trunk took about 105 to 125 ps after the multiplexer as
planned, and the leaf trees with their gates 130 to 195 ps against 120.

Fix: the multiplexer wrapper now instantiates a fast kit cell, and the leaf
trees are the next place to look. The trial changes the netlist (copied
gates), so a real tree stage must keep that proved equivalent.
