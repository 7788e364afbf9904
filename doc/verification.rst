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
tb/bench.mk                 make bench, every run on the RTL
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
virus       Delay n mod 8 slots so each lane of a group     Power workload, O3
            lands in its own bank, TOL 3, five full-width
            records at pitch 1. The window is filled
            (100 lines drawn), then ticks run at the
            maximum rate while drawing goes on. Loose
mbist       MBIST start while printing, MBIST with          L2 (MBIST followed by a
            PRINT_EN written and a tick given while it      print)
            runs, the done interrupt, then calibration
            with dead nozzles and tilt 0x0C40 reloaded,
            read back and printed
==========  ==============================================  ==============================

The virus run prints virus_from_ns and virus_to_ns, the drawing window in
which every lane and bank is busy, for the power analysis.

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
credits     Uniform full-width lines into one bank while    O4
            ticks run every 128 cycles (TOL 0, exact),
            then TOL 3 lines and a second fill over the
            same slots with ticks every 400 cycles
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
            cycles after the record (32 trials, loose).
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
ticks       Delays of 0, 8, 16 and 24 slots by group        Overrun clear (section 5.2),
            position on nozzles 0 to 63, a full-width       no drop fires 128 slots on
            line for fire_slot + 2 and three pitch-8
            records into the same bank, and an overrun
            that abandons the line's slot while the bank
            is saturated
resets      test_mode high and scan_en low with pclk        test_mode selects clk for
            stopped, APB transfers timed on clk             every register (section 2.1)
==========  ==============================================  ==============================

The abandoned slots of the ticks run hold drops, which stay counted in PLACED
and are never fired, so that run checks that the streamed drops do not exceed
PLACED. The slots 128 on from every abandoned slot are streamed by the last
phase of the run, and any drop that fires there breaks the request check.

4 Figures
=========

The figures below are printed as FIGURE lines by the workload run.

================  ====================================================  ========
Figure            Definition                                            Measured
================  ====================================================  ========
drops_per_cycle   REQUESTED read twice over APB 6,500 core cycles       8.000
                  apart during the drawing of the fill
lanes             Lane count of the design                              8
slot_cycles       Core cycles between out_frame of back-to-back slots   128
tick_cycles       Core cycles from the enc_tick pad edge to out_frame   7
                  of that slot, rounded up, worst over ticks at random
                  phase
================  ====================================================  ========

5 Results
=========

The results on the RTL are listed below, in the four-state simulator through
make bench and in Verilator through the sign-off testbench check, which gave
the same result in every run. Simulated time is that of the run, and wall
time is that of the sign-off check's Verilator run.

==========  =========  =========  ======================================
Run         Simulated  Wall       Result
==========  =========  =========  ======================================
workload    530 us     6.1 s      Pass
virus       719 us     6.2 s      Pass
mbist       510 us     4.3 s      Pass (MBIST takes 18.5 us)
resets      674 us     6.2 s      Pass, also from a random start
forwarding  224 us     2.3 s      Pass
credits     575 us     5.7 s      Pass
records     734 us     4.7 s      Pass
ticks       624 us     6.3 s      Pass
tolerance   705 us     5.2 s      Pass
edges       609 us     4.5 s      Pass
==========  =========  =========  ======================================

The runs simulate 5.90 ms in all, 1.9% more than before the cases of
section 3.4 were added. Wall time depends strongly on the load of the shared
machine. The ten runs took 27.7 to 36.4 s of simulation before those cases
were added, and 41 to 51 s in the sign-off check with them, under a load
that also slowed the unchanged runs by a third or more. The table gives the
51 s check. The workload figure drops_per_cycle reads 8.000 to 8.001,
because the two counter reads are timed to a pclk edge, which leaves about 5
core cycles of uncertainty over the 6,500 measured.

Before the cases of section 3.4 were added, the runs reached 99.2% of the
RTL's lines (1,404 of 1,416) and 97.8% of its branches (536 of 548).

5.1 Mutants
-----------

The sign-off mutant check draws 30 mutants over all modules and 20 more in
control logic. The runs catch 27 of the 30 (90%, one more proved
equivalent) and all 20 of the control mutants (two more proved equivalent).
The three survivors change nothing that the Interface Datasheet states at
the pins, as listed below.

===========================================  ===================================================
Survivor                                     Effect
===========================================  ===================================================
MBIST pairing stuck at 1 (mbist)             The first and last March elements take two cycles
                                             an address, and the last also writes ones after
                                             its reads. MBIST still passes, the image clear
                                             follows, and only the run time and the contents
                                             left in the calibration and queue memories
                                             change, none of which is specified.
Queue byte mask bit 58 stuck at 1            Byte 7 of each queue word is written last, so the
(trap_queue)                                 final value of every word is unchanged before it
                                             is read.
Mapper stage D group not reset (nozzle_map)  The group fields are used only with their valid
                                             flag, which is reset.
===========================================  ===================================================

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

Coverage over all ten runs, as the sign-off check measures it in
signoff_full_3, is 99.4% of lines and 98.9% of branches.

5.3 Not covered
---------------

The slot wrap at 65,536 (L8) needs about 1.4 million core cycles, which is
far beyond the time allowed for the runs. It runs with +test=edges +wrap and
passed in 13.9 ms of simulated time (51,539 overruns, 119 slots compared
exactly across the wrap, FIRE_SLOT equal to the tick count modulo 2^16).
Scan shift and the gate-level runs are made by other checks.
