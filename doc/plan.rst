.. ----------------------------------------------------------------
.. plan.rst
.. Chicory-DPR specification and implementation plan
.. ----------------------------------------------------------------

===========================
Chicory-DPR Specification
===========================

1 Design
========

Chicory-DPR is a drop-placement rasterizer for a 512-nozzle piezo printhead,
built as one flat chip in IHP SG13G2 at 133 MHz. The host sends feature
trapezoids over the input link. The chip steps both edges of each trapezoid
per scan line, snaps each span to the nozzle grid, adds the head tilt and
each nozzle's calibrated delay, and sorts the drops into a 128-slot by
512-nozzle firing image held in eight two-port SRAM banks. One slot is read,
cleared and streamed to the head driver on every encoder tick.

What is seen at the pins and registers is given in the Chicory-DPR Interface
Datasheet. This document gives the organization that produces it, the rules
that the units keep between them, clocking, resets, test, and the physical
plan. The floorplan derivation is in the Chicory-DPR Floorplan datasheet, and
the model checking of the image memory in Image Memory Ordering Models.

2 Units
=======

2.1 Data flow
-------------

The units are listed below in data-flow order. The module of each unit is
one file in rtl/, and every SRAM, clock gate, clock mux and synchronizer is
instantiated only inside its wrapper (sram_1p, sram_2p, clock_gate,
clock_mux, sync_cell).

==============  ==============  ==============  ========================================
Unit            Module          Instance        Memory
==============  ==============  ==============  ========================================
Link receiver   link_rx         u_rx            none
Queue           trap_queue      u_queue         one RM_IHPSG13_1P_256x64_c2_bm_bist
Edge stepper    edge_stepper    u_stepper       none
Span generator  span_gen        u_span          none
Nozzle mapper   nozzle_map      u_map           two RM_IHPSG13_1P_64x64_c2_bm_bist
                                                (u_cal_lo, u_cal_hi)
Bucket sorter   bucket_sort     u_sort          eight RM_IHPSG13_2P_256x32_c2_bm_bist,
                bank_rmw        g_bank[i]       one in each bank_rmw
                                .u_bank
Sequencer       fire_seq        u_seq           none
Registers       apb_regs        u_regs          none
Memory BIST     mbist           u_bist          none
Clocks, resets  clock_reset     u_clk           none
==============  ==============  ==============  ========================================

The top module chicory holds the 93 pads and the core chicory_core (u_core).
Each SRAM wrapper names its macro instance g_macro.u_sram and sits in an
instance named u_mem (banks, queue) or u_cal_lo and u_cal_hi (mapper). The lane count
is the parameter LANES of chicory_core, which the chip top sets to 4. Only
4 and 8 divide the mapper's aligned group of eight nozzles. Four lanes come
nearest the size estimate of 32,000 cells (32,519 cells against 36,949 with
eight), and the peak is then four drops per cycle. A full-width line at slot
pitch 1 takes 512 / 4 = 128 groups, the whole slot time at the highest tick
rate, so the host spaces ticks or spreads such fills over more slots as the
Interface Datasheet states.

2.2 Link receiver
-----------------

link_rx captures in_valid and in_data in registers on link_in_clk next to
the west pads, and writes the bytes into a 16-entry asynchronous FIFO with
Gray-coded pointers, each crossing through a two-stage synchronizer. in_ready
is a register on link_in_clk, high when the FIFO has at least eight free
entries as seen through the synchronized read pointer, the link domain is out
of reset, and the core reports that it accepts data (core out of reset, image
clear done, no MBIST). The free count seen on link_in_clk can only be too
low, so the four bytes that the host may send after in_ready falls always
fit.

2.3 Trapezoid queue
-------------------

trap_queue pops bytes from the link receiver whenever it has room, packs each
record into two 64-bit words (bytes 0 to 7 in the first, byte 0 in bits 7:0)
and writes them into the 256 x 64 SRAM, a FIFO of 128 records. It presents the
oldest whole record to the edge stepper as a 128-bit word with a valid and
ready handshake. MBIST empties it.

2.4 Edge stepper
----------------

edge_stepper loads a record, checks it against the record rules (a record
with lines = 0 is skipped, and one with (lines - 1) x pitch above 31 is
counted as bad and drawn), and produces one line at a time: the line slot and
the two span limits a = max(ceil(x_left), 0) and b = min(ceil(x_right), 512)
of section 3.3 of the Interface Datasheet. The next line's edges are computed
while the span generator works on the current one, so a line of one group
costs no extra cycle beyond one per line.

2.5 Span generator
------------------

span_gen splits the span [a, b) into aligned groups of LANES nozzles. Group g
covers nozzles LANES x g to LANES x g + LANES - 1 and carries a lane mask of
the nozzles inside the span. It issues one group per cycle with the line slot,
and counts every live lane in REQUESTED.

2.6 Nozzle mapper
-----------------

nozzle_map reads both calibration SRAMs at address n[8:3] in the same cycle.
Each 64-bit word holds eight nozzles, one byte each: cal_lo byte l is the
delay fraction of nozzle 8 x n[8:3] + l, cal_hi byte l holds its dead flag
(bit 7) and integer delay (bits 6:0). The mapper computes each lane's slot by
section 4.1 of the Interface Datasheet in a pipeline of its own, removes dead
drops (counted), removes drops below fire_slot + 2 (late, counted), and holds
the group while any live drop has s + TOL above clear_slot + 128. Each group
carries TOL as the move budget of its drops. Calibration accesses from the
registers take the SRAM ports for one cycle between groups.

2.7 Bucket sorter
-----------------

bucket_sort sends each group through a lane-to-bank crossbar, registered at
both ends with one whole cycle of flight, to the eight bank channels. Each
bank has a four-entry input FIFO at the far end and returns credits over a
registered path, so the sorter holds a group until it holds a credit for
every bank that the group uses. Drops of one group that meet on one bank and
one word merge into one operation. Drops of one group that meet on one bank
with different words are issued over successive cycles, lower lane first,
and the group holds until all are issued.

An operation is a bank word address, the set mask of one lane group (eight
bits at word position index[1:0]), slot bits 7:0 and the move budget. Eight
slot bits are enough, because every operation in flight lies within 128 slots
of the window boundary, so the signed 8-bit difference gives the same answer
as the 16-bit one. A move is a subset of its operation's lane group, so the
ascending decision is a chain over eight bits, and only one adjacent word (bit
31 below for position 0, bit 0 above for position 3) is ever needed. The image address of drop (n, s) is bank s[2:0], word
{s[6:3], n[8:5]}, bit n[4:0].

2.8 Bank pipeline
-----------------

Each bank_rmw is a five-stage pipeline around its two-port SRAM.

=====  ============================================================
Stage  Work
=====  ============================================================
A      Arbitration: sequencer, then move ring, then input FIFO
R      Address on port A; adjacent word on port B when port B is free
D      Read data registered straight from the macro pins
M      Forwarding, window check, neighbor check, bit decision, parity
W      Accepted bits written on port B with the bit mask
=====  ============================================================

The macro gives no read-during-write handling, and a write on port B lands
on the same edge as a later read on port A. Forwarding at stage M therefore
covers the operation in W and the last two written words (address, data and
mask), for the operation's own word and for the adjacent words read for bit
0 and bit 31. The bank keeps the last written word in its forwarding
registers and reads the other adjacent word on port B in a cycle in which
port B has nothing to write. While port B is busy, the operation holds at
stage R, which takes at most three cycles. Every write carries the whole new
word with the accumulated mask. When W and M hold the same address, W does
not write and M takes over its mask, which frees port B during spans. An
adjacent word is taken from forwarding only from the operation immediately
ahead, and is otherwise read on port B.

At stage M every insert or move operation is checked against the window
boundary fire_slot + 2, broadcast to the banks from the sequencer through two
registers (one in the sorter, one in each bank). An
operation whose slot is below it is discarded and its bits counted in LATE.
Bits are then decided in ascending nozzle order. A bit is accepted when
neither its own nozzle nor a neighbor is set in the word as forwarded or
among the bits already accepted in this operation. Refused bits with a
budget above zero form one move operation for slot s + 1, the same word
index and budget - 1, sent over the ring to bank (b + 1) mod 8. Refused bits
with a budget of zero are discarded and counted.

The ring would deadlock if every bank waited on its neighbor's full ring
input. Each bank therefore has one move buffer per remaining budget (2, 1
and 0), two entries each. An operation of budget k above zero enters stage
A only while it holds a reserved entry in the next bank's buffer for budget
k - 1, and the reservation is returned one cycle after stage M when no move
is made. Stage A takes the sequencer first, then the move buffers from the
lowest budget up, then the FIFO, choosing the first that holds its
reservation, so a blocked buffer never blocks the others. With two entries a
level, a reservation held for five to seven cycles caps operations of budget
above zero at about 0.3 per bank per cycle, so a fill with TOL above zero
draws at about 30% of the peak rate (1.17 drops per cycle with four lanes in
the credits run).
Budget-zero buffers drain without any reservation, so by induction over the
budget no circular wait can form.

The sequencer reaches the image through the same pipeline. A read-and-clear
operation reads the word at stage R, hands the forwarded word to the
sequencer at stage M, and writes zero with a full mask at stage W. A clear
operation only writes zero. The image clear after reset and MBIST runs on
all eight banks at once, one word a cycle on port B, with the FIFOs and ring
held off.

Each bank keeps the predicted parity as 16 entries of 4 bits, one per slot
row s[6:3]. Stage M toggles group k by the parity of the newly set bits whose
bit index mod 4 is k (bit index and nozzle agree mod 4). A read-and-clear or
clear of word index 15 returns the entry and zeroes it. PARITY_INJECT inverts
one group of the next accepted insert.

2.9 Firing sequencer
--------------------

fire_seq synchronizes enc_tick in a two-stage sync_cell and detects the
rising edge. The edge detector's history is loaded from the synchronized
level while the sequencer is held (reset, image clear, printing not active),
so a high level gives no tick.

The sequencer owns fire_slot and clear_slot. At reset both are 0. It
prefetches the first two words of slot fire_slot + 1 (the closed slot) once
the window boundary for it has reached the banks, three cycles after
fire_slot moves. Every other access to a slot (stream reads, the first read
of a held slot, the overrun clear) waits for the same boundary, because a
drop still in flight for the slot must reach its bank's late check first.
The sorter returns reads without a tag, so stream and prefetch reads never
overlap; reads run up to four words ahead through a four-word buffer. On a tick it advances
fire_slot, loads the prefetched word towards the output register, and
streams the slot: it reads the slot's 16 words on bank fire_slot mod 8 with
read-and-clear operations, one word every eight core cycles, and feeds four
bytes per word to the output register on link_out_clk. After the last word
it compares the accumulated parities with the returned prediction through a
two-rail checker and registers the result onto chk_pair. clear_slot then
advances to fire_slot.

A tick seen while a slot streams is held one deep and starts the next slot
right after the current one. A tick that finds one held is an overrun: it is
counted, the held slot is abandoned and its 16 words are cleared at one word
a cycle, and the new tick is held in its place. clear_slot advances strictly
in slot order, so it passes the abandoned slot only after the streaming slot
has been read and cleared, its parity compared and its table entry zeroed.
The last clear of the abandoned slot (word index 15) zeroes its parity entry
too. fire_slot advances at the overrun, and several overruns abandon a run of
consecutive slots, which are cleared in order. A tick starts a stream at once
only when the prefetch is complete and clear_slot equals fire_slot, and is
held otherwise.

The tick-to-output path is: two synchronizer stages, the edge detector, the
start register, the output staging register and the output register, which
waits for the next link_out_clk edge. That is at most seven core cycles, two
inside the bound of nine, with no stage that the path does not need.

2.10 Registers
--------------

apb_regs holds the APB slave, GPIO and the APB half of the crossing on
apb_clk, and the core registers, counters and interrupt on core_clk. An
access to a core register is passed as a request toggle through a sync_cell
into the core domain and acknowledged by a toggle back. Each half of the
crossing is reset by either reset through a synchronizer. A pending access
ends with pslverr as soon as the core reset is seen, and after either reset
no access starts until the acknowledge path reads idle. print_go and
head_fault_n are synchronized here.

2.11 Memory BIST
----------------

mbist runs a March C- test on all eleven macros through their BIST ports at
the core clock, started over APB. Every word of every macro is written and
read back on port A, and the banks are read back on port B too. It reports
running, done, fail and the first failing macro (0 to 7 the banks, 8 and 9
cal_lo and cal_hi, 10 the queue). A start while printing is active ends with
pslverr. At the end the image clear runs.

2.12 Clocks and resets
----------------------

clock_reset holds the clock muxes that select clk for every domain when
test_mode is high, the divide-by-two flop of link_out_clk, and the reset
synchronizers. Reset outputs are held inactive while test_mode is high.
The output link is reset by the core reset itself. The divider is held by
that reset and makes its first edge one core cycle after the release, so the
release is already synchronous on link_out_clk, while a synchronizer clocked
by the held divider would see no edge during reset.

3 Clocking
==========

The clocks in the constraints are listed below.

=============  ===============================  =========  ============
Clock          Source                           Period     Modes
=============  ===============================  =========  ============
core_clk       pad clk                          7.518 ns   func, mbist
link_out_clk   core_clk / 2, forwarded on       15.036 ns  func, mbist
               out_clk
link_in_clk    pad in_clk                       10 ns      func, mbist
apb_clk        pad pclk                         40 ns      func, mbist
scan_clk       pad clk                          40 ns      shift
=============  ===============================  =========  ============

Uncertainty is 0.21 ns for setup and 0.05 ns for hold on every clock, with
5% derates early and late. Core clock insertion from the clk pad is at most
3.5 ns at the slow corner. The SRAM clock pins are taken from an earlier tree
level, about 0.5 ns ahead of the registers, which gains margin on the 5.3 ns
read of the macros and on their input hold of up to 1.04 ns at the slow
corner.

Every crossing between core_clk, link_in_clk and apb_clk goes through a
sync_cell (single bits and Gray pointers) or is held data qualified by a
synchronized signal. link_out_clk is derived from core_clk with a fixed
phase and is timed as a synchronous clock.

4 Test
======

Full scan uses eight chains. Chain i runs from in_data[i] to out_data[i]. The
flops are swapped for scan flops after the floorplan and stitched by location
after the first global placement. No chain ends on the first stage of a
synchronizer. chicory_core has the ports scan_in[7:0] and scan_out[7:0], with
scan_out tied low in the RTL, and the top selects scan_out onto the out_data
pads while test_mode is high.

5 Budgets
=========

The static IR limit is 2% per rail at 1.25 times the power-virus power.
Static drop is linear in current, so the limit at the simulated virus power
is 1.6%, which is 19 mV at 1.2 V.

The grid as routed meets that limit, but its drop peaks in the north band
west of the notch and over the upper bank pairs. An ECO on the routed
layout widens the top straps there and aims to cut the worst drop of each
rail at virus power by at least 40%, from 0.71% to 0.42% or less. That
leaves room for a later rise in virus power and takes the hot spot off the
bank pipelines, whose paths carry the least setup margin. The ECO's
sign-off configuration states the aim as its goal.

The 5.3 ns read of the macros at the slow corner leaves about 1.5 ns on the
read-data register path after uncertainty, derate and setup, and about 2 ns
with the early SRAM clock, so that path carries no logic. Every other core
path has the whole 7.518 ns period less 0.21 ns and derate. The crossbar and
the sequencer's read buses cross up to 2.4 mm of routing, so each has a
register at both ends.

6 Speed Grade of 150 MHz
========================

The 150 MHz grade is the same chip, RTL, die, pads, grid and macro field
with a core clock of 6.666 ns at the slow corner. It is built with
``GRADE=150``, which takes the period from constraints/grade_150.sdc into
the constraints, the flow, the bench and the grade's sign-off files. The
grade differs from the 133 MHz chip as the following table gives.

==============================  =================  =================
Figure                          133 MHz            150 MHz
==============================  =================  =================
core_clk period                 7.518 ns           6.666 ns
link_out_clk period (out_clk)   15.036 ns          13.332 ns
Peak drawing rate (4 lanes)     532 Mdrops/s       600 Mdrops/s
Slot time (128 cycles)          962.3 ns           853.2 ns
Tick pad to first bit, 9 max    67.7 ns            60.0 ns
Crossing bound (core, link,     7.0 ns             6.1 ns
APB)
Virus power                     131.0 mW           146.5 mW
==============================  =================  =================

Every other clock, budget, load, corner and limit is that of the 133 MHz
chip. The crossing bound is the core period less 0.5 ns, rounded down to
0.1 ns. The macros' read (5.45 ns from clock to output at the slow corner)
leaves about 0.5 ns once the read registers sit at the macro outputs, and
the flow places them there by weighting nets by timing in global
placement. The SRAM clock lead, the hold margin and the repair settings
are those of the 133 MHz chip. After the ECO the grade keeps +0.52 ns of
setup at the slow corner, on the sequencer's slot registers into the
mapper's window and on the macros' read, and +0.041 ns of hold at the
fast corner in shift mode.

The grid and the ECO's method are unchanged. Its drop at the grade's
virus power peaks in the same places and over a wider area, so the grade
has its own ECO spots and a goal 40% below its own frozen drop.

7 Spare Cells and Release 2.1
=============================

Release 2.0 keeps spare cells in the base layers of both grades, so that a
later change of function costs metal and via masks only. Release 2.1 is
such a change. doc/spares.png and doc/spares_150.png show the sites over
each grade's floorplan and those that release 2.1 takes.

7.1 Spare sites
---------------

The spare stage runs after global placement. It finds the rows, macros,
halos, the notch and the bank channels by query, and lays a grid through
the centre of every bank channel and of the spine. The vertical pitch
divides the 436 um between the channel centres into three, and the
horizontal pitch is 140 um. A grid point on a macro, its halo, the notch
or the calibration channel gets no site, and one off the rows moves to the
nearest rows within a quarter pitch. Outside the bank channels and the
spine a site that a trial global route finds crowded moves to free rows.
The calibration channel is sized for the read registers of the two delay
macros and holds no spares. The sites and their cells are fixed and
dont_touch, so that repair and the router leave them. Their mix is given
in the following table.

=======================  ======  ======================================
Kind                     Count   Cells
=======================  ======  ======================================
Gate site                106     sg13g2_inv_2, nand2_2, nor2_2,
                                 a21oi_1, o21ai_1, mux2_1, tiehi,
                                 tielo, antennanp (85.3 um2)
Flop site                16      two sg13g2_sdfrbp_1, tiehi, tielo
                                 (152 um2)
Revision tie             8       the opposite tie beside each VERSION
                                 bit's tie cell
=======================  ======  ======================================

The rows of the L cover 2.128 mm2, so the grid of 140 by 145.4 um holds
106 gate sites. The inputs of the gates are tied to their site's tie cells,
the AND-like ones high and the rest low, so that no tie drives more than
eight pins, and their outputs are open. Four flop sites stand by each of
the sorter control, the registers and counters, the sequencer and the
mapper, at the centres of the quarters of that unit's flops. The spare
flops hang on the core clock tree as sinks, D is tied low and RESET_B
high, and their scan input and enable are stitched like any register,
four in each chain. The spares come to 0.0115 mm2, and utilization over
the L at the detailed placement is 54.19% with them and 53.84% without
them at 133 MHz (54.24% and 53.89% at 150 MHz).

Every register lies within 212 um of a gate site. The M-stage registers
of the banks lie within 128 um in their own channel, so a fix there pays
no more than about 130 um of wire. The largest gap is in the calibration
channel, which has no sites of its own and reaches those above and below
the delay macros. From its gates a site can build any two-input function
in one or two levels (a21oi and o21ai serve as NAND or NOR with one input
tied), an AND or OR from the mux, and a registered bit from a spare flop.
A metal change can also flip any VERSION bit by moving its net to the
opposite tie.

7.2 Release 2.1
---------------

Release 2.1 makes OVERRUNS and PARITY_ERRORS saturate at 0xFFFFFF and
reads VERSION 0x02 (Interface Datasheet, section 7.1). For the metal
change the RTL change was a patch that make applied to a copy, so the
release 2.0 RTL and bench stayed as they were. Release 3.0 takes the
change into the RTL itself, and the patch stage, the patched copy and the
mask comparison remain at commit 18a85ac, which builds both releases of
both grades. Each of the two counters gets a flag that the
event taking the count from 0xFFFFFE to 0xFFFFFF sets. While the flag and
the count's top bit are both set, the count is held and the increment
gated. A clear drops the top bit at once and the flag one cycle later, so
the flag needs no clear of its own. The compare with 0xFFFFFE ends at the
flag's D, and the counter's own path gains only two gates between the
event register and its increment.

The netlist patch (eco/functional.tcl) runs on each grade's release 2.0
layout after its IR ECO. It cuts the event register's loads that build the
counter's next value away from its other loads, and builds the flag logic
from the nearest free spares: a 24-bit compare as three NAND and NOR trees
paired by place, the held term, the flag's next value and the gated
increment, with the plain gates of size 2 kept for the long wires. The
flag is the nearest spare flop, with its D and reset taken off its ties.
Each VERSION bit that changes moves to its opposite tie. Only the changed
nets lose their wires, and the router continues from the rest. A changed
net with an antenna fault takes the nearest site's diode. The stage logs
each spare it takes and what for.
