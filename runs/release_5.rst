.. ----------------------------------------------------------------
.. release_5.rst
.. Releases 2.0 and 2.1 from one command on a clean clone
.. ----------------------------------------------------------------

=====================================================
Releases 2.0 and 2.1 from One Command, Clean Clones
=====================================================

1 Runs
======

Each grade was built and signed off by one command on a fresh clone of
the repository, with an empty HOME and the build folder linked to an
empty folder on the cache disk:

.. code-block:: sh

   make signoff ECO_SIGNOFF_FLAGS=--release
   make signoff GRADE=150 ECO_SIGNOFF_FLAGS=--release

The command runs the flow to the routed chip, merges its GDS, signs it
off, runs the own checks, makes the IR ECO and its GDS and views, signs
the ECO off with ``--release``, runs the ECO's maps and scan flush, makes
the release 2.1 patch, its GDS and views, signs it off with
``--release``, and runs its own checks. The 133 MHz grade ran on a clone
of commit 03a0570 and the 150 MHz grade on a clone of commit 53ef62d,
which adds only the clear-meets-event phase of the saturation bench, its
mutant and CI target, two configurations of the kit's extra rules and
documents.

2 Layouts
=========

The clone rebuilt each DEF byte for byte. The SHA-256 sums begin as the
following table gives, the same as in the release record of 2.0 and 2.1.

=====================  ==============  ==============
Layout                 133 MHz         150 MHz
=====================  ==============  ==============
Chip, release 2.0      cb8a0119        8f3dfb05
IR ECO, release 2.0    d57acb89        ec2dc726
Release 2.1            03e4931b        eefb4cda
=====================  ==============  ==============

The GDS files carry the time of their writing, so they differ as files.
The own layer comparison (checks/gds_layers.py) of the clone's release
2.1 GDS against the GDS of the make steps found 0 of 56 layers and
datatypes different at 133 MHz, and so did the same comparison at 150 MHz.

3 Sign-off
==========

Every sign-off run gave SIGNOFF PASS with empty pending lists. The wall
time is that of the last check to end, as the run reports it.

=====================  ======================================  ======  ===========  =========
Run                    Configuration                           Checks  Wall time    Result
=====================  ======================================  ======  ===========  =========
signoff_full_10        signoff/chicory.toml                    30      18 min 53 s  PASS
signoff_eco_8          signoff/chicory_eco.toml --release      32      25 min 8 s   PASS
signoff_21_3           signoff/chicory_21.toml --release       32      24 min 53 s  PASS
signoff_150_full_4     signoff/chicory_150.toml                30      19 min 12 s  PASS
signoff_150_eco_5      signoff/chicory_150_eco.toml --release  32      19 min 5 s   PASS
signoff_150_21_3       signoff/chicory_150_21.toml --release   32      19 min 49 s  PASS
=====================  ======================================  ======  ===========  =========

The figures equal those of the make steps (signoff_full_9, signoff_eco_7,
signoff_21_2, signoff_150_full_3, signoff_150_eco_4, signoff_150_21_2).
The tables give them for the 133 MHz grade and then for the 150 MHz
grade.

=====================  ===============  ===============  ===============
Figure                 Chip             IR ECO           Release 2.1
=====================  ===============  ===============  ===============
Setup, slow corner     +1.241 ns        +1.242 ns        +1.229 ns
Hold, fast corner      +0.058 ns        +0.056 ns        +0.055 ns
Virus power            131.65 mW        131.73 mW        131.74 mW
Static drop, VDD       0.731%           0.352%           0.352%
Logic cells            32,546           32,546           32,587
=====================  ===============  ===============  ===============

=====================  ===============  ===============  ===============
Figure                 Chip             IR ECO           Release 2.1
=====================  ===============  ===============  ===============
Setup, slow corner     +0.328 ns        +0.310 ns        +0.310 ns
Hold, fast corner      +0.063 ns        +0.063 ns        +0.063 ns
Virus power            148.16 mW        148.25 mW        148.25 mW
Static drop, VDD       0.792%           0.364%           0.364%
Logic cells            32,762           32,762           32,687
=====================  ===============  ===============  ===============

The own checks in the same command all passed: floorplan, clock
insertion (2.35 ns at the slow corner), IR maps at 1.25 times the virus
power (VDD 0.91% and VSS 0.83% before the IR ECO, 0.44% and 0.42% after
it and in release 2.1), the scan flush of all eight chains on the chip,
IR ECO and release 2.1 netlists, the four-state reset check, the
saturation bench on the release 2.1 netlist (120 counter flops), and the
mask comparison of 2.0 and 2.1 (14 of 56 layers and datatypes differ,
all in Metal1 to Metal5 and Via1 to Via4). At 150 MHz the same checks
passed with clock insertion 2.41 ns, IR maps of VDD 0.99% and VSS 0.90%
before the IR ECO and 0.45% and 0.45% after it, and the same 14 layers and
datatypes changed by release 2.1.

4 Wall Time
===========

The whole command took 170 min 11 s at 133 MHz, from 14:41 to 17:32 UTC
on 2026-12-24, and 159 min 49 s at 150 MHz, from 17:04 to 19:44 UTC. For its first 105 minutes two runs of the kit's extra DRC
rules (two threads each) ran beside it on the release 2.1 GDS of the make
steps, with the strict antenna deck for up to 47 minutes, and for its
last 27 minutes the flow and first GDS of the 150 MHz command. The
150 MHz command ran alone after that. The steps took the times below,
read from the files' times.

======================================  ==========  ==========
Step                                    133 MHz     150 MHz
======================================  ==========  ==========
Synthesis to routed DEF                 1 min       2 min
Chip GDS                                30 min      35 min
Chip sign-off                           19 min      19 min
Own checks                              1 min       1 min
IR ECO, its GDS and views               34 min      32 min
IR ECO sign-off and checks              26 min      19 min
Release 2.1 patch and GDS               32 min      29 min
Release 2.1 views and sign-off          25 min      20 min
Release 2.1 own checks                  3 min       2 min
======================================  ==========  ==========

5 Kit's Extra Rules and Strict Antenna Deck
===========================================

The kit's extra DRC rules and the strict antenna deck ran apart from
the release command, on the GDS of the make steps, whose layers the
clone's GDS repeats. Each found 0 markers.

=====================  ======================================  =======================  ===========
Run                    Configuration or target                 GDS                      Wall time
=====================  ======================================  =======================  ===========
drc_extra_3            signoff/chicory_eco_extra.toml          2.0, 133 MHz             91 min
drc_extra_150_1        signoff/chicory_150_eco_extra.toml      2.0, 150 MHz             93 min
drc_extra_21_1         signoff/chicory_21_extra.toml           2.1, 133 MHz             105 min
drc_extra_150_21_1     signoff/chicory_150_21_extra.toml       2.1, 150 MHz             104 min
antenna_strict_21_1    make antenna-strict                     2.1, 133 MHz             under 47 min
antenna_strict_150_21  make antenna-strict                     2.1, 150 MHz             under 47 min
=====================  ======================================  =======================  ===========

Each extra-rules run was ``--only drc -j 2`` and ran 863 rules. The
strict antenna runs took two threads each.

6 Not Run
=========

The kit's extra rules and the strict antenna deck did not run on the
clones' GDS, only on the GDS of the make steps. The clear-meets-event
phase of the saturation bench runs at the RTL only, so the 133 MHz
command, whose commit precedes it, did not run it.
