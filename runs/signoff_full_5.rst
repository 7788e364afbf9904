.. ----------------------------------------------------------------
.. signoff_full_5.rst
.. Full sign-off of the four-lane chip
.. ----------------------------------------------------------------

===========================================
signoff_full_5: Four-Lane Chip, Kit Fill
===========================================

1 Result
========

The sign-off command ran every check of signoff/chicory.toml, with
``--record``, on route_12 and its GDS with the kit's seal ring and fill
(``make gds``, commit 2ed0c56 of the flow, 8 threads, 29 minutes). The
layout was rebuilt from the committed files on a fresh machine, and its
final DEF has the same SHA-256 sum (beginning 2faf6fc3) as the route_12
build on which the IR ECO was drawn. Of the 29 checks that apply, 28
passed. The drc check failed on four density rules, which signoff/pending
listed, and the row for M1Fil.h, under which nothing failed any more, had
to go.

.. code-block:: text

   PASS  slack        57 of 57 items passed, 375 s
   PASS  ir           2 of 2 items passed, 1120 s
   PASS  gatesim      20 of 20 items passed, 1145 s
   PASS  lvs          27 of 27 items passed, 1716 s
   FAIL  drc          3 of 8 items passed, 1624 s
   fail pending/rule/M1Fil.h: nothing fails under the pending row
   fail rule/M2Fil.h: 6 of '5.18. M2Fil.h: ... 25.00' at (800.00, 1200.00)
   fail rule/M3Fil.h: 3 of '5.18. M3Fil.h: ... 25.00' at (800.00, 1600.00)
   fail rule/M4Fil.h: 3 of '5.18. M4Fil.h: ... 25.00' at (800.00, 1600.00)
   fail rule/M5Fil.h: 6 of '5.18. M5Fil.h: ... 25.00' at (800.00, 1200.00)
   note: the kit's extra rules were not run: decks.extra_rules is false
   SIGNOFF FAIL chicory (not signed off): 28 passed; failed: drc

2 Figures
=========

The main figures of the run are given in the following table.

=====================================  ==========================
Figure                                 Value
=====================================  ==========================
Setup, slow corner (func, mbist)       +0.641 ns
Hold, fast corner (all three modes)    +0.056 ns
Setup, shift mode, slow corner         +7.839 ns
Clock latency, worst clock             3.388 ns (link_div_clk)
Core clock arrival, slow corner        2.106 ns mean
Clock skew                             0.269 ns
Virus power                            130.94 mW (pads 26.05 mW)
Static drop at virus power             VDD 0.710% (8.51 mV)
Synthesized cells                      34,464 (32,531 logic)
Cell area, utilization                 0.883 mm2, 51.3%
Coverage                               99.4% of lines, 98.9% of
                                       branches
Mutants caught                         28 of 30, 20 of 20
DRC markers                            18, all MFil.h
=====================================  ==========================

3 Open
======

The density windows lie over the SRAM field and the north band, and their
cause and fix are in density_1. The bench runs took 51 s in all, over the
40 s aim of the sign-off command, which makes gatesim and mutants slow but
fails nothing. The kit's extra rules were left out, as sign-off leaves them
out over 10,000 cells.
