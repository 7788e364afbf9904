.. ----------------------------------------------------------------
.. release_1.rst
.. Release 1.0 of the chip and its IR ECO
.. ----------------------------------------------------------------

=================
release_1: 1.0
=================

1 Commit and Build
==================

Release 1.0 is commit a3433e4. A clean clone of the repository (first
cloned at 56489e3, brought forward to a3433e4 before any sign-off run, with
no input of the chip's stages changed) rebuilt from the committed files:
synthesis, the layout to route_12 (final DEF SHA-256 beginning 2faf6fc3),
the GDS with the kit's and the own fill, the IR ECO (ECO DEF beginning
caaf2160), its GDS and the hand-off views. The steps of ``make signoff
ECO_SIGNOFF_FLAGS=--release`` were run one after the other by hand, since
a first try ran two makes in the clone at once and their content stamps
raced; the layout was rebuilt after it with the same sums.

2 Runs
======

The runs of the release are given in the following table.

=================  ===========================================  ============================
Run                What                                         Result
=================  ===========================================  ============================
signoff_full_6     signoff run signoff/chicory.toml             SIGNOFF PASS, 30 checks
Own checks         check-floorplan, check-clock,                all PASS
                   check-ir-virus, check-scan, check-reset
signoff_eco_4      signoff run signoff/chicory_eco.toml         SIGNOFF PASS (release),
                   --release                                    32 checks
ECO maps           check-ir-eco                                 VDD 0.43%, VSS 0.40% at
                                                                1.25 times, PASS
ECO scan flush     check-scan-eco                               8 chains, PASS
drc_extra_1        signoff run signoff/chicory_eco_extra.toml   497 MFil.b markers; part
                   --only drc (the kit's extra rules)           extra0 unfinished
=================  ===========================================  ============================

.. code-block:: text

   signoff run signoff/chicory_eco.toml -j 8 --release
   PASS  frozen       19 of 19 items passed, 440 s
   PASS  drc          3 of 3 items passed, 1933 s
   PASS  lvs          27 of 27 items passed, 2062 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS chicory_eco: 32 passed; not applicable: levels, faults

3 Extra Rules
=============

drc_extra_1 ran the kit's extra rules on the released ECO GDS in six parts.
When the release was recorded, five parts and the front, back, wells and
density decks had ended, and part extra0 was still running after 70
minutes. Part extra5 found 497 markers of MFil.b (Metal2 99, Metal3 61,
Metal4 237, Metal5 100), every one between two pieces of the own fill,
down to 0.215 um apart against 0.42 um. The fill aligns its pieces to each
free polygon, and where a keep-out narrower than the spacing splits two
free polygons, their pieces face each other too closely. The other parts
found nothing.

flow/metal_fill.py now checks the spacing of all fill on each layer after
placing its pieces, leaves out every new piece within 0.42 um of other
fill and fails if any gap stays. On route_12 it left out 762 pieces
(Metal2 156, Metal3 104, Metal4 356, Metal5 146), and the worst windows
moved by at most 0.03 points (Metal2 28.24%). Release 1.0's GDS carries
the 497 markers. Release 1.1 takes the fix, and the extra rules found no
marker on its GDS (release_2).

4 Open
======

The bench runs took 51 to 73 s in all, over the sign-off command's 40 s
aim, which slows gatesim and mutants and fails nothing (12.6 s since
bench_1). The message model leaves out move budgets 2 and 3, more than
two banks and two-entry buffers (model_2; budgets 2 and 3 since model_3).
