.. ----------------------------------------------------------------
.. signoff_full_7.rst
.. Sign-off of the chip with the spaced metal fill
.. ----------------------------------------------------------------

=================================================
signoff_full_7: Chip Signed Off, Spaced Own Fill
=================================================

1 Result
========

A clean clone of commit 7c6dc6c, brought forward to 7cdf842 before any
sign-off run (which changed only the testbench), rebuilt route_12 from the
committed files with the same final DEF (SHA-256 beginning 2faf6fc3), and
its GDS with the kit's fill and the own metal fill, which now leaves out
every piece within 0.42 um of other fill. ``signoff run signoff/chicory.toml
-j 8`` ran every check with signoff/pending empty (38 minutes) and gave
SIGNOFF PASS. The project's own checks passed after it (floorplan, clock
insertion, drop maps, scan flush, reset).

.. code-block:: text

   PASS  bench        15 of 15 items passed, 86 s
   PASS  gatesim      20 of 20 items passed, 793 s
   PASS  drc          3 of 3 items passed, 1853 s
   PASS  lvs          27 of 27 items passed, 2096 s
   SIGNOFF PASS chicory: 30 passed; not applicable: frozen, rebuilt, levels, faults

   utilization: cells 814383 um2, macros 964292 um2, L 3304478 um2, 53.8% (target 53%)
   clock_insertion: slow, 8215 registers, insertion max 2.308 ns, mean 2.128 ns, limit 3.5 ns
   ir_maps: VDD worst drop at 1.25 times the power 10.6 mV (0.89%) at 1405, 1546 um, limit 24 mV (2.0%), PASS
   ir_maps: VSS worst drop at 1.25 times the power 9.6 mV (0.80%) at 1564, 1663 um, limit 24 mV (2.0%), PASS
   scan_shift: PASS, 8 chains flushed
   synth: reset_x: PASS, no unknown control output for 4000 ns after reset

2 Figures
=========

The layout is that of signoff_full_6, and every figure came out the same:
setup +0.641 ns at the slow corner, hold +0.056 ns at the fast corner,
130.94 mW at virus power, VDD drop 0.709% (8.51 mV) at virus power,
coverage 99.4% of lines and 98.9% of branches, mutants 28 of 30 and 20 of
20. The ten bench runs took 11.4 s in all (bench_1), against 73 s in
signoff_full_6. The GDS differs from signoff_full_6's by the 762 fill
pieces left out (density_1, release_2), and its DRC passed as before.

3 Unchecked
===========

The kit's extra rules were left out, as the configuration sets for a design
of over 10,000 cells. They ran on the ECO's GDS, which carries the same fill
(drc_extra_2 in release_2).
