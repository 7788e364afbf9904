.. ----------------------------------------------------------------
.. signoff_full_6.rst
.. Sign-off of the chip from a clean clone
.. ----------------------------------------------------------------

===========================================
signoff_full_6: Chip Signed Off, Own Fill
===========================================

1 Result
========

A clean clone of commit 56489e3, brought forward to a3433e4 (which
changed no input of the chip's stages), rebuilt route_12 from the committed
files with the same final DEF (SHA-256 beginning 2faf6fc3), its GDS with
the kit's fill and the own metal fill, and ran every check of
signoff/chicory.toml with signoff/pending empty (8 threads, 34 minutes).
The sign-off command gave SIGNOFF PASS, and the project's own checks
passed after it (floorplan, clock insertion, drop maps, scan flush, reset).

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1874 s
   PASS  lvs          27 of 27 items passed, 2001 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS chicory: 30 passed; not applicable: frozen, rebuilt, levels, faults

   clock_insertion: slow, 8215 registers, insertion max 2.308 ns, mean 2.128 ns, limit 3.5 ns
   ir_maps: VDD worst drop at 1.25 times the power 10.6 mV (0.89%) at 1405, 1546 um, limit 24 mV (2.0%), PASS
   ir_maps: VSS worst drop at 1.25 times the power 9.6 mV (0.80%) at 1564, 1663 um, limit 24 mV (2.0%), PASS
   scan_shift: PASS, 8 chains flushed
   floorplan check: PASS

2 Figures
=========

Every figure of signoff_full_5 came out the same, since the layout and the
bench are the same: setup +0.641 ns at the slow corner, hold +0.056 ns at
the fast corner, shift setup +7.839 ns, 130.94 mW at virus power, VDD drop
0.710% (8.51 mV) at virus power, clock latency 3.388 ns, skew 0.269 ns,
coverage 99.4% of lines and 98.9% of branches, mutants 28 of 30 and 20 of
20. The DRC count went from 18 to 0 with the own fill (density_1).

3 Unchecked
===========

The kit's extra rules were left out, as the configuration sets for a
design of over 10,000 cells; they ran on the ECO's GDS (drc_extra_1). The
bench runs took 73 s in all on the loaded machine, over the command's 40 s
aim, which slows gatesim and mutants and fails nothing.
