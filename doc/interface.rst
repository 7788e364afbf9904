.. ----------------------------------------------------------------
.. interface.rst
.. Ports, formats and registers of Chicory-DPR
.. ----------------------------------------------------------------

===============================
Chicory-DPR Interface Datasheet
===============================

1 Overview
==========

Chicory-DPR takes feature trapezoids from a host over the input link,
rasterizes them into a 128-slot by 512-nozzle firing image, and streams one
slot to the head driver on every encoder tick. This document gives what is
seen at the pins and registers. It is the reference for the testbench and for
chip integration. The internal organization is in the plan.

Every number that verification needs is given once, here or in the plan.
Slot numbers are 16 bits, and every slot compare is made on the difference
modulo 2^16, read as a signed 16-bit number.

2 Pins
======

2.1 Signal pins
---------------

The chip has 75 signal pads, listed in the table below. Direction is seen
from the chip.

=================  =====  ==========  ==============================================
Pin                Dir    Clock       Function
=================  =====  ==========  ==============================================
in_clk             in     own         Input link clock, 100 MHz, forwarded by the host
in_valid           in     in_clk      Byte on in_data is valid
in_data[7:0]       in     in_clk      Input link byte; scan_in[7:0] in shift mode
in_ready           out    in_clk      Chip can take more bytes (section 3.1)
clk                in     own         Core clock, 133 MHz; scan clock in shift mode
rst_n              in     async       Core, link and output reset, active low
test_mode          in     static      Selects clk for every register and holds resets off
scan_en            in     static      Scan shift enable (with test_mode high)
pclk               in     own         APB clock, 25 MHz
presetn            in     async       APB reset, active low
psel               in     pclk        APB select
penable            in     pclk        APB enable
pwrite             in     pclk        APB write
paddr[7:0]         in     pclk        APB address
pwdata[7:0]        in     pclk        APB write data
prdata[7:0]        out    pclk        APB read data
pready             out    pclk        APB ready
pslverr            out    pclk        APB error
out_clk            out    own         Output link clock, clk divided by two (66.5 MHz)
out_frame          out    out_clk     High with the first byte of a slot
out_data[7:0]      out    out_clk     Output link byte; scan_out[7:0] in shift mode
enc_tick           in     async       Encoder tick, rising edge starts the next slot
print_go           in     async       Printer allows firing, active high
head_fault_n       in     async       Head driver fault, active low
print_busy         out    clk         Printing is active (section 5.4)
irq                out    clk         Interrupt, active high, level
chk_pair[1:0]      out    clk         Two-rail checker output (section 6)
gpio[11:0]         inout  pclk        General-purpose I/O
=================  =====  ==========  ==============================================

in_clk must run continuously while rst_n is high, because a byte reaches the
input FIFO only on the in_clk edge after the one that samples it.

2.2 Supply pins
---------------

The 18 supply pads are five VDD and five VSS for the core, and four IOVDD and
four IOVSS for the pad ring. Only the ten core pads feed the core grid.
Every edge of the die carries at least one VDD and one VSS pad. The pad order
is given in the plan.

3 Input Link
============

3.1 Byte transfer
-----------------

A byte is transferred on each rising edge of in_clk at which in_valid is
high. Bytes are taken in order and form records of 16 bytes. There is no
other framing, so the host must never send a partial record.

in_ready is driven from a register on in_clk. At its pin it is valid at
most 6.5 ns after the rising edge of in_clk that launches it and holds until
at least 1.0 ns after the next rising edge, both counted from in_clk at its
pin, so the host samples it on the next rising edge. When the host samples
in_ready low at an edge, the byte transferred at that edge is kept and the
host may send at most four more bytes until it samples in_ready high again.
Any further byte is lost. in_ready is low while rst_n is asserted, for the
image clear after every reset and MBIST run (section 5.3), and while MBIST
runs (section 5.5).

3.2 Record format
-----------------

A record holds one trapezoid of a feature, already decomposed by the host.
Multi-byte fields are little-endian, and bytes are numbered in link order.

========  ===========  ======================================================
Bytes     Field        Format
========  ===========  ======================================================
0 to 1    first_slot   Absolute slot of the first scan line, unsigned 16 bits
2         lines        Number of scan lines, 1 to 32 (0: record skipped)
3         pitch        Bits 2:0 hold the slot pitch minus one (pitch 1 to 8);
                       bits 7:3 must be zero
4 to 6    x_left       Left edge at the first line, signed Q15.8, in nozzles
7 to 9    x_right      Right edge at the first line, signed Q15.8, in nozzles
10 to 12  dx_left      Left slope, signed Q11.12, nozzles per line
13 to 15  dx_right     Right slope, signed Q11.12, nozzles per line
========  ===========  ======================================================

Records are drawn in the order received, one at a time. Scan line k of a
record (k = 0 to lines - 1) lies at slot first_slot + k x pitch, modulo
2^16.

3.3 Edge arithmetic
-------------------

Both edges are held with 12 fraction bits in 28-bit two's complement. At the
first line an edge is its Q15.8 value shifted left by four. Each later line
adds the slope, sign-extended to 28 bits, with wrap-around. No other rounding
is applied.

The span of a line covers the nozzles n with ceil(x_left) <= n < ceil(x_right),
clipped to 0 <= n <= 511. The ceiling of an edge value e is
(e + 4095) shifted right arithmetically by 12. A line whose span is empty
issues no drop. Because the span is half-open, two records that share an edge
never both fire the nozzle on it.

3.4 Record rules
----------------

The host must keep to these rules. The chip counts a record that breaks the
first one in BAD_RECORDS and draws it anyway. A record with lines = 0 is
skipped and counted in BAD_RECORDS.

- (lines - 1) x pitch is at most 31 slots.
- The calibration gives an offset (section 4.1) of at most 60 slots on every
  live nozzle.
- Records arrive sorted by first_slot. The host sends no record whose first
  line is below fire_slot + 2 when it is drawn.
- The drawing of all records whose first lines fall in one slot must end
  before that slot is closed (section 4.5 gives the drawing time). Drops
  that arrive later are counted as late.

4 Drop Placement
================

4.1 Slot of a drop
------------------

The span generator issues the drops of a line in aligned groups of four
nozzles (4g to 4g + 3), one group per core cycle. The nozzle mapper gives
each drop of nozzle n on a line at slot line_slot the absolute slot

  s = line_slot + offset(n), modulo 2^16

  offset(n) = ((TILT x n) >> 8) + delay(n)) >> 8

where TILT is the 16-bit register of section 7 (a fraction of a slot per
nozzle, TILT / 65536), delay(n) is the nozzle's 15-bit calibrated delay
(seven integer and eight fraction bits, unsigned), and >> is a shift right
that drops the bits shifted out. A nozzle whose dead flag is set fires no drop,
and the drop is counted in DEAD.

Each drop also carries a move budget, the value of TOL when its group left
the mapper.

4.2 Slot window
---------------

fire_slot is the slot being streamed, or the last one streamed. Slot
fire_slot + 1 is closed. The open window runs from fire_slot + 2 to
clear_slot + 128, where clear_slot is the last slot whose image words have
all been cleared. clear_slot advances in slot order only.

- A live drop whose slot lies below fire_slot + 2 when it leaves the
  mapper, or when it reaches its bank, is late. It is discarded and
  counted in LATE.
- The mapper holds a group while any of its live drops has s + budget above
  clear_slot + 128. Holding is not an error.

After a reset or MBIST run, fire_slot is 0 and clear_slot is 0, so the open
window is slots 2 to 128 until the first tick.

4.3 Placement and moves
-----------------------

A drop is placed when neither its own nozzle nor a neighbor (n - 1, n + 1) is
already set in its slot. Nozzles 0 and 511 have one neighbor each. A drop that
is refused moves to slot s + 1 with its budget less one, and is tried there
in the same way. A drop refused with a budget of zero is discarded and
counted in DISCARDED. A drop never moves beyond s + its budget, and never
leaves the open window.

The counts always satisfy

  REQUESTED = PLACED + DISCARDED + DEAD + LATE

once the chip is idle, where REQUESTED counts every nozzle of every issued
span.

4.4 Outcomes where requests meet
--------------------------------

Several requests can meet on one nozzle, one word or one bank. The table
below gives the outcome, or states that the order is free.

==============================================  =================================================
Case                                            Outcome
==============================================  =================================================
Two lanes of one group on one bank, one word    Merged into one operation. Bits are decided in
                                                ascending nozzle order, so the lower nozzle wins
                                                a neighbor conflict.
Two lanes of one group on one bank, two words   Issued over successive cycles, lower lane first.
Sequencer, move ring and input FIFO on a bank   Sequencer first, then the ring, then the FIFO.
                                                A drop's outcome may depend on this order, which
                                                is free within the rules of section 4.3.
The same nozzle requested twice in one slot     The second request is refused and moves (or is
                                                discarded and counted). A nozzle fires at most
                                                once per slot.
Neighbors in one operation                      The lower nozzle is placed, the upper refused.
Neighbors across a word edge (bits 31 and 0)    Checked like neighbors in one word. Which drop
                                                is placed depends on arrival order (free).
A drop in flight when its slot closes           Discarded and counted in LATE at its bank. It is
                                                never written after the sequencer has read the
                                                word.
TOL written while drops are in flight           Each drop keeps the budget it left the mapper
                                                with. The new value applies to later groups.
APB access to a core register during rst_n      Ends with pslverr high and no effect.
APB access during presetn                       Not accepted. pready is low while presetn is low.
MBIST start while printing                      Ends with pslverr high and MBIST does not start.
Calibration access during drawing               Takes one mapper cycle, and applies to groups
                                                read after it. The order against a group in
                                                flight is free.
Ticks closer than one slot time                 Held one deep (section 5.2). A tick that finds
                                                one held is an overrun.
==============================================  =================================================

With TOL = 0 no drop moves, and the drops of one slot, which all lie in one
bank, reach that bank in mapper order (line, then group, then lane
ascending). The placed image is then fully determined: it is what the rule of
section 4.3 gives when the drops are taken one by one in that order. With TOL
above zero, moved drops meet later drops in an order that is free, and only
the rules of section 4.3 and the count of section 4.3 hold.

4.5 Drawing rate
----------------

One group of four nozzles is drawn per core cycle, so the peak rate is four
drops per cycle. A full-width line at slot pitch 1 is 128 groups and takes
128 cycles, which is the whole slot time at the maximum tick rate. Drawing
and streaming therefore keep pace exactly in a continuous fill at TOL 0, with
no cycle to spare.

With TOL above zero the rate falls to less than a third of the peak. All
drops of a line lie in one slot and so in one bank, and each group of the
line is one operation there. An operation with a budget above zero holds an
entry of the next bank's move buffer, one budget level down, from its
arbitration until that bank has taken its move, about 6.8 cycles, and each
level of that buffer has two entries. The bank thus takes about 0.3
operations of four drops a cycle. TOL 1, 2 and 3 give the same rate, since
every group needs such an entry when it first reaches its bank.

The figures below were measured on the RTL with zero calibration and TILT 0.
The lead is counted from the rising in_clk edge that takes the last byte of a
single record of one full-width line to the enc_tick edge that closes its
slot, and is the shortest at which no drop of the line is late.

==================================================  ============  ============
Figure                                              TOL 0         TOL 1 to 3
==================================================  ============  ============
Drops per cycle, continuous full-width fill         4.00          1.17 to 1.18
Cycles per line, continuous full-width fill         128           434
Lead of a single full-width line, cycles            147           463
==================================================  ============  ============

A line is drawn in time when its last byte is taken at least the lead before
the tick that closes its slot, with 3 cycles added for the synchronizers of
the input link and of enc_tick, which makes 150 cycles at TOL 0 and 466 above
zero. A continuous full-width fill then keeps pace with ticks spaced by the
cycles per line, which at TOL 0 is the maximum tick rate. The host must
therefore draw the window ahead by at least the lead before the ticks start,
space the ticks further apart, or spread the records so that fewer groups
close in each slot time, at most 128 at TOL 0 and 37 above zero.

5 Firing and Output Link
========================

5.1 Output format
-----------------

A slot is streamed as 64 bytes on out_data, one byte per out_clk cycle, so
one slot takes 128 core cycles. Byte k holds nozzles 8k to 8k + 7, nozzle
8k + i on bit i. out_frame is high with byte 0 only. Between slots,
out_data and out_frame are low.

out_data and out_frame change after the rising edge of out_clk and are
sampled by the head driver on the next rising edge. out_clk runs whenever
clk runs and rst_n is high.

5.2 Ticks
---------

enc_tick is asynchronous, and each of its levels must last at least two
core clock periods. Its rising edge, after a two-stage synchronizer,
starts the stream of slot fire_slot + 1, and fire_slot advances to it. The
first byte of that slot is in the output register at most nine core cycles
after the tick reaches the pad (seven by design). The bound holds for a tick
that finds no slot streaming and the first words of the closed slot already
prefetched, which takes about 15 core cycles after the image clear or after
the last read of the previous slot. A tick that comes earlier is held.

A tick seen while a slot is streaming is held, and its slot starts right
after the current one. A tick that finds one already held is an overrun. It
is counted in OVERRUNS, the held slot is abandoned and its words are cleared,
and the new tick is held in its place. fire_slot advances at the overrun, so
FIRE_SLOT shows the abandoned slot until the current stream ends. The
abandoned slot's drops stay counted in PLACED but are never fired, and the
nine-cycle bound does not apply to the slot held after an overrun.

A high level on enc_tick at reset release is not a tick. Ticks are ignored
while printing is not active (section 5.4) and until the image clear is done.

5.3 Image clear
---------------

After every release of rst_n and at the end of every MBIST run, the chip
writes zero to every image word and zeroes the predicted parity. This takes
256 core cycles. in_ready stays low and ticks are ignored until it is done
(STATUS.CLEARING low).

5.4 Printing state
------------------

Printing is active while CTRL.PRINT_EN is set, print_go is high,
head_fault_n is high, and neither the image clear nor MBIST runs. print_busy
shows this state. print_go and head_fault_n are synchronized before use,
and each of their levels must last at least two core clock periods.
While printing is not active, records are still drawn into the open window.
A held tick and a running stream still finish when printing stops. An MBIST
run or image clear resets the sequencer, so a stream in progress is cut
short, and the host must start MBIST only while nothing is drawn.

out_clk stops while rst_n is low and starts two to three clk cycles after
its release.

5.5 Memory BIST
---------------

A write of 1 to MBIST_CTRL bit 0 while printing is not active starts a
March C- test of all eleven SRAM macros. The test takes the macros from the
logic, so in_ready is low, ticks are ignored, and any stream in progress is
cut short. The test runs six March elements over 256 addresses (up w0, up r0
w1, up r1 w0, down r0 w1, down r1 w0, up r0), with one read or write a
cycle, which makes 256 + 4 x 512 + 256 = 2,560 cycles. The 64-word
calibration macros see the address modulo 64 and are compared in the first
quarter of each element only. The banks are read on both ports. The image
clear of section 5.3 starts when the last read has been compared.

The events of a run are listed below in core clock edges. Edge 1 is the
first rising edge of clk after the rising pclk edge that ends the first
access cycle of the MBIST_CTRL write, the first pclk edge at which penable
is high. The write reaches the core through a two-stage synchronizer, so in
the chip each edge can come one cycle later.

==========================  =================================================
Edge                        Event
==========================  =================================================
5                           MBIST_CTRL bit 0 (running) and STATUS bit 2 set,
                            March started
2,565                       Last March read
2,567                       Running cleared, done (MBIST_CTRL bit 1) set,
                            fail and the failing macro final, image clear
                            started
2,568                       IRQ_STATUS bit 5 set
2,569                       irq high, where IRQ_ENABLE bit 5 is set
2,825                       Image clear done, STATUS bit 1 (CLEARING) cleared
2,826                       Link bytes accepted again, and in_ready rises on
                            the third rising in_clk edge after this edge
==========================  =================================================

A run that passes leaves every image word at zero and every calibration
entry at zero, so that CAL_CMD 2 then returns 0x00 in CAL_LO and CAL_HI for
every nozzle and every nozzle is live with a delay of 0. The trapezoid queue
is empty, and fire_slot and clear_slot are 0. Registers keep their values
through a run, except as this section states. The host must load its
calibration again after a run. After a run that fails, the memory contents
are not defined.

6 Image Check
=============

For every streamed slot the chip compares the parity of the streamed image,
in four groups (group k holds the nozzles with n mod 4 = k), with the parity
predicted when the drops were placed. The result goes through a two-rail
checker onto chk_pair. Codes 01 and 10 mean no error, and 00 and 11 mean an
error. The code is updated when the last word of each slot has been read,
and alternates between 01 and 10 on every slot that checks good, so a stuck
rail is seen. After reset chk_pair is 01, and the first good slot shows 10.
The phase changes only on good slots. MBIST and the image clear leave
chk_pair and its phase as they were, and only rst_n returns it to 01. A
mismatch shows 00 or 11 until the next slot is checked, and is counted in
PARITY_ERRORS.

Writing PARITY_INJECT inverts one group of the prediction of the next placed
drop, so the checker can be shown to respond.

7 Registers
===========

7.1 Access
----------

The APB slave follows the APB protocol with 8-bit address and data.
Registers marked APB answer without wait states. An access that starts
within three pclk cycles after presetn rises waits, with pready low, until
the slave's reset synchronizer has released it (up to three wait states).
Registers marked core lie in the core clock domain and are reached through a
handshake, so pready is low for four pclk cycles, or five where a
synchronizer resolves late. A core access that starts while rst_n is low
ends with pslverr high, reads 0 and has no effect if the core is still seen
in reset four pclk cycles after it starts. One that starts later in the
reset waits and is carried out after it (section 8.1). An access to an
unmapped address ends with pslverr high and reads 0. While presetn is low no
transfer is accepted. After either reset ends, an access can start in the
first pclk cycle. Writes to read-only registers are ignored without an
error, and write-only registers read 0. A CAL_CMD write holds pready low
until the memory access is done.

Counters are 24 bits. Reading a counter's byte 0 copies bytes 1 and 2 into
one holding register shared by all counters, which the next reads of bytes 1
and 2 return. Counters are cleared by rst_n and by a write to CNT_CLEAR,
which also clears the holding register.

FIRE_SLOT and CLEAR_SLOT have no holding register and are read live, so
software reads the high byte, the low byte and the high byte again, and
repeats the three reads when the two high bytes differ.

A CNT_CLEAR write that meets a counter's event in the same cycle clears the
counter, and that event is not counted.

From VERSION 0x02 on, OVERRUNS and PARITY_ERRORS saturate. Each stays at
0xFFFFFF until rst_n or CNT_CLEAR clears it, and its events still set its
IRQ_STATUS bit. The other six counters wrap. The releases differ in these
counters as the following table gives.

=======  ==========  ==========================================
VERSION  Release     OVERRUNS and PARITY_ERRORS
=======  ==========  ==========================================
0x01     1.0 to 2.0  Wrap, as the other six counters
0x02     2.1         Saturate at 0xFFFFFF
=======  ==========  ==========================================

7.2 Register map
----------------

The registers are listed below.

=======  ==============  ======  =====  ==========================================
Address  Name            Access  Side   Content
=======  ==============  ======  =====  ==========================================
0x00     ID              RO      APB    0xC5
0x01     VERSION         RO      APB    0x02 (release 2.1), 0x01 (earlier)
0x02     CTRL            RW      core   Bit 0 PRINT_EN
0x03     STATUS          RO      core   Bit 0 printing active, 1 CLEARING, 2 MBIST
                                        running, 3 queue empty, 4 queue full,
                                        5 head fault, 6 tick held
0x04     TOL             RW      core   Bits 1:0 move tolerance, 0 to 3 slots
0x05     TILT_LO         RW      core   TILT bits 7:0
0x06     TILT_HI         RW      core   TILT bits 15:8
0x07     PARITY_INJECT   RW      core   Write bit 2 to arm, bits 1:0 group
                                        (read 0). Bit 2 reads 1 while armed
0x08     CAL_INDEX_LO    RW      core   Nozzle bits 7:0
0x09     CAL_INDEX_HI    RW      core   Bit 0 nozzle bit 8
0x0A     CAL_LO          RW      core   Delay fraction byte
0x0B     CAL_HI          RW      core   Bit 7 dead, bits 6:0 delay integer
0x0C     CAL_CMD         W       core   1 writes CAL_LO and CAL_HI to the nozzle,
                                        2 reads the nozzle into them. Other
                                        values are ignored
0x0D     IRQ_STATUS      RW1C    core   Bit 0 parity error, 1 overrun, 2 late drop,
                                        3 discarded drop, 4 bad record, 5 MBIST done,
                                        6 head fault
0x0E     IRQ_ENABLE      RW      core   Same bits; irq = any enabled status bit
0x0F     MBIST_CTRL      RW      core   Write bit 0 to start (section 5.5); reads
                                        bit 0 running, 1 done, 2 fail, bits 7:4
                                        first failing macro (0 to 7 banks, 8 and
                                        9 calibration, 10 queue)
0x10     REQUESTED       RO      core   Counter bytes 0 to 2 at 0x10 to 0x12
0x14     PLACED          RO      core   Counter at 0x14 to 0x16
0x18     DISCARDED       RO      core   Counter at 0x18 to 0x1A
0x1C     DEAD            RO      core   Counter at 0x1C to 0x1E
0x20     LATE            RO      core   Counter at 0x20 to 0x22
0x24     OVERRUNS        RO      core   Counter at 0x24 to 0x26, saturating
0x28     PARITY_ERRORS   RO      core   Counter at 0x28 to 0x2A, saturating
0x2C     BAD_RECORDS     RO      core   Counter at 0x2C to 0x2E
0x30     CNT_CLEAR       W       core   Any write clears every counter
0x31     FIRE_SLOT_LO    RO      core   fire_slot bits 7:0
0x32     FIRE_SLOT_HI    RO      core   fire_slot bits 15:8
0x33     CLEAR_SLOT_LO   RO      core   clear_slot bits 7:0
0x34     CLEAR_SLOT_HI   RO      core   clear_slot bits 15:8
0x35     QUEUE_LEVEL     RO      core   Records stored and not yet taken by the
                                        edge stepper, 0 to 128. Up to 11 more can
                                        be held in the drawing pipeline
0x38     GPIO_OUT_LO     RW      APB    gpio[7:0] output value
0x39     GPIO_OUT_HI     RW      APB    Bits 3:0 gpio[11:8] output value
0x3A     GPIO_OE_LO      RW      APB    gpio[7:0] output enable
0x3B     GPIO_OE_HI      RW      APB    Bits 3:0 gpio[11:8] output enable
0x3C     GPIO_IN_LO      RO      APB    gpio[7:0] pin level, synchronized
0x3D     GPIO_IN_HI      RO      APB    Bits 3:0 gpio[11:8] pin level
=======  ==============  ======  =====  ==========================================

Interrupt events set their IRQ_STATUS bit when a count of late or discarded
drops is not zero, on a parity error, on an overrun, on a bad record, when
MBIST completes, and when the synchronized head_fault_n falls (also for a
fault present at reset release). An event wins over a write-one-to-clear in
the same cycle.

Reserved bits read 0. Registers reset to 0, except as stated. MBIST
leaves every calibration entry at zero and empties the trapezoid queue
(section 5.5), so the host must load the calibration again after a run.

8 Resets and Modes
==================

8.1 Resets
----------

Both resets assert asynchronously and are released through synchronizers in
every clock domain that they reach.

=======  =========================================================  ==========
Reset    Clears                                                     Minimum
=======  =========================================================  ==========
rst_n    Core, input link, output link                              160 ns
presetn  APB slave, APB registers, GPIO                             160 ns
=======  =========================================================  ==========

The minimum is four periods of pclk, the slowest clock that each reset must
clear. The registers that carry a core register access between pclk and clk
(the request, its acknowledge and the read data) are cleared only while both
resets are low. A reset of one domain reaches the other only through a
synchronizer, so it acts there on a clock edge.

While rst_n is low, in_ready is low, out_frame and out_data are low,
chk_pair is 01, and print_busy and irq are low. A core register access that
starts while rst_n is low ends with pslverr high and reads 0 if the core is
still seen in reset four pclk cycles after it starts, and one that starts
later in the reset waits and is carried out after it. A pending access that
the core has not yet answered when rst_n falls ends so four pclk edges after
the fall (five where the fall meets a synchronizer's sampling window), also
where rst_n has risen meanwhile. One that the core answered before the fall
ends with that answer, except that an answer given within one pclk cycle
before the fall (two where a synchronizer resolves late) may end with
pslverr high and 0, although the access took effect. While presetn alone is
low, the core keeps printing and keeps its registers, and the APB port
accepts no transfer. A core register write that had reached the core when
presetn fell is completed there whole, and its answer is dropped. After
presetn rises, no core access starts until that write has been acknowledged.

8.2 Modes
---------

=======  ====================================  ==================================
Mode     Pins                                  Clocks
=======  ====================================  ==================================
func     test_mode low, scan_en low            clk 133 MHz, in_clk 100 MHz,
                                               pclk 25 MHz
mbist    as func, MBIST started over APB       as func
shift    test_mode high, scan_en high          clk 25 MHz drives every register
=======  ====================================  ==================================

In shift mode the eight scan chains run from in_data[i] to out_data[i].
test_mode must be low in normal operation.
