.. ----------------------------------------------------------------
.. signoff_full_1.rst
.. First full sign-off run and its fixes
.. ----------------------------------------------------------------

=========================================
signoff_full_1: First Full Sign-off Run
=========================================

1 Result
========

The sign-off command ran every check on the GDS of route_5 with the full
Activ and GatPoly fill (commit 94cbaeb, 19 minutes on 14 cores). Timing
passed in every mode at every corner, and LVS passed, 26 of 26 items. The
failures fell into the groups below.

============  ==================================================================
Check         Seen
============  ==================================================================
rtl, equiv,   The netlist reader stopped at ``scan_enable_tree_0_10``: a scan
structure,    enable buffer and its output net had the same name
crossings,
gatesim,
power, ir
parasitics    645 nets unannotated, the same scan enable nets
grid          IOVDD and IOVSS had no block pin and no feed point
routing       75 chip pins on TopMetal2, above the top signal layer
drc           Metal1 to Metal5 density under 25% in 1 to 7 windows of
              800 x 800 um each (M1Fil.h to M5Fil.h), over the SRAM field
electrical    Capacitance on the 12 gpio ports, 10 pF against the inout
              pad's 0.66 to 1.69 pF limit
record        No runs/signoff.csv yet
============  ==================================================================

.. code-block:: text

   PASS  slack        57 of 57 items passed, 159 s
   PASS  clocks       27 of 27 items passed, 245 s
   PASS  lvs          26 of 26 items passed, 1154 s
   FAIL  drc          3 of 8 items passed, 1027 s
   fail rule/M2Fil.h: 7 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler
        coverage ratio for any 800.0 x 800.0 um2 chip area [%]: 25.00'

2 Fixes
=======

The scan stitching now names each enable buffer's net with a ``_net``
suffix. The chip pins are placed on the Metal5 shape of each pad's bond pin,
which reaches every metal at that spot, so no port lies above the top
signal layer. The sign-off configuration feeds IOVDD and IOVSS at the
bond-side pin of each I/O supply pad. The density and gpio capacitance
misses are open, as the pending list says.
