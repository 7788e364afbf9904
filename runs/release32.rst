.. ----------------------------------------------------------------
.. release32.rst
.. Layouts, sign-off and IR ECO of release 3.2 on both grades
.. ----------------------------------------------------------------

===================================================================
release32: Layouts, Sign-off and IR ECO of Release 3.2
===================================================================

1 Change
========

Release 3.2 is release 3.1 with one mend of the APB handshake, and no
other function (VERSION stays 0x02).

In release 3.1, request_toggle, which only both resets clear, flipped on a
decode of slave_state, which presetn alone clears, and ack_toggle flipped on
a decode of access_state, which rst_n alone clears. A reset clears the bits
of a binary state at times that the reset tree sets. While presetn cleared
the slave's WAIT (011) with its low bit first, the state read as SEND (010),
and a pclk edge in that skew sent the held request a second time, so the
core carried out a write twice. While rst_n cleared ACCESS_CAL (11), the
state could read as ACCESS_ACK (10) and acknowledge a CAL_CMD whose memory
access the reset had cut. The result gate's enable was decoded from
access_state in the same way.

The toggles are now sent from request_send and ack_send, and the result
gate is enabled from access_run. Each is a flop of its own that is set for
its cycle and that its reset can only clear. The held request's gate opens
while psel selects a core register and the acknowledge seen on pclk equals
the request toggle, so it reads no register that presetn clears. A
CAL_CMD's acknowledge leaves one clk cycle later than before, through the
ACK state. The argument is given in the Chicory-DPR Specification,
section 2.10 (commit b190d26). The gating proof's golden takes the same
registers written without gates (8e6492d) and proves the gated synthesis
equal from reset.

The own metal fill (flow/metal_fill.py, f2964a6) passed on to smaller pieces
only the leftovers of polygons that took a piece, and dropped those that
took none. Every channel narrower than 3 um, such as the 2.46 um free strips
of the filler rows between the Metal1 rails, then got no fill. The 150 MHz
layout of release 3.2 left one Metal1 window at 24.90% against 25%
(MFil.h). With those polygons passed on, every window of Metal1 to Metal5
lies at 31% or more on both grades.

2 Tests
=======

The bench's reset_skew run (``make bench-reset-skew``, Chicory-DPR
Verification Plan, section 5.6) keeps one bit of slave_state or access_state
at its value for 60 ps after the reset falls, at 10, 30 and 50 ps before
every clock edge of the slave's wait or of a CAL_CMD 1's memory access.

=============================================  ==================  ==================
Part                                           Release 3.1 RTL     Release 3.2 RTL
=============================================  ==================  ==================
presetn across IRQ_STATUS and CNT_CLEAR        72 points,          72 points,
writes                                         18 failing          0 failing
rst_n across CAL_CMD 1                         36 points,          36 points,
                                               0 failing           0 failing
=============================================  ==================  ==================

The 18 failing points are those with slave_state bit 1 late: each write was
carried out twice, and an IRQ_STATUS clear repeated after a head fault lost
that event (IRQ_STATUS 0x00, irq low). The CAL_CMD part could not fail on
release 3.1's RTL at zero delay, because the slave sees the core reset no
later than the false acknowledge. ``make bench-reset-skew-bad`` sends the
toggle from the state decode again (tests/cases/reset_skew_send_decode.patch)
and fails with 18 of 72 points, as it must. Both run in CI.

The reset_edges sweep with the layout's delays (``make reset-edges-gates``,
slow corner, late values, 20 ps steps) ran on the 133 MHz layout of
release 3.2 in 994 s:

::

  reset_edges: presetn across a write of 06, 2256 points, 0 failing
  reset_edges: presetn across CAL_CMD 1, 2256 points, 0 failing
  reset_edges: rst_n across a read of 05, 2669 points, 0 failing, 701 answered before the reset was seen
  reset_edges: pending read ended 4 pclk edges after rst_n fell (min 4, max 4)

Its make target had exited with an error on a passing run, because the
line that lists ERROR lines took grep's status when there were none
(10f54a6). All twelve bench runs, the gating proof (EQUIVALENT) and CI
(commit 3867305) passed on the mended RTL.

3 Runs
======

Each layout was built from synthesis on release 3.1's floorplan and die
(2,680 um) and went to its GDS (``make gds``), to the chip's sign-off with
``--record``, to the IR ECO with spots from that run (``make
spots-update``, ``make eco``, ``make eco-gds``), to the views (``make
views-update``) and to the ECO's sign-off with ``--record``, one make step
after another in the working build folders. The spots, goals, views and
records were then committed, and each grade was rebuilt from a clean clone
by one ``make signoff ECO_SIGNOFF_FLAGS=--release`` (section 6).

========================  ============================================  =========
Run                       Command                                       Wall time
========================  ============================================  =========
signoff_32_1              ``signoff run signoff/chicory.toml -j 8       21 min
                          --record``
signoff_32_150_1          the chip's run with ``GRADE=150``             24 min
signoff_32_eco_1          ``make eco-signoff                            26 min
                          ECO_SIGNOFF_FLAGS=--record``
signoff_32_150_eco_1      ``make eco-signoff GRADE=150                  22 min
                          ECO_SIGNOFF_FLAGS=--record``
power32_eco               ``make power-idle power-typical power-virus   17 min
                          POWER_DIR=build/power32_eco``
power32_eco_150           the same with ``GRADE=150``
                          ``POWER_DIR=build/power32_eco_150``
========================  ============================================  =========

signoff_32_1 ran on the chip's GDS with the earlier metal fill (before
f2964a6). The fill changes no layer that its checks read apart from the
decks, and the clean clones' runs read the GDS with the new fill. The
ECO runs read the new fill. signoff_32_eco_1 judged the IR ECO goals of
release 3.1 (0.36%, 4.4 mV), since the new ones were written while it ran.
The own power runs need the ECO's netlist written first (``make
build/eco/final.v``); the first power32_eco attempt read a netlist left
from release 3.1 and was refused by its SPEF check.

4 Sign-off Figures
==================

=======================================  ================  ================  ================  ====================
Figure                                   signoff_32_1      signoff_32_eco_1  signoff_32_150_1  signoff_32_150_eco_1
=======================================  ================  ================  ================  ====================
Verdict                                  PASS, 29          PASS, 31          PASS, 29          PASS, 31
Setup, slow, func, core_clk (ns)         +1.309            +1.307            +0.451            +0.432
Setup, slow, func, in_ready (ns)         +0.370            +0.361            +0.318            +0.313
Hold, worst mode and corner (ns)         +0.052            +0.053            +0.073            +0.071
Virus power (mW)                         115.56            115.64            128.97            129.06
Static drop at virus power, worst rail   0.592%, 7.11 mV   0.319%, 3.83 mV   0.715%, 8.58 mV   0.399%, 4.78 mV
Synthesis cells                          30,011            30,011            29,861            29,861
Cell area (um2)                          890,101           890,101           897,036           897,036
=======================================  ================  ================  ================  ====================

Every other check was not applicable (frozen, rebuilt, levels and faults
on the chips, levels and faults on the ECO runs, and record where it was
written). Hold is worst in the shift mode at the fast corner on both
grades. Coverage in all four: lines 99.47% (1,499 of 1,507), branches
98.78% (569 of 576); mutants 27 of 30 and control mutants 17 of 20, the
survivors of release 3.1.

At 150 MHz the core clock's worst path runs from the MBIST's expect_2 to
fail_index[0], +0.432 ns after the IR ECO against release 3.0's own
target of +0.525 ns. The grade's clock tree reaches 3.06 ns of insertion
(release 3.1: 2.65 ns) with 0.55 ns of skew over the gated branches
(0.29 ns). The 133 MHz tree is within 0.11 ns of release 3.1's.

5 IR ECO and Own Checks
=======================

==============================================  ===============  ===============
Figure                                          133 MHz          150 MHz
==============================================  ===============  ===============
Straps widened (TopMetal1, TopMetal2)           94               93
TopVia2 arrays, VDD / VSS                       863 / 891        852 / 882
Drop at virus power before, VDD                 0.592%, 7.11 mV  0.715%, 8.58 mV
Drop at virus power after, worst rail           0.319%, 3.83 mV  0.399%, 4.78 mV
Goal (40% under the frozen VDD drop)            0.35%, 4.2 mV    0.42%, 5.1 mV
Drop at 1.25 x virus power, VDD before / after  0.74% / 0.40%    0.89% / 0.50%
Drop at 1.25 x virus power, VSS before / after  0.69% / 0.33%    0.74% / 0.37%
Clock insertion, slow, max / mean (ns)          2.61 / 2.46      3.06 / 2.69
Utilization over the L, with / without spares   54.70% / 54.35%  54.68% / 54.32%
Own power, idle / typical / virus (mW)          17.59 / 25.63 /  19.96 / 28.72 /
                                                102.58           115.63
==============================================  ===============  ===============

The spots (eco/spots_133.tcl, eco/spots_150.tcl) were written from
signoff_32_1 and signoff_32_150_1; release 3.1's spots and goals are those
of commit 33436dc. The ECO made 0 clearance faults, and the frozen check
found every layer from Metal1 to TopVia1 equal to the routed layout. The
floorplan, clock insertion, drop maps, scan flush (8 chains of 1,067 or
1,068 flops) and four-state reset checks passed in the working folders.
The idle target of release 3.0 (at least 50% below release 2.1's
48.47 and 55.08 mW) holds at 63.7% at 133 MHz and 63.8% at 150 MHz. The
own script reads the virus power 11.3% and 10.4% below sign-off.

6 Clean Clones
==============

Each grade was then built and signed off from a fresh clone of the
repository, with an empty home folder and a new build folder, by one
command: ``make signoff ECO_SIGNOFF_FLAGS=--release`` at commit 0877a9a
for 133 MHz and ``make signoff GRADE=150 ECO_SIGNOFF_FLAGS=--release`` at
commit c89bda1 for 150 MHz. Between the two commits only the 150 MHz
records and pictures changed. The command runs the whole flow to both
GDS, the chip's sign-off, the own checks, the IR ECO's views and its
sign-off as the release run, the drop maps, the scan flush on both final
netlists and the saturation bench on both.

==========================  =====================  =====================
Figure                      133 MHz clone          150 MHz clone
==========================  =====================  =====================
make signoff exit status    0                      0
Wall time                   1 h 35 min             1 h 36 min
Chip's sign-off             SIGNOFF PASS, 30       SIGNOFF PASS, 30
IR ECO's release run        SIGNOFF PASS, 32       SIGNOFF PASS, 32
Final DEF, IR ECO DEF       ff996c5f, b341a4fe     239963cc, 4448872b
Own checks                  all PASS               all PASS
==========================  =====================  =====================

The verdict lines of the two clones' logs:

::

  SIGNOFF PASS chicory: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS chicory_eco: 32 passed; not applicable: levels, faults
  make signoff rc 0
  SIGNOFF PASS chicory_150: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS chicory_150_eco: 32 passed; not applicable: levels, faults
  make signoff rc 0

Both DEFs of each clone equal those of the working folders byte for byte,
and the sign-off figures equal those of section 4 (the chip's runs now
compare the record, hence 30 checks; the release run adds the release
bars, hence 32). The two clones ran side by side on the same machine,
with their sign-off runs partly overlapping.

7 Not Met, Not Run
==================

- At 150 MHz the core clock's setup after the IR ECO is +0.432 ns
  against release 3.0's own target of +0.525 ns, missed by 0.093 ns
  (release 3.1: +0.527 ns). The customer's target is met. The longer
  clock tree of this layout was not studied, and no run tried to recover
  the margin.
- The kit's extra DRC rules were not run on release 3.2's GDS. The strict
  antenna deck (``make antenna-strict``) found 0 markers on both grades'
  IR ECO GDS of the working folders (24 and 20 min), not on
  the clones' GDS.
- The reset sweep with the layout's delays ran on the 133 MHz layout only.
- The reset_skew run does not delay the clear of request_send, ack_send or
  access_run, and its CAL_CMD part did not fail on release 3.1's RTL.
