First placement
===============

The first netlist (56,225 cells, 12,257 flops) was placed through the whole
flow up to detailed placement: 404.0 x 80.7 um core, 52.0% utilization at
the floorplan and 54.1% after placement, counting every instance. Region
densities were 44.8% (west band), 43.9% (intake), 50.8% (middle 160 um),
45.5% (east band) and 62.7% in the macro row beside the PLL. Global routing
estimated no hard overflow.

Placed timing at SS with ideal clocks missed by far: WNS -197 ps, TNS
-37.4 ns, hold -2.8 ps. The worst paths from the timing report:

::

    fetch_ready -> u_winfill.owed[10]                                  -197.08
    u_lane.sum_direction -> u_lane.vertical_product[1][2][24]          -142.16
    u_idct4.g_row[1].u_row.x1_49[0] -> g_transpose[1].stored[1][2][13] -120.71
    u_idct4.g_column[1].u_column.x0_91[0] -> residual_values[64]       -118.74
    u_intake.read_page -> u_idct4.g_row[0].u_row.x0_91[17]             -118.41

Diagnosis and fixes:

* ``fetch_ready`` ran through the owed-beat adder. The port is now
  registered, and the owed count, serial number and request queue follow a
  registered transfer flag a cycle later.
* The lane selected the direction's row store and multiplied 18 x 8 in one
  cycle, with the vertical coefficients fanned out to every lane. The
  selected taps and a local copy of the coefficients are now registered.
* The inverse DCT summed, rounded and stored in one cycle. The passes now
  register the even and odd terms with the rounding folded in, the selected
  row is registered before the products, and constant product bits are no
  longer registered. This costs one cycle of latency on the residual path.

Unit synthesis had met these paths at 889 ps. Placement showed 100 to
150 ps more delay than the synthesis estimate, so units are now checked at
760 ps before they are placed.

Not run here: clock tree, routing, hold repair, and timing at FF.
