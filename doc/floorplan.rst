.. ----------------------------------------------------------------
.. floorplan.rst
.. Die, pad ring, core and macro placement
.. ----------------------------------------------------------------

======================
Chicory-DPR Floorplan
======================

The chip is one flat level in IHP SG13G2. A ring of 93 pads surrounds an
L-shaped core whose north-east corner is kept free for the next revision's
head-waveform DAC. The floorplan stage computes every size below from the
synthesized netlist and prints it. The figures here are those of the
synthesis of the frozen RTL with four lanes, 32,519 cells without buffers,
ties, pads and macros, of which 8,474 are flops.

1 Pad Ring
==========

The pad ring sits inside the seal ring and bond pads. Each edge has 24 pad
slots of 80 um pads, and a 2 um I/O filler beside every pad keeps supply
pads from abutting their neighbours. The die that the pad ring needs follows
from the figures in the table below.

=================================  ==========
Quantity                           Value
=================================  ==========
Seal ring and bond pad             140 um
Pad depth                          180 um
Pad width                          80 um
Filler beside each pad             2 um
Slots per edge                     24
Least slot pitch                   82 um
Corner cell                        180 x 180 um
Die for the pad ring               2 x (140 + 180) + 24 x 82 = 2,608 um
=================================  ==========

On a larger die the slots spread evenly along each edge, at a pitch of
(die - 640) / 24, which is 85.00 um on the 2,680 um die of release 3.0
(85.83 um on the 2,700 um die up to release 2.1). The pads are placed
by edge as the following table gives. Slots count from
the south-west corner, upwards on the west and east edges and eastwards on
the south and north edges. A slot faces the notch when any part of it lies
beyond the notch's edge.

=========  =====  ===========================================================
Edge       Pads   Content
=========  =====  ===========================================================
West       24     Input link, system and test, print_go, head_fault_n,
                  print_busy, irq, gpio[2:0], VDD 0, VSS 0
South      24     pclk, paddr[7:0], pwdata[7:0], gpio[5:3], VDD 1 and 2,
                  VSS 1 and 2 under the two bank columns
North      22     16 west of the notch: presetn, psel, penable, pwrite,
                  pready, pslverr, prdata[7:0], VDD 3, VSS 3. 6 facing the
                  notch: gpio[11:10], IOVDD 2 and 3, IOVSS 2 and 3
East       23     15 below the notch: output link, enc_tick, chk_pair[1:0],
                  VDD 4, VSS 4. 8 facing the notch: IOVDD 0 and 1, IOVSS 0
                  and 1 next to the output link, gpio[9:6]
=========  =====  ===========================================================

2 Core and Die
==============

The core is square, 80 um inside the pad ring, which leaves room for the
core ring. Its north-east quarter of the width by third of the height is the
notch. The utilization counts cells and macros over the L, not over its
bounding box. Flops count at the area of their scan twins, since they are
swapped before placement.

The table gives the figures of release 3.0, from the floorplan stage's
log of its own synthesis (run route30_3).

=================================  ==================================
Quantity                           Value
=================================  ==================================
Macro area (11 SRAMs)              0.964 mm2
Cell area, scan flops included     0.741 mm2
Target utilization over the L      53%
L area needed                      (0.964 + 0.741) / 0.53 = 3.218 mm2
L share of the bounding box        1 - 1/4 x 1/3 = 0.917
Die for the core                   2,674.2 um
Die, rounded up to 10 um           2,680 um (set by the core)
Core                               1,879.68 x 1,878.66 um
Notch                              469.92 x 627.48 um
L area                             3.236 mm2
Utilization over the L             52.7% at the floorplan
=================================  ==================================

Up to release 2.1 the cells took 0.772 mm2 and the same rule gave a die of
2,700 um, with a core of 1,899.36 x 1,897.56 um and a notch of
474.72 x 631.26 um.

The die is the larger of the die for the pad ring and the die for the core,
rounded up to 10 um so that small changes of the netlist keep the floorplan.
Below about 0.62 mm2 of cells the pad ring sets it at 2,608 um and the
utilization falls below 53%. The core and notch edges snap to the site and
row grid. Placement repair adds buffers, which raised the utilization of
the detailed placement to 54.2% without the spare cells and 54.6% with
them on release 3.0 (check-spare-area on route30_3).

3 Macro Placement
=================

The macros keep a 10 um halo. Positions are in core coordinates from the
core's south-west corner. Every SRAM has its signal pins on one long edge,
which faces the logic that drives it. The channel widths in the following
table come from the logic that each channel holds.

================================  ==========  =======================================
Feature                           Width       Holds
================================  ==========  =======================================
Bank channel (four)               140 um      Input FIFOs and read-modify-write
                                              pipelines of the two facing banks
Spine, x 723 to 863               140 um      Crossbar, ring step 7 to 0, read buses,
                                              APB wires from the south pads
Calibration channel               80 um       Mapper read registers
East strip, x 1,586 to the edge   294 um      Firing sequencer, output link registers
Gap between bank pairs            22 um       Two halos and 2 um of rows
================================  ==========  =======================================

The south band is 870 um tall. A facing pair is 2 x 136.97 + 140 = 413.94 um,
so the low pairs start at y 10 and the high pairs at 870 - 10 - 413.94 =
446.06 um. Each pair has its lower bank mirrored with its pins up and its
upper bank with its pins down.

==========  ======  ========  ===========  ================
Instance    Column  y (um)    Orientation  Pins
==========  ======  ========  ===========  ================
Bank 0      West    10.00     MX           Up
Bank 1      West    286.97    R0           Down
Bank 2      West    446.06    MX           Up
Bank 3      West    723.03    R0           Down
Bank 4      East    723.03    R0           Down
Bank 5      East    446.06    MX           Up
Bank 6      East    286.97    R0           Down
Bank 7      East    10.00     MX           Up
==========  ======  ========  ===========  ================

Banks 0 to 3 climb the west column (x 10) and 4 to 7 descend the east
column (x 873), so every ring step is to a neighbour, 3 to 4 and 7 to 0
across the spine included. In the north band the trapezoid queue sits at the
north edge against the notch with its pins down, and the calibration pair is
centred on the spine at the foot of the band, cal_lo below with its pins up
and cal_hi above with its pins down.

4 Power Grid
============

The grid is fed only by the five VDD and five VSS pads, through the pad
ring's rails and the core ring. TopMetal1 carries the upright straps and
TopMetal2 the level ones over the whole L, and the notch holds no grid.
The grid figures are given in the table below.

===============================  =========================================
Element                          Value
===============================  =========================================
Core ring                        TopMetal1 and TopMetal2, 10 um wide,
                                 5 um apart, 20 um outside the core
Cell rails                       Metal1, 0.44 um, along every row
Top straps                       2.2 um, VDD and VSS pairs every 75.6 um
Denser straps                    Extra pairs midway, so a strap every
                                 18.9 um, over the four bank channels and
                                 within 200 um of the notch's inside corner
SRAM straps                      Metal5, 2.0 um every 20 um across the
                                 Metal4 pins VDD!, VDDARRAY! and VSS!
Signal layers                    Metal1 to Metal5
===============================  =========================================

The ring occupies 20 to 45 um outside the core, which leaves 35 um of the
80 um gap for the wires of the pads that face the notch. Sign-off feeds each
supply at the ring in front of its five pads.

The static drop of this grid at virus power is a broad dome over the middle
of the L, highest in the north band west of the notch and over the upper
bank pairs. The IR ECO on the routed layout widens the top straps that
cross those two areas along their whole run, to 12 um where the next strap
of the layer is 37.8 um away and 8 um where it is 18.9 um away, and joins
every crossing of one supply with a TopVia2 array. It adds no cell and
changes nothing from Metal1 to TopVia1. The ECO aims to cut the worst drop
of each rail at virus power by at least 40%, from 0.71% on VDD to 0.42% or
less on either rail, and the ECO's sign-off configuration holds it to that
as a goal. Run ir_eco_1 gives the spots, the changes and the figures.

5 Scan Chains
=============

Every flop is replaced by its scan twin after the floorplan, before the grid
is built. After global placement the flops are stitched into eight chains of
equal length. Chain i takes the i-th horizontal band of flops, ordered in
40 um columns from west to east, so it runs from the in_data[i] pad on the
west edge to the out_data[i] pad on the east edge. A test mux ahead of each
out_data pad selects the chain when test_mode is high. No chain ends on a
synchronizer stage, and scan_en reaches the flops through a buffer tree.
