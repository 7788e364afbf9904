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

Release 3.0
===========

Release 3.0 changes the RTL for two reasons. The first is the released
specification of release 2.1 (Chicory-DPR Specification, section 7.2, and
Interface Datasheet, section 7.1): OVERRUNS and PARITY_ERRORS saturate
and VERSION reads 0x02 from the revision-ID wrapper. That change was a
patch on a copy up to commit 18a85ac and is now in rtl/apb_regs.sv, with
the saturation bench in tb/ and the locked bench expecting VERSION 0x02.

The second is the power of release 2.1 at the virus workload, as the
sign-off runs measured it on the final netlists. No register has a clock
gate, so every register takes every edge of the core clock and a load
enable is a feedback mux.

=========  ==========  ===============  ==============  ==============
Grade      Total       Sequential       Clock network   Run
=========  ==========  ===============  ==============  ==============
133 MHz    131.7 mW    51.2 mW          17.6 mW         signoff_21_3
150 MHz    148.3 mW    57.5 mW          20.3 mW         signoff_150_21_3
=========  ==========  ===============  ==============  ==============

Clock gating by register group is the change that this report calls for
(Chicory-DPR Specification, section 8). With the saturation folded in,
the ten runs of the bench pass unchanged at the RTL, and so do the
saturation bench and its seven mutants.
