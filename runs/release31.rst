.. ----------------------------------------------------------------
.. release31.rst
.. Layouts, sign-off and IR ECO of release 3.1 on both grades
.. ----------------------------------------------------------------

===================================================================
release31: Layouts, Sign-off and IR ECO of Release 3.1
===================================================================

1 Change
========

Release 3.1 is release 3.0 with two mends, and no other function.

- The registers of the APB handshake between pclk and clk are cleared
  only while both resets are low. Each reset alone reaches the other
  domain through a synchronizer, and each side loads its data on one edge
  and sends its toggle on the next (rtl/apb_regs.sv, rtl/clock_reset.sv;
  Chicory-DPR Specification, section 2.10). In release 3.0 presetn alone
  cleared the core half, and rst_n alone the APB half, at times that the
  reset tree set while the other clock ran. The reset_edges sweep with the
  layout's delays found 27 mixed TILT_HI writes under presetn and 23 reads
  ending without pslverr under rst_n on the release 3.0 layout, and none on
  the layout of this release (runs/reset_edges_1.rst).
- in_ready has a budget at its pin against in_clk at its pad: valid 6.5 ns
  after the launching edge, held 1.0 ns past the next (constraints
  operating.sdc, Interface Datasheet, section 3.1). Its pad is a 16 mA
  output in place of 4 mA, since at the 8 pF board load the 4 mA pad alone
  took about 7.3 ns. Release 3.0's timing model gave 9.0 ns from pad to pad.

The layouts were rebuilt from synthesis on the same floorplan and die
(2,680 um). The 150 MHz layout's scan enable pad reached a 1.28 ns slew
against 1.2 ns at its first sign-off, and took a root buffer next to the
pad (flow/scan_stitch.tcl, set in flow/settings_150.tcl). The gating
proof's golden takes the same handshake, written without gates
(tools/equiv_gating_golden.patch), and proves the gated synthesis equal
from reset in 41 s; its bad case is still refused.

2 Runs
======

Each layout went to its GDS (``make gds``), to the chip's sign-off with
``--record``, to the IR ECO with spots from that run (``make
spots-update``, ``make eco``, ``make eco-gds``), to the views (``make
views-update``) and to the ECO's sign-off, first with ``--record`` and then
as the release run. The 133 MHz layout's stages ran before commit b7c659c,
whose scan enable root buffer only the 150 MHz grade takes. The runs were made in the working build folders, one
make step after another, not by one ``make signoff`` on a clean clone.

========================  ============================================  =========
Run                       Command                                       Wall time
========================  ============================================  =========
signoff_31_1              ``signoff run signoff/chicory.toml -j 8       22 min
                          --record``
signoff_31_eco_1          ``make eco-signoff                            42 min
                          ECO_SIGNOFF_FLAGS=--record``
signoff_31_150_1          the chip's run with ``GRADE=150``             35 min
signoff_31_eco_2          ``make eco-signoff                            46 min
                          ECO_SIGNOFF_FLAGS=--release``
signoff_31_150_eco_1      ``make eco-signoff GRADE=150                  36 min
                          ECO_SIGNOFF_FLAGS=--record``
signoff_31_150_eco_2      the same with ``--release``                   29 min
power31_eco               ``make power-idle power-typical power-virus   17 min
                          POWER_DIR=build/power31_eco``
========================  ============================================  =========

The wall times are those of a machine shared with the other runs and the
gate-level sweeps. The records of runs/signoff.csv were renewed by the
runs marked ``--record``, since they held release 3.0's figures.

3 Sign-off Figures
==================

=======================================  ================  ================  ================  ====================
Figure                                   signoff_31_1      signoff_31_eco_1  signoff_31_150_1  signoff_31_150_eco_1
=======================================  ================  ================  ================  ====================
Verdict                                  PASS, 29          PASS, 31          PASS, 29          PASS, 31
Setup, slow, func, core_clk (ns)         +1.158            +1.139            +0.528            +0.527
Setup, slow, func, in_ready (ns)         +0.452            +0.449            +0.259            +0.254
Hold, worst mode and corner (ns)         +0.030            +0.031            +0.086            +0.084
Virus power (mW)                         114.71            114.80            131.41            131.50
Static drop at virus power, worst rail   0.610%, 7.33 mV   0.317%, 3.80 mV   0.685%, 8.22 mV   0.350%, 4.20 mV
Synthesis cells                          30,019            30,019            29,990            29,990
Cell area (um2)                          885,690           885,690           901,169           901,169
=======================================  ================  ================  ================  ====================

Every other check was not applicable (frozen, rebuilt, levels and faults
on the chips, levels and faults on the ECO runs, and record where it was
written). The worst setup path of the whole chip is now in_ready at its
pin. The core clock keeps release 3.0's targets after the IR ECO at
133 MHz (+1.139 against +0.64 ns); at 150 MHz see section 5. Hold is
worst in the shift mode at the fast corner at 133 MHz.

The release runs repeated these figures. signoff_31_eco_2 gave SIGNOFF
PASS with 32 checks (setup +0.449 ns, hold +0.031 ns, 114.80 mW, 0.317%),
and signoff_31_150_eco_2 SIGNOFF PASS with 32 checks (setup +0.254 ns,
hold +0.084 ns, 131.50 mW, 0.350%), both with empty pending lists.
Coverage in both: lines 99.46%, branches 98.78% (565 of 572); mutants 27
of 30 and control mutants 17 of 20.

4 IR ECO
========

==============================================  ===============  ===============
Figure                                          133 MHz          150 MHz
==============================================  ===============  ===============
Straps widened (TopMetal1, TopMetal2)           93               94
TopVia2 arrays, VDD / VSS                       848 / 895        862 / 905
Drop at virus power before, VDD                 0.610%, 7.33 mV  0.685%, 8.22 mV
Drop at virus power after, worst rail           0.317%, 3.80 mV  0.350%, 4.20 mV
Goal (40% under the frozen VDD drop)            0.36%, 4.4 mV    0.41%, 4.9 mV
Drop at 1.25 x virus power, VDD before / after  0.76% / 0.40%    0.86% / 0.44%
Drop at 1.25 x virus power, VSS before / after  0.68% / 0.34%    0.77% / 0.41%
==============================================  ===============  ===============

The spots (eco/spots_133.tcl, eco/spots_150.tcl) were written from
signoff_31_1 and signoff_31_150_1; release 3.0's spots and goals are those
of commit 29c6981. The figures at 1.25 times come from check-ir-virus and
check-ir-eco. The ECO made 0 clearance faults, and the frozen check found
every layer from Metal1 to TopVia1 equal to the routed layout.

The own power script on the 133 MHz IR ECO netlist (power31_eco) gave
18.11 mW at idle, 25.86 mW for the typical job and 101.80 mW at virus
load, against 17.91, 25.87 and 102.63 mW for release 3.0 (power30_eco);
the idle target of release 3.0 (at least 50% below release 2.1's
48.47 mW) holds at 62.6%. At 150 MHz (power31_eco_150) it gave 20.48, 29.51 and 118.06 mW against 20.23, 29.21 and
117.22 mW, and the idle target holds at 62.8% below 55.08 mW.

5 Not Met, Not Run
==================

- At 150 MHz the core clock's setup after the IR ECO is +0.527 ns
  against release 3.0's own target of +0.525 ns, met by 2 ps (release 3.0:
  +0.650 ns). The worst path runs from the cal_hi SRAM to its read
  register. in_ready's slack at its pin is +0.254 ns at 150 MHz and
  +0.449 ns at 133 MHz, the worst setup of each chip.

- The kit's extra DRC rules and the strict antenna deck were not run on
  release 3.1's GDS. Sign-off's DRC, LVS and antenna checks passed.
- No clean clone ran ``make signoff`` for release 3.1; each step ran in
  the working build folders from the committed files.
- signoff_31_1 ran while the two new bench runs were being written, with
  an earlier copy of them; signoff_31_eco_1, signoff_31_150_1 and the
  later runs ran the committed bench.
