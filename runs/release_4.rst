.. ----------------------------------------------------------------
.. release_4.rst
.. Releases 2.0 and 2.1 of both grades
.. ----------------------------------------------------------------

==================================
Releases 2.0 and 2.1, Both Grades
==================================

1 Layouts
=========

The layouts come from the flow of commit 5b8b9be with the spare stage
(spares_route_8), the IR ECO of eco/ir_eco.tcl and the release 2.1 patch
of eco/functional.tcl (eco21_8). A second ``make route`` on the working
tree after the later commits, which changed only comments of the settings
and removed the empty settings file of the 150 MHz grade, gave the same
final DEFs. The SHA-256 sums of the DEFs begin as the following table
gives.

=====================  ==============  ==============
Layout                 133 MHz         150 MHz
=====================  ==============  ==============
Chip, release 2.0      cb8a0119        8f3dfb05
IR ECO, release 2.0    d57acb89        ec2dc726
Release 2.1            03e4931b        eefb4cda
=====================  ==============  ==============

2 Sign-off
==========

Each run is listed below with its wall time on this machine, while other
runs shared it. Each gave SIGNOFF PASS with empty pending lists.

=====================  ======================================  ========  ===========
Run                    Configuration                           Checks    Wall time
=====================  ======================================  ========  ===========
signoff_full_9         signoff/chicory.toml --record           29        18 min 35 s
signoff_eco_7          signoff/chicory_eco.toml --release      32        21 min 3 s
signoff_21_2           signoff/chicory_21.toml --release       32        17 min 7 s
signoff_150_full_3     signoff/chicory_150.toml --record       29        19 min 20 s
signoff_150_eco_4      signoff/chicory_150_eco.toml --release  32        18 min 19 s
signoff_150_21_2       signoff/chicory_150_21.toml --release   32        18 min 5 s
=====================  ======================================  ========  ===========

The own checks passed on each layout: the floorplan, clock insertion,
drop maps at 1.25 times the virus power, scan flush and reset checks of the
chip, the scan flush of the IR ECO's netlist and of release 2.1's, the
saturation bench on release 2.1's netlist, the GDS comparison of 2.0 and
2.1, and the spare reach and area checks. Each GDS took about 30 minutes
to merge, seal and fill.

3 Not Run
=========

The releases come from make steps run one after another on this
checkout, not from one ``make signoff ECO_SIGNOFF_FLAGS=--release`` on a
clean clone, for either grade. The kit's extra DRC rules on the release
2.0 GDS of both grades (drc_extra_3, drc_extra_150_1) had not ended when
this record was written, and none ran on the release 2.1 GDS. The strict
antenna deck found 0 markers on the release 2.0 GDS of both grades
(antenna_strict_4, antenna_strict_150_1) and was not run on release 2.1's.
