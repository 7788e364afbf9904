.. ----------------------------------------------------------------
.. reset_edges_1.rst
.. Reset sweep across the APB crossing with layout delays
.. ----------------------------------------------------------------

===============================================================
reset_edges_1: Reset Sweep Across the APB Crossing, Two Layouts
===============================================================

1 Runs
======

The bench's reset_edges run drops presetn alone across a core register
write and a CAL_CMD 1 write while the chip prints, and rst_n alone across a
core register read, at offsets from the clk and pclk edges that follow the
departure of the request (the second pclk edge of the transfer). After each
presetn point it reads back every writable core register, the written one
or the calibration entry included, and it watches print_busy throughout. After each rst_n point it checks
how the read ended and after how many pclk edges. The zero-delay runs cannot
show a fault of this kind, so the sweep was run on routed netlists with
their delays, with ``make reset-edges-gates`` (tools/reset_edges.mk).

The target writes the netlist and an SDF from the layout's final.odb and
the finishing stage's final_slow.spef (flow/sdf.tcl). The SDF holds the slow
corner (1.08 V, 125 C) with the sign-off capacitance scale of that SPEF,
and the simulator takes its late values, with the kit's cell models and
their timing checks, and with notifiers at rest. The same bench file, that
of this record, ran on both layouts, which have the same ports.

======================  ====================================================
Layout                  Source
======================  ====================================================
release30               Release 3.0 before the mend, commit 29c6981, routed
                        by ``make route`` in its own work tree
mended                  Commit 576b32b, with the APB handshake registers
                        cleared only under both resets (5cee6c6) and the
                        in_ready constraint (8d336df)
======================  ====================================================

The sweeps are given in the following table. Offsets are taken at the pins.

======================  ====================================================
Sweep                   Points
======================  ====================================================
clk windows             Clk edges 1 to 6 after the departure, each from half
                        a clk period before to half after, so the windows
                        join up (presetn and rst_n)
pclk windows            Pclk edges 1 to 3 after the departure, from 5 ns
                        before to 1 ns after, and 1 ns each side in the
                        bench's default run (rst_n only)
Step                    20 ps (``RESET_EDGES_SWEEP``), and 250 ps in the
                        bench's default run
======================  ====================================================

A reset takes longer from its pin to the crossing flops than a clock edge
takes to reach them, so a reset that meets a clock edge at those flops
falls some nanoseconds before that edge at the pins. The pclk windows open
5 ns ahead for that reason. rst_n points before the departure are left
out, since a read whose request has not left is a new access, which may
end four pclk cycles later (Interface Datasheet, section 7.1).

The runs and their wall times on the shared machine (load about 9, two
simulator threads a run) were as follows.

======================================================  ===========  ======
Command                                                 Layout       Wall
======================================================  ===========  ======
``make reset-edges-gates``, with RESET_EDGES_LAYOUT     release30    1063 s
set to the release's build and RESET_EDGES_NAME to
release30
``make reset-edges-gates``                              mended       1277 s
the same simulation at the bench's 250 ps step          release30    106 s
the same simulation at the bench's 250 ps step          mended       124 s
the same simulation, presetn write sweep at clk edge 4  release30    70 s
only (376 points)
======================================================  ===========  ======

2 Results
=========

The table gives the points and the failing points of each sweep at 20 ps.

====================================  =================  =================
Sweep                                 release30          mended
====================================  =================  =================
presetn across a TILT_HI write        2,256, 27 failing  2,256, 0 failing
presetn across CAL_CMD 1              2,256, 0 failing   2,256, 0 failing
rst_n across a TILT_LO read           2,619, 23 failing  2,662, 0 failing
Reads that returned the value         138                714
Pending read end after rst_n fell     4 to 5 edges       4 edges
Wait states of a core read or write   4                  4
Verdict                               BENCH FAIL         BENCH PASS
====================================  =================  =================

At the 250 ps step, release30 failed at three presetn points and the
mended layout passed. Over 48 reads and 48 writes at many clk and pclk
phases every core access took 4 wait states on both layouts and on the RTL,
as the Interface Datasheet, section 7.1, gives.

.. code-block:: text

   release30:
   reset_edges: presetn across a write of 06, 2256 points, 27 failing
   reset_edges: presetn across CAL_CMD 1, 2256 points, 0 failing
   reset_edges: rst_n across a read of 05, 2619 points, 23 failing, 138 answered before the reset was seen
   mended:
   reset_edges: presetn across a write of 06, 2256 points, 0 failing
   reset_edges: presetn across CAL_CMD 1, 2256 points, 0 failing
   reset_edges: rst_n across a read of 05, 2662 points, 0 failing, 714 answered before the reset was seen
   reset_edges: pending read ended 4 pclk edges after rst_n fell (min 4, max 4)

3 Release 3.0
=============

The first failing point of release30 is presetn 3,539 ps before clk edge 4
after the departure, in a write of 0xED over 0x12 to TILT_HI, which then
read 0x13. Every other core register kept its value, and print_busy stayed
high. Of the 27 failing points, 26 lie between 3,539 and 2,959 ps before
clk edge 4, which ends the access's run cycle where the core takes the
request on the first clk edge after its departure. The last lies 3,059 ps
before clk edge 5 (0x34 over 0xCB read 0x10), at a pclk phase where the
core took the request one clk edge later. The run that swept clk edge 4
alone, whose points met other pclk phases and values, failed at 22 of its
376 points, all in the same range. The following table gives some of the
failing points.

==============  =========  =========  =========
Offset (ps)     Old        New        Read
==============  =========  =========  =========
-3,539          0x12       0xED       0x13
-3,419          0x00       0xFF       0x01
-3,299          0x00       0xFF       0x03
-3,239          0x03       0xFC       0x10
-3,019          0x10       0xEF       0x4B
-2,959          0x4B       0xB4       0x34
==============  =========  =========  =========

At the first point bits 1 and 4 kept their old value while bit 0 took the
new one, so only part of the register took the store edge. At the later
points every bit read either its new value or 0, a half-cleared byte, with
fewer zeros the later presetn fell. In release 3.0 presetn alone cleared
the core half of the crossing, the held address, data and access state
among it, while the store was under way, and the clear reached those flops
at different times. The calibration write never failed, because its entry
comes from CAL_LO and CAL_HI, which presetn does not clear.

The first failing rst_n point is 2,200 ps before pclk edge 3 after the
departure, where the read of TILT_LO (0xED) ended with pslverr low and
prdata 0x00. All 23 lie between 2,200 and 1,760 ps before that edge, with
prdata 0x00 or a part of the value (0x28, 0x2C and 0xEC for 0xED, 0x10 for
0x12). This is the edge at which the slave ends the read on the
acknowledge. In release 3.0 rst_n cleared both halves of the crossing, the
request toggle, the pending flag and the core's read data among them, and
the clear reached them at different times, so the slave ended the read as
answered with partly cleared data.

4 Mended Layout
===============

No point failed. presetn left the core half alone, so each write landed
whole or not at all, and printing went on. Every read that met rst_n
before clk edge 4 after the departure ended with pslverr high and prdata 0,
four pclk edges after rst_n fell. Of the later points, 714 returned the
register's value with pslverr low. There the core had answered before the
reset, and the answer reached the APB half at least one pclk edge before the
reset was seen there. The bench accepts the register's exact value after
clk edge 4 and nothing else with pslverr low.

5 Windows and What Was Not Run
==============================

An earlier run of the bench, with a pclk window of 1 ns each side of pclk
edge 1 only and with rst_n points before the departure, showed no wrong
read on release30 (2,062 points). Five of those points, before the
departure, ended seven pclk edges after rst_n fell, as a new access may.
The read fault of section 3 lies 1.8 to 2.2 ns before pclk edge 3, which
only the wider pclk windows reach.

Only the slow corner's late values were run. The fast corner and the early
values were not, nor any other seed or start state. The simulator reported
timing-check violations on both layouts (64,416 on the mended one and
1,046,699 on release30). In a short run on release30 that listed them,
most lay at the input link's pad registers, where the bench changes
in_data on the in_clk edge, and most of the rest came where a reset fell
or rose. The link_full run was not run with delays, because its host
drives in_valid and in_data on the in_clk edge. release30 misses the
in_ready output constraint of the mended release by 3.43 ns, which this
sweep does not touch.
