.. ----------------------------------------------------------------
.. route_4.rst
.. Routing record of route_4 and route_5
.. ----------------------------------------------------------------

=========================================
route_4: Current RTL and SRAM pin slew
=========================================

route_4 ran the whole flow again from synthesis, on the RTL that adds the
operation FIFO module (op_fifo) of the bank pipeline. Synthesis gave 36,949
cells without buffers, ties, pads and macros, and the flow reached the
routed layout in 65 s. Sign-off timing of route_4 found one pin over its
slew limit beside the 49 pads with board loads:

.. code-block:: text

   u_core.u_sort.g_bank[2].u_bank.u_mem.g_macro.u_sram/B_ADDR[7]    0.595200    0.633334   -0.038134 (VIOLATED)

The design repair at global routing met the limit on the route estimate,
and extraction then raised the slew by 6%. route_5 keeps 15% of every slew
limit in hand in that repair.

==============================  ==============  ==============
Figure                          route_4         route_5
==============================  ==============  ==============
Setup WNS, slow, flow           +0.71 ns        +0.67 ns
Hold WNS, fast, flow            +0.07 ns        +0.07 ns
Setup WNS, slow, sign-off       +0.306 ns       +0.339 ns
Hold WNS, fast, sign-off        +0.079 ns       +0.083 ns
Shift out_clk, slow, sign-off   -5.145 ns       -5.149 ns
Core slew violations            1, 38 ps over   1, 13 ps over
Overflow after repair           6               6
Router violations               0               0
Cell area                       1.946 mm2, 51%  1.946 mm2, 51%
==============================  ==============  ==============

The margin took the miss from 38 ps to 13 ps (0.6085 ns against 0.5952 ns)
but did not close it. The pin is driven straight by an sg13g2_o21ai_1
(_32225_), a cell that the library has in one size only, with a diode on
the net, so the repair would have to buffer it. It stays open.

The overflow of 6 tracks lies on four gcell edges at the east end of the
calibration channel (x 1576.8 um, y 1771 to 1814 um), on the pin edge of
cal_lo, as in global_route_1. The clock insertion check on route_4 gave a
slow-corner insertion of 2.403 ns at most (2.161 ns mean) and SRAM leads of
0.448 to 0.659 ns.
