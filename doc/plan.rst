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
low, so the bytes that the Interface Datasheet, section 3.1, lets the host
send after it samples in_ready low always fit, with none to spare.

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
into the core domain and acknowledged by a toggle back, with the held
request on one side and the read data and error flag on the other. print_go
and head_fault_n are synchronized here.

No asynchronous clear of one reset reaches a register that a domain running
on without that reset reads. The toggles, the held request, the read data,
the error flag and the two synchronizers of the toggles are cleared only
while both resets are low (rst_xapb_n and rst_xcore_n). The slave, its
pending flag and request_send are cleared by presetn, and the access state
machine, the copy of the request, the calibration request, access_run and
ack_send by rst_n.

A register cleared only by both resets takes nothing decoded from a state
register that one reset clears, because that reset clears the state's bits
at times set by the reset tree, and a decode can read as another state in
between (the slave's WAIT, 011, reads as SEND, 010, where its low bit clears
first). Each toggle is sent instead from a register of its own, request_send
on apb_clk and ack_send on core_clk, which is set for the sending cycle and
which its reset can only clear. The read data and error flag are enabled in
the same way from access_run. A clock edge inside the reset tree's skew can
set such a register only before its own clear arrives, and that clear
follows within the skew, a small part of a period. The toggle therefore
never samples it, and a clock gate, whose latch is closed while the clock is
high, never passes it. The held request follows the bus while psel selects a
core register and the acknowledge seen on apb_clk equals the request toggle,
that is while the core holds no request, so its enable reads no register
that presetn clears.

Each side loads its data before the edge that sends its toggle. A reset that
falls before the sending edge clears request_send or ack_send in time, so a
load that the reset may have cut is never sent. A reset that falls near the
sending edge can leave the toggle either way, which the synchronizer on the
far side resolves. The data sent with it is then already in place, since the
bus holds the transfer's address and data unchanged and the read data were
loaded a cycle earlier.

presetn alone therefore leaves the core half untouched, and a request that
has left the APB half is carried out whole. rst_n alone reaches the APB half
only as data: clock_reset samples rst_n on core_clk (u_sync_run), and while
it reads low the core half acknowledges any pending request with the error
flag set and read data 0, so the slave ends it with pslverr. The slave also
ends a waiting access with pslverr once it sees the core reset on apb_clk.
After either reset no access starts until the acknowledge seen on apb_clk
equals the request.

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

8 Clock Gating and Power (Release 3.0)
======================================

Release 3.0 is a full-mask revision of both grades with the function of
release 2.1. Release 2.1 has no clock gate, so every register takes every
edge of the core clock and a register with a load enable holds its value
through a feedback mux. Release 3.0 gates register groups in the RTL and
recovers power and area in the layout. VERSION stays 0x02, because
software sees the same function.

8.1 Power of release 2.1
------------------------

The sign-off runs of release 2.1 measured the power of the final netlists
at the virus workload, with extracted parasitics, as given in the
following table.

=========================  ================  ================
Part (mW)                  133 MHz           150 MHz
=========================  ================  ================
Total                      131.7             148.3
Registers (sequential)     51.2              57.5
Clock network              17.6              20.3
Combinational logic        7.8               8.8
SRAM macros                29.1              32.4
Pads                       26.1              29.2
Run                        signoff_21_3      signoff_150_21_3
=========================  ================  ================

The project's own power script (make power-idle, power-typical,
power-virus) measured release 2.1's final netlists with their typical
SPEF and the activity of a gate-level run of each workload
(power_2_1). Idle means clocks running, registers and calibration
loaded, and no record and no tick. The typical workload is the bench's
sustained workload run. The script's registers read about 13% below
sign-off's at the virus, so idle and typical are compared with the same
script on both releases, and the virus with sign-off.

=========================  ================  ================
Workload (mW)              133 MHz           150 MHz
=========================  ================  ================
Idle                       48.5              55.1
Typical                    52.9              60.0
Virus, own script          113.9             128.8
=========================  ================  ================

At idle, 23.7 mW is in the registers, 17.8 mW in the clock tree and
6.9 mW in the out_clk pad at 133 MHz. The idle target of release 3.0 is
at most 24.2 mW at 133 MHz and 27.5 mW at 150 MHz.


8.2 Gating rules
----------------

Registers are gated by group through the ``clock_gate`` wrapper
(sg13g2_slgcp_1), with one gate for each group of at least eight
registers that share one enable. A group's enable is the OR of every
condition under which any register of the group takes a new value: loads,
start pulses, synchronous clears, holds, abandons and read returns. No
register then misses an edge that release 2.1 gave it. Where the enable
equals a register's own load, that register loads on every edge of its
gated clock and its feedback mux goes. Where a register's load is
narrower than its group's enable, its mux stays.

An enable is formed from registers of the same clock through a few gate
levels. It never comes from an SRAM output, the crossbar credits or a
bank's stage-M hit, because the gate takes its clock from the tree ahead
of its registers and so its enable has less of the period than a
register's D. Where an exact enable would need such a signal, the enable
is widened with the registered flag that precedes it. Every enable comes
from registers with a reset, or from the write pointer of a FIFO whose
push has one, so no gated clock is unknown while its domain is in reset.

The test enable of every gate is ``scan_en``, so every register takes the
clock in shift and the eight chains shift as before. In capture the gates
follow their functional enables. Gated clocks belong to their master
clock in the constraints, and the gates' enable checks come from their
Liberty at every corner and mode.

These registers stay ungated: the synchronizers and reset synchronizers,
the ``out_clk`` divider, the two-rail checker and its error pair, the
spare flops, and the SRAM clock pins, whose macros save their own power
and whose early clock keeps its lead. So do the groups whose exact enable
is open whenever the chip is idle, where a gate would cost more than it
saves.

8.3 Register groups
-------------------

The tables below list every register group with its unit, registers,
flops, enable and the fraction of core cycles in which the enable is 1.
The fractions come from the RTL runs of the bench with the enable probe
bound in (make enable-fractions). The windows are the virus window of
+test=virus (15,643 core cycles), the idle bench checks/idle_tb.sv
(registers and calibration loaded, printing enabled, no record and no
tick, 3,325 core cycles) and the whole of +test=workload as the typical
job (78,598 core cycles). The same probe counts every edge on which a
register changes and fails a run where one changes with its group's
enable at 0.

The saving of a group at 133 MHz is estimated at the typical corner from
the Liberty of sg13g2_sdfrbp_1 (21.1 fJ on the clock pin a cycle),
sg13g2_slgcp_1 (14.6 fJ a cycle, 14.7 fJ in each enabled cycle, 48.3 fJ a
pulse of its enable, 30.8 um2) and sg13g2_mux2_1 (9.3 fJ a toggled bit,
18.1 um2). It leaves out the tree above the gates and the clock-pin load
below a closed gate, which adds about a fifth to each saving. A group that
saves less than its gate costs stays ungated. Where a unit has N
identical groups (FIFO entries, banks), the row gives the mean over its N
gates. Flop counts are those of the release 2.1 synthesis, with the RTL
width in parentheses where synthesis dropped bits that nothing reads. An
enable marked "=" equals the load of each of its registers.

.. csv-table:: Link receiver, queue, stepper and span generator
   :header: "Id", "Unit", "Registers", "Flops", "Enable", "Gated", "Enabled, virus / idle / typical", "Saving in uW, virus / idle / typical"
   :widths: 4, 12, 18, 6, 30, 10, 10, 10

   "R1", "u_rx (x16, entry i)", "storage[i]", "16 x 8 = 128", "``push && write_bin[3:0] == i`` (push = pad_valid && !full) = (on link_in_clk)", "yes", "0 / 0 / 0.0001", "247 / 247 / 247"
   "R2", "u_rx", "write_bin, write_gray", "10", "``push`` = (on link_in_clk)", "yes", "0 / 0 / 0.0011", "20 / 20 / 20"
   "R3", "u_rx", "read_bin, read_gray", "10", "``byte_pop && byte_valid`` (= u_queue.byte_pop) =", "yes", "0 / 0 / 0.0008", "26 / 26 / 26"
   "Q1", "u_queue", "write_byte, write_record", "12", "``flush || byte_pop`` (flush = u_bist.running \|\| u_bist.finished) = for write_byte, wider for write_record", "yes", "0 / 0 / 0.0008", "32 / 32 / 32"
   "Q2", "u_queue", "read_word", "64", "``issued_valid || u_bist.read_1 || reset_clear`` (widened: the macro output changes only after a read)", "no: rests on the SRAM holding its output, and the RTL keeps it ungated", "0.0004 / 0 / 0.0001", "178 / 178 / 178"
   "Q3", "u_queue", "fetch_word", "9", "``flush || blocked || read_issue`` =", "yes", "0.0004 / 0 / 0.0001", "23 / 23 / 23"
   "Q4", "u_queue", "head_record", "8", "``flush || (rec_valid && rec_ready)`` =", "yes", "0.0002 / 0 / 0.0001", "21 / 21 / 21"
   "Q5", "u_queue", "low_word", "59 (64)", "``arrived_valid && !arrived_high`` =", "yes", "0.0002 / 0 / 0.0001", "164 / 164 / 164"
   "Q6", "u_queue", "rec_data", "123 (128)", "``land`` (= arrived_valid && arrived_high && (!rec_valid \|\| rec_ready)) =", "yes", "0.0001 / 0 / 0.0001", "343 / 343 / 343"
   "S1", "u_stepper", "pitch, slope_left, slope_right", "52", "``take`` (= rec_valid && !active) =", "yes", "0.0002 / 0 / 0.0001", "144 / 144 / 144"
   "S2", "u_stepper", "active, lines_left, slot, edge_left, edge_right", "81", "``take || step`` (step = active && (!line_valid \|\| line_ready)) =", "yes", "0.0078 / 0 / 0.0017", "224 / 225 / 225"
   "S3", "u_stepper", "line_slot, span_first, span_end", "36", "``step`` =", "yes", "0.0076 / 0 / 0.0016", "99 / 99 / 99"
   "P1", "u_span", "started, next_group, grp_slot, grp_index, grp_mask, live_count", "38", "``line_valid && advance && !empty`` (advance = !grp_valid \|\| grp_ready) =", "yes", "0.976 / 0 / 0.207", "4 / 105 / 83"

.. csv-table:: Nozzle mapper
   :header: "Id", "Unit", "Registers", "Flops", "Enable", "Gated", "Enabled, virus / idle / typical", "Saving in uW, virus / idle / typical"
   :widths: 4, 12, 18, 6, 30, 10, 10, 10

   "M1", "u_map", "skid_head", "27", "``pop || (push && skid_count == 0)`` =", "yes", "0.976 / 0 / 0.207", "1 / 74 / 58"
   "M2", "u_map", "skid_tail", "27", "``push && skid_count == 1 && !pop`` =", "yes", "0.004 / 0 / 0", "74 / 74 / 74"
   "M3", "u_map", "read_lo, read_hi", "128", "``b_valid || cal_read || u_bist.read_1 || reset_clear`` (widened: a read of the calibration macros at an edge leaves b_valid or cal_read set after it)", "no: as Q2", "0.992 / 0 / 0.213", "-1 / 357 / 280"
   "M4", "u_map", "cal_rdata_lo, cal_rdata_hi", "16", "``cal_fetch`` =", "yes", "0 / 0 / 0.0065", "43 / 43 / 43"
   "M5", "u_map", "copy_lo, copy_hi", "128", "``!move && !c_from_copy`` =", "yes", "0.004 / 0 / 0", "356 / 357 / 357"
   "M6", "u_map", "window_low", "16", "``!u_seq.settle_count[1]`` (widened: fire_slot moves only on edges that clear settle_count)", "no: rests on fire_slot moving only as the settle count clears, and the RTL keeps it ungated", "0.017 / 0 / 0.007", "42 / 43 / 43"
   "M7", "u_map", "drop_index, drop_mask, drop_slot, drop_budget", "45 (77)", "``(!drop_valid || drop_ready) && (spare_valid || deliver)`` =", "yes", "0.976 / 0 / 0.207", "7 / 124 / 98"
   "M8", "u_map", "spare_index, spare_mask, spare_slot, spare_budget", "45 (77)", "``deliver && drop_valid && !drop_ready`` =", "yes", "0.004 / 0 / 0", "124 / 124 / 124"
   "M9", "u_map", "b_valid, b_group, b_tilt", "44", "``front_move`` =", "no: saves less than its gate at idle and typical", "0.984 / 1 / 0.994", "1 / -4 / -2"
   "M10", "u_map", "c_valid, c_group, c_base, c_tilt", "66", "``move`` =", "no: as M9", "0.984 / 1 / 1", "8 / -4 / -3"
   "M11", "u_map", "d_valid, d_group, d_dead, d_product, d_delay", "160", "``move`` =", "no: as M9", "0.984 / 1 / 1", "41 / -4 / -3"
   "M12", "u_map", "e_valid, e_group, e_dead, e_offset", "72", "``move`` =", "no: as M9", "0.984 / 1 / 1", "12 / -4 / -3"
   "M13", "u_map", "f_valid, f_index, f_live, f_dead, f_slot", "80", "``move`` =", "no: as M9", "0.984 / 1 / 1", "13 / -4 / -3"
   "M14", "u_map", "g_valid, g_index, g_live, g_dead, g_slot", "80", "``move`` =", "no: as M9", "0.984 / 1 / 1", "13 / -4 / -3"

.. csv-table:: Sorter and banks
   :header: "Id", "Unit", "Registers", "Flops", "Enable", "Gated", "Enabled, virus / idle / typical", "Saving in uW, virus / idle / typical"
   :widths: 4, 12, 18, 6, 30, 10, 10, 10

   "T1", "u_sort", "spare_index, spare_mask, spare_slot, spare_budget", "45", "``drop_take`` (= drop_valid && !spare_valid && !clear_busy) =", "yes", "0.976 / 0 / 0.207", "12 / 124 / 98"
   "T2", "u_sort", "seq_tail_clear_only, seq_tail_bank, seq_tail_addr", "12", "``seq_push && seq_head_valid`` (widened over seq_pop, which takes the banks' stage-M hit; exact is seq_push && !seq_pop && seq_head_valid)", "yes", "0.030 / 0 / 0.0035", "31 / 32 / 32"
   "T3", "u_sort", "boundary", "8", "``!u_seq.settle_count[1]`` (widened, as M6)", "yes", "0.017 / 0 / 0.007", "20 / 21 / 20"
   "T4", "u_sort", "clear_active, clear_tail, clear_addr", "10", "``clear_start || clear_active || clear_tail`` (clear_start = reset_clear \|\| u_bist.finished) =", "yes", "0 / 0 / 0.0033", "26 / 26 / 26"
   "T5", "u_sort", "seq_rvalid, seq_rdata, seq_rparity", "37", "``seq_rvalid || (|bank_ret_valid)`` (ret_valid = w_valid && w_read of each bank) =", "yes", "0.234 / 0 / 0.052", "76 / 102 / 96"
   "T6", "u_sort", "placed_count, discarded_count, late_count", "27", "``(|g_bank[*].u_bank.h0_valid) || placed_count != 0 || discarded_count != 0 || late_count != 0`` (a bank's counts are non-zero only with its h0_valid)", "yes", "0.995 / 0 / 0.235", "-3 / 74 / 55"
   "K1", "g_bank[b].u_bank (x32: 8 banks x 4 entries)", "u_fifo.entry[e]", "32 x 18 = 576", "``u_fifo.push && u_fifo.write_pointer == e`` (push = u_sort.xbar_valid[b]) =", "yes", "0.046 / 0 / 0.0065", "1,496 / 1,554 / 1,546"
   "K2", "g_bank[b].u_bank (x48: 8 x 3 buffers x 2 entries)", "g_move[k].u_move.entry[e]", "48 x 16 = 768", "``g_move[k].u_move.push && g_move[k].u_move.write_pointer == e`` (push = \|ring_in_mask && ring_in_level == k) =", "yes", "0.092 / 0 / 0", "1,902 / 2,062 / 2,062"
   "K3", "g_bank[b].u_bank (x8)", "clear_now, clear_addr_now, boundary_now", "129 (136)", "``u_sort.clear_active || u_sort.clear_tail || !u_seq.settle_count[1]`` (widened as M6)", "yes", "0.017 / 0 / 0.007", "339 / 346 / 344"
   "K4", "g_bank[b].u_bank (x64: 8 x row pairs p)", "parity_table[2p], parity_table[2p+1]", "64 x 8 = 512", "``clear_now || (w_valid && w_addr[7:5] == p)``", "yes", "0.094 / 0 / 0.0069", "1,153 / 1,312 / 1,301"
   "K5", "g_bank[b].u_bank (x8)", "w_return_word", "8 x 32 = 256", "``m_valid && m_seq`` =", "yes", "0.017 / 0 / 0.0035", "694 / 703 / 701"
   "K6", "g_bank[b].u_bank (x8)", "placed_count, discarded_count, late_count", "8 x 9 = 72", "``w_valid || h0_valid``", "yes", "0.925 / 0 / 0.033", "-18 / 187 / 179"

.. csv-table:: Firing sequencer
   :header: "Id", "Unit", "Registers", "Flops", "Enable", "Gated", "Enabled, virus / idle / typical", "Saving in uW, virus / idle / typical"
   :widths: 4, 12, 18, 6, 30, 10, 10, 10

   "F1", "u_seq", "fire_slot, closed_slot, stream_slot", "30", "``hold || start || abandon`` = (G2)", "yes", "0.0087 / 0 / 0.005", "82 / 82 / 82"
   "F2", "u_seq (x4, entry j)", "word_buffer[j]", "4 x 32 = 128", "j = 0, 1: ``start || (return_stream && return_word[1:0] == j)``; j = 2, 3: ``return_stream && return_word[1:0] == j`` =", "yes", "0.031 / 0 / 0.007", "344 / 351 / 350"
   "F3", "u_seq", "streaming, byte_count, stage_data, stage_frame", "16", "``hold || start || (stage_now && (streaming || stage_frame || stage_data != 0))`` (stage_now = !link_phase)", "yes", "0.500 / 0 / 0.115", "16 / 43 / 37"
   "F4", "u_seq", "stream_open, read_word, return_word, stream_pending", "14", "``hold || start || check_valid || issue_stream || return_stream``", "yes", "0.142 / 0 / 0.035", "31 / 37 / 36"
   "F5", "u_seq (x2, word j)", "prefetch_word[j]", "2 x 32 = 64", "``return_prefetch && !prefetch_stale && prefetch_returned[0] == j`` =", "yes", "0.0078 / 0 / 0.0018", "175 / 176 / 176"
   "F6", "u_seq", "wipe_active, wipe_slot, wipe_word", "21", "``hold || (abandon && !wipe_active) || issue_wipe``", "yes", "0.014 / 0 / 0.0033", "56 / 57 / 57"
   "F7", "u_seq", "seq_bank, seq_addr", "11", "``issue_stream || issue_prefetch || issue_wipe`` =", "yes", "0.138 / 0 / 0.028", "25 / 29 / 28"
   "F8", "u_seq", "return_valid, return_data, return_prediction", "37", "``seq_rvalid || return_valid``", "yes", "0.234 / 0 / 0.052", "76 / 102 / 96"
   "F9", "u_seq", "clear_slot", "16", "``hold || check_valid || wipe_retire`` =", "yes", "0.0086 / 0 / 0.005", "43 / 43 / 43"

.. csv-table:: Registers and MBIST
   :header: "Id", "Unit", "Registers", "Flops", "Enable", "Gated", "Enabled, virus / idle / typical", "Saving in uW, virus / idle / typical"
   :widths: 4, 12, 18, 6, 30, 10, 10, 10

   "A1", "u_regs", "access_addr, access_wdata, access_write", "15", "``access_state == ACCESS_IDLE && request_seen != ack_toggle && core_run`` = (on core (rst_n))", "yes", "0.027 / 0 / 0.016", "39 / 40 / 40"
   "A2", "u_regs", "core_rdata, core_error", "9", "``access_run || access_refused`` = (on core (rst_xcore_n))", "yes", "0.027 / 0 / 0.016", "23 / 23 / 23"
   "A3", "u_regs", "print_enable, tol, tilt, cal_index, parity_group", "30", "``access_store`` (per-address muxes stay)", "yes", "0 / 0 / 0.013", "82 / 82 / 81"
   "A4", "u_regs", "cal_lo, cal_hi", "16", "``access_store || cal_read_done`` (G3)", "yes", "0 / 0 / 0.013", "43 / 43 / 42"
   "A5", "u_regs", "requested_in, dead_in, late_map_in, placed_in, discarded_in, late_bank_in, overrun_in, parity_error_in, bad_record_in", "42", "``requested_count != 0 || dead_count != 0 || late_map_count != 0 || placed_count != 0 || discarded_count != 0 || late_bank_count != 0 || overrun || parity_error || bad_record || {the nine *_in} != 0`` (the input ports of u_regs)", "yes", "0.993 / 0 / 0.207", "-3 / 116 / 91"
   "A6", "u_regs (x8, counter i)", "counter[i]", "8 x 24 = 192", "``increment[i] != 0 || counter_clear``", "yes", "0.303 / 0 / 0.078", "353 / 523 / 480"
   "A7", "u_regs", "counter_high", "16", "``counter_clear || counter_snapshot`` = (G3)", "yes", "0.0089 / 0 / 0.0008", "43 / 43 / 43"
   "A8", "u_regs", "irq_status, irq_enable", "14", "``access_store || irq_event != 0``", "yes", "0.723 / 0 / 0.220", "6 / 37 / 28"
   "B1", "u_regs", "request_addr, request_wdata, request_write", "15", "``psel && core_side && request_toggle == ack_seen`` (widened over the load of each transfer, on apb_clk (rst_xapb_n))", "yes", "0.143 / 0 / 0.084", "7 / 8 / 8"
   "B2", "u_regs", "gpio_out, gpio_oe", "24", "``slave_state == SLAVE_DONE`` (widened over gpio_write, whose psel, penable, pwrite and paddr are pins) (on apb_clk)", "yes", "0.143 / 0 / 0.084", "10 / 12 / 11"
   "C1", "u_bist", "sweeping, element, address, second, a_men, a_wen, a_ren, data_value, cal_window, read_1, read_2, expect_1, expect_2, cal_1, cal_2, running, done, fail, fail_index, finished", "32", "``start || running || clearing`` (clearing = reset_clear \|\| finished \|\| u_sort.clear_active \|\| u_sort.clear_tail) (G1)", "yes", "0 / 0 / 0.0033", "88 / 88 / 88"
   "C2", "u_bist (x8, bank b)", "bank_a_word[b], bank_b_word[b]", "8 x 64 = 512", "``g_bank[b].u_bank.r_valid || g_bank[b].u_bank.d_valid || read_1 || reset_clear`` (widened: port A is read while r_valid, port B only where d_valid follows)", "yes", "0.929 / 0 / 0.033", "70 / 1,421 / 1,374"
   "C3", "u_bist", "cal_lo_word, cal_hi_word", "128", "``u_map.b_valid || u_map.cal_read || read_1 || reset_clear`` (widened, as M3)", "yes", "0.992 / 0 / 0.213", "-1 / 357 / 280"
   "C4", "u_bist", "queue_word", "64", "``u_queue.issued_valid || read_1 || reset_clear`` (widened, as Q2)", "yes", "0.0004 / 0 / 0.0001", "178 / 178 / 178"

.. csv-table:: Measured groups left ungated
   :header: "Id", "Unit", "Registers", "Flops", "Exact enable", "Why ungated", "Enabled, virus / idle / typical"
   :widths: 4, 12, 18, 6, 30, 20, 10

   "X1", "u_sort", "group_index, group_slot, group_budget", "41", "``group_free`` (= !group_valid \|\| group_done, group_done from issue and so from the credits)", "needs the credits, widened it is always on, and it is 1 when idle", "0.984 / 1 / 1"
   "X2", "u_sort", "xbar_slot, xbar_mask, xbar_index, xbar_budget", "81", "none, load every cycle (a change-based enable needs group_free and issue)", "no", "1 / 1 / 1"
   "X3", "u_sort", "seq_head_clear_only, seq_head_bank, seq_head_addr", "12", "``seq_pop || !seq_head_valid`` (seq_pop from the banks' a_take, through r_stall and m_own_hit[0])", "stage-M hit, widened always on, 1 when idle", "0.999 / 1 / 1"
   "X4", "u_map", "window_top, budget", "18", "none, load every cycle (a change of clear_slot or TOL an edge earlier is held in no register)", "no", "1 / 1 / 1"
   "X5", "u_regs", "slave_state, core_wait, pready, pslverr, prdata", "14", "``psel || slave_state != SLAVE_IDLE``", "needs the psel pin; 7 uW at idle", "0.857 / 0 / 0.536"

8.4 Bank stages
---------------

Each bank's read-modify-write stages R, D, M and W and its forwarding
registers (h0, h1) hold 298 registers, 2,384 in all, and they are busy in
nearly every cycle at the virus. They are not gated by default, because
the M stage is critical and its hit may not reach a gate. At idle they
take every edge, so the idle estimate of section 8.5 falls short of the
target without them. Each bank's stages are therefore one group, gated by
the bank's busy flag. Its source is the OR of the bank's own valid
registers (input FIFO not empty, a move buffer not empty, stages R to W,
h0), the image clear, the sequencer head's valid and clear-only flag, and
the edges on which fire_slot still moves (``!slot_settled``). Once every
source is still, stale values settle through D, M, W and the last two
words within four edges, so a three-bit counter holds the flag for four
cycles after its last source. The flag is formed from registers alone.
Its enabled fraction is 0.995 at the virus, 0 at idle and 0.066 in the
typical job.

8.5 Estimate
------------

The 56 gated groups of the estimate hold 4,961 of the 8,476 registers in
251 gates before the layout clones them by region, and remove 2,793 feedback muxes, about
0.043 mm2 net of the gates. With the bank stages of section 8.4, 7,345
registers are gated. The estimate of the saving, registers, muxes and
gates alone, is given in the following table.

===============================  =========  =========  =========
Saving at 133 MHz (mW)           Virus      Idle       Typical
===============================  =========  =========  =========
Groups of section 8.3            9.7        13.3       12.8
Bank stages (section 8.4)        0.0        6.7        6.4
Clock-pin load below the gates   small      4.1        3.9
===============================  =========  =========  =========

At idle the registers left ungated take about 3 mW, and the tree below
the gates stops with its registers. The idle total is therefore
expected between 18 and 24 mW at 133 MHz, under the target of 24.2 mW,
which is measured on the final netlists of both grades with the same
script.

The RTL leaves Q2, M3 and M6 ungated (208 registers, about 0.6 mW at
idle) and gates the rest, with the bank stages, in 256 gates. On the
final netlists of release 3.0's IR ECO the own power script gives
17.9 mW at idle at 133 MHz and 20.2 mW at 150 MHz, against release 2.1's
48.5 and 55.1 mW (63.1% and 63.3% lower), and 25.9 and 29.2 mW in the
typical job against 52.9 and 60.0 mW. Sign-off's virus power is 115.2
and 130.6 mW against 131.7 and 148.3 mW (runs power30_eco,
power30_eco_150, signoff_30_eco_1 and signoff_30_150_eco_1).

8.6 Gates in the layout
-----------------------

Each gate is placed with its group. After placement a gate whose
registers spread over more than one region is cloned, so that one gate
drives the registers of one region, and each clone takes the enable and
test enable of the first. The tree builder treats the gates as tree
nodes: it builds the tree below each gate and balances it with the free
branches. The SRAM clocks keep their lead, taken from free branches of
the tree. The clock check reports the insertion from the ``clk`` pad (at
most 3.5 ns) and the skew of the gated and the free branches, since hold
in every mode rests on it, shift included where a chain passes between
branches.

The sg13g2_buf_4 that release 2.0 put at each of the 704 SRAM outputs
stays only where a path needs it. Repair works to the margins of section
5 and then recovers power and area where slack allows.

In the 133 MHz layout of release 3.0 the tree builder was asked to clone
the gates and made no clone: each of the 256 gates drives its group
through a tree of its own. The picture below shows each gate (a black
mark) and the flip-flops that its tree reaches, in the colour of the
group's kind, over the floorplan; the ungated flip-flops are grey. Of
8,532 flip-flops, 7,137 are gated and 1,395 are not. The bank stages sit
around their banks' SRAMs, the MBIST word registers beside the banks'
macros, and the smaller groups with their units in the north part of
the L.

.. figure:: gating.png
   :width: 100%

   Clock gates and the flip-flops of their groups over the routed 133 MHz
   layout of release 3.0 (make gating-picture, from the chip's final DEF
   of the run route30_3).

8.7 Verification of the gates
-----------------------------

Every gate also stays open while the reset of its registers is asserted,
so that a register with an asynchronous reset takes clock edges in reset
as an ungated one does, whatever state it powered up in. Without that,
a simulation that starts from random register values with the reset
already low never applies the reset to a gated register.

The equivalence run (make equiv-gating) proves a synthesis of the gated
RTL without that reset term against the ungated RTL of release 2.1, with
each clock gate taken as the enable of its registers, from a reset of
both domains (presetn and rst_n low together), as the chip starts. It compares the
outputs and the SRAM pins with registers matched by the proof, so it
shows that no enable misses a change that reaches them. 37 gates are
held open in that proof, because their enables rest on an SRAM holding
its output between reads or on states that only a reset excludes: the
MBIST word registers, the copies of fire_slot in the sorter and banks,
the sorter's return words and counts, the banks' counts and the bank
stages of section 8.4. For every register of those gates, the enable
probe forces the gate open in every run of the bench and fails the run
where the register changes on an edge with its gate's enable at 0. The
other 219 gates rest on the proof. make equiv-gating-bad shows that the
proof refuses the holding register gated by the low-byte read alone
(finding G3), and make enable-check-bad that the probe refuses the narrowed enables of G1
to G3 and the bank stages without their four-edge tail.

The ten runs of the locked bench pass at the RTL and on both final
netlists, including each reset alone and together in mid-traffic, the
MBIST run followed by printing, overrun and abandon, calibration
read-back and counter clear (findings G1 to G3). The four-state reset
simulation checks that no gated clock and no gate enable is unknown
after reset. The scan flush runs through all eight chains on both
netlists.
