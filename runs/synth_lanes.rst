.. ----------------------------------------------------------------
.. synth_lanes.rst
.. First synthesis and the lane count
.. ----------------------------------------------------------------

=================================
Run: First Synthesis, Lane Count
=================================

1 Result
========

The first synthesis of the whole chip at 133 MHz (slow corner, registers
kept as written) was made at both lane counts that the mapper allows. The
counts below leave out buffers, ties, pads and macros, as the synthesis
script reports them.

=====  ==========  =====================================
LANES  Cells       Note
=====  ==========  =====================================
8      37,195      rtl/ at commit of the first full RTL
4      32,513      same RTL, LANES = 4 in chicory_core
=====  ==========  =====================================

The unit counts behind the eight-lane figure, from synthesis of each unit
alone, are listed below against the plan's estimates.

=============  =======  ==========
Unit           Cells    Estimate
=============  =======  ==========
bucket_sort    22,187   17,000
nozzle_map     7,565    3,000
apb_regs       1,842    2,300
fire_seq       1,690    2,000
mbist          1,526    2,000
edge_stepper   941      1,500
trap_queue     909      700
link_rx        677      900
span_gen       257      1,200
=============  =======  ==========

2 Decision
==========

LANES stays at 8, although four lanes come nearer the 32,000 cells of the
estimate. Two requirements need eight lanes. The power virus must keep
every lane and every bank busy, and with four lanes at most four of the
eight banks take an operation in a cycle. A full-width fill at slot pitch 1
needs 512 / LANES groups per line, which is 128 cycles with four lanes, the
whole slot time at the maximum tick rate with no room for the line overhead,
so steady printing at that rate would fall behind. With eight lanes the same
fill takes 64 cycles a slot.

The count is 16% above the estimate. Most of the excess is storage that the
plan's fixes call for (bank FIFOs, move buffers, parity tables and forwarding
registers) and the mapper's per-lane pipeline, which is the first place to
look for cells.

3 Four Lanes
============

The closure review set the lane count by the size rule, which takes the
count within 4 to 8 that comes nearest the estimate of 32,000 cells. On the
frozen RTL the chip synthesizes to 36,949 cells with eight lanes and to
32,519 with four, so the chip top now sets LANES = 4 (commit ab8e0f4). The
locked limits changed with it: the planned size is 32,000 cells and the die
area goal is 7,290,000 um2 (2,700 x 2,700 um).

The requirements accept four lanes with a peak equal to the lane count. The
workload run reads 4.000 drops per cycle. A full-width line at slot pitch 1
now needs 128 groups, the whole slot time at the highest tick rate, so a
host spaces the ticks of such a fill by the line time or spreads the fill
over more slots, as the Interface Datasheet states. The credits run follows
that rule. With four lanes the floorplan stage gives a 2,690.7 um die for the
core, rounded to 2,700 um (route_7).

