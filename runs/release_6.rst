.. ----------------------------------------------------------------
.. release_6.rst
.. Release 3.0 of both grades from one command on a clean clone
.. ----------------------------------------------------------------

=============================================================
release_6: Release 3.0 from One Command, Clean Clones
=============================================================

1 Runs
======

Each grade was built and signed off by one command on a fresh clone of
the repository, with an empty HOME and the build folder linked to an
empty folder on the cache disk:

.. code-block:: sh

   make signoff ECO_SIGNOFF_FLAGS=--release
   make signoff GRADE=150 ECO_SIGNOFF_FLAGS=--release

The command runs the flow to the routed chip, merges its GDS, signs it
off, runs the own checks and the saturation bench on the chip's final
netlist, makes the IR ECO, its GDS and views, signs the ECO off with
``--release``, and runs the ECO's drop maps, scan flush and saturation
bench. The 133 MHz grade ran on a clone of commit c9a899e and the
150 MHz grade on a clone of commit dae4c0a, which adds the 150 MHz IR
ECO's record in runs/signoff.csv (signoff_30_150_eco_1), pictures and
documents, and no change to the flow or the configurations.

The two commands ran side by side, the 150 MHz one started when the
133 MHz one began its chip sign-off. So that no two sign-off runs
overlapped, a guard outside the repository stopped one command's process
group (SIGSTOP) in the GDS step before its IR ECO sign-off while the other
command's sign-off ran, and let it go on (SIGCONT) when that one ended:
the 133 MHz command was held in its metal fill from 06:01:55 to 06:14:06
UTC, and the 150 MHz command for 12 s at 06:40:48. Each command ran to
its end as one process.

2 Layouts
=========

The clones rebuilt each DEF byte for byte against the make steps of
runs/release30_signoff.rst. The SHA-256 sums begin as follows.

=====================  ==============  ==============
Layout                 133 MHz         150 MHz
=====================  ==============  ==============
Chip, final DEF        2e01b507        96a7c466
IR ECO, final DEF      d6d05b0a        26b00f7e
=====================  ==============  ==============

The GDS files carry the time of their writing, so they differ as files.
The kit's extra DRC rules and the strict antenna deck ran on the GDS of
the make steps (drc_extra_30, drc_extra_30_150, antenna30,
antenna30_150: 0 markers each, runs/release30_signoff.rst, section 8),
whose DEFs these are.

3 Sign-off
==========

Every sign-off run gave SIGNOFF PASS, and both IR ECO runs are release
runs (``"release": true`` in their reports) with nothing pending:
signoff/pending is empty and the locked testbench has no tb/pending. The
wall time is that of the last check to end, as the run reports it.

=====================  ======================================  ======  ===========  =========
Run                    Configuration                           Checks  Wall time    Result
=====================  ======================================  ======  ===========  =========
signoff_30_full_1      signoff/chicory.toml                    30      25 min 5 s   PASS
signoff_30_eco_2       signoff/chicory_eco.toml --release      32      22 min 4 s   PASS
signoff_30_150_full_1  signoff/chicory_150.toml                30      27 min 42 s  PASS
signoff_30_150_eco_2   signoff/chicory_150_eco.toml --release  32      20 min 46 s  PASS
=====================  ======================================  ======  ===========  =========

The chip runs compared their figures with runs/signoff.csv (record, 23 of
23 items) and passed. The figures equal those of the make steps
(signoff_30_2, signoff_30_eco_1, signoff_30_150_1, signoff_30_150_eco_1).

=====================================  ===============  ===============  ===============  ===============
Figure                                 133 chip         133 IR ECO       150 chip         150 IR ECO
=====================================  ===============  ===============  ===============  ===============
Setup, slow corner, func               +1.178 ns        +1.161 ns        +0.647 ns        +0.650 ns
Hold, worst mode and corner            +0.029 ns        +0.029 ns        +0.051 ns        +0.050 ns
Virus power                            115.13 mW        115.21 mW        130.56 mW        130.65 mW
Static drop at virus power, VDD        0.614%           0.344%           0.731%           0.392%
Synthesis cells                        29,588           29,588           29,647           29,647
=====================================  ===============  ===============  ===============  ===============

Release 3.0's targets are met on both grades: setup after the IR ECO
+1.161 ns (at least +0.64 ns) and +0.650 ns (at least +0.525 ns), hold
positive in every mode, virus power below release 2.1's 131.7 and
148.3 mW.

The own checks in the same commands all passed: floorplan (54.6% over the
L at placement), clock insertion (2.524 ns at 133 MHz and 2.536 ns at
150 MHz, slow corner), the drop maps at 1.25 times the virus power (VDD
0.77% and VSS 0.67% before the IR ECO, 0.43% and 0.37% after it, at
133 MHz; VDD 0.91% and VSS 0.78% before, 0.49% and 0.39% after at 150 MHz), the scan flush of all eight chains on the
chip's and the IR ECO's netlists, the four-state reset check with 256
gates watched, and the saturation bench on both final netlists
(120 counter flops).

4 Wall Time
===========

The whole command took 126 min 46 s at 133 MHz, from 04:34:34 to
06:41:19 UTC on 2026-12-25, with the hold of 12 min 11 s, and
118 min 42 s at 150 MHz, from 05:07:09 to 07:05:51 UTC, with the hold of 12 s. The steps took the times below, read
from the files' times (the 133 MHz IR ECO GDS step includes its hold).

======================================  ==========  ==========
Step                                    133 MHz     150 MHz
======================================  ==========  ==========
Synthesis to routed DEF                 3 min       6 min
Chip GDS                                29 min      33 min
Chip sign-off                           25 min      28 min
Own checks                              1 min       1 min
IR ECO, its GDS and views               46 min      30 min
IR ECO sign-off                         22 min      21 min
IR ECO's maps, scan flush, saturation   under 1 min under 1 min
======================================  ==========  ==========

Beside the commands ran the own power runs of the 150 MHz IR ECO netlist
(until about 04:50 UTC), the kit's extra rules on the GDS of the make
steps (until about 05:01 and 06:01), the strict antenna deck at 150 MHz
(until 05:27), a trial of the gating proof's slot-gate bad case with a
longer wall budget (stopped at 05:27 without an answer, to free its
threads), and CI on a clean clone (05:36 to 06:03).

5 Not Run
=========

The kit's extra rules and the strict antenna deck did not run on the
clones' GDS, only on the GDS of the make steps, from the same DEFs.
