.. ----------------------------------------------------------------
.. ir_maps_1.rst
.. First static IR drop maps
.. ----------------------------------------------------------------

=====================================
ir_maps_1: First static IR drop maps
=====================================

The IR check ran on the routed layout of route_3, fed only at the ten ring
points of the sign-off configuration. No virus activity exists yet, so the
power is a vectorless estimate with 0.5 transitions per core clock period
on every net, and it is marked so in the check's output. The pads draw on
the pad ring and take no power in the grid, as at sign-off. The drop is
computed at that power and scaled by 1.25, since static drop is linear in
the current.

.. code-block:: text

   ir_maps: vectorless estimate, activity 0.5 on every net
   Total power      : 2.46e-01 W
   ir_maps: VDD worst drop at 1.25 times the power 98.3 mV (8.19%) at 1241, 1697 um, limit 24 mV (2.0%), FAIL
   ir_maps: VSS worst drop at 1.25 times the power 24.6 mV (2.05%) at 1134, 1686 um, limit 24 mV (2.0%), FAIL

The average drop of the two rails is alike (13.8 mV and 11.2 mV before
scaling), but the worst VDD drop is four times that of VSS. The worst 119
pins lie on one cell row, the last below cal_lo. Its VDD rail (Metal1, at
y 1697.22 um) runs 1,507 um and has 10 via stacks to TopMetal1, none under
the 780 um of cal_lo. The rail lies 0.08 um outside the macro's 10 um halo,
and the grid leaves out every via stack that reaches into the halo. The VSS
rail of the same row lies at the row's other edge and keeps its stacks.

==================  ==========  ==========
Figure              VDD         VSS
==================  ==========  ==========
Grid power          246 mW      246 mW
Average drop        13.8 mV     11.2 mV
Worst, 1.25 times   98.3 mV     24.6 mV
Limit               24 mV       24 mV
==================  ==========  ==========

A scan of all 258 rails of each net in the final DEF finds two VDD rails,
and no VSS rail, with a stretch of over 200 um between via stacks: the one
above at y 1697.22 um (907 um without a stack) and the row above bank 2 at
y 994.14 um (605 um), 1.1 um outside that bank's halo.

On route_5, with the current RTL, the check gives 106.7 mV (8.90%) on VDD
on the same row and 24.6 mV on VSS, at 246 mW of grid power, so the cause
is unchanged.

The fix belongs to the power grid: the rows next to a macro's halo need
their rail stacks (a grid halo that ends at the row edge, or rows cut one
row further from the macros), and the middle band then needs its own
estimate again. The vectorless power (246 mW) lies well above the planned
virus power (140 mW), so the figures are pessimistic until the virus run of
the testbench gives the activity.
