.. ----------------------------------------------------------------
.. grade150_power.rst
.. Virus power, static drop and IR ECO of the 150 MHz grade
.. ----------------------------------------------------------------

===========================================================
grade150_power: Virus Power and IR ECO of the 150 MHz Grade
===========================================================

1 Virus at 6.666 ns
===================

The virus run of the locked bench (+test=virus) was run at the grade's
period on the RTL with the activity probe (``make virus-activity
GRADE=150``) and by sign-off on the final netlist (signoff_150_full_1). The
window in which every lane and bank is busy runs from 361,784 to
466,784 ns, 15,752 core cycles. The busy fraction of each unit in that
window is given in the following table, against the 133 MHz chip.

===============================  ==================  ==================
Unit                             133 MHz             150 MHz
===============================  ==================  ==================
Lanes 0 to 3, busy               0.976 each          0.967 each
Banks 0 to 7, busy               0.750 each          0.745 each
Bank inserts, moves (per cycle)  0.184, 0.549        0.182, 0.545
===============================  ==================  ==================

The lanes lose 0.9 points because the input link keeps its 100 MHz byte
rate while the core runs 12.8% faster, so the trapezoid queue runs dry a
little more often. Sign-off's power at that activity is given in the
following table, in mW.

===================  ==================  ==================
Part                 133 MHz             150 MHz
===================  ==================  ==================
Total                130.94              146.50
Clock tree           17.74               19.67
Registers            50.50               57.05
Logic                7.46                8.12
SRAM macros          29.19               32.43
Pads                 26.05               29.23
===================  ==================  ==================

Power rises by 11.9%, a little less than the clock's 12.8%, because the
lanes are a little less busy.

2 Static Drop
=============

Fed at the ten core supply pads only, the frozen layout grade150_route_3
drops 0.783% on VDD (9.39 mV) and 0.709% on VSS (8.51 mV) at the virus
power (signoff_150_full_1). check-ir-virus scales the same node voltages
to 1.25 times the power:

.. code-block:: text

   ir_maps: VDD worst drop at 1.25 times the power 11.7 mV (0.98%) at 1349, 1803 um, limit 24 mV (2.0%), PASS
   ir_maps: VSS worst drop at 1.25 times the power 10.6 mV (0.89%) at 1271, 1572 um, limit 24 mV (2.0%), PASS

The peak lies where the 133 MHz chip's does, in the north band and over
the upper bank pairs, and three quarters of it (7.0 mV and up on VDD)
covers x 464 to 2299 um and y 812 to 2068 um, wider than the 133 MHz
spots on the west, south and east.

3 ECO
=====

The ECO runs the scripts of ir_eco_2 (eco/ir_eco.tcl, eco/ir_straps.tcl)
on the grade's routed database, with the grade's spots in
eco/spots_150.tcl. Each box names the figure that calls for it. The ECO
widened 97 straps on TopMetal1 and TopMetal2 (85 at 133 MHz), with 884
TopVia2 arrays on VDD (18,283 cuts) and 906 on VSS (17,437 cuts), and no
clearance fault. It moves no cell. The ECO's DEF begins 4e135fa8, and
its maps call it ir_eco_150.

The figures of the release run signoff_150_eco_2 against the frozen
layout (signoff_150_full_1) are given in the following table.

=====================================  ========================  ========================
Figure                                 Frozen layout             ECO (ir_eco_150)
=====================================  ========================  ========================
Virus power                            146.50 mW                 146.58 mW
VDD worst drop at virus power          9.39 mV (0.783%)          4.52 mV (0.376%)
VDD worst at 1.25 times the power      11.7 mV (0.98%)           5.6 mV (0.47%)
VSS worst at 1.25 times the power      10.6 mV (0.89%)           5.1 mV (0.43%)
Setup, slow corner                     +0.538 ns                 +0.525 ns
Hold, fast corner                      +0.042 ns                 +0.041 ns
Clock latency, worst clock             3.576 ns                  3.629 ns
DRC markers                            0                         0
=====================================  ========================  ========================

The ECO cuts the VDD drop at virus power by 52%, within its goal of 0.47%
and 5.6 mV. Both rails stay well within 2% at 1.25 times the power before
and after it. As at 133 MHz, setup lost a little (13 ps) and the worst
clock latency rose (53 ps) with the wider straps over the Metal5 wires. The maps before
and after share one colour scale (doc/ir_150_eco_*.png).

4 Failed Run
============

The ECO's first release run stopped at its frozen check with "frozen.start
is the final layout itself". The picture rule of the Makefile depended on
the GDS stages, so ``make picture GRADE=150 BUILD=build/eco_150`` had run
the whole flow into the ECO's folder and written the chip's routed
database over the ECO's. The picture now reads the GDS as it stands and
starts no stage. The ECO, its GDS and the grade's views were made again,
with the same ECO DEF and byte-identical constraints and models, and the
release run then passed. antenna_strict_2 was run again on the new GDS (0
markers in 28 minutes), as was the layout picture.
