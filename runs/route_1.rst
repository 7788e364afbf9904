.. ----------------------------------------------------------------
.. route_1.rst
.. Detailed routing of the chip pins
.. ----------------------------------------------------------------

=======================================
route_1: Chip pins without access
=======================================

The first detailed route stopped before routing:

.. code-block:: text

   [WARNING DRT-0074] No access point for PIN/in_data[1].
   [ERROR DRT-0073] No access point for PIN/chk_pair[0]. 75 pins have none. 16 ports lie on no track of their layer.

Each chip pin is a TopMetal2 box placed on its pad's bond pin, so the net
between them is closed by the overlap and needs no wire. The router still
tried to reach the pins, which lie above the signal layers (Metal1 to
Metal5). The global routing stage now marks these 75 nets special, which
both routers leave alone, and the finishing stage makes them plain nets
again before the final views are written.

=====================  ==============  ==================
Run                    route_1         route_2
=====================  ==============  ==================
Router result          DRT-0073 stop   0 violations
Detailed route time    n/a             14 s on 8 threads
Antenna check          n/a             0 net, 0 pin
=====================  ==============  ==================

Extraction in the finishing stage warns that the 75 nets are open
(RCX-0570), because it counts only wires. The sign-off routing and LVS
checks were not run on route_2.
