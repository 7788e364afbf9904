.. ----------------------------------------------------------------
.. README.rst
.. Table of the deciding runs
.. ----------------------------------------------------------------

====
Runs
====

The runs that decided the flow from the first placement to the GDS are
listed below. Runs up to route_3 used the netlist of the first full synthesis, and
route_4 and route_5 the RTL with the operation FIFO module. Slacks are in ns, the
worst over the path groups of the func mode, setup at the slow corner and
hold at the fast corner. Overflow counts tracks over the global router's
adjusted capacity after its last pass, and the DRC count is the router's
own check. Area is the cell area that the stage reports, with the
utilization over the core.

=================  ===============  =======  =====  =======  ========  =====  ===============
Run                Stage reached    WNS      TNS    Hold     Overflow  DRC    Area
=================  ===============  =======  =====  =======  ========  =====  ===============
place_1            placement        +0.45    0.00   -0.55    n/a       n/a    1.880 mm2, 50%
cts_1              clock tree       +0.48    0.00   +0.10    n/a       n/a    1.915 mm2, 50%
cts_2              clock tree       +0.47    0.00   +0.10    n/a       n/a    1.914 mm2, 50%
global_route_1     global route     +0.63    0.00   +0.10    3147      n/a    1.949 mm2, 51%
global_route_2     global route     +0.60    0.00   +0.10    2         n/a    1.951 mm2, 51%
route_1            detailed route   n/a      n/a    n/a      1         n/a    n/a
route_2            GDS              +0.66    0.00   +0.07    1         0      1.949 mm2, 51%
route_3            GDS              +0.40    0.00   +0.06    2         0      1.951 mm2, 51%
route_4            routed           +0.71    0.00   +0.07    6         0      1.946 mm2, 51%
route_5            GDS              +0.67    0.00   +0.07    6         0      1.946 mm2, 51%
signoff_timing_1   sign-off         +0.45    0.00   +0.06    n/a       n/a    n/a
signoff_timing_2   sign-off         +0.24    0.00   +0.04    n/a       n/a    n/a
signoff_timing_3   sign-off         +0.31    0.00   +0.08    n/a       n/a    n/a
signoff_timing_4   sign-off         +0.34    0.00   +0.08    n/a       n/a    n/a
route_6            GDS              +0.49    0.00   +0.08    3         0      1.955 mm2, 52%
signoff_full_1     sign-off         n/a      n/a    n/a      n/a       21     n/a
signoff_full_2     sign-off         +0.09    0.00   n/a      n/a       21     0.991 mm2, 52%
signoff_full_3     sign-off         +0.09    0.00   +0.07    n/a       21     0.991 mm2, 52%
signoff_full_4     sign-off         +0.09    0.00   +0.07    n/a       21     0.991 mm2, 52%
route_7            routed           +0.27    0.00   +0.07    16        0      1.848 mm2, 51%
signoff_timing_5   sign-off         +0.04    0.00   +0.06    n/a       n/a    n/a
route_8            routed           +0.03    0.00   +0.07    n/a       0      1.857 mm2, 52%
signoff_timing_6   sign-off         +0.04    0.00   +0.08    n/a       n/a    n/a
route_9            routed           +0.07    0.00   +0.06    31        0      1.853 mm2, 51%
signoff_timing_7   sign-off         +0.08    0.00   +0.07    n/a       n/a    n/a
route_10           routed           -0.08    -0.08  +0.04    n/a       0      1.850 mm2, 51%
route_11           routed           +0.43    0.00   +0.06    n/a       0      1.846 mm2, 51%
signoff_timing_8   sign-off         +0.36    0.00   +0.06    n/a       n/a    n/a
route_12           routed           +0.65    0.00   +0.04    25        0      1.848 mm2, 51%
signoff_timing_9   sign-off         +0.64    0.00   +0.06    n/a       n/a    n/a
signoff_full_5     sign-off         +0.64    0.00   +0.06    n/a       18     0.883 mm2, 51%
ir_eco_1           ECO              n/a      n/a    n/a      n/a       n/a    0.883 mm2, 51%
signoff_eco_1      sign-off (part)  +0.62    0.00   +0.06    n/a       n/a    n/a
signoff_eco_3      sign-off         +0.62    0.00   +0.06    n/a       1      0.883 mm2, 51%
ir_eco_2           ECO              n/a      n/a    n/a      n/a       n/a    0.883 mm2, 51%
signoff_full_6     sign-off         +0.64    0.00   +0.06    n/a       0      0.883 mm2, 51%
signoff_eco_4      sign-off         +0.62    0.00   +0.06    n/a       0      0.883 mm2, 51%
signoff_full_7     sign-off         +0.64    0.00   +0.06    n/a       0      0.883 mm2, 51%
signoff_eco_5      sign-off         +0.62    0.00   +0.06    n/a       0      0.883 mm2, 51%
=================  ===============  =======  =====  =======  ========  =====  ===============

route_2 and route_3 report the slacks of the finishing stage on extracted
wires. The kit's own DRC deck, run on the GDS of route_3 outside sign-off,
is given in gds_1.rst. signoff_timing_1 to signoff_timing_4 are the sign-off timing of route_2 to
route_5 in turn, whose shift mode misses are given in their records.
route_6 is the current layout: route_5 with the SRAM grid halo 2 um inside
the placement halo, the chip pins on Metal5, and no instance and net of one
name. The full sign-off runs give the worst func slack over the three
corners (setup at slow, hold at fast), the count of density markers as the
DRC figure (the only DRC failures), and the cell area that the sign-off
command measures without fill. signoff_full_1 ran on route_5 and stopped
reading the netlist at a scan enable net; signoff_full_2 ran on route_5 with
the pin and scan net fixes and stopped at an SRAM clock net; signoff_full_3
ran on route_6. signoff_full_4 is `make signoff` on a clean clone of
commit 3377897, which rebuilt route_6 byte for byte and gave SIGNOFF OPEN,
with drc and electrical open as signoff/pending lists them and every own
check passing. The flow's own slacks of route_6 are the
finishing stage's on extracted wires; sign-off reads 0.40 ns less setup on a
bank's M-stage path.

route_7 to route_12 are the frozen RTL with LANES = 4 on the 2,700 um die,
with their own sign-off timing runs (signoff_timing_5 to signoff_timing_9;
route_10 had none). Their flow slacks are the finishing stage's, from
route_8 on with the sign-off's corner scales. route_8 added the RC
correlation and the shift-mode hold stage, route_9 the gpio board model,
route_10 to route_12 the functional scan_en and the bound on the chain
heads' scan inputs. signoff_timing_8 failed the constrained check on that
false path. Overflow is the count of gcell edges over capacity after the
last global route, where the log was kept.

signoff_full_5 is the full sign-off of route_12, rebuilt by ``make route``
and ``make gds`` from the committed files on a fresh machine with the same
final DEF (SHA-256 beginning 2faf6fc3); its DRC figure counts the density
markers. ir_eco_1 is the IR ECO on that database (``make eco``), which adds
no cell. signoff_eco_1 ran the frozen, routing, parasitics, slack, clocks,
electrical, power and ir checks of the ECO's configuration on it, all
passing.
signoff_eco_3 was the ECO's first full run, with ``--record``, and failed
one TopMetal2 spacing marker of the ECO's straps (ir_eco_2). signoff_full_6
and signoff_eco_4 are the release runs from a clean clone, with the own
metal fill (density_1); signoff_eco_4 ran with ``--release``
(release_1.rst). signoff_full_7 and signoff_eco_5 are release 1.1's runs
from a clean clone, with the own fill spaced from other fill;
signoff_eco_5 ran with ``--release`` (release_2.rst).

signoff_full_8 and signoff_eco_6 are release 1.2's runs of the 133 MHz
chip, both from one ``make signoff ECO_SIGNOFF_FLAGS=--release`` on a
clean clone (release_3.rst).

The runs of the 150 MHz grade are given in the following table, with the
same columns. Its layouts are grade150_route_1 to grade150_route_3
(grade150_route.rst), each with a sign-off timing run of the slack,
electrical, clocks and sdc checks.

====================  ===============  =======  =====  =======  ========  =====  ===============
Run                   Stage reached    WNS      TNS    Hold     Overflow  DRC    Area
====================  ===============  =======  =====  =======  ========  =====  ===============
grade150_route_1      routed           -0.09    -0.42  +0.03    n/a       0      1.853 mm2, 51%
signoff_150_timing_1  sign-off         -0.12    -0.51  +0.04    n/a       n/a    n/a
grade150_route_2      routed           -0.26    -1.32  +0.06    n/a       0      n/a
signoff_150_timing_2  sign-off         -0.25    -1.04  -0.06    n/a       n/a    n/a
grade150_route_3      routed           +0.53    0.00   +0.04    0         0      1.853 mm2, 51%
signoff_150_timing_3  sign-off         +0.54    0.00   +0.04    n/a       n/a    n/a
signoff_150_eco_1     sign-off (part)  +0.52    0.00   +0.04    n/a       n/a    0.889 mm2, 51%
signoff_150_full_1    sign-off         +0.54    0.00   +0.04    n/a       0      0.889 mm2, 51%
signoff_150_eco_2     sign-off         +0.52    0.00   +0.04    n/a       0      0.889 mm2, 51%
signoff_150_full_2    sign-off         +0.54    0.00   +0.04    n/a       0      0.889 mm2, 51%
signoff_150_eco_3     sign-off         +0.52    0.00   +0.04    n/a       0      0.889 mm2, 51%
====================  ===============  =======  =====  =======  ========  =====  ===============

signoff_150_timing_2's hold miss is in shift mode at the slow corner.
grade150_route_3's global router reported no gcell edge over the adjusted
capacity after its last pass (route_12 had 25); the other two layouts'
logs were not kept.
signoff_150_eco_1 ran every check of the ECO's configuration but coverage,
mutants, gatesim, drc and lvs, with ``--record``, on the ECO of
grade150_route_3. signoff_150_full_2 and signoff_150_eco_3 come from one
``make signoff GRADE=150`` on a clean clone (release_3.rst).

The runs of releases 2.0 and 2.1 of both grades are given in the
following table, with the same columns. The layouts spares_route_1 to
spares_route_8 are judged at the finishing stage (spares_route.rst), and
only spares_route_8 went on to GDS and sign-off. eco21_8 is the release
2.1 patch of each grade (release21_eco.rst). The runs whose names end in
_rec ran the bench, placement, exceptions, slack, power, size, constrained
and routing checks with ``--record`` before each release run.

======================  ===============  =======  =====  =======  ========  =====  ===============
Run                     Stage reached    WNS      TNS    Hold     Overflow  DRC    Area
======================  ===============  =======  =====  =======  ========  =====  ===============
spares_route_1          routed           +0.55    0.00   +0.05    n/a       0      n/a
spares_route_2          routed           +0.50    0.00   +0.06    n/a       0      n/a
spares_route_3          routed           +0.89    0.00   +0.08    n/a       0      1.863 mm2, 52%
spares_route_3 (150)    routed           +0.16    0.00   +0.04    n/a       0      1.868 mm2, 52%
spares_route_4 (150)    routed           -0.95    -1.24  +0.07    n/a       0      n/a
spares_route_5          routed           +0.86    0.00   +0.05    n/a       0      n/a
spares_route_5 (150)    routed           +0.15    0.00   +0.04    n/a       0      n/a
spares_route_6          routed           -1.44    -2.83  -0.08    n/a       0      n/a
spares_route_6 (150)    routed           -2.14    -3.76  +0.01    n/a       0      n/a
spares_route_7          routed           +0.76    0.00   +0.06    n/a       0      n/a
spares_route_7 (150)    routed           -0.04    n/a    +0.07    n/a       0      n/a
spares_route_8          routed           +1.30    0.00   +0.05    1         0      1.869 mm2, 52%
spares_route_8 (150)    routed           +0.39    0.00   +0.06    1         0      1.873 mm2, 52%
signoff_full_9          sign-off         +1.24    0.00   +0.06    n/a       0      0.905 mm2, 52%
signoff_150_full_3      sign-off         +0.33    0.00   +0.06    n/a       0      0.909 mm2, 52%
signoff_eco_7_rec       sign-off (part)  +1.24    0.00   +0.06    n/a       n/a    0.905 mm2
signoff_eco_7           sign-off         +1.24    0.00   +0.06    n/a       0      0.905 mm2, 52%
signoff_150_eco_4_rec   sign-off (part)  +0.31    0.00   +0.06    n/a       n/a    0.909 mm2
signoff_150_eco_4       sign-off         +0.31    0.00   +0.06    n/a       0      0.909 mm2, 52%
eco21_8                 ECO              +1.28    0.00   +0.05    n/a       0      n/a
eco21_8 (150)           ECO              +0.38    0.00   +0.06    n/a       0      n/a
signoff_21_1_rec        sign-off (part)  +1.23    0.00   +0.06    n/a       n/a    0.905 mm2
signoff_21_1            sign-off         +1.23    0.00   +0.06    n/a       0      0.905 mm2, 52%
signoff_21_2            sign-off         +1.23    0.00   +0.06    n/a       0      0.905 mm2, 52%
signoff_150_21_1_rec    sign-off (part)  +0.31    0.00   +0.06    n/a       n/a    0.909 mm2
signoff_150_21_2        sign-off         +0.31    0.00   +0.06    n/a       0      0.909 mm2, 52%
signoff_full_10         sign-off         +1.24    0.00   +0.06    n/a       0      0.905 mm2, 52%
signoff_eco_8           sign-off         +1.24    0.00   +0.06    n/a       0      0.905 mm2, 52%
signoff_21_3            sign-off         +1.23    0.00   +0.06    n/a       0      0.905 mm2, 52%
signoff_150_full_4      sign-off         +0.33    0.00   +0.06    n/a       0      0.909 mm2, 52%
signoff_150_eco_5       sign-off         +0.31    0.00   +0.06    n/a       0      0.909 mm2, 52%
signoff_150_21_3        sign-off         +0.31    0.00   +0.06    n/a       0      0.909 mm2, 52%
======================  ===============  =======  =====  =======  ========  =====  ===============

signoff_full_9 and signoff_150_full_3 ran with ``--record``,
signoff_eco_7, signoff_150_eco_4, signoff_21_2 and signoff_150_21_2 with
``--release``. signoff_full_10, signoff_eco_8 and signoff_21_3 are the
stages of one ``make signoff ECO_SIGNOFF_FLAGS=--release`` on a clean
clone, and signoff_150_full_4, signoff_150_eco_5 and signoff_150_21_3
those of the same command with ``GRADE=150`` (release_5.rst). In each,
the IR ECO and release 2.1 stages ran with ``--release``.
signoff_21_1 failed only its record check, on peak_drops_per_lane, which
the partial recording had left out; a run of the bench and goals checks
with ``--record`` wrote it (its goals check had no layout figures and
failed), and signoff_21_2 passed. signoff_150_21_1_rec is the same two
partial recordings at 150 MHz, before its release run. The overflow of
spares_route_8 is the last global route's count of gcell edges over
capacity.

The records are:

- place_1.rst: the first placement on the designed floorplan
- cts_1.rst: the clock tree and the early SRAM clocks (cts_1, cts_2)
- global_route_1.rst: overflow in the channels (global_route_1, global_route_2)
- route_1.rst: chip pins without access (route_1, route_2)
- route_4.rst: the current RTL and an SRAM pin slew (route_4, route_5)
- gds_1.rst: the GDS of route_3
- signoff_timing_1.rst: sign-off timing of route_2 and route_3
- ir_maps_1.rst: the first static IR drop maps, on route_3
- signoff_full_1.rst: the full sign-off runs and what they found
- rtl_freeze.rst: the RTL freeze
- ir_maps_2.rst: IR drop maps of route_6 at 1.25 times the virus power
- synth_lanes.rst: the lane count (eight lanes, then four)
- route_7.rst: four lanes, the flow against sign-off, capture hold, gpio (route_7 to route_12)
- signoff_full_5.rst: the full sign-off of the four-lane chip with the kit's fill
- ir_eco_1.rst: the IR ECO, its spots, changes and drop figures
- model_2.rst: the message model searched to its end
- density_1.rst: the metal density windows and the own fill
- ir_eco_2.rst: the ECO's straps clear of their own net
- signoff_full_6.rst: the chip signed off from a clean clone
- release_1.rst: release 1.0, its commit, runs and results
- model_3.rst: move budgets 0 to 3 in the message and ring models
- bench_1.rst: the bench run time
- signoff_full_7.rst: the chip signed off with the spaced own fill
- release_2.rst: release 1.1, its commit, runs and results
- grade150_route.rst: closure of the 150 MHz grade, worst paths by class
- grade150_power.rst: virus power, static drop and IR ECO of the 150 MHz grade
- release_3.rst: release 1.2 of the 133 MHz chip and the 150 MHz grade
- spares_route.rst: release 2.0, spare cells and closure of both grades, worst paths by class
- release21_eco.rst: the release 2.1 patch on spares, its trials and record
- release_4.rst: releases 2.0 and 2.1 of both grades, their DEFs, runs and wall times
- release_5.rst: releases 2.0 and 2.1 from one command on a clean clone, extra DRC rules
- power_2_1.rst: idle, typical and virus power of release 2.1
- release30_layout.rst: first layouts of release 3.0 on both grades
- release30_signoff.rst: sign-off, IR ECO and power of release 3.0 on both grades
- release_6.rst: release 3.0 of both grades from one command on a clean clone

The layouts of release 3.0 are given in the following table, with the
same columns, from the finishing stage's estimate (release30_layout.rst).
The power runs are recorded in power_2_1.rst and release30_layout.rst.

======================  ===============  =======  =====  =======  ========  =====  ===============
Run                     Stage reached    WNS      TNS    Hold     Overflow  DRC    Area
======================  ===============  =======  =====  =======  ========  =====  ===============
route30_trial           routed           +0.74    0.00   +0.05    n/a       0      n/a
route30_1               routed           +1.09    0.00   +0.04    n/a       0      n/a
route30_2               routed           +1.05    0.00   +0.05    n/a       0      n/a
route30_3               routed           +1.27    0.00   +0.08    n/a       0      1.848 mm2, 52%
route30_150_1           routed           +0.38    0.00   +0.06    n/a       0      n/a
route30_150_2           routed           +0.67    0.00   +0.06    n/a       0      n/a
route30_150_3           routed           +0.65    0.00   +0.09    n/a       0      n/a
signoff_30_1            sign-off         +1.18    0.00   +0.03    n/a       0      0.883 mm2, 52%
signoff_30_2            sign-off         +1.18    0.00   +0.03    n/a       0      0.883 mm2, 52%
signoff_30_eco_1        sign-off (ECO)   +1.16    0.00   +0.03    n/a       0      0.883 mm2, 52%
signoff_30_150_1        sign-off         +0.65    0.00   +0.05    n/a       0      0.896 mm2, 53%
signoff_30_150_eco_1    sign-off (ECO)   +0.65    0.00   +0.05    n/a       0      0.896 mm2, 53%
======================  ===============  =======  =====  =======  ========  =====  ===============

signoff_30_1 failed only its record check, on figures of release 2.1
that the gates moved; signoff_30_1_rec renewed them with ``--record
--only size,placement,exceptions,power``. route30_1 and route30_2 failed
the own clock check (SRAM lead) and
route30_150_2 too (a lead of 0.77 ns); route30_3 and route30_150_3 pass
it. signoff_30_2 to signoff_30_150_eco_1 gave SIGNOFF PASS, the 150 MHz
chip and both IR ECO runs with ``--record`` (release30_signoff.rst).

The runs of releases 3.0, 3.1 and 3.2 are recorded in release30_signoff.rst,
release_6.rst, release31.rst and release32.rst.
