.. ----------------------------------------------------------------
.. ir_eco_1.rst
.. Static IR drop ECO on the routed layout
.. ----------------------------------------------------------------

=========================================
ir_eco_1: Wider Top Straps at the IR Peak
=========================================

The ECO takes the frozen routed layout (build/chicory/final.odb) and adds
metal on TopMetal1 and TopMetal2 only, with TopVia2 arrays between them.
No cell is added or moved, and Metal1 to TopVia1 are unchanged, so the
signal routing and the lower grid stay as routed. ``make eco`` writes
build/eco/final.odb and final.def in about a second, and ``make eco-gds``
runs the main GDS steps on the ECO's DEF.

1 Cause
=======

Sign-off's static drop at virus power on the frozen layout is a broad dome
over the middle of the L, not a local spot. It peaks in the north band west
of the notch, at 8.51 mV on VDD and 7.68 mV on VSS, and stays above 6.4 mV
(three quarters of the VDD peak) from about x 593 to 2093 um and y 949 to
2060 um. The drop solver was run by hand on the same layout and power with
parts of the grid made ideal, to split the VDD drop:

==========================================  =====================
Grid in the solver                          VDD worst drop
==========================================  =====================
As built                                    8.51 mV
Core ring ideal (fed along its whole run)   5.61 mV
TopMetal1, TopMetal2 and top vias ideal     0.85 mV
==========================================  =====================

About 0.85 mV lies in the Metal1 rails and the via stacks, about 2.9 mV in
the ring and its feeds, and the rest in the top-metal mesh. The 2.2 um
straps of each supply stand 37.8 um from the other supply's, and each
crossing of a TopMetal1 and a TopMetal2 strap of one supply has a single
TopVia2 cut (2.2 ohm). The drop builds up along the straps from the ring.
Straps widened only inside the hot area took 16% off the VDD peak, while
the same straps widened along their whole run and joined to the ring with
via arrays took 54% off.

2 Changes
=========

Each strap of either supply that crosses one of the boxes below gets a
wider copy over its whole run, from the core ring to the ring or to 4.2 um
short of the notch. The copy is 12 um wide where the nearest strap on the
layer is 37.8 um away and 8 um wide where it is 18.9 um away. Every
crossing with a strap of the same supply, the ring included, gets a TopVia2
array over the whole overlap (0.9 um cuts, 1.06 um apart, 0.55 um
enclosure), which replaces the single cut there. The changes are listed in
the following table.

=======================  =============================  =================================  ========================
Spot                     Box (um)                       Figure that called for it          Change
=======================  =============================  =================================  ========================
North band, west of the  x 593 to 1825,                 VDD 8.51 mV at (1402.6, 1545.6),   Straps crossing the box
notch                    y 1270.7 to 2060               VSS 7.68 mV at (1568.9, 1663.6)    widened, both layers
Upper bank pairs, their  x 593 to 2093,                 VDD 7.51 and 7.63 mV in the upper  Straps crossing the box
channel and the spine    y 949 to 1270.7                channels, 8.26 mV at the spine's   widened, both layers
                                                        north end (1263.1, 1213.4)
=======================  =============================  =================================  ========================

Altogether 85 straps were widened. VDD got 835 TopVia2 arrays with 15,024
cuts and VSS 854 arrays with 14,052 cuts. The script checks every new
shape against all other metal of its layer, at 1.64 um on TopMetal1 and
5 um on TopMetal2 for wires over 5 um wide, and found nothing. The densest
200 um window holds 42% TopMetal1 and 40% TopMetal2, against a maximum of
70%.

No Metal5 was added. The 0.85 mV left with ideal top metal lies in the
Metal1 rails and stacked vias, which a Metal5 strap would reach only
through new stacks across the signal layers. No clock buffer was moved.
The worst clock buffers lie 0.15 to 0.4 mV above the median of the cells
within 40 um, before and after, which is no crowding that a move would
mend.

3 Results
=========

Both runs fed each rail at the five points in front of its pads and ran
the virus workload on the final netlist. The before column is the frozen
layout, the after column the ECO. Each place is the worst cell pin in the
area named, in um.

=====================================  ========================  ========================  ==========
Figure at virus power                  Frozen layout             ECO                       Change
=====================================  ========================  ========================  ==========
Virus power                            130.94 mW                 131.01 mW                 +0.06%
VDD worst                              8.51 mV (1402.6, 1545.6)  3.95 mV (1338.7, 1372.6)  -54%
VSS worst                              7.68 mV (1568.9, 1663.6)  3.84 mV (1407.3, 1277.3)  -50%
VDD at the notch's inside corner       7.92 mV                   3.46 mV                   -56%
VSS at the notch's inside corner       7.17 mV                   3.28 mV                   -54%
VDD, lower bank channels (west, east)  5.38, 5.34 mV             3.25, 3.29 mV             -40%, -38%
VDD, upper bank channels (west, east)  7.51, 7.63 mV             3.78, 3.74 mV             -50%, -51%
VSS, lower bank channels (west, east)  4.29, 4.38 mV             2.90, 3.01 mV             -32%, -31%
VSS, upper bank channels (west, east)  5.94, 6.53 mV             3.18, 3.25 mV             -47%, -50%
VDD worst at 1.25 times the power      10.64 mV (0.89%)          4.94 mV (0.41%)           -54%
VSS worst at 1.25 times the power      9.60 mV (0.80%)           4.79 mV (0.40%)           -50%
=====================================  ========================  ========================  ==========

The notch corner figures are the worst within 50 um of the corner at
(1824.96, 1666.98). The channels are the four 140 um channels between the
banks of a pair. The upper channels stood at 7.5 mV and the lower ones at
5.4 mV, so only the upper ones were a peak. The power rose by 0.07 mW of
switching power, from the capacitance of the wider straps over the Metal5
wires. The bench's earlier virus run (107.4 mW) gave the same cut on the
same layouts, 8.11 to 3.75 mV on VDD and 7.33 to 3.62 mV on VSS.

.. code-block:: text

   drop/VDD pass 0.7095 % (at most 1.6), 8.51 mV at _49161_ (1402.6, 1545.62)
   drop/VSS pass 0.64008 % (at most 1.6), 7.68 mV at clkbuf_4_1__f__00772_ (1568.88, 1663.59)

   PASS  frozen       19 of 19 items passed, 73 s
   PASS  routing      6 of 6 items passed, 168 s
   drop/VDD pass 0.329 % (at most 1.6), 3.95 mV at _46634_ (1338.72, 1372.56)
   drop/VSS pass 0.31967 % (at most 1.6), 3.84 mV at clkbuf_8_20_0__00772_ (1407.32, 1277.34)

The frozen check compared the ECO with build/chicory/final.def on ports,
logic, netlist, clock tree, placement, base layers, pins, pin order and
outline, and wire by wire on Metal1 to TopVia1, with no change. Its
nets_rerouted figure of 2 counts VDD and VSS. The routing, grid, antenna
and placement checks passed on the ECO as well.

4 Unchecked
===========

The kit's DRC deck was not run on the new wires, so the spacing, enclosure
and density rules of TopMetal1, TopMetal2 and TopVia2 rest on the script's
own check and the router's checker. The ECO's GDS was not built. Timing
and LVS were not run on the ECO. The goals of the ECO's configuration
(ir_drop_pct at most 0.42, ir_drop_mv at most 5.1) were read from the ir
figures by hand, since the goals check also needs the bench's figures.
The frozen layout was rebuilt three times during the work. The figures
here are all on the build whose final.def has the SHA-256 sum beginning
2faf6fc3, and the grid is the same in every rebuild.
