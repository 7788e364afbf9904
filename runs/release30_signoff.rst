.. ----------------------------------------------------------------
.. release30_signoff.rst
.. Sign-off, IR ECO and power of release 3.0 on both grades
.. ----------------------------------------------------------------

===================================================================
release30_signoff: Sign-off, IR ECO and Power of Release 3.0
===================================================================

1 Runs
======

The layouts are those of runs route30_3 (133 MHz) and route30_150_3
(150 MHz) of release30_layout, built from the commits of this record.
Each went to its GDS (``make gds``), to the chip's sign-off, to the IR
ECO with spots taken from that sign-off (``make spots-update``,
``make eco``, ``make eco-gds``), to the views (``make views-update``) and
to the ECO's sign-off, one make call after another.

======================  ===============================================  =========
Run                     Command                                          Wall time
======================  ===============================================  =========
signoff_30_2            ``signoff run signoff/chicory.toml -j 8``        22.5 min
signoff_30_150_1        the same on chicory_150.toml, with ``--record``  22.6 min
signoff_30_eco_1        ``make eco-signoff ECO_SIGNOFF_FLAGS=--record``  20.6 min
signoff_30_150_eco_1    the same with ``GRADE=150``                      23.7 min
power30_eco             ``make power-idle power-typical power-virus      16 min
                        POWER_DIR=build/power30_eco``
power30_eco_150         the same with ``GRADE=150``                      16 min
======================  ===============================================  =========

The record of the 133 MHz chip had been renewed before signoff_30_2
(signoff_30_1_rec, release30_layout section 7), and signoff_30_2 compared
against it and passed. The 150 MHz chip and both IR ECO runs wrote their
records (``--record``), since the records held release 2.1's figures.
None of these runs is a release run; the release runs are in
release_6.

2 Sign-off Figures
==================

======================================  ===============  ================  ================  ====================
Figure                                  signoff_30_2     signoff_30_eco_1  signoff_30_150_1  signoff_30_150_eco_1
======================================  ===============  ================  ================  ====================
Verdict                                 PASS, 30         PASS, 31          PASS, 29          PASS, 31
Setup, slow corner, func (ns)           +1.178           +1.161            +0.647            +0.650
Hold, worst mode and corner (ns)        +0.029           +0.029            +0.051            +0.050
Virus power (mW)                        115.13           115.21            130.56            130.65
Static drop at virus power, worst rail  0.614%, 7.37 mV  0.344%, 4.12 mV   0.731%, 8.78 mV   0.392%, 4.71 mV
Synthesis cells                         29,588           29,588            29,647            29,647
Cell area (um2)                         883,417          883,417           895,552           895,552
Die (um2)                               7,182,400        7,182,400         7,182,400         7,182,400
======================================  ===============  ================  ================  ====================

The verdict column counts the checks that passed; every other check was
not applicable (frozen, rebuilt, levels and faults on the chip, levels
and faults on the ECO, and record where it was written). Setup at the
release 3.0 targets: +1.161 ns against +0.64 ns at 133 MHz, +0.650 ns
against +0.525 ns at 150 MHz, after the IR ECO. The virus power lies
12.5% (133 MHz) and 11.9% (150 MHz) below release 2.1's 131.74 and
148.25 mW.

Slack by mode after the IR ECO, in ns (sign-off's slack figures):

===========  ======================  ======================  ======================
Run, mode    slow setup / hold       typical setup / hold    fast setup / hold
===========  ======================  ======================  ======================
133, func    +1.161 / +0.185         +3.363 / +0.109         +3.933 / +0.049
133, mbist   +1.161 / +0.185         +3.363 / +0.109         +3.933 / +0.049
133, shift   +7.479 / +0.185         +12.889 / +0.087        +15.789 / +0.029
150, func    +0.650 / +0.200         +2.984 / +0.133         +4.003 / +0.065
150, mbist   +0.650 / +0.200         +2.984 / +0.133         +4.003 / +0.065
150, shift   +7.076 / +0.166         +12.738 / +0.100        +15.714 / +0.050
===========  ======================  ======================  ======================

Hold is positive in every mode and corner; the worst is the shift mode at
the fast corner, where chains pass between gated and free branches.

3 IR ECO
========

eco/spots_133.tcl and eco/spots_150.tcl were written by eco/spots.py from
the node voltages of signoff_30_2 and signoff_30_150_1. Each holds two
boxes, split at the bank field's top, that cover 75% of either rail's
peak; the straps crossing them widen along their whole run. The goals of
signoff/chicory_eco.toml and chicory_150_eco.toml are 40% under each
frozen VDD drop.

==============================================  ===============  ===============
Figure                                          133 MHz          150 MHz
==============================================  ===============  ===============
Straps widened (TopMetal1, TopMetal2)           94               89
TopVia2 arrays, VDD / VSS                       850 / 895        842 / 887
Drop at virus power before, VDD                 0.614%, 7.37 mV  0.731%, 8.78 mV
Drop at virus power after, worst rail           0.344%, 4.12 mV  0.392%, 4.71 mV
Goal                                            0.36%, 4.4 mV    0.43%, 5.2 mV
Drop at 1.25 x virus power, VDD before / after  0.77% / 0.43%    0.91% / 0.49%
Drop at 1.25 x virus power, VSS before / after  0.67% / 0.37%    0.78% / 0.39%
==============================================  ===============  ===============

The figures at 1.25 times the virus power come from check-ir-virus and
check-ir-eco (limit 2% a rail); the maps are doc/ir_eco_*.png and
doc/ir_150_eco_*.png, each pair on one colour scale. The ECO made 0
clearance faults, and sign-off's frozen check found every layer from
Metal1 to TopVia1 equal to the routed layout on both grades.

4 Power by Part
===============

Sign-off's virus power by part (checks/power_parts.py on its
power/instances.tsv), in mW:

======================  ============  ==================  ============  ======================
Part                    2.1, 133      signoff_30_eco_1    2.1, 150      signoff_30_150_eco_1
======================  ============  ==================  ============  ======================
Registers               51.03         36.50               57.31         41.08
Clock tree              17.57         16.43               20.28         19.19
Combinational logic     7.77          6.88                8.84          8.56
SRAM macros             29.13         29.16               32.38         32.37
Pads                    26.05         26.05               29.23         29.24
Spare, fill, antenna    0.19          0.19                0.21          0.21
Total                   131.74        115.21              148.25        130.65
======================  ============  ==================  ============  ======================

The own power script (power30_eco, power30_eco_150) on each IR ECO's
final netlist (build/eco*/final.v) with the typical SPEF of the views, in
the windows of power_2_1, with 100.00% of the pins and of the 8,551
register and SRAM clock pins annotated, gives the following, in mW,
against release 2.1 (power_2_1).

=====================  ========  ========  ========  ========  =========  =========
Part, 133 MHz          2.1 idle  3.0 idle  2.1 typ.  3.0 typ.  2.1 virus  3.0 virus
=====================  ========  ========  ========  ========  =========  =========
Registers              23.68     3.76      24.37     6.39      32.86      23.85
Clock tree             17.83     7.19      17.83     8.84      17.83      16.51
Combinational logic    0.01      0.01      0.70      0.65      7.81       6.84
SRAM macros            0.00      0.00      2.69      2.69      29.21      29.24
Pads                   6.86      6.85      7.22      7.22      26.09      26.08
Spare, fill, antenna   0.09      0.09      0.09      0.09      0.10       0.10
Total                  48.47     17.91     52.90     25.87     113.91     102.63
=====================  ========  ========  ========  ========  =========  =========

=====================  ========  ========  ========  ========  =========  =========
Part, 150 MHz          2.1 idle  3.0 idle  2.1 typ.  3.0 typ.  2.1 virus  3.0 virus
=====================  ========  ========  ========  ========  =========  =========
Registers              26.65     4.22      27.41     7.14      36.93      27.04
Clock tree             20.58     8.16      20.58     10.12     20.58      19.33
Combinational logic    0.02      0.02      0.82      0.76      8.93       8.55
SRAM macros            0.00      0.00      2.98      2.98      32.91      32.90
Pads                   7.73      7.73      8.11      8.11      29.30      29.30
Spare, fill, antenna   0.10      0.10      0.10      0.10      0.11       0.11
Total                  55.08     20.23     60.00     29.21     128.76     117.22
=====================  ========  ========  ========  ========  =========  =========

Idle power is 63.1% below release 2.1's at 133 MHz and 63.3% below at
150 MHz, against the release 3.0 target of at least 50% (at most 24.2 and
27.5 mW). Typical power is 51.1% and 51.3% below. The script reads the
virus power about 11% below sign-off, as on release 2.1 (power_2_1,
section 5), so the virus target is judged by sign-off alone. The gate-level
runs took 78, 298 and 564 s at 133 MHz and 98, 332 and 541 s at 150 MHz.

5 Worst Paths by Class
======================

checks/path_classes.tcl on each chip's final database with sign-off's
parasitics of signoff_30_2 and signoff_30_150_1 gives the setup slack
below, in ns at the slow corner, against release 1.2 and the 150 MHz
release with sign-off's parasitics (spares_route). The IR ECO changes
no signal wire, and sign-off's setup moved by under 0.02 ns with it.

==========================  =========  =========  ===========  =========
Class                       1.2, 133   3.0, 133   150 release  3.0, 150
==========================  =========  =========  ===========  =========
Gate enables                           +1.456                  +0.933
SRAM read into registers    +0.667     +1.403     +0.544       +0.647
Into the SRAMs              +1.165     +1.177     +1.095       +1.118
Bank M stage                +0.640     +1.533     +0.772       +1.028
Crossbar into bank FIFOs    +3.168     +4.213     +2.372       +2.437
Mapper hold-group chain     +0.757     +1.528     +1.018       +1.224
Sequencer parity            +1.534     +1.427     +0.537       +1.255
Sequencer output            +2.381     +1.901     +1.628       +2.059
Other                       +0.796     +1.232     +0.633       +0.825
==========================  =========  =========  ===========  =========

At 150 MHz every class is at or above the 150 MHz release. The mapper
class, which the flow's global-route estimate put at +0.793 ns
(release30_layout, section 5), is +1.224 ns with sign-off's parasitics,
above the release's +1.018 ns. The cause of the 0.43 ns between the
global-route estimate and sign-off on that class was not traced. At 133 MHz two classes lie below
release 1.2: sequencer parity by 0.107 ns and sequencer output by
0.480 ns. Both start at registers behind gates (clear_slot, and the
MBIST controller's finished flag) and end at registers of free or other
gated branches, so they carry up to 0.49 ns of skew between branches
(path_classes' skew column); both stay above +1.4 ns, 0.25 ns or more
over the chip's worst path, and were left as they are. Hold is +0.050 ns
or more in every class on both grades at the fast corner.

Flow against sign-off (the flow's finishing stage on its own extraction
against sign-off's parasitics):

===========  ========================  ========================
Grade        Flow setup / hold (ns)    Sign-off setup / hold (ns)
===========  ========================  ========================
133 MHz      +1.27 / +0.08             +1.178 / +0.029
150 MHz      +0.65 / +0.09             +0.647 / +0.051
===========  ========================  ========================

6 Clock Skew by Branch
======================

``make check-clock`` on each chip's final database, at the slow and the
fast corner, with the flow's extraction:

===========================================  ===================  ===================
Figure                                       133 MHz              150 MHz
===========================================  ===================  ===================
Insertion from the clk pad, slow, max/mean   2.524 / 2.302 ns     2.536 / 2.289 ns
Insertion, fast, max                         1.062 ns             1.088 ns
Free branches, slow: registers, skew         1,314, 0.217 ns      1,314, 0.201 ns
Gated branches, slow: registers, skew        6,959, 0.320 ns      6,959, 0.354 ns
Worst skew under one gate, slow              0.113 ns             0.125 ns
Gated mean against free mean, slow           2.316 / 2.319 ns     2.309 / 2.268 ns
Free / gated skew, fast                      0.109 / 0.123 ns     0.075 / 0.147 ns
SRAM clock lead, slow                        0.283 to 0.703 ns    0.521 to 0.745 ns
===========================================  ===================  ===================

The 150 MHz column of release30_layout, section 3, was taken by a direct
run of the check script before the GDS stage and differs from these
figures (insertion 2.446 ns there); the figures here are those of the
make target on the final database.

7 Spares
========

``make check-spare-reach check-spare-area`` on the placed layout of each
grade:

=====================================  ===================  ===================
Figure                                 133 MHz              150 MHz
=====================================  ===================  ===================
Gate sites, spare flops                106, 32 at 16 sites  106, 32 at 16 sites
Worst register to a gate site          210.8 um             212.3 um
                                       (calibration)        (calibration)
M-stage registers, worst in a channel  128.8 um             129.7 um
                                       (bound 150 um)       (bound 150 um)
Utilization over the L, with/without  54.59% / 54.24%      54.65% / 54.29%
Spare cells, area                      1,026, 0.0115 mm2    1,026, 0.0115 mm2
=====================================  ===================  ===================

Both checks pass on both grades. The spare sites and the taken count (0)
are drawn in doc/spares.png and doc/spares_150.png.

8 DRC Extra Rules and Strict Antenna
====================================

The strict antenna deck (``make antenna-strict``, the kit's deck with
the diode credit taken per layer) and the kit's extra DRC rules
(``signoff run signoff/chicory*_eco_extra.toml --only drc -j 4``, 863
rules) ran on the IR ECO GDS of each grade, as the make steps above wrote
them.

=====================  ==========================================  ==========================  ==========  =========
Run                    Configuration or target                     GDS (SHA-256, 8 digits)     Markers     Wall time
=====================  ==========================================  ==========================  ==========  =========
drc_extra_30           signoff/chicory_eco_extra.toml              133 MHz IR ECO, e186f93d    0 (PASS)    46 min
drc_extra_30_150       signoff/chicory_150_eco_extra.toml          150 MHz IR ECO, 4134591f    0 (PASS)    61 min
antenna30              make antenna-strict                         133 MHz IR ECO, e186f93d    0           22 min
antenna30_150          make antenna-strict GRADE=150               150 MHz IR ECO, 4134591f    0           27 min
=====================  ==========================================  ==========================  ==========  =========

9 Not Run
=========

- The pad list (doc/pads.rst) was written from the 133 MHz IR ECO DEF.
  The 150 MHz DEF gives the same pads, slots and coordinates (compared
  with ``diff``; only the component and wire counts differ), and no
  pad list of its own is committed.
- The gating proof's slot-gate bad case (tests/cases/gating_slot_start.patch)
  ran again from reset with a wall budget of 1,200 s and ended without an
  answer (budget exhausted). With 3,600 s and 8 threads it ended
  NOT-EQUIVALENT (difference at prdata[0]) in 43 min; it is not in CI.
