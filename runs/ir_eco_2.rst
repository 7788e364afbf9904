.. ----------------------------------------------------------------
.. ir_eco_2.rst
.. The IR ECO with TopMetal2 spacing to its own net
.. ----------------------------------------------------------------

=============================================
ir_eco_2: ECO Straps Clear of Their Own Net
=============================================

1 Cause
=======

The first full sign-off of the ECO (signoff_eco_3) failed one rule of the
kit's deck on TopMetal2, while every other check passed.

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 1829 s
   fail rule/TM2.b: 1 of '5.25. TM2.b: Min. TopMetal2 space or notch: 2.0 um.' at (2339.68, 1365.80)

The widened VSS strap at y 1353.28 to 1365.28 um ran out to the outer edge
of the east core ring, and stopped 1.05 um below the 13.3 um TopMetal2
feed that joins the VSS ring to its pad at y 1366.33 um. Both are VSS, and
the ECO's clearance check held only other nets to the spacing.

2 Fix
=====

The clearance check of eco/ir_straps.tcl now also holds shapes of the
strap's own net to the spacing unless they touch. A widened strap that
comes too near one where it reaches the ring ends at the core edge
instead, and joins the ring through its original 2.2 um strap. The ECO
still widens 85 straps; VDD has 831 TopVia2 arrays (14,924 cuts) and VSS
850 (13,972 cuts), 4 arrays fewer on each net. A merge of the ECO's DEF
checked outside sign-off found no TopMetal2 or TopMetal1 gap or notch under
the spacing, and the ECO's sign-off drc check then passed.

3 Results
=========

The figures of the release run signoff_eco_4 against the frozen layout
(signoff_full_6) are given in the following table.

=====================================  ========================  ========================
Figure                                 Frozen layout             ECO (ir_eco_2)
=====================================  ========================  ========================
Virus power                            130.94 mW                 131.01 mW
VDD worst drop at virus power          8.51 mV (0.710%)          4.09 mV (0.341%)
VDD worst at 1.25 times the power      10.6 mV (0.89%)           5.1 mV (0.43%)
VSS worst at 1.25 times the power      9.6 mV (0.80%)            4.8 mV (0.40%)
Setup, slow corner                     +0.641 ns                 +0.624 ns
Hold, fast corner                      +0.056 ns                 +0.057 ns
Clock latency, worst clock             3.388 ns                  3.416 ns
DRC markers                            0                         0
=====================================  ========================  ========================

The VDD drop came out 0.14 mV above ir_eco_1's, where the shortened straps
end. It stays within the ECO's goal of 0.42% and 5.1 mV at virus power,
a cut of 52% on VDD. Setup lost 17 ps and the clock latency rose by 28 ps,
which matches the added capacitance of the wider straps over the Metal5
wires; the paths were not compared one by one.
