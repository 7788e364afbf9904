.. ----------------------------------------------------------------
.. verification.rst
.. Testbench, reference model and run results
.. ----------------------------------------------------------------

==============================
Chicory-DPR Verification Plan
==============================

1 Testbench
===========

The testbench chicory_tb drives the chip at its pins only, as the host, the
APB master, the encoder and the head driver would. It is written from the
Chicory-DPR Interface Datasheet, and it contains a reference model of drawing
and placement that predicts every streamed slot. The chip is instantiated
once, as dut, with the pads of section 2.1 of the Interface Datasheet. gpio
is a tristate net that the testbench drives through its own enables.

The testbench is made of the files listed below.

==========================  ==================================================
File                        Content
==========================  ==================================================
tb/chicory_tb.sv            Clocks, pins, link host, APB master, tick model,
                            slot checks, runs and final checks
tb/ref_model.sv             Record decode, edge stepping, spans, offsets,
                            placement in mapper order, request matching
tb/stream_monitor.sv        Output link capture and chk_pair watch
tb/bench.f                  Source list for the simulator
tb/bench.mk                 make bench, every run on the RTL, make
                            virus-activity and make bench-reset-skew
tb/activity_probe.sv        Lane and bank activity of the virus run, bound
                            into the bench by make virus-activity only
tb/reset_skew.sv            Late clear of one bit of a handshake state,
                            bound into the bench by make bench-reset-skew
                            only
==========================  ==================================================

clk runs at the period given by +period_ns (7.518 ns unless given), in_clk
at 10 ns and pclk at 40 ns. The run is chosen by +test=NAME. Every run has a
watchdog that ends it with BENCH FAIL and reports the phase it was in, the
tick count and the queued link bytes and APB transfers.

1.1 Drivers
-----------

The link host sends whole records of 16 bytes. A byte goes on an in_clk edge
where in_ready was high through the previous period. In the edges run the
host also sends the four bytes that section 3.1 of the Interface Datasheet
allows after the first edge at which in_ready is low. in_data carries random
bytes while in_valid is low. A reset empties the host's queue, and the host
starts again at byte 0.

The APB master serves one transfer at a time. It drives 1 ns after the rising
edge of pclk and samples pready on the falling edge. A transfer can be started
in the same pclk cycle as a reset release. When presetn falls the master
drops the transfer, as a master in the same reset domain does.

Ticks are rising edges on enc_tick held for three core cycles, at a random
phase against clk unless a run sets the spacing exactly. The testbench keeps
its own count of ticks, which is the unwrapped fire_slot, and its own list of
slots that will be streamed. A tick that finds a held slot is an overrun,
which takes the held slot off the list. A tick that could fall on either side
of the end of a stream while a slot is held is moved 16 cycles past that end,
so the count never depends on the synchronizer's phase.

1.2 Reference model
-------------------

The model decodes the record bytes as sent (section 3.2), steps both edges in
28-bit two's complement with 12 fraction bits (section 3.3), takes the span
ceil(x_left) <= n < ceil(x_right) clipped to 0 to 511, and gives each drop the
slot line_slot + offset(n) of section 4.1. Slots are unwrapped from their 16
bits against the testbench's fire_slot. A record with lines = 0, or with
(lines - 1) x pitch above 31, is counted as bad.

Each live drop becomes a request (nozzle, slot, slot + budget), where the
budget is the TOL that the run had set for that record, or the larger of the
two values where TOL changes during the record. Drops of budget 0 are placed
into the predicted image one by one in mapper order by the rule of section
4.3. A drop with a budget above 0, or of a record that may be late by design,
marks its slots as loose, and loose slots are left out of the exact compare.

2 Checks
========

The checks below are made in every run. A failing check prints a line
starting with ERROR, and the run ends with BENCH FAIL.

==========================  ==================================================
Check                       Rule
==========================  ==================================================
Neighbors                   No streamed slot fires nozzles n and n + 1
Requests                    Every fired drop is matched to its own unused
                            request of that nozzle whose window [s, s +
                            budget] holds the slot (earliest limit first)
Exact image                 Every slot that is not loose equals the model,
                            bit for bit, and every such slot with drops is
                            streamed
Drop count                  REQUESTED = PLACED + DISCARDED + DEAD + LATE once
                            idle, REQUESTED and DEAD equal the model, and
                            PLACED and DISCARDED equal it where no slot is
                            loose
Streamed drops              The drops streamed equal PLACED, or do not exceed
                            it where an abandoned slot held drops
Late drops                  LATE is 0 unless the run makes lines late on
                            purpose
Counters                    OVERRUNS equals the testbench's overruns,
                            BAD_RECORDS the model's, PARITY_ERRORS the
                            injected count
Output format               64 bytes a slot, out_frame with byte 0 only, and
                            out_data low between slots
Checker code                chk_pair changes once per streamed slot, to 01 or
                            10, and shows 00 or 11 only for an injected error
Tick to output              At most 9 core cycles from the enc_tick pad edge
                            to out_frame, for ticks that find the sequencer
                            idle
Slot spacing                Back-to-back slots start at least 128 cycles apart
Queue                       QUEUE_LEVEL is 0 at the end
==========================  ==================================================

3 Runs
======

3.1 Normal operation
--------------------

The runs of normal operation are listed below. TOL is 0 and the image is
compared exactly unless the table says otherwise.

==========  ==============================================  ==============================
Run         Stimulus                                        Covers
==========  ==============================================  ==============================
workload    Eight idle ticks at random phase, then a        O3, O5, L6 (full-width fill),
            full-width fill of 127 lines at pitch 1 drawn   figures of section 4
            into the empty window, then streamed with
            ticks exactly 128 cycles apart
virus       Delay (n div 4) mod 8 slots with fraction       Power workload, O3
            bytes 0x55 and 0xAA in turn, TILT 0x0D55, TOL
            3, five full-width records at pitch 1 whose
            edges lie off the head and step every line.
            40 lines are drawn ahead, then ticks run at
            the maximum rate while drawing goes on, with
            an overrun after every 13th tick. Loose
mbist       MBIST start while printing, MBIST with          L2 (MBIST followed by a
            PRINT_EN written and a tick given while it      print), section 5.5 of the
            runs, run length and in_ready timed at the      Interface Datasheet
            pins, the done interrupt, calibration read
            back as zero and a full-width line drawn
            before any reload, then calibration with dead
            nozzles and tilt 0x0C40 reloaded, read back
            and printed
==========  ==============================================  ==============================

The virus run prints virus_from_ns and virus_to_ns for the power analysis,
from its first tick to the last group drawn. In that window the lanes draw
and every bank takes inserts, moves, sequencer reads and clears, as section
4.1 below shows.

3.2 Design review cases
-----------------------

The runs below cover the findings of the Chicory-DPR Design Review and the
five cases of its second review. B1, B2 and B3 are layout and synthesis
checks and are not covered here.

==========  ==============================================  ==============================
Run         Stimulus                                        Covers
==========  ==============================================  ==============================
forwarding  Pitch-1 spans over nozzles 90 to 130 with       O1
            delays of 0 to 3 slots and one dead nozzle,
            four records at TOL 0 (exact), then four at
            TOL 3 behind them, streamed at the maximum
            rate
credits     Uniform full-width lines into one bank while    O4, drawing rate at TOL
            ticks run every 144 cycles (TOL 0, exact),      above zero
            then TOL 3 lines and a second fill over the
            same slots with ticks every 800 cycles, with
            the drawing rate measured over 6,500 cycles
records     Tilt 0x1E00 (60 slots over the head) with       O2, L1, case 1
            fraction delays and one dead nozzle. Two
            records at one first slot with pitch 8 and
            4 lines, then one with 5 lines (past the
            bound) beside one with 4, a record of 0
            lines, and three bands of three side-by-side
            records (each a third of the head, 32 lines)
            at the maximum tick rate
ticks       Parity injection. A full-width line for         L3, O5, case 2, case 4
            fire_slot + 2 with the closing tick 0 to 62
            cycles after the record (32 trials, loose),
            and two with the tick 150 cycles after their
            last byte (exact, no drop late).
            Ticks 40, 127, 128 and six times 100 cycles
            apart, each after a line aimed at fire_slot +
            128. An overrun (three ticks 20 cycles apart)
            while lines for fire_slot + 127 to + 130
            wait, then streaming of every slot these can
            reach, 128 slots on
tolerance   Delay n mod 8 slots and TOL 3. Three equal      Case 3, L5
            full-width fills over the same 32 slots with
            an overrun during the refill. Then records
            aimed near the window top while TOL goes 0,
            3, 1 (loose)
edges       Nozzles 0 and 511 in one slot, spans clipped    L6, case 5, L8 (with +wrap)
            at both ends, word edges, a record sharing the
            edge x = 20.0 with its neighbor at pitch 4
            (TOL 0, exact, and TOL 2, where nozzle 20 must
            fire exactly 8 times). 150 records behind one
            held at the window top fill the queue
            (QUEUE_LEVEL 128, STATUS queue full), and the
            host sends four bytes after in_ready falls.
            With +wrap, overrun ticks every 22 cycles
            carry fire_slot past 65,536 and three records
            are drawn across the wrap
resets      See section 3.3                                 L2, L4, L7
==========  ==============================================  ==============================

3.3 Resets
----------

The resets run starts from the simulator's unknown or random state and
applies both resets for the minimum of 160 ns. It then checks ID, VERSION,
an unmapped read and write, GPIO in both directions, register defaults and
reserved bits, and streams 131 slots after one record, so any bit left in the
image after power-up would fire. Single-nozzle records at nozzles 400, 403,
406 and 409 on the 128 slots from fire_slot + 4 give every slot number modulo
128 odd parity in all four groups, and chk_pair must show no error code over
these slots. The cases that follow are listed below.

==============================  ===============================================
Case                            Check
==============================  ===============================================
rst_n alone in mid-traffic      Outputs of section 8.1 during reset, APB
                                registers answer, core accesses end with
                                pslverr and read 0, a write in the first pclk
                                cycle after release has an effect only
                                without pslverr, registers and counters reset,
                                GPIO kept, no stale drop fires
presetn alone in mid-traffic    pready low throughout, slots keep streaming,
                                core registers and counters kept, GPIO reset,
                                access in the first cycle
Both together at 160 ns         Outputs during reset, read in the first cycle
Either reset in every cycle of  For rst_n, the access ends, with pslverr if it
a core write and a core read    was pending over three pclk cycles, and
                                TILT_LO reads 0 after. For presetn, the first
                                access after release ends without pslverr and
                                TILT_LO holds the old or the written value,
                                never a third
rst_n after 0, 3, 6, 9, 12 and  The next record draws whole (REQUESTED and
15 bytes of a record            BAD_RECORDS exact)
enc_tick high across release    No slot streams and FIRE_SLOT stays 0 until a
                                new rising edge
Tick during the image clear,    No slot streams
tick with print_go low
head_fault_n low                STATUS bit 5, interrupt, print_busy low
test_mode high, scan_en low,    ID reads 0xC5, and GPIO_OUT_LO and TILT_HI
pclk stopped, APB timed on clk  read back what was written, also after the
                                return to func mode
==============================  ===============================================

The reset_edges run sweeps each reset alone across the clock edges of a
core access, in 250 ps steps (``+sweep_step_ps``) over the six clk edges
after the request leaves and around three pclk edges, with the cases listed
below. At zero delay every reset reaches all flops at once, so the run can
only fail with the layout's delays, which ``make reset-edges-gates`` gives it
at 20 ps steps (runs/reset_edges_1.rst).

==============================  ===============================================
Case                            Check
==============================  ===============================================
presetn across a TILT_HI write  Every other core register kept, TILT_HI old or
while printing                  new and whole, print_busy high throughout
presetn across a CAL_CMD 1      The calibration entry old or new and whole
write
rst_n across a TILT_LO read     pslverr high and prdata 0 where rst_n fell
                                before the core answered, else the exact
                                value, and the pclk edges to the answer
No reset                        Wait states of core reads and writes over many
                                clk and pclk phases
==============================  ===============================================

The reset_skew run gives the skew of a reset tree at zero delay. Through
``make bench-reset-skew`` an injector is bound into the testbench, which on
the fall of presetn or rst_n keeps one bit of the slave's state (slave_state)
or of the core's access state (access_state) at its value from before the
reset for 60 ps (``+skew_ps``) while the other bits clear, and then clears it
too. Each fall lies 10, 30 or 50 ps before a clock edge (``+skew_step_ps`` of
20), and the run checks that exactly one edge meets the partial state. Each
bit of both states is late in turn, or only the one that ``+skew_register``
and ``+skew_bit`` name. A write counts as carried out each time access_state
enters its run state while no other access is in flight. The injector forces
state inside the register block, so it is never part of the bench that the
sign-off and the gate-level runs use. The cases are listed below.

==============================  ===============================================
Case                            Check
==============================  ===============================================
presetn for 160 ns before the   Carried out exactly once where the slave was in
pclk edge that sends an         its wait when presetn fell, and at most once
IRQ_STATUS write of 0x40 and    where it was still sending (Interface
before each edge of the wait    Datasheet, section 8.1). A head fault after the
                                first clear leaves IRQ_STATUS bit 6 and irq set
The same for a CNT_CLEAR write  Carried out once, or at most once where the
                                slave was still sending
rst_n for 160 ns before the     The write ends, with pslverr or with the entry
clk edge that starts the        written, and the entry reads the old or the
memory access of CAL_CMD 1 and  new value
before each edge of the access
==============================  ===============================================

The link_full run fills the trapezoid queue until the link FIFO backs up, with
a host that samples in_ready at the pin on each in_clk edge and sends the
byte of that edge and four more after each low sample (Interface Datasheet,
section 3.1), and checks every record drawn and every counter against the
model. ``make bench-link-bad`` runs it with a host that sends one byte more
and passes only when the run fails.

Outputs are not judged in the first reset of any run. From a random start a
two-state simulation gives no edge to a flop whose reset net already starts
low, so such a flop keeps its start value until a clock edge, and the output
link clock is stopped during rst_n. The later resets of this run judge them.

3.4 Further cases
-----------------

The cases below extend the runs of sections 3.1 and 3.2. Each targets a rule
of the Interface Datasheet that the runs above could break without a failing
check.

==========  ==============================================  ==============================
Run         Stimulus                                        Rule checked
==========  ==============================================  ==============================
edges       Records with x_left = 10 + 1/256 and            Ceiling of an edge (section
            299 + 1/256, which must start at nozzles 11     3.3), exact image
            and 300
edges       A record for nozzle 36 alone (lane 4), held     Hold at the window top
            at the window top ahead of the queue fill       (section 4.2), LATE stays 0
ticks       PARITY_INJECT groups 1 and 2 on two drops of    Parity injection (section 6),
            one slot, which gives one error, and group 3    PARITY_ERRORS 1
            twice in the next slot, which cancels
ticks       Eight full-width lines at TOL 3 for fire_slot   A drop in flight when its slot
            + 2, each closed 30 to 120 cycles after it is   closes (section 4.4), no drop
            sent and abandoned by an overrun at once, so    fires 128 slots on
            every bank holds an abandoned slot once
ticks       Delays of 0 and 8 slots by group parity on      Overrun clear (section 5.2),
            nozzles 0 to 63, a full-width line for          no drop fires 128 slots on
            fire_slot + 2 and three pitch-8 records into
            the same bank, and an overrun that abandons
            the line's slot, moved by one cycle in each of
            11 trials. The bank writes port B in every
            cycle and holds the last group of each word
            three cycles at stage R, so in some trials the
            clear finds the sequencer queue full
ticks       Two full-width lines whose closing tick comes   Lead of a line (section 4.5),
            150 cycles after the in_clk edge that takes     LATE stays 0, exact image
            their last byte, at random phase
credits     REQUESTED read 6,500 cycles apart during the    Drawing rate at TOL above zero
            first TOL 3 fill                                (section 4.5), at least 1.16
mbist       The MBIST_CTRL write, irq and in_ready traced   MBIST run length (section
            at the pins, the core edges counted from the    5.5): irq at edge 2,569,
            first clk edge after the pclk edge that ends    in_ready on the third in_clk
            the write's first access cycle                  edge after edge 2,826, exact
mbist       Calibration word 0 loaded with mixed values     Calibration zero after MBIST
            before the run, CAL_CMD 2 on nozzles 0 to 7     (section 5.5), exact image
            and 511 after it with CAL_LO and CAL_HI set
            to 0xFF first, and two full-width lines drawn
            before any reload
resets      test_mode high and scan_en low with pclk        test_mode selects clk for
            stopped, APB transfers timed on clk             every register (section 2.1)
==========  ==============================================  ==============================

The abandoned slots of the ticks run hold drops, which stay counted in PLACED
and are never fired, so that run checks that the streamed drops do not exceed
PLACED. The slots 128 on from every abandoned slot are streamed by the last
phase of the run, and any drop that fires there breaks the request check.

4 Figures
=========

The figures below are printed as FIGURE lines by the runs named.

===================  =========  ========================================  ========
Figure               Run        Definition                                Measured
===================  =========  ========================================  ========
drops_per_cycle      workload   REQUESTED read twice over APB 6,500 core  4.000
                                cycles apart during the drawing of the
                                fill
lanes                workload   Lane count of the design                  4
slot_cycles          workload   Core cycles between out_frame of          128
                                back-to-back slots
tick_cycles          workload   Core cycles from the enc_tick pad edge    7
                                to out_frame of that slot, rounded up,
                                worst over ticks at random phase
tol_drops_per_cycle  credits    As drops_per_cycle, during the first      1.169
                                fill at TOL 3
virus_from_ns        virus      First tick of the power window            366264
virus_to_ns          virus      REQUESTED reaches the last drop           483864
===================  =========  ========================================  ========

The line leads of section 4.5 of the Interface Datasheet were measured with
a sweep of the closing tick against the in_clk edge that took the last byte
of a single full-width line, in one-cycle steps at four phases a step, with
LATE read after each trial. At TOL 0 the first lead without a late drop is
147 cycles, and every cycle less makes one more group of four late. At TOL
1, 2 and 3 it is 463 cycles. The sweep is not one of the runs, and the ticks
run checks the 150-cycle rule that follows from it.

4.1 Virus activity
------------------

``make virus-activity`` runs the virus run on the RTL in the simulator with
tb/activity_probe.sv bound into the testbench, and prints the activity of
each lane and bank over the power window as FIGURE lines. The probe reaches
into the core, so it is never part of the bench that the sign-off and the
gate-level runs use. It samples on the falling clk edge and counts:

- a lane as busy in a cycle in which the sorter issues a drop of that lane
  to its bank (the span generator gives the same counts, a few cycles
  ahead),
- a bank as busy in a cycle in which its stage A hands an operation to
  stage R, and the operation as an insert from the input FIFO, a move from
  the move buffers, a sequencer read (read and clear) or a clear of an
  abandoned slot.

The table below gives the share of the 15,643 cycles of the window
(366,264 to 483,864 ns, seed 1). The eight banks agree to within 0.001,
except that the sequencer reads and clears follow the slots streamed and
abandoned.

==========  =====  =======  =====  =====  ======
Unit        Busy   Inserts  Moves  Reads  Clears
==========  =====  =======  =====  =====  ======
Lane 0      0.976
Lane 1      0.976
Lane 2      0.976
Lane 3      0.976
Bank 0      0.750  0.184    0.549  0.015  0.002
Bank 1      0.751  0.184    0.550  0.016  0.001
Bank 2      0.751  0.184    0.550  0.015  0.002
Bank 3      0.751  0.184    0.550  0.016  0.001
Bank 4      0.751  0.184    0.550  0.015  0.002
Bank 5      0.751  0.184    0.550  0.016  0.001
Bank 6      0.751  0.184    0.549  0.014  0.003
Bank 7      0.751  0.184    0.550  0.016  0.001
==========  =====  =======  =====  =====  ======

The first measurement, on the virus stimulus of the earlier revision, found
the lanes idle for most of the window. That stimulus gave nozzle n a delay
of n mod 8 slots, so that each lane of a group went to a bank of its own and
a full-width line needed half an insert per bank and cycle. At TOL 3 every
insert holds one of the two entries of the next bank's move buffer from
stage A until its move is taken, which leaves room for about 0.3 a bank and
cycle, and stage A takes moves ahead of inserts. The sorter waited for
credits, and the lanes drew in 41% of the cycles. The window also began at
the first drop, 100 lines before the first tick, and no tick came early
enough to abandon a slot, so the banks took few reads and no clears.

The stimulus was changed within the Interface Datasheet as follows. Nozzle
n has a delay of (n div 4) mod 8 slots, so every group of four lands whole
in one bank and the next group one bank on. TILT 0x0D55 and delay fractions
of 0x55 and 0xAA in turn split about half of the groups over two slots,
which gives 1.5 operations a group. Of eight tilts from 0x07FF to 0x1A00
tried without the overruns, this one gave the busiest banks (0.756) of those
that kept the lanes at 99%, and the higher ones reached 0.78 with the lanes
at 97%. The records place their edges off the head and step them every
line, with slopes and fractions of opposite bit patterns in turn. The window
now starts at the first tick, after 40 lines have been drawn, and an overrun
after every 13th tick abandons one slot in each bank in turn. The
before-and-after figures are listed below.

==========================  =========  ==============
Figure                      Before     After
==========================  =========  ==============
Window, core cycles         49,593     15,643
Lane busy                   0.410      0.976
Bank busy                   0.822      0.751
Inserts per bank            0.205      0.184
Moves per bank              0.611      0.550
Sequencer reads per bank    0.006      0.015
Clears per bank             0          0.001 to 0.003
Operations, all banks       6.58       6.01
==========================  =========  ==============

The lanes still wait 2.4% of the window. For 0.9% the span generator waits
for the next line or record, and for 1.6% the sorter waits for a bank's
credit, mostly while a bank takes the 16 clears of an abandoned slot ahead
of its inserts (without the overruns the lanes are busy 99.0% of the
window). The banks are less busy than before, because the full lane rate
needs fewer inserts a bank, and each insert brings about three moves. The
virus run passes with these changes, and its simulated time fell from 719
to 562 us.

5 Results
=========

The results on the RTL are listed below, in the four-state simulator through
make bench and in Verilator through the sign-off testbench check, which gave
the same result in every run. Simulated time is that of the run, and wall
time is that of the sign-off check's Verilator run.

==========  =========  =========  ======================================
Run         Simulated  Wall       Result
==========  =========  =========  ======================================
workload    591 us     3.3 s      Pass
virus       562 us     3.3 s      Pass
mbist       562 us     3.1 s      Pass (done 19.3 us after the write)
resets      683 us     3.7 s      Pass, also from a random start
forwarding  228 us     1.3 s      Pass
credits     744 us     4.4 s      Pass
records     738 us     4.3 s      Pass
ticks       670 us     3.8 s      Pass
tolerance   706 us     4.0 s      Pass
edges       613 us     3.4 s      Pass
==========  =========  =========  ======================================

The runs simulate 6.10 ms in all, 1.2% less than the same bench with LANES
= 4 before the changes of this revision (6.17 ms). The virus run is 157 us
shorter, and the mbist and ticks runs are 38 and 46 us longer for the cases
of section 3.4. The ten Verilator runs took 34.6 s, and the sign-off
testbench check 44 s with its build, on a lightly loaded machine. Wall time
depends strongly on that load. The workload figure drops_per_cycle reads
4.000, and like tol_drops_per_cycle it carries about 5 core cycles of
uncertainty over the 6,500 measured, because the two counter reads are timed
to a pclk edge.

Over all ten runs the sign-off coverage check measures 99.4% of the RTL's
lines (1,409 of 1,417) and 98.9% of its branches (543 of 549), in 48 s.

5.1 Mutants
-----------

The sign-off mutant check draws 30 mutants over all modules and 20 more in
control logic. With LANES = 4 and the bench of this revision the runs catch
28 of the 30 (93.3%, one more proved equivalent) and all 20 control mutants
(two more proved equivalent), in 317 s. The same draw on the bench before
this revision left four survivors (26 of 30). Two of them are now caught,
as listed below.

========================================  ==========================================
Mutant                                    Caught by
========================================  ==========================================
MBIST pairing stuck at 1 (mbist)          mbist: done and irq come 511 cycles late,
                                          in_ready too, and every calibration entry
                                          reads 0xFF after the run, all nozzles dead
Sequencer issue_free stuck at 1           virus and ticks: a request that the full
(fire_seq)                                sequencer queue refuses is overwritten by
                                          the next, so a word of an abandoned slot
                                          is never cleared and fires 128 slots on,
                                          or a stream read is lost
========================================  ==========================================

The two survivors below are equivalent at the pins. The arguments follow
every path by which the changed signal can reach an output.

Queue byte mask bit 58 stuck at 1 (trap_queue, the functional bit mask of
the queue macro). The macro applies the functional mask only to a write with
its BIST enable low, and MBIST drives the BIST mask of its own. The queue
writes the macro only in a cycle of byte_pop, in which it does not read, and
then writes one byte, byte write_byte[2:0] of word {write_record[6:0],
write_byte[3]}, with mask byte write_byte[2:0]. The mutant makes each such
write also set bit 58 (bit 2 of byte 7) of the addressed word to bit 2 of the
byte written, and changes no other bit. The bytes of a record are written in
order, so the last write to each word of the record is its byte 7, which
sets bit 58 to the value it has without the mutant. A record is read only
when it is whole. A read needs the record fetched, fetch_word[8:1], to
differ from write_record, and the fetch runs from head_record up to
write_record without passing it, since a dropped second word restarts it at
head_record + 1. A byte is written only while write_record - head_record is
below 128, so the record being written never shares its slot with a record
being read. A reset or an MBIST flush between two bytes leaves a part-written
word, but write_byte restarts at 0 and that slot is written whole again
before a read can reach it. The read data reach the pins through read_word,
low_word and rec_data, which take only words of whole records, and through
the MBIST compare, which reads the queue only after its first element has
written every word. No output changes.

Mapper stage D group not reset (nozzle_map, d_group, the slot, index and lane
mask of stage D). After a reset d_group keeps its old value until the first
cycle in which move is high, while d_valid is still reset. The value reaches
the outputs only through e_group, then e_slot, f_index, f_live and f_slot,
then g_index, g_live and g_slot, each loaded in the same move as the valid
bit of its stage. From there it acts in three ways. The flags g_late, g_hold
and g_send are worked out every cycle from f_live and f_slot, or from g_live
and g_slot while a group waits in stage G. drop_index, drop_mask, drop_slot
and the spare entry are loaded only when deliver = g_leave && g_send holds.
dead_count and late_count are zero unless g_leave holds. g_leave needs
g_valid, and move is 1 whenever g_valid is 0, so no flag acts while stage G is
empty. Every valid bit is reset and is set only in the move that loads its
stage from the stage before, so a stage holds a valid group only if that
group entered stage D after the reset, which wrote d_group. A flag that acts
in a cycle with g_valid high was worked out from a valid group, the one that
entered stage G on that edge or the one that waited there. The old value of
d_group therefore never reaches drop_valid, the drop fields, the counts or
grp_ready, and the calibration and dead paths do not read it.

5.2 Gate-level Runs
-------------------

The sign-off gate-level check runs all ten runs on the synthesis netlist and
on the final routed netlist, each from three random starts and from all
ones. It passes, 20 of 20 items, on the layout route_6 (sign-off run after
commit ed0a0ed). Before that commit the stream monitor judged out_data from
time 0, before the first reset, and every run of the final netlist from a
random start failed there; outputs are not defined before the first reset,
so the monitor now waits for it. An earlier read of PARITY_INJECT that
returned 0x00 on a synthesis netlist does not appear in the gate-level
check, which passes the ticks run on both netlists.

These netlists have LANES = 8 and were run with the bench before this
revision. The present bench has not yet been run on netlists with LANES = 4.

5.3 Equivalence
---------------

Two proofs compare netlists with the RTL. The sign-off command's RTL
check pairs registers one by one on the synthesis netlist. It is not a
full proof there, because 24 of its 28,755 compare points (23 on the
133 MHz chip) rest on 20,000 random cycles instead of a proof. On the
150 MHz netlist they are bits 7 to 18 of c_base in the nozzle mapper and
bits 2 to 5 of the bucket sorter's placed_count, discarded_count and
late_count. c_base holds the 16-bit head tilt times the 6-bit word
address of the nozzle group, the first term of a drop's offset
(Interface Datasheet, section 4.1), as a 22-bit product. The three
counts are sums over the eight banks' counts. Synthesis builds the
multiplier and the sums as adder trees of its own, and the middle bits
of a product or a wide sum have cones that the check's SAT search for
each register does not finish within its time.

The project's equivalence run (make equiv on the placed netlist, make
equiv-synth on the synthesis netlist, both in CI) proves each netlist
equal to the RTL at the 25 outputs and the 3,338 macro pins, with the
registers free and not paired, and the certificate of the proof is
checked. c_base reaches the outputs only through the bank macros' pins
and the output link, and the counts through the APB read data, so their
cones are covered by that proof.
Both gave EQUIVALENT on 3,375 compare points with no difference, for
both grades, on the layouts route_12 and grade150_route_3. The
register-by-register comparison of the 24 points is still by simulation
only, and the sign-off check keeps its note.

5.4 Counter saturation
----------------------

The RTL holds the saturating OVERRUNS and PARITY_ERRORS counters and the
VERSION 0x02 of release 2.1, and the ten runs of the bench pass on it. The
saturation needs a count near the top, which no run reaches, so it has a
bench of its own (tb/saturate_tb.sv) that loads the count by deposit, at
the RTL into the counter variable and on a netlist by forcing the D pins
of the named counter flops for one edge. For PARITY_ERRORS and then
OVERRUNS it loads 0xFFFFFD, drives five events and reads all three bytes
through the holding register after each (0xFFFFFE, then 0xFFFFFF four
times). It then writes CNT_CLEAR and reads 0, drives one event and reads
1, and clears again. Three wrapping counters go from 0xFFFFFD to 0x000001,
rst_n clears both fault counters at 0xFFFFFF, and VERSION reads 0x02.

==============================  ==========================================
Run                             Result
==============================  ==========================================
saturate-rtl (in CI)            BENCH PASS on the RTL, 16 clears that met
                                an event
saturate-chip, saturate-eco     the bench on each grade's final netlist
                                and the IR ECO's netlist, in make signoff
saturate-bad (in CI)            all seven mutants fail: no saturation, a
                                top of 0xFFFFFE, BAD_RECORDS saturating in
                                place of OVERRUNS, CNT_CLEAR leaving the
                                fault counters, a flag that CNT_CLEAR
                                leaves set, VERSION 0x01, an event that
                                wins over CNT_CLEAR
==============================  ==========================================

A CNT_CLEAR write that meets an event in the same cycle is run at the RTL.
The event inputs of the register block are held active around the write,
so that every counter has an event in the cycle of the clear, and an
assertion on the core clock requires each counter to read 0 on the next
edge. Counters 5 and 6 are also cleared while held at 0xFFFFFF. The check
reads the register block's own signals, so it does not run on a netlist,
where the outcome rests on the equivalence of the netlist with the RTL.

5.5 Clock gates, coverage and mutants of release 3.0
----------------------------------------------------

The gated RTL of release 3.0 runs the same ten runs of the locked bench.
The sign-off coverage check (signoff_30_2) measures 99.46% of the lines
(1,475 of 1,483) and 98.75% of the branches (554 of 561), against 99.44%
and 98.91% on release 2.1. Of the seven branches not reached, six are
those of release 2.1; the new one is the else arm of ``if (!start)`` in
the sequencer's streamed word buffer (rtl/fire_seq.sv, line 237), where a
slot start meets a returned word 2 or 3 in the same cycle, which no run
of the bench brings about.

The mutant check catches 27 of 30 mutants over all modules (one more
proved equivalent) and 17 of 20 in control logic (two more proved
equivalent), against 28 of 30 and 20 of 20 on release 2.1; both bars
pass. Two survivors are those of release 2.1 in section 5.1 (the queue's
byte-mask bit and d_group). The four new survivors only keep a gate open,
and sign-off's own proof did not decide them in its time:

- Bank 5's stage source ``fifo_valid || (|move_valid)`` stuck at 1
  (rtl/bank_rmw.sv, line 410), and ``stage_tail != '0`` stuck at 1 in
  banks 5 and 6 (line 423). Each holds stage_enable at 1, so the bank's
  stage gate passes every edge, and stage_tail feeds nothing else. A
  bank with its stage gate open is the case that the gating proof (make
  equiv-gating) holds for every bank, since u_bank.u_cg_stage is among
  its gates held open, and there it proves the chip equal to the ungated
  RTL of release 2.1 from reset. The mutants therefore change no output.
- Counter 6's gate enable stuck at 1 (rtl/clock_gate.sv, line 23, in
  u_regs.g_counter[6]). The counter's next value is 0 on a clear and
  ``counter + increment`` otherwise, and its enable is ``increment != 0
  || counter_clear``, so on every edge that the mutant lets through with
  the enable at 0 the counter takes its own value. No output changes.

These arguments are written here and are not a proof run on the mutants
themselves; the locked bench takes no new test, and an extra bench would
not count at a release.

5.6 Reset skew
--------------

The reset_skew run fails on the RTL of release 3.1 (seed 1, 60 ps skew,
294 us simulated, 3 s wall time), as the table below gives, and passes on
release 3.2's RTL with 0 failing at all 72 presetn and 36 rst_n points.

==================  ==================  ======  =========================
Write               Late bit            Points  Failing
==================  ==================  ======  =========================
IRQ_STATUS          slave_state bit 0   12      0
IRQ_STATUS          slave_state bit 1   12      9, every fall in the wait
IRQ_STATUS          slave_state bit 2   12      0
CNT_CLEAR           slave_state bit 0   12      0
CNT_CLEAR           slave_state bit 1   12      9, every fall in the wait
CNT_CLEAR           slave_state bit 2   12      0
CAL_CMD 1 (rst_n)   access_state bit 0  18      0
CAL_CMD 1 (rst_n)   access_state bit 1  18      0
==================  ==================  ======  =========================

With bit 1 of slave_state late, a presetn that falls in the wait (code 3)
leaves the code of the send state (2) for the skew. The pclk edge inside it
toggles the request again, so the core carries out the held write a second
time. The head fault that came between the two clears of IRQ_STATUS is lost,
and IRQ_STATUS reads 0x00 with irq low. Bits 0 and 2 leave codes that send
nothing. In release 3.2 the toggle is sent from request_send, a register of
its own (Chicory-DPR Specification, section 2.10). ``make
bench-reset-skew-bad`` sends it from the state decode again
(tests/cases/reset_skew_send_decode.patch) and must fail with a write
carried out twice. Both targets run in CI.

On release 3.1 the CAL_CMD part passes. With bit 1 of access_state late, a
rst_n that falls in the memory access leaves the acknowledge state's code
for the skew, and the clk edge inside it acknowledges an access that the
reset has cut. The slave still ends the write with pslverr at all 36 points, because its own
synchronizer sees rst_core_n no later than the acknowledge, and that case
comes first in its wait. On a copy of the register block whose wait takes
the acknowledge first, the part failed at 6 of its 36 points (bit 1, falls
before clk edges 2 and 3), each ending without pslverr and with the entry
unwritten, so the check can fail. A run without the injector fails at its
start. In release 3.2 the acknowledge is sent from ack_send, which rst_n can
only clear, so no access that the reset has cut is acknowledged.

5.7 Not covered
---------------

The slot wrap at 65,536 (L8) needs about 1.4 million core cycles, which is
far beyond the time allowed for the runs. It runs with +test=edges +wrap and
passed with LANES = 4 and this bench in 13.9 ms of simulated time (51,540
overruns, 121 slots compared exactly across the wrap, FIRE_SLOT equal to the
tick count modulo 2^16).
Scan shift and the gate-level runs are made by other checks.

The reset_skew run makes one bit late at a time, and only in slave_state on
presetn and in access_state on rst_n. It does not skew the slave's pending
flag, the crossing's other registers or the synchronizers, nor both resets
together, and it does not delay the clear of request_send, ack_send or
access_run, whose late clear is argued in the Chicory-DPR Specification,
section 2.10, and not simulated. On release 3.1, rst_core_n could reach the
slave's synchronizer after the false acknowledge reached its own in a
layout, and the slave would then end a cut CAL_CMD without pslverr. At zero
delay the run cannot give that order.
