.. ----------------------------------------------------------------
.. rtl_freeze.rst
.. RTL freeze and the state behind it
.. ----------------------------------------------------------------

==========
RTL Freeze
==========

The RTL is frozen at commit ab8e0f4, which set LANES = 4 in the chip top as
the closure review asked, the only change to rtl/ since the first freeze at
commit 0bdca27. The full sign-off of route_6 (signoff_full_3) and the runs
after it had found no fault that calls for an RTL change. From here on, an
RTL change needs a reason from a report, a review or a failing test, named
in its commit.

The table below gives the state at the first freeze, with eight lanes. It
was measured in signoff_full_3 and in the sign-off run of the function
checks that followed the testbench fix (commit ed0a0ed).

====================================  ==========================================
Check                                 Result
====================================  ==========================================
Testbench, ten runs                   pass, 15 of 15 items
Coverage                              99.4% of lines, 98.9% of branches
Mutants                               27 of 30 caught, 20 of 20 in control logic
Gate-level runs, synthesis and final  pass, 20 of 20 items
Equivalence and RTL comparison        pass (12 of 31,566 points rest on random
                                      cycles, in the mapper's base product)
Crossings                             pass, 14 of 14 items
====================================  ==========================================

The three surviving mutants change nothing that the specification states at
the pins: a March element that takes two cycles an address, a queue byte
mask bit on the byte that is written last, and a mapper register that is
read only with its reset valid flag.
