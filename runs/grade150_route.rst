.. ----------------------------------------------------------------
.. grade150_route.rst
.. Closure of the 150 MHz grade
.. ----------------------------------------------------------------

===================================================
grade150_route_1 to grade150_route_3: 150 MHz Grade
===================================================

1 Start
=======

The grade is the RTL frozen at ab8e0f4 with the core period of 6.666 ns
(constraints/grade_150.sdc), on the die, pads, grid and macro field of
route_12. Synthesis gave 32,701 cells against 32,519 at 133 MHz, and its
estimate missed the clock by 0.002 ns on a GPIO synchronizer, as at
133 MHz. The crossing bounds fall from 7.0 ns to 6.1 ns with the period.

Before any change the scan stitch put a flop of the divided output link
clock right after the divider (u_core.u_clk.divide_state) in chain 4.
The divider's Q is the clock of that flop and its scan data, so hold
missed by 0.52 ns at the fast corner, and the repair could not buffer a
clock net. The stitch now moves the divider past such flops. At 133 MHz
the divider is followed by a core-clock flop, so route_12 is unchanged.

2 Worst Paths by Class
======================

checks/path_classes.tcl times every core-clock endpoint with sign-off's
parasitics (or the global-route estimate) and names the worst path of
each class. The table gives setup at the slow corner from the sign-off
timing runs of the three layouts, in ns.

==============================  ==========  ==========  ==========
Class                           route_1     route_2     route_3
==============================  ==========  ==========  ==========
SRAM read into registers        -0.123      -0.248      +0.544
Into the SRAMs                  +0.431      +0.476      +1.095
Bank M stage                    +0.039      +0.195      +0.772
Crossbar into bank FIFOs        +2.149      +2.389      +2.372
Mapper hold-group chain         +0.063      +0.142      +1.018
Sequencer parity                +0.823      +0.903      +0.537
Sequencer output                +1.745      +1.949      +1.628
Other                           +0.089      +0.217      +0.633
Endpoints missed                8           11          0
==============================  ==========  ==========  ==========

2.1 grade150_route_1
--------------------

With the settings of route_12 the only class that missed was the read of
the calibration macros. The worst path ran from u_cal_lo's A_DOUT[40]
(5.45 ns from clock to output) through one sg13g2_buf_1 that drove 207 fF
over about 400 um to read_lo[40] and the BIST's cal_lo_word[40]. That
buffer took 0.99 ns and its 1.31 ns slew raised the setup time to 0.60 ns.
The registers lay at (1080, 1906) and the pin near (1316, 1758), pulled
away from the macro by the logic they feed, because global placement
weighed every net alike.

.. code-block:: text

   u_cal_lo/A_CLK                     1.697
   u_cal_lo/A_DOUT[40]   5.447        7.144
   rebuffer11234/X       0.989        8.133   slew 1.307
   cal_lo_word[40]/D     0.099        8.233
   required (setup 0.605)             8.110   slack -0.123

2.2 grade150_route_2
--------------------

A larger SRAM clock lead (0.75 ns in place of 0.5 ns) was tried first.
The tree builder taps the tree net whose arrival is nearest the aim, and
for u_cal_hi it took a buf_2 tap that drove 191 fF far from the macro, so
that macro's clock came 0.33 ns ahead instead of 0.75 ns, and its read
missed by 0.248 ns on the same weak buffering of the data. A lead does
not mend a data net that loses 1.1 ns, so the change was taken back.

2.3 grade150_route_3
--------------------

Global placement now weights nets by timing (flow/settings_150.tcl,
place_timing_driven), with the netlist left alone
(-keep_resize_below_overflow 0) so that the scan stitch still builds the
scan enable tree. The read registers moved to the macro outputs, and
every class met. The worst setup is on the macros' read (+0.544 ns) and
on the sequencer's parity (+0.537 ns).

3 Flow Against Sign-off
=======================

The flow's finishing stage and sign-off agree within 35 ps on all three
layouts.

=================  ===================  ================  =================
Run                Figure               Finishing stage   Sign-off
=================  ===================  ================  =================
grade150_route_1   setup, slow, func    -0.09 ns          -0.123 ns
grade150_route_1   hold, fast           +0.03 ns          +0.044 ns
grade150_route_2   setup, slow, func    -0.26 ns          -0.248 ns
grade150_route_3   setup, slow, func    +0.53 ns          +0.538 ns
grade150_route_3   hold, fast           +0.04 ns          +0.042 ns
=================  ===================  ================  =================

At global route, grade150_route_3 read +0.60 ns on the macros' read and
+0.61 ns on the mapper's chain with the estimate, within 60 ps of
sign-off on the read and 0.4 ns pessimistic on the chain.

4 Result
========

grade150_route_3 (final DEF SHA-256 beginning 03a5ef35) passes sign-off's
slack, electrical, clocks and sdc checks (signoff_150_timing_3): setup
+0.538 ns at the slow corner in func and mbist, hold +0.042 ns, with no
overflow left after the router's passes and no routing or antenna fault.
Its cell area is 1.853 mm2 (51%), against 1.848 mm2 at 133 MHz. The clock
lead and repair settings are those of route_12. check-clock reads core
clock insertion of 2.170 ns at most (1.979 ns mean) at the slow corner,
and the 38 SRAM clock pins 0.428 to 0.569 ns ahead of the registers' mean
(0.165 to 0.263 ns at the fast corner).
