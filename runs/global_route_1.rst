.. ----------------------------------------------------------------
.. global_route_1.rst
.. Global route overflow in the channels
.. ----------------------------------------------------------------

=====================================
global_route_1: Overflow in channels
=====================================

The first global route used the layer adjustments that the closing notes
give for the kit at this size (Metal2 0.65, Metal3 0.5, Metal4 and Metal5
0.15, and Metal1 0.65 alike). It ended with overflow against the adjusted
capacity, although the die as a whole was little used:

.. code-block:: text

   [INFO GRT-9010] 1475 gcell edges exceed the adjusted capacity by 2783 tracks; all have free tracks.
   Total          3836030        492435           12.84%            13 /  7 / 2783
   [INFO GRT-9011] Tightest area (820.8, 1814.4) (849.6, 1843.2) um: 101% of what detailed routing can fill

A map of the congestion report over the placement showed three places: the
80 um calibration channel between cal_lo and cal_hi (horizontal, at both
ends of the pair), the spine between banks 3 and 4 where the crossbar and
read buses leave the bank field (vertical), and the edges of the upper banks.
Their demand is set by the floorplan. The diodes at the SRAM pins were not
the cause, since a route without them left 2619 tracks of overflow.

Region adjustments cannot help, because the router takes them as a further
cut on top of the layer adjustment (the channel capacity fell from 27 to
16 tracks and the overflow rose to 3892). The fix lowers the layer
adjustments, most on the vertical layers that the spine needs, since the
rest of the die uses a tenth of its tracks.

=================================================  ========  =================
Adjustments (Metal1 to Metal5)                     Overflow  Tightest area
=================================================  ========  =================
0.65, 0.65, 0.5, 0.15, 0.15                        2783      101%, channel
0.5, 0.5, 0.3, 0.15, 0.15                          502       105%, spine
0.3, 0.3, 0.3, 0.15, 0.15                          108       108%, spine
0.3, 0.2, 0.3, 0.05, 0.15                          92        112%, spine
0.3, 0.2, 0.2, 0.05, 0.05 (kept)                   2         114%, spine
=================================================  ========  =================

After the incremental repair the kept setting leaves 1 or 2 tracks on one
or two gcell edges (1 in route_2, 2 in route_3), always at a pin edge of a
calibration SRAM near the end of its channel, for example:

.. code-block:: text

   comment: capacity:38 usage:38 congestion:1
   bbox = (820.8000, 1771.2000) - (828.0000, 1778.4000) on Layer -

The edge straddles the macro's top edge (cal_lo ends at y 1771.66 um), where
the obstruction of the macro takes most of the capacity of the pin's layer.
Lower adjustments down to 0.15, 0.1, 0.1, 0.05 and 0.05 and 100 congestion
passes only moved the single track to the same place at cal_hi, so it is a
way into a pin rather than a crowded channel. The router marks these edges
as having free tracks, and detailed routing closed with no violation in
route_2 and route_3. The overflow therefore stays at 1 to 2 tracks, not 0.

The spine neck stays the tightest place, at 114% of what detailed routing
can fill over 0.3% of the die. A wider spine, or a floorplan that takes part
of the crossbar round the upper banks, would relieve it.
