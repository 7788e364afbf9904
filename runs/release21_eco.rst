.. ----------------------------------------------------------------
.. release21_eco.rst
.. Release 2.1 metal change on spares, both grades
.. ----------------------------------------------------------------

=====================================
eco21_1 to eco21_8: Release 2.1 Patch
=====================================

1 Change
========

Release 2.1 makes OVERRUNS and PARITY_ERRORS saturate at 0xFFFFFF and
reads VERSION 0x02 (Interface Datasheet, section 7.1). The patch in eco/
changes the RTL of a copy (make patched), whose synthesis is the reference
of the equivalence proof. The netlist patch (eco/functional.tcl) runs on
each grade's release 2.0 layout after the IR ECO, ir_eco of
spares_route_8 (DEFs beginning d57acb89 at 133 MHz and ec2dc726 at
150 MHz).

2 Trials
========

The first form of the change gated each counter's increment with a
24-bit compare of the count against 0xFFFFFF, as the first RTL patch had
it. That compare lies on the counter's own path, ahead of its ripple
incrementer of 2.5 ns, and the spares near the counters are few: four gate
sites lie within 200 um of the counter flops, which need about 50 gates
between them. The trials ran on the 133 MHz layout, and the table gives
the worst setup slack through the new nets at the slow corner.

========  =================================================  ===========
Trial     Change                                             Setup
========  =================================================  ===========
eco21_1   Compare tree by bit order, AND-OR-invert last      -0.839 ns
eco21_2   Bits paired by place at every level                -0.314 ns
eco21_3   Plain gates (size 2) on the last levels            +0.075 ns
eco21_4   Complex gates first near the bits                  -0.726 ns
eco21_5   Flag in a spare flop; compare ends at its D        +0.524 ns
eco21_6   Increment as nand2 and inverter beside its loads   +0.832 ns
eco21_7   Plain gates on the flag's last levels              +0.987 ns
eco21_8   Held term and increment take their gates first     +1.279 ns
========  =================================================  ===========

eco21_3 would have left about -0.8 ns at 150 MHz, where the period is
0.85 ns shorter. The RTL patch was therefore written again with a flag a
counter: the event that takes the count from 0xFFFFFE to 0xFFFFFF sets it,
and while the flag and the count's top bit are set the count is held.
The compare then ends at the flag's D with a whole cycle to spare, and the
counter's path gains a nand2 and an inverter. The flag is a spare flop,
whose D and reset leave their ties. A clear drops the top bit at once and
the flag one cycle later, so the flag needs no clear of its own. The
patched RTL passes the ten runs of the bench and the saturation bench, and
the saturation bench refuses six mutants of the new logic, one of them a
flag that CNT_CLEAR leaves set, for which the bench gained a count after
the clear.

3 Result
========

eco21_8 is the release 2.1 patch of both grades. The stage's record
(build/eco21*/functional_record.txt) gives:

===================================  ===================  ===================
Figure                               133 MHz              150 MHz
===================================  ===================  ===================
Spare cells taken                    64 (60 gates, 2      64 (60 gates, 2
                                     flops, 2 ties)       flops, 2 ties)
Gate sites and flop sites taken      18 and 1             19 and 1
Nets rerouted                        255 (146 with        242 (147 with
                                     changed pins, 60     changed pins, 60
                                     new, 49 moved by     new, 35 moved by
                                     the router)          the router)
Wire added                           23.6 mm              23.0 mm
Setup through the new nets, slow     +1.279 ns            +0.543 ns
Hold through the new nets, fast      +0.467 ns            +0.342 ns
Worst setup and hold, whole chip     +1.28, +0.05 ns      +0.38, +0.06 ns
Router violations, antenna faults    0, 0                 0, 0
Cells added or moved                 none                 none
DEF (sum begins)                     03e4931b             eefb4cda
===================================  ===================  ===================

No changed net needed a diode. The added wire is large for 60 gates
because the spare sites lie 140 um apart and the two compares span the
counters of u_regs.

The own checks on each grade's release 2.1 layout all passed: the scan
flush through all eight chains, spare flops included (check-scan-21), the
saturation bench on the changed netlist with the counters loaded on their
flops (saturate-21), and the GDS comparison with release 2.0
(check-masks-21). Metal1 to Metal5, Via1 to Via4 and their fill change,
and no layer below Metal1 (doc/masks_21.rst, doc/masks_150_21.rst).
