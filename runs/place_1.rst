.. ----------------------------------------------------------------
.. place_1.rst
.. First placement on the designed floorplan
.. ----------------------------------------------------------------

==================================
place_1: First Placement of the L
==================================

The first placement of the whole chip (LANES = 8, 37,195 cells from the first
synthesis) ran on the designed floorplan: the 2,750 um die set by the core,
the L-shaped core with the notch cut from the rows, the bank field in the
south band with 140 um channels, and the calibration SRAMs as a facing pair
in the north band. Scan flops were swapped in after the floorplan and
stitched by location into eight chains of 1,176 to 1,177 flops after global
placement. Timing is the slow corner with ideal clocks, placement
parasitics, 5% OCV and 0.21 ns of setup uncertainty.

===============================  =========================
Figure                           place_1
===============================  =========================
Setup WNS, slow corner           +0.45 ns (+0.50 ns now)
Setup TNS                        0
Utilization over the L           52.8% floorplan, 54.1% placed
Scan chains                      8, 1,176 to 1,177 flops
Floorplan check                  pass
Early sign-off                   sdc, exceptions, constrained pass
===============================  =========================

The slack lies inside the bound of 5% of the period (WNS no worse than
-0.38 ns) with margin, so no RTL path needed to be cut. The hold figure of
about -0.5 ns before the clock tree is expected with ideal clocks and was
repaired after the tree (cts_1). No placed density map was drawn; the first
look at density was the layout picture of route_3 and the congestion report
of global_route_1.
