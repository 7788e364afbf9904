.. ----------------------------------------------------------------
.. release_3.rst
.. Release 1.2: the 133 MHz chip again, and the 150 MHz grade
.. ----------------------------------------------------------------

=================
release_3: 1.2
=================

1 133 MHz Chip
==============

1.1 Build
---------

A clean clone of commit d36e4a9, with the build folder on a new disk and
an environment holding only PATH, an empty HOME, PDK_ROOT, FLOW_HOME,
PYTHON_EXE and TMPDIR, ran one command:

.. code-block:: text

   make signoff ECO_SIGNOFF_FLAGS=--release IR_RUN="signoff_full_8, route_12" \
       ECO_IR_RUN="signoff_eco_6, ir_eco_2" ECO_IR_BEFORE="signoff_full_8, route_12"
   rc 0
   real 83m41s   user 237m10s   sys 4m15s

It rebuilt synthesis, route_12 (final DEF SHA-256 beginning 2faf6fc3),
the chip's GDS with the kit's and the own fill, ran the chip's sign-off and
the own checks, then built the IR ECO (ECO DEF beginning caaf2160), its
GDS and the hand-off views, and ran the ECO's release sign-off and the
before-and-after drop maps. The views' constraints and timing models came
out byte for byte equal to views/. The GDS files are not compared by sum,
since their writer stamps each with its date. The clone's checkout was
unchanged afterwards: the drop maps stay under build/ until
``make maps-update eco-maps-update`` copies them into doc/, which was done
for this release.

The commits after d36e4a9 change the 150 MHz grade, the picture rule,
the documents and the records only. No input of the 133 MHz stages
changed. A clean clone of e427851 passed the test command (.ci/run, rc 0,
4 min 14 s) and then ``make route``, ``make eco``, ``make views`` and
``make pads`` gave the same final DEF (2faf6fc3), ECO DEF (caaf2160),
constraints and timing models as views/, and a pad list equal to the
committed one.

1.2 Runs
--------

The runs of the 133 MHz release are given in the following table.

=================  ===========================================  ============================
Run                What                                         Result
=================  ===========================================  ============================
signoff_full_8     signoff run signoff/chicory.toml             SIGNOFF PASS, 30 checks
Own checks         check-floorplan, check-clock,                all PASS
                   check-ir-virus, check-scan, check-reset
signoff_eco_6      signoff run signoff/chicory_eco.toml         SIGNOFF PASS (release),
                   --release                                    32 checks
ECO maps           check-ir-eco                                 VDD 0.43%, VSS 0.40% at
                                                                1.25 times, PASS
ECO scan flush     make check-scan-eco, after the command       8 chains, 8,474 flops, PASS
antenna_strict_3   make antenna-strict on the ECO's GDS         0 markers, 24 min
=================  ===========================================  ============================

.. code-block:: text

   SIGNOFF PASS chicory: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS chicory_eco: 32 passed; not applicable: levels, faults
   ir_maps: VDD before the ECO worst drop at 1.25 times the power 10.6 mV (0.89%) at 1405, 1546 um, limit 24 mV (2.0%), PASS
   ir_maps: VDD worst drop at 1.25 times the power 5.1 mV (0.43%) at 1339, 1373 um, limit 24 mV (2.0%), PASS

The figures equal release 1.1's: setup +0.641 ns and hold +0.056 ns on
the chip, +0.624 ns and +0.057 ns after the ECO, 130.94 mW and 131.01 mW
at virus power. antenna_strict_3 is the run of release_2's
antenna_strict_1 made again from the committed generator
(checks/antenna_strict.py); antenna_strict_1's deck had been altered by
hand at run time. The kit's extra rules were not run again on this GDS.
Its DEFs, fill scripts and kit are those of release 1.1, whose ECO GDS
they passed (drc_extra_2).

2 150 MHz Grade
===============

2.1 Build
---------

The grade was built in the working tree with ``GRADE=150`` from the
commits up to 4ad1b6b, whose inputs of the grade's stages equal those of
the present commit: grade150_route_3 (final DEF beginning 03a5ef35), its
GDS, the ECO ir_eco_150 (ECO DEF beginning 4e135fa8), its GDS and the
views in views_150/. The ECO's folder was rebuilt once after the picture
rule had overwritten it (grade150_power, section 4).

A clean clone of bdab941, with the same bare environment as the 133 MHz
run, then ran one command:

.. code-block:: text

   make signoff GRADE=150 ECO_SIGNOFF_FLAGS=--release \
       IR_RUN="signoff_150_full_2, grade150_route_3" \
       ECO_IR_RUN="signoff_150_eco_3, ir_eco_150" ECO_IR_BEFORE="signoff_150_full_2, grade150_route_3"
   rc 0, 108 minutes

It rebuilt grade150_route_3 (03a5ef35) and the ECO (4e135fa8) and gave
SIGNOFF PASS on the chip (signoff_150_full_2, 30 checks, its record now
compared with the figures of signoff_150_full_1) and on the ECO's release
run (signoff_150_eco_3, 32 checks), with every own check passing and the
figures of the working tree's runs.

2.2 Runs
--------

The runs of the grade are given in the following table.

==================  ===========================================  ============================
Run                 What                                         Result
==================  ===========================================  ============================
signoff_150_full_1  signoff run signoff/chicory_150.toml         SIGNOFF PASS, 29 checks
                    --record                                     (record written)
Own checks          check-floorplan, check-clock,                all PASS
                    check-ir-virus, check-reset (GRADE=150)
signoff_150_eco_1   signoff run signoff/chicory_150_eco.toml     26 checks PASS (partial)
                    --only ... --record
signoff_150_eco_2   signoff run signoff/chicory_150_eco.toml     SIGNOFF PASS (release),
                    --release                                    32 checks
signoff_150_full_2  make signoff GRADE=150 on a clean clone:     SIGNOFF PASS, 30 checks
                    the chip
signoff_150_eco_3   the same command: the ECO, --release         SIGNOFF PASS (release),
                                                                 32 checks
ECO maps            check-ir-eco GRADE=150                       VDD 0.47%, VSS 0.43% at
                                                                 1.25 times, PASS
ECO scan flush      check-scan-eco GRADE=150                     8 chains, PASS
antenna_strict_2    make antenna-strict GRADE=150                0 markers
==================  ===========================================  ============================

.. code-block:: text

   SIGNOFF PASS chicory_150: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS chicory_150_eco: 32 passed; not applicable: levels, faults
   clock_insertion: slow, 8215 registers, insertion max 2.170 ns, mean 1.979 ns, limit 3.5 ns

The release run's figures: setup +0.525 ns at the slow corner (func and
mbist), hold +0.041 ns at the fast corner (shift), shift setup +8.05 ns,
146.58 mW at virus power and a VDD drop of 0.376% (4.52 mV). The gate-level
runs, MBIST among them, ran at 6.666 ns on the synthesis and the ECO's
netlists. The grade's pad list equals the 133 MHz chip's. The kit's extra
DRC rules were not run on the grade's GDS.

3 Open
======

The message model leaves out overrun and abandon at budgets 2 and 3, and
the ring model rings of more than three banks and a ring of three with
two-entry buffers (model_3). 23 of the sign-off RTL check's compare points
at 133 MHz and 24 at 150 MHz rest on random cycles (Chicory-DPR
Verification Plan, section 5.3). The kit's extra rules have not run on
the 150 MHz grade's GDS.
