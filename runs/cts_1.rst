.. ----------------------------------------------------------------
.. cts_1.rst
.. Clock tree and early SRAM clocks
.. ----------------------------------------------------------------

==================================
cts_1: Clock tree and early SRAMs
==================================

The tree is built over the registers alone. The 38 clock and BIST clock
pins of the eleven SRAMs leave the core clock net before the tree is built,
and each macro is then driven by a buffer of its own from the tree net whose
arrival is nearest the aim, within a cost of 1 ps per um of reach.

.. code-block:: text

   [INFO CTS-0010]  Clock net "clk" has 9414 sinks.
   [INFO CTS-0016]     Fanout distribution for the current clock = 2:1, 4:4, 5:2, 6:33, 7:181, 8:990..
   [INFO CTS-0901]  Latency 2244.6 - 2315.3 ps, skew 70.7 ps, largest slew at a register 99.9 ps, wire 181106 um
   cts: core clock, 9154 registers, mean latency 2.394 ns

The 9414 sinks include the link and APB registers behind the test clock
muxes, whose branches the builder balances against the core tree.

In cts_1 the buffer at each macro was taken at 0.15 ns and the reach of
its input wire cost 1 ps per um. The banks came out 0.37 to 0.40 ns ahead of
the registers, because the nets one level further up with room for a load
(221 of the tree's 1,211 nets hold fewer than eight) lie several hundred um
away. cts_2 takes the buffer with its wire at the measured 0.25 ns and a
reach cost of 0.2 ps per um, and every macro then lies within 0.46 to
0.55 ns.

=======================  ==================  ==================
Figure, slow corner      cts_1               cts_2
=======================  ==================  ==================
Calibration SRAMs lead   0.46, 0.46 ns       0.55, 0.48 ns
Queue lead               0.51 ns             0.51 ns
Bank leads               0.37 to 0.40 ns     0.46 to 0.54 ns
Setup WNS after repair   +0.48 ns            +0.47 ns
Hold WNS after repair    +0.10 ns            +0.10 ns
Hold buffers             546                 459
=======================  ==================  ==================

Hold repair with a margin of 0.1 ns at both corners puts most of its buffers
on the banks' DIN and BM pins, and the earlier macro clock of cts_2 saves
87 of them. The repair also pads the scan paths into the output link
registers by up to 0.8 ns. That miss exists only because the divided clock
takes the slow corner's latency at the fast corner in a session with both
corners loaded, and those paths keep over 6 ns of setup slack.

On the routed layout of route_3 the clock insertion check gives the
figures in the following table.

=======================  ==================  ==================
Figure                   slow                fast
=======================  ==================  ==================
Insertion, max           2.523 ns            1.087 ns
Insertion, mean          2.316 ns            1.001 ns
SRAM lead                0.351 to 0.578 ns   0.111 to 0.242 ns
Link data after out_clk  1.241 to 3.424 ns   0.256 to 1.352 ns
=======================  ==================  ==================

The limit of 3.5 ns is met with 1 ns to spare. The output link data
changes after the forwarded edge at its port at both corners, which holds
the receiver's hold, and its latest change leaves 5.9 ns of the 9.3 ns that
the 5.7 ns output budget allows.
