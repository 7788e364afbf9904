.. ----------------------------------------------------------------
.. design_review.rst
.. Review findings against the plan and their cover
.. ----------------------------------------------------------------

=========================
Chicory-DPR Design Review
=========================

1 Scope
=======

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each finding below was shown with a failing case,
and the plan now carries its fix. A second set of cases, found later by
reading the plan and the requirements, is in section 3. The spare cells of
release 2.0 and the metal change of release 2.1 were reviewed in the same
way, in sections 4 and 5. The last column
names the testbench run (its plusargs) or the flow run that covers the case.
The results of those runs are in the Chicory-DPR Verification Plan.

2 First Review
==============

The findings of the first review are listed below, serious ones first.

=====  ========  ==============================================  ==============================================  =========================
Id     Severity  Failing case                                    Fix                                             Covered by
=====  ========  ==============================================  ==============================================  =========================
O1     serious   A write on port B lands on the same edge as a   Forwarding at stage M covers the operation in   Image memory models;
                 later read of the word on port A, which         W and the last two written words, for the own   +test=forwarding
                 returns the old word. With forwarding from M    word and both adjacent words.
                 and W only, a pitch-1 span over nozzles 96 to
                 103 fires eight neighbors in one slot.
O2,    serious   Two records start at one slot with 64 lines at  The record extent is bounded (section 3.4 of    +test=records
L1               pitch 8. The first record's last line waits     the Interface Datasheet), tilt and delay
                 until 48 lines of the second are late. A tilt   keep the spread within 60 slots, and the
                 of 0.5 spreads one line over 255 slots.         edge stepper counts a record past the bound.
O3     serious   In a pitch-1 full-width fill, moved odd drops   A drop whose own nozzle is set is refused like  Drop count check in every
                 hold slot s + 1 before the next line's odd      a neighbor conflict and is counted.             run; +test=workload,
                 drops arrive, which merge and vanish                                                            +test=virus
                 uncounted.
O4     serious   A refusal at stage A reaches the mapper two     Four-entry input FIFO per bank at the far end   +test=credits
                 cycles late, and groups in flight overwrite     of the crossbar, with credits; a group issues
                 the bank's single input register.               only with a credit for every bank it uses.
L2     serious   After power-up the banks hold random bits       Image clear on all banks after every reset      +test=resets,
                 under a zeroed parity table; a reset in mid-    release and at MBIST exit; MBIST only while     +test=mbist
                 print or MBIST leaves a stale image.            printing is stopped; out_frame low in MBIST.
L3     serious   A tick 100 cycles after the last leaves words   Window top at clear_slot + 128; a tick during   +test=ticks
                 13 to 15 unread; a window top at F + 128 lets   a stream is held one deep, a further tick is
                 a drop fire 128 slots early.                    an overrun that abandons and clears the held
                                                                 slot.
L4     serious   An APB write meets rst_n; the core half never   Both halves of the crossing are reset by        +test=resets
                 answers and pready stays low; presetn alone     either reset; a pending access ends with
                 leaves a toggle that writes 0x00 later.         pslverr; no access starts until the handshake
                                                                 reads idle.
B1     serious   The east edge below the notch has 15 pad slots  The east edge keeps the output link, enc_tick,  Floorplan check (pad
                 but was given 19 to 21 pads.                    chk_pair and one VDD/VSS pair; the rest moved.  list and edge slots)
B2     serious   A 703 um column for a 702.83 um bank leaves no  Halo 10 um, bank channels 140 um, south band    Floorplan check (halos,
                 halo, and a 90 um channel needs 97% density.    870 um, east column 723 um.                     channels); first placement
O5     minor     Ticks 128 cycles apart are seen 127 apart, and  A tick during a stream is held and starts the   +test=workload,
                 the next slot starts inside the previous one.   next slot back to back.                         +test=ticks
L5     minor     TOL raised while a drop at the window top is    Each drop carries its own move budget.          +test=tolerance
                 in flight moves it out of the window.
L6     minor     The adjacent word of nozzle 0 wraps to word     Nozzles 0 and 511 have one neighbor each.       +test=edges
                 15, so nozzle 0 is refused whenever 511 fires.
L7     minor     enc_tick high at release gives a false tick.    The edge detector history loads from the        +test=resets
                                                                 synchronized level; ticks wait for the clear.
L8     minor     The slot number wraps after 65,536 slots and    Slot compares use differences modulo 2^16.      +test=edges
                 plain compares stop the mapper.
B3     minor     Unit estimates summed 11% below the planned     Estimates updated and LANES limited to 4 or 8.  Cell count at the first
                 size, undersizing the core.                                                                     synthesis (runs)
=====  ========  ==============================================  ==============================================  =========================

3 Second Review
===============

These cases were found by reading the plan and the requirements, and were
run against the design as it stands.

====  ==============================================  ==============================================  =========================
Case  Failing case                                    Fix or outcome                                  Covered by
====  ==============================================  ==============================================  =========================
1     Three side-by-side records, each a third of     (lines - 1) x pitch is at most 31, and the      +test=records
      the head with an extent of 124 slots, are       host keeps the drawing of records that share a
      drawn one at a time; the third loses 20 lines   first slot within the time before it closes.
      as late.
2     A drop issued for fire_slot + 2 is still in     Every insert and move is checked against the    Image memory models;
      flight when a tick closes its slot; the         window boundary again at stage M and counted    +test=ticks
      sequencer reads the word first, and the drop    late there. The sequencer reads a closed slot
      lands afterwards, missing from the substrate    only after the boundary has reached the banks.
      with a parity error.
3     With refusals everywhere and an overrun clear,  One move buffer per remaining budget; an        Image memory models;
      every bank's stage M waits on its neighbor's    operation enters stage A only with an entry     +test=tolerance
      full ring input, and printing hangs.            reserved for its move.
4     An overrun clears the held slot and moves       clear_slot advances in slot order only, past    Image memory models;
      clear_slot past the slot still streaming, so    the held slot only after the streaming slot is  +test=ticks
      the window admits drops into its unread words.  read, cleared and checked.
5     Records that share an edge both contain the     Spans are half-open, ceil(x_left) <= n <        +test=edges
      seam nozzle, which fires twice per line.        ceil(x_right), with x_right = 512 allowed.
6     Shift mode held scan_en at 1, so the capture    Shift mode leaves scan_en free and times        Sign-off slack, shift
      cycle, with every register on the clk pad, was  shift and capture on the scan clock; the flow   mode, both corners
      never hold-checked on the paths between the     repairs their hold at both corners in a stage   (signoff_timing_9);
      link, APB and core trees, whose insertion       of its own after global routing.                scan_hold stage
      delays differ by up to 2 ns.
====  ==============================================  ==============================================  =========================

4 Review of the Spare Cells
===========================

The plan for spare cells and a metal-only change was reviewed before
release 2.0 by one reviewer with the requirements and the plan. The
findings and the one RTL change of release 2.0 are listed below.

=====  ========  ==============================================  ==============================================  =========================
Id     Severity  Failing case                                    Fix                                             Covered by
=====  ========  ==============================================  ==============================================  =========================
S1     serious   Spare scan flops stitched with scan enable      Spare flops take scan data and scan enable      check-scan, check-scan-eco
                 tied low load their tied D on every shift,      from the chain like any register; only D and    and check-scan-21 on both
                 cutting each chain into pieces.                 reset are tied. Four a chain.                   grades
S2     serious   A cluster of 14 cells at 130 sites came to      Gate sites of about 85 um2, about 110 of them,  check-spare-area; the
                 0.031 mm2 and pushed utilization over the L     and 32 flops at 16 sites: about 0.012 mm2.      floorplan check with and
                 a point past 53%.                               Utilization is given with and without them.     without spares
S3     serious   No run counts to 0xFFFFFF; PARITY_ERRORS        The test loads each counter to 0xFFFFFD, by     saturate-rtl; saturate-21
                 rises once a slot, about 2 x 10^9 cycles.       deposit at the RTL and on the named flops of    on each grade's patched
                                                                 the patched netlist, and drives events past     netlist; saturate-bad
                                                                 the top.
S4     serious   Sites left out of congested rows leave the      Every bank channel and the spine get sites      check-spare-reach (150 um
                 bank channels without spares, so a fix in the   whatever their congestion; elsewhere a site     bound on the M stage in
                 M stage pays a millimetre of wire.              moves to free rows.                             the channels)
S5     serious   An RTL change in place would build the new      The release 2.0 RTL, bench and scripts stay;    make patched; clean-clone
                 counters into a new base, and the frozen check  the 2.1 change is a patch in eco/ applied to a  rebuild of release 2.0's
                 would start from the wrong database.            copy.                                           DEFs (release record)
S6     minor     130 sites at 135 um cover more area than the    The count follows from the pitch over the rows  Spare stage report
                 rows allowed.                                   allowed.                                        (spares.log)
S7     minor     A long patch net into a small spare input       One diode a site; antennas are repaired by      Sign-off antenna and
                 risks an antenna fault, and a new diode would   layer change or those diodes only.              frozen checks of release
                 change the base layers.                                                                         2.1
R1     minor     VERSION from a constant cannot change without   VERSION comes from eight tie cells behind a     Locked bench (resets run)
                 new base layers.                                wrapper, each with the opposite tie beside it.  on the RTL and netlists
=====  ========  ==============================================  ==============================================  =========================

5 Review of Release 2.1
=======================

The metal change of release 2.1 was reviewed with the requirements and the
plan only, before its netlist patch was written. The findings are listed
below.

=====  ========  ==============================================  ==============================================  =========================
Id     Severity  Failing case                                    Fix                                             Covered by
=====  ========  ==============================================  ==============================================  =========================
F1     serious   A comparison of the patched and the released    The patch is a rectification at a named cut     Functional ECO record
                 synthesis changes every D cone of both          point: the branch of the event net into the     (spares taken, slack of
                 counters, 48 cones of an incrementer, far more  counter. Each counter gets a flag in a spare    the patched paths);
                 gates than the sites near the counters hold.    flop, set on the step to 0xFFFFFF, and the      sign-off equivalence
                                                                 increment is gated by it.
F2     serious   The frozen check compares release 2.1 with a    The released DEFs' digests are kept in the      check-masks-21 (GDS XOR
                 rebuild of release 2.0. A rebuild that moved a  release record, and the two GDS files are       of every layer); frozen
                 cell would pass and still not fit the 2.0       compared layer by layer: every layer below      base_layers and top layers
                 masks.                                          Metal1 must match.
F3     minor     From 0xFFFFFD two events reach the top; a       The expected value after each event is stated:  saturate-rtl, saturate-21
                 check read after the second event that          0xFFFFFE, then 0xFFFFFF for the second to the
                 expects 0xFFFFFE fails a correct design.        fifth.
F4     minor     A bench that keeps its own count would          The saturation bench compares each read with    saturate-rtl, saturate-21
                 disagree with a deposited counter.              the stated value and keeps no model of a
                                                                 deposited counter. Its CNT_CLEAR phase counts
                                                                 events only from a clear.
F5     minor     The outcome of CNT_CLEAR and an event in one    The Interface Datasheet (section 7.1) states    saturate-rtl (2.1) and
                 cycle is not stated.                            that the clear wins and the event is lost, in   clear-event-rtl (2.0) at
                                                                 both releases.                                  the RTL; saturate-bad
                                                                                                                 (clear_event mutant)
F6     minor     VERSION of the earlier releases was not         The Interface Datasheet gives 0x01 for          saturate-bad (version_01
                 stated, nor shown to reach prdata.              releases 1.0 to 2.0 and 0x02 for 2.1.           mutant); resets run
=====  ========  ==============================================  ==============================================  =========================


6 Review of Release 3.0
=======================

The plan of release 3.0 (clock gating and power recovery) was reviewed
twice with the requirements and the plan only, reading the released RTL
for facts, once before the register groups were listed and once on the
power section of the specification (section 8). Each finding was checked
against the RTL of release 2.1, and the plan carries the fix.

=====  ========  ==============================================  ==============================================  =========================
Id     Severity  Failing case                                    Fix                                             Covered by
=====  ========  ==============================================  ==============================================  =========================
G1     serious   The MBIST controller gated by its run flag      A group's enable is the OR of every condition   mbist run of the bench at
                 never starts: the one-cycle start pulse comes   that changes any of its registers: start, run   the RTL and on both final
                 while run is 0. The finish flag is set on the   and finish, and the image clear that follows.   netlists; equiv-gating;
                 edge that clears run, so the gate closes with                                                   enable-check-bad (MBIST
                 finish at 1, the bank clear restarts every                                                      by run alone)
                 cycle and in_ready stays low.
G2     serious   The sequencer's slot registers gated by slot    Enable of that group is start, abandon and      ticks, records and resets
                 load alone: a tick that finds the previous      hold.                                           runs; mbist run followed
                 slot still held abandons it without a start,                                                    by printing;
                 fire_slot keeps its value and the wipe runs                                                     equiv-gating;
                 on for 65,535 slots. After MBIST fire_slot                                                      enable-check-bad (slot
                 is not returned to 0.                                                                           registers by start alone)
G3     minor     The calibration bytes gated by the write        Calibration bytes: write or read return.        mbist run (calibration
                 strobe miss the read return of CAL_CMD 0x02.    Holding register: read or clear.                read-back); saturate-rtl
                 The counters' high bytes gated by the low-                                                      (counter clear);
                 byte read miss CNT_CLEAR.                                                                       equiv-gating;
                                                                                                                 enable-check-bad
G4     serious   Gating removes over a thousand feedback muxes,  The floorplan of release 3.0 follows its own    Floorplan stage log (die
                 and the floorplan rule then gives a smaller     synthesis by the rule of the Floorplan,         for pads and for the
                 die than 2,700 um. Keeping the old die breaks   section 2, and the 150 MHz grade keeps that     core); check-floorplan;
                 the smallest-die rule, and copying release      die. Pads, macro field, grid, spare grid,       sign-off die and IR of
                 2.0's coordinates breaks the IR ECO's spots     supply points and the ECO's spots are derived   both grades
                 and sign-off's supply points.                   again.
H1     serious   The bank stages' busy flag is narrower than     The flag is the bank's own terms with           enable-check (probe on the
                 their loads: a read-and-clear on an idle bank   settle_count != 3, OR three registered copies   bank-stage gates, all ten
                 changes h1_data at the sixth edge, after        of itself, so that it covers the edges after    runs and idle);
                 h0_valid fell; the end of an overrun's wipe     the last valid and the whole settling of        equiv-gating
                 drops r_clear_only to m_clear_only on three     fire_slot, and is still 0 at idle.
                 edges; a tick moves w_late and the history on
                 stale M registers for five edges.
H2     serious   The idle target was not shown to be met, and    Release 2.1's idle power is measured by the     power-idle on release
                 the estimate left a margin of 0.15 mW against   own power script on both grades' final          2.1's and 3.0's final
                 it.                                             netlists, and release 3.0's idle power on its   netlists, both grades
                                                                 own, with the tree split above and below the
                                                                 gates.
H3     serious   The plan kept the 2,700 um die, where the       The floorplan derives the die from the          Floorplan stage log;
                 release 3.0 synthesis gives a smaller one by    synthesis (section 8.6), and the 150 MHz        check-floorplan; sign-off
                 the floorplan rule.                             grade keeps it.                                 die area of both grades
H4     serious   The setup margins were not defined, and the     The margins of release 3.0 are +0.64 ns at      Sign-off slack of both
                 gates add enable endpoints whose capture comes  133 MHz and +0.525 ns at 150 MHz after the IR   grades; path-classes with
                 a gate delay early.                             ECO, gate enables included; the buf_4 at the    a class for gate enables
                                                                 calibration SRAMs' outputs stays at 150 MHz.
H5     minor     The equivalence run compares outputs and SRAM   The specification says what each run proves:    equiv-gating;
                 pins with registers free, so it passes an       the equivalence the outputs, the enable probe   enable-check;
                 enable that misses a change no output sees.     each register's changes against its enable.     enable-check-bad
H6     minor     The sorter's group and crossbar registers       Both are gated, by group_valid or spare_valid   enable-check; power-idle
                 were left ungated for an enable that needs the  or drop_valid, and for the crossbar also any
                 credits, where registers alone cover their      xbar_valid.
                 loads and are 0 at idle.
H7     minor     The rows for N identical gates give totals,     The text says total.                            Section 8.5 recomputed
                 not means.                                                                                      from the tables
=====  ========  ==============================================  ==============================================  =========================

The runs named were made on release 3.0 and pass on both grades
(runs/release30_signoff.rst, runs/release_6.rst). The gating proof runs
from a reset of both domains. Of the narrowed gates, it refuses G3's
holding register gated by the low-byte read alone (equiv-gating-bad, in
CI) and G2's slot registers gated by start alone, the latter only with a
wall budget of 3,600 s (43 minutes, not in CI); the enable probe also
refuses the narrowed slot gate in the ticks run (enable-check-bad). The idle power of H2 is 17.9 mW at 133 MHz and
20.2 mW at 150 MHz, against release 2.1's 48.5 and 55.1 mW.
