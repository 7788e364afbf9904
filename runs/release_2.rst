.. ----------------------------------------------------------------
.. release_2.rst
.. Release 1.1 of the chip and its IR ECO
.. ----------------------------------------------------------------

=================
release_2: 1.1
=================

1 Commit and Build
==================

Release 1.1 takes the own metal fill that leaves out every piece within
0.42 um of other fill, after the kit's extra rules found 497 MFil.b markers
in release 1.0's GDS (release_1, section 3). The layout, the ECO and the
views are those of release 1.0.

A clean clone of commit 7c6dc6c, brought forward to 7cdf842 before any
sign-off run (a testbench change only, bench_1), rebuilt from the committed
files: synthesis, the layout to route_12 (final DEF SHA-256 beginning
2faf6fc3), the IR ECO (ECO DEF beginning caaf2160), both GDS files with the
kit's and the own fill (ECO GDS beginning 04fbb889) and the hand-off views,
whose constraints and timing models came out byte for byte the same as the
committed views/. The steps of ``make signoff ECO_SIGNOFF_FLAGS=--release``
were run one after the other by hand. The commits after 7cdf842 change only
the models of the image memory and the documents.

2 Runs
======

The runs of the release are given in the following table.

=================  ===========================================  ============================
Run                What                                         Result
=================  ===========================================  ============================
signoff_full_7     signoff run signoff/chicory.toml             SIGNOFF PASS, 30 checks
Own checks         check-floorplan, check-clock,                all PASS
                   check-ir-virus, check-scan, check-reset
signoff_eco_5      signoff run signoff/chicory_eco.toml         SIGNOFF PASS (release),
                   --release                                    32 checks
ECO maps           check-ir-eco                                 VDD 0.43%, VSS 0.40% at
                                                                1.25 times, PASS
ECO scan flush     check-scan-eco                               8 chains, PASS
drc_extra_2        signoff run signoff/chicory_eco_extra.toml   863 rules, 0 markers
                   --only drc (the kit's extra rules)
antenna_strict_1   the kit's antenna deck without the diode     0 markers
                   credit, on the ECO's GDS
=================  ===========================================  ============================

.. code-block:: text

   signoff run signoff/chicory_eco.toml -j 8 --release
   PASS  frozen       19 of 19 items passed, 487 s
   PASS  gatesim      20 of 20 items passed, 847 s
   PASS  drc          3 of 3 items passed, 2220 s
   PASS  lvs          27 of 27 items passed, 2305 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS chicory_eco: 32 passed; not applicable: levels, faults

   signoff run signoff/chicory_eco_extra.toml --only drc -j 4
   PASS  drc          3 of 3 items passed, 6143 s
   SIGNOFF PARTIAL chicory_eco_extra (not signed off): 1 passed; not run: ...

The figures of signoff_eco_5 equal those of signoff_eco_4: setup +0.624 ns
at the slow corner, hold +0.057 ns at the fast corner, shift setup
+7.82 ns, 131.01 mW at virus power and a VDD drop of 0.341% (4.09 mV) at
virus power. The chip's figures in signoff_full_7 equal those of
signoff_full_6.

3 Extra Rules
=============

drc_extra_2 ran the kit's extra rules on the ECO's GDS of this release, in
six parts with the front, back, wells and density decks, on 4 threads. All
parts ended, the longest (extra0) after 97 minutes, and every report holds
0 markers. Release 1.0's 497 MFil.b markers between pieces of the own fill
are gone, since flow/metal_fill.py leaves out the 762 pieces that stood
too near other fill (Metal2 156, Metal3 104, Metal4 356, Metal5 146). The
worst density windows are those of density_1 within 0.03 points (Metal2
28.24%, Metal5 32.97%).

antenna_strict_1 ran the kit's antenna deck on the ECO's GDS with its
diode credit moved into each layer's ratio, since the deck as shipped
passes a gate that only a higher metal joins to its driver. It found no
marker in 51 minutes. The altered deck was made at run time and is not committed.

4 Open
======

The message model leaves out overrun and abandon at budgets 2 and 3, and
the ring model rings of more than three banks and a ring of three with
two-entry buffers (model_3).
