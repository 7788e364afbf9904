.. ----------------------------------------------------------------
.. release30_layout.rst
.. First layouts of release 3.0 on both grades
.. ----------------------------------------------------------------

==================================================
release30_layout: First Layouts of Release 3.0
==================================================

1 Runs
======

The gated RTL of release 3.0 went through the flow on both grades. The
runs are named as follows.

==================  ==============================================================
Run                 Content
==================  ==============================================================
route30_trial       133 MHz, gates of the link, queue, stepper, mapper, sequencer,
                    registers and MBIST only, flow state of commit 282d67b
route30_1           133 MHz, every gate (commit 7ac6968), first CTS change
route30_2           133 MHz, SRAM clocks fed from strong free-branch buffers
route30_3           133 MHz, packed arrays (commit of this record's layouts)
route30_150_1       150 MHz, SRAM clock lead 0.5 ns
route30_150_2       150 MHz, lead 0.65 ns
route30_150_3       150 MHz, lead 0.6 ns
==================  ==============================================================

2 Floorplan
===========

The floorplan stage sized the die from the synthesis of the gated RTL,
which has 28,352 cells against 32,575 before the gates (the feedback
muxes went). The floorplan log of route30_3 gives the figures below, and
the 150 MHz grade keeps the die (flow/settings_150.tcl).

.. code-block:: text

   floorplan: cells 741480 um2, macros 964292 um2, L area needed 3218437 um2
   floorplan: die for pads 2608.0 um, die for core 2674.2 um, die 2680.0 um
   floorplan: core 1879.68 x 1878.66 um, notch from x 1409.76 y 1251.18

The die is 2,680 um, 20 um less than release 2.0's. Pads, macro field,
grid, spare sites and supply points come from this floorplan by query.
The supply points of sign-off were written from the grid stage's
power_sources.toml (make supply-points-update), and check-supply-points
holds them equal on both grades.

3 Clock Tree and Gates
======================

The first complete layout (route30_1) failed the own clock check: bank 3's
SRAM clock led the registers by only 0.016 ns and the registers behind
bank 6's boundary-copy gate arrived at 2.94 ns. Both hung from one leaf
net of the core tree driven by an sg13g2_buf_1, which the tree builder had
left there for the light loads of the gates, and which the SRAM clock
buffer and its wire slowed to 0.47 ns. The SRAM clocks now take only
free nets driven by buffers larger than size 2. The tree builder made no
copies of the gates; the worst skew under one gate is 0.11 ns.

The own clock check (checks/clock_insertion.tcl) on route30_3 and
route30_150_3 gives the figures below, at the slow corner with the
flow's extraction.

=====================================  ==================  ==================
Figure                                 133 MHz             150 MHz
=====================================  ==================  ==================
Insertion from the clk pad, max        2.524 ns            2.446 ns
Free branches, registers, skew         1,314, 0.217 ns     1,314, 0.190 ns
Gated branches, registers, skew        6,959, 0.320 ns     6,959, 0.282 ns
Gates, mean arrival gated / free       237, 2.316 / 2.319  237, 2.296 / 2.252
SRAM clock lead                        0.283 to 0.703 ns   0.521 to 0.745 ns
=====================================  ==================  ==================

The 237 gates are those of the core clock; 17 more gate the link
receiver's FIFO on in_clk and 2 the APB requests on pclk.

4 SRAM Outputs and Hold Cells
=============================

An SRAM output now keeps its sg13g2_buf_4 only where a load lies more
than 120 um from the pin or where the read keeps less than the setup
margin plus a 1.0 ns reserve at the tree stage. A first reserve of
0.6 ns left u_cal_hi's outputs unbuffered, and repair then put buf_1
chains there that drove 0.17 pF in 0.82 ns (SRAM read +0.65 ns), so the
reserve was raised. At 150 MHz every read falls inside the reserve.

=====================  ==========  ==========  ==========  ==========
Cells                  2.1, 133    3.0, 133    2.1, 150    3.0, 150
=====================  ==========  ==========  ==========  ==========
SRAM read buffers      704         190         704         704
Hold cells             653         899         622         577
Clock gates            0           256         0           256
=====================  ==========  ==========  ==========  ==========

The hold cells rose at 133 MHz, where the gated branches arrive later or
earlier than the free ones by up to 0.3 ns.

5 Worst Paths by Class
======================

The table gives setup slack in ns at the slow corner with the flow's
global-route estimate (make path-classes), against release 1.2 and the
150 MHz release with sign-off's parasitics (spares_route.rst). The
estimate and sign-off differed by up to 0.1 ns on release 2.0.

==========================  =========  =========  ===========  =========
Class                       1.2, 133   3.0, 133   150 release  3.0, 150
==========================  =========  =========  ===========  =========
Gate enables                           +1.451                  +0.788
SRAM read into registers    +0.667     +1.329     +0.544       +0.633
Into the SRAMs              +1.165     +1.469     +1.095       +1.177
Bank M stage                +0.640     +1.472     +0.772       +1.093
Crossbar into bank FIFOs    +3.168     +4.472     +2.372       +2.455
Mapper hold-group chain     +0.757     +0.991     +1.018       +0.793
Sequencer parity            +1.534     +1.531     +0.537       +1.000
Sequencer output            +2.381     +1.665     +1.628       +1.688
Other                       +0.796     +1.309     +0.633       +0.769
==========================  =========  =========  ===========  =========

At 150 MHz the SRAM read class went from +0.335 ns (route30_150_1, lead
0.44 ns on u_cal_hi) to +0.633 ns with the lead at 0.6 ns. The path has
no logic, so the early clock is its only lever. The mapper class at
150 MHz (+0.79 ns against +1.02 ns) is below the 150 MHz release and is
not yet re-closed. Hold is +0.10 ns or more in every class on both
grades. The flow's finishing stage gives setup +1.27 ns and hold
+0.08 ns at 133 MHz, +0.65 ns and +0.09 ns at 150 MHz, with 0 router
violations.

6 Power
=======

The own power script ran on the final netlist of route30_3 with its
typical SPEF, before the IR ECO (power_30_133), in the windows of
power_2_1, with 100% of the pins annotated.

======================  =============  =============  =============  =============
Part (mW)               2.1 idle       3.0 idle       2.1 typical    3.0 typical
======================  =============  =============  =============  =============
Registers               23.68          3.76           24.37          6.39
Clock tree              17.83          7.19           17.83          8.85
Combinational logic     0.01           0.02           0.70           0.66
SRAM macros             0.00           0.00           2.69           2.69
Pads                    6.86           6.86           7.22           7.22
Spare, fill, antenna    0.09           0.09           0.09           0.09
Total                   48.47          17.91          52.90          25.89
======================  =============  =============  =============  =============

Idle power is 63.0% below release 2.1's and typical power 51.1% below.
The out_clk pad's 6.86 mW is now the largest part at idle.

7 Chip Sign-off at 133 MHz
==========================

route30_3 went on to its GDS (seal ring, kit fill and own fill) and to
``signoff run signoff/chicory.toml`` (signoff_30_1, 20 min). Every check
passed but the record, whose figures are still release 2.1's: the
synthesized cells (29,588 against 34,628), the cell and core area, the
excepted endpoints (972 against 914) and the virus power (115.13 against
131.65 mW) moved with the gates and the smaller die.

.. code-block:: text

   PASS  slack        57 of 57 items passed
   PASS  power        5 of 5 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          27 of 27 items passed
   PASS  rtl          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  record       18 of 23 items passed
   SIGNOFF FAIL chicory (not signed off): 29 passed; failed: record

=========================================  ==================  ==================
Figure (signoff_30_1)                      Release 3.0         Release 2.1
=========================================  ==================  ==================
Setup, slow corner, func                   +1.178 ns           +1.229 ns
Hold, fast corner, every mode              +0.029 ns           +0.055 ns
Virus power                                115.1 mW            131.7 mW
Registers, clock network (virus)           36.7, 16.2 mW       51.2, 17.6 mW
Static drop at virus power, worst rail     0.61%, 7.4 mV       0.35% after its ECO
Die, utilization over the core             2,680 um, 52.3%     2,700 um, 51.9%
Logic cells                                28,364              32,587
=========================================  ==================  ==================

The own checks passed on route30_3: floorplan (54.6% over the L at
placement, target 53%), clock insertion (2.524 ns slow, 1.062 ns fast),
scan flush of 8,532 flops in eight chains, the four-state reset with 256
gates watched, the saturation bench on the final netlist, and the drop
maps at 1.25 times the virus power (VDD 0.77%, VSS 0.67%, limit 2%;
doc/ir_vdd.png, doc/ir_vss.png). The record's figures were then renewed
with ``--record --only size,placement,exceptions,power``
(signoff_30_1_rec, all four passing), and runs/signoff.csv committed from
it. The whole sign-off has not run again since.

8 Not Run
=========

The 150 MHz layouts went to no GDS or sign-off, and the own power script
ran on neither grade's IR ECO netlist nor on the 150 MHz netlist. The
IR ECO of release 3.0 (spots from the chip's sign-off, eco/spots.py) has
not run. The spare reach and area checks ran only in CI, on the placed
133 MHz layout. The own power script's virus figure on route30_3 is
102.75 mW against 113.91 mW of release 2.1 (the script reads registers
about 13% below sign-off, power_2_1).
