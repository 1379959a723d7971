First synthesis and the lane count
==================================

The first synthesis of the complete RTL at SS (LVT and RVT, no SLVT, the
func constraints) was run at ``LANES`` = 4 and, as a trial, at 8.

.. list-table::
   :header-rows: 1

   * - LANES
     - standard cells
     - standard-cell area
     - macro area
     - worst slack (ideal clocks, fan-out wires)
   * - 4
     - 56,349
     - 8,632 um2
     - 7,469 um2
     - -145 ps
   * - 8 (trial)
     - 74,306
     - 11,058 um2
     - 7,469 um2
     - -173 ps

The interpolation unit alone is 21,774 cells with 4 lanes and 41,115 with 8.
The latency goals hold only from 4 lanes up (plan, section Lane schedule),
and the read sequencer issues one source row a cycle at 8 lanes too, so 8
lanes add 18,000 cells and no throughput. ``LANES`` = 4 is the nearest
permitted value to the planned 50,000 cells, and stays. The count is 13%
over the plan, mostly in the intake (two coefficient stores) and the window
fill; the ceiling of the specification is 150,000.

The ten worst endpoints of the 4-lane netlist were the output data register
of reconstruction, fed from its beat counter. The synthesis estimate is
pessimistic there, because buffering is left to the layout: the first
placement did not show these paths.
