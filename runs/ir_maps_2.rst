.. ----------------------------------------------------------------
.. ir_maps_2.rst
.. IR drop maps at 1.25 times the virus power
.. ----------------------------------------------------------------

============================================
ir_maps_2: IR Drop at 1.25 Times Virus Power
============================================

The sign-off command's power check ran the virus workload on the final
netlist of route_6 and timed its activity over the window in which every
lane and bank is busy (319,784 to 690,784 ns). Its drop analysis fed each
rail only at the five points in front of its core supply pads. The own
check then drew the maps from those node voltages at 1.25 times the power
(make check-ir-virus), since static drop is linear in the current. The maps
are doc/ir_vdd.png and doc/ir_vss.png.

.. code-block:: text

   PASS  power        5 of 5 items passed, 353 s
   PASS  ir           2 of 2 items passed, 414 s
   ir_maps: VDD worst drop at 1.25 times the power 10.8 mV (0.90%) at 1597, 1705 um, limit 24 mV (2.0%), PASS
   ir_maps: VSS worst drop at 1.25 times the power 9.9 mV (0.83%) at 1185, 1807 um, limit 24 mV (2.0%), PASS

The table compares the first maps, from a vectorless estimate on route_3,
with these.

==========================  ====================  ==================
Figure                      ir_maps_1 (route_3)   ir_maps_2 (route_6)
==========================  ====================  ==================
Power                       246 mW, vectorless    114.2 mW, virus
VDD worst, 1.25 times       98.3 mV (8.19%)       10.8 mV (0.90%)
VSS worst, 1.25 times       24.6 mV (2.05%)       9.9 mV (0.83%)
Limit                       24 mV (2.0%)          24 mV (2.0%)
==========================  ====================  ==================

Two changes lie between them: the SRAM grid halo now stops 2 um inside the
placement halo, so the rows next to a macro keep their rail via stacks, and
the power is the virus's instead of an estimate. The worst VDD spot lies in
the north band west of the notch's inside corner, as the plan expected.
The virus power (114 mW) is below the plan's estimate of 140 mW. The
activity comes from a run without cell delays, so glitch power is left out.
No ECO was made yet.
