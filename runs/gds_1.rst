.. ----------------------------------------------------------------
.. gds_1.rst
.. First merged GDS
.. ----------------------------------------------------------------

===================
gds_1: First GDS
===================

The GDS of route_3 is made in three steps from build/chicory/final.def.
The merge reads the DEF with the same LEF views as the layout stages and
the platform's layer map, and puts the kit's own layouts of the 76 masters
in place of their abstracts (cells, pads, corners, I/O fillers and the
three SRAMs). The 75 chip pins on TopMetal2 are written on the pin and the
drawing datatypes. The kit's sealring.py then adds the seal ring at the die
edge, and its filler.py adds the fill.

.. code-block:: text

   gds: 76 masters from the kit, 75 pin shapes, top chicory
   Start filling Metal
   Start filling TopMetal

The first GDS used filler.py with no_activ, because the closing notes
report that its Activ and GatPoly step ran for over 27 minutes on a die of
this size. The kit's DRC deck (main rules, density apart) and its density
rules were then run on that GDS outside sign-off, and the Activ and GatPoly
fill was run alone on the sealed GDS to measure it.

====================  ==========  ===========================================
Step                  Time        Result
====================  ==========  ===========================================
Merge                 15 s        merged.gds, one top cell, 124 MB
Seal ring             5 s         sealed.gds, die 2,750 x 2,750 um
Metal fill            145 s       Metal1 to TopMetal2
Activ and GatPoly     18.5 min    93,117 shapes each, 21 GB of memory
DRC, main rules       26 min      3,072 markers, all metal1_pin_Offgrid
Density rules         6.5 min     see the table below
====================  ==========  ===========================================

Every off-grid marker lies in the kit's own SRAM layouts (1,024 in
RM_IHPSG13_1P_256x64_c2_bm_bist and 2,048 reported at the top level in the
two RM_IHPSG13_1P_64x64_c2_bm_bist instances, for example at 1539.169,
1885.98 um), which the flow places on the manufacturing grid.

The density rules gave the figures in the following table, without and
with the Activ and GatPoly fill.

==========  =========  =========  ===========
Layer       no_activ   full fill  Limits
==========  =========  =========  ===========
Activ       28.86%     43.10%     35 to 55%
GatPoly     10.92%     19.54%     at least 15%
Metal1      40.83%     40.83%     35 to 60%
Metal2      35.74%     35.74%     35 to 60%
Metal3      42.54%     42.54%     35 to 60%
Metal4      42.31%     42.31%     35 to 60%
Metal5      40.92%     40.92%     35 to 60%
TopMetal1   43.91%     43.91%     25 to 70%
TopMetal2   36.83%     36.83%     25 to 70%
Markers     29         21         0
==========  =========  =========  ===========

Without the Activ and GatPoly fill the die fails AFil.g, AFil.g2 and GFil.g,
so the flow now runs the full fill (FILL_OPTIONS leaves it out for a quick
look). With it, 21 markers of MFil.h remain on Metal1 to Metal5: the
coverage of metal and fill in some 800 x 800 um windows over the SRAM field
and the calibration pair is under 25%, since the fill cannot enter the
macros. Denser fill round the macros, or fill patterns of a finer pitch
there, is needed. The extra rules and LVS were not run.

The GDS left in the build folder for route_5 was made with FILL_OPTIONS set
to no_activ, in 262 s for the whole GDS target. The stamp holds the fill
options, so a plain make gds fills Activ and GatPoly again (1,340 s, full
fill measured on route_3).
