.. ----------------------------------------------------------------
.. signoff_timing_1.rst
.. Sign-off timing of the routed layouts
.. ----------------------------------------------------------------

==========================================================
signoff_timing_1: Sign-off timing of route_2 and route_3
==========================================================

The sign-off command ran the groups slack, electrical and clocks on the
final DEF of route_2, and again on that of route_3. Its configuration reads
no pad LEF outside the early check, so the runs used a copy of the configuration in the build folder
that adds the pad library as a macro LEF. Without it the export stopped:

.. code-block:: text

   [WARNING ODB-0092] error: unknown library cell referenced (sg13g2_Corner) for instance (IO_CORNER_NORTH_EAST_INST)

The slacks of the func and mbist modes follow in the table below, in ns.

==================  =========  =========  =========  =========
Figure              route_2    route_3    route_3    route_3
                    slow       slow       typical    fast
==================  =========  =========  =========  =========
Setup               +0.453     +0.239     +1.368     +1.772
Hold                +0.226     +0.166     +0.155     +0.042
Core clock arrival  2.309      2.308      1.456      0.965
==================  =========  =========  =========  =========

The worst setup path of route_3 runs from u_core.u_map.spare_valid through
a chain of 13 a221oi gates into u_core.u_map.g_hold, 0.16 ns below the
flow's own figure of +0.40 ns on the same layout. Hold at the fast corner
binds on the input pins of bank 5. The clocks group passed on both, with a skew
of 0.309 ns, a port skew of 0.068 ns (link_div_clk registers within
1.5 ps of their mean) and a clock slew of 67 ps. Fanout is 8 at most,
clock nets included.

Two groups failed. In shift mode the output out_clk misses setup by
5.44 ns at the slow corner (5.41 ns on route_3). It carries scan_clk itself, and the path from
the falling edge at 20 ns through the 16 mA pad into 8 pF cannot meet an
output delay of 18 ns before the next rising edge, whatever the layout.
The shift constraints need a budget of their own for out_clk. The
electrical group fails on the 49 output pads, whose own slew and
capacitance limits lie below the board loads (up to 10 pF), which wants
entries under the sign-off configuration's macro pins.

Routing, antenna, power, IR, DRC and LVS were not run.
