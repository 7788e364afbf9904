.. ----------------------------------------------------------------
.. density_1.rst
.. Metal density windows and the own fill
.. ----------------------------------------------------------------

==========================================
density_1: Metal Fill over the SRAM Field
==========================================

1 Cause
=======

signoff_full_5 failed M2Fil.h to M5Fil.h in 18 windows of 800 x 800 um
(the deck steps them by 400 um), all over the SRAM field and the north
band between x 400 and 2000 um and y 800 and 2000 um. The coverage of each
failing window was split into the SRAMs' own metal, the routing and grid,
and the kit's fill by checks/density_windows.py on the GDS with the kit's
fill alone. A few of its lines follow.

.. code-block:: text

   before Metal2 window 800,1200 total 18.46%: macros 8.28%, routing and grid 7.29%, fill 2.89%
   before Metal3 window 800,1200 total 23.62%: macros 9.00%, routing and grid 14.26%, fill 0.37%
   before Metal4 window 800,1200 total 22.35%: macros 10.10%, routing and grid 4.24%, fill 8.00%
   before Metal5 window 800,1200 total 17.61%: macros 0.00%, routing and grid 11.95%, fill 5.66%

The SRAMs are not the cause. They cover 22% of the worst window and carry
their own Metal2 to Metal4 at 38 to 46% of their area, about what the
routing around them reaches. The shortfall lies in the fill: the kit's
filler puts large pieces on a fixed chip grid and needs wide open areas, so
the channels between the signal wires and the grid straps of the placed
logic stay empty. Over the worst window it added only 0.4 to 8% on
Metal2 to Metal5. On Metal5, which the SRAMs leave free, it put fill on
only 8% of the SRAM area, between the SRAM straps and the wires that cross
the field. Every failing window lies over the L, away from the ring gap and the pad
ring. Window (1200, 1200) takes in 175 x 333 um of the notch, whose share
of that window was not measured apart. The windows are drawn over the layout in
doc/density_windows.png, with each layer's coverage before and after.

2 Fix
=====

flow/metal_fill.py runs after the kit's filler in the GDS stage. In each
window under 30% on a layer it fills the free area with squares of 3.0,
1.6 and 1.02 um at 0.5 um spacing, largest first, each aligned to its own
free polygon so that narrow channels take pieces too. The free area keeps
the kit's fill rules with a 0.02 um margin: 0.42 um from drawn metal, pins
and other fill, 1.0 um from TRANS, nothing on the no-fill layers, out of
the SRAMs on the layers that their LEFs obstruct (Metal1 to Metal4) and out
of the pad ring. It works in tiles of 50 um, one process a layer, and
refuses to write a layout with a window under 25% or over 75%, or a
global density outside 35 to 60% (``make fill-bad`` shows the refusal).
The kit's fill is kept in its own step (build/chicory/filled.gds), so that
a change of the own fill reruns only that step, 6 minutes in place of 35.

3 Results
=========

The worst window of each layer, from the fill's own report on route_12, is
given in the following table. The ECO's GDS gave the same figures.

=======  =======================  ===================  ================  ========
Layer    Worst window, kit fill   Worst window, after  Global, after     Pieces
=======  =======================  ===================  ================  ========
Metal1   25.10% (400, 1600)       25.21%               41.03%            3,413
Metal2   18.46% (800, 1200)       28.27%               38.58%            78,488
Metal3   23.54% (1200, 1200)      27.93%               44.76%            53,360
Metal4   22.35% (800, 1200)       37.34%               47.53%            138,614
Metal5   17.61% (800, 1200)       32.97%               47.18%            146,905
=======  =======================  ===================  ================  ========

The kit's DRC was run on the filled GDS outside sign-off: the density rules
(``--density_only``, 10 minutes) and the metal1, metaln and metalnfiller
tables (5 minutes) found no marker. The highest window stays at 52.6%,
against 75%. Sign-off's drc check on the ECO's GDS is given in the README's
run table.

4 Unchecked
===========

The kit's extra rules later found 497 MFil.b markers between pieces of this
fill (release_1, section 3), and the fill now leaves such pieces out.

The minimum width, spacing and TRANS rules of the fill (MFil.a1, MFil.b,
MFil.d) lie in the kit's extra rules, which the tables above leave out;
the extra-rules run on the ECO's GDS covers them. The layout holds no
TRANS shape, so the SRAMs are not kept free of fill by MFil.d. An
earlier own fill that filled every free area on a whole-chip region took
41 minutes for Metal1 alone and still left Metal2 and Metal5 under 25%;
it was dropped.
