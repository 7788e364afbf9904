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
drc_extra_1        signoff run signoff/chicory_eco_extra.toml   running
                   --only drc (the kit's extra rules)
=================  ===========================================  ============================

.. code-block:: text

   signoff run signoff/chicory_eco.toml -j 8 --release
   PASS  frozen       19 of 19 items passed, 440 s
   PASS  drc          3 of 3 items passed, 1933 s
   PASS  lvs          27 of 27 items passed, 2062 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS chicory_eco: 32 passed; not applicable: levels, faults

3 Open
======

The bench runs take 51 to 73 s in all, over the sign-off command's 40 s
aim, which slows gatesim and mutants and fails nothing. The message model
leaves out move budgets 2 and 3, more than two banks and two-entry
buffers (model_2).
