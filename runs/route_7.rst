.. ----------------------------------------------------------------
.. route_7.rst
.. Four lanes, flow timing against sign-off, capture hold
.. ----------------------------------------------------------------

==================================================
route_7 to route_12: Four Lanes and Timing Closure
==================================================

1 Four Lanes
============

route_7 is the first layout of the frozen RTL with LANES = 4 (commit
ab8e0f4). Synthesis gave 32,519 cells, and the floorplan stage sized the die
to 2,700 um from 772,410 um2 of cells and 964,292 um2 of macros. Every stage
ran with the settings of route_6. The sign-off timing run of route_7
(signoff_timing_5) read +0.039 ns of setup at the slow corner on the
mapper's hold-group chain (u_core.u_map.g_hold), where the flow's finishing
stage had read +0.27 ns on the same path.

2 Flow Against Sign-off
=======================

2.1 Cause
---------

The same path was compared stage by stage in both reports. The cell delays
agreed where the loads agreed, and the loads differed in the wires. Sign-off
extracts the routed layout with the kit's rules at the technology LEF's cut
resistances and scales all capacitance by 1.12 at the slow corner and 0.88
at the fast one (the C_UNIT of its SPEF files). The flow timed its last
stage on one nominal extraction for both corners, and its estimates used the
platform's cut resistance, a tenth of the LEF's.

.. code-block:: text

   signoff_timing_5, slow   *C_UNIT 1.12 PF   wire capacitance 583.7 pF
   signoff_timing_5, fast   *C_UNIT 0.88 PF   wire capacitance 458.6 pF
   route_7 finish, nominal  wire capacitance 532.8 pF (sign-off typical 521.1 pF)

The router's own extractor also reads 2.2% more capacitance than sign-off's
from the same rules. With the corner scales alone the finishing stage read
-0.03 ns on the g_hold path, 70 ps below sign-off, most of it in that 2.2%.

2.2 Fix
-------

The estimates of every stage from the clock tree on now take the platform's
layer values scaled per corner (1.12 slow, 0.88 fast) and the LEF's cut
resistances. The finishing stage extracts once, writes the SPEF and reads a
copy per corner with the sign-off scale times 0.978, which takes back the
extractor's 2.2%. The table compares the finishing stage with sign-off.

=========  ======================  ================  =================
Run        Figure                  Finishing stage   Sign-off
=========  ======================  ================  =================
route_7    setup, slow, func       +0.27 ns          +0.039 ns
route_9    setup, slow, func       +0.07 ns          +0.084 ns
route_9    hold, fast, func        +0.06 ns          +0.066 ns
route_12   setup, slow, func       +0.65 ns          +0.641 ns
route_12   hold, fast, func        +0.04 ns          +0.056 ns
=========  ======================  ================  =================

The flow's last timing is now within 16 ps of sign-off at both corners. The
estimates at global routing still read up to 0.6 ns more setup slack than
the extraction on a few long input paths, so the finishing stage, not global
routing, is the flow's figure to trust.

3 Capture Cycle in Shift Mode
=============================

Shift mode had held scan_en at 1, so the capture cycle was never timed. It
now leaves scan_en free as a tester input with the APB budgets, and times
shift and capture paths together on the scan clock (second review, case 6).
A new stage after global routing (flow/scan_hold.tcl) loads the shift
constraints and repairs hold at both corners on the global routes. Before
its repair, the worst shift hold on the estimates of route_12 was +0.06 ns at
the fast corner (a bank SRAM's byte mask input), so the trees of the former
domains left no capture path short of hold. The stage inserted 26 hold
buffers to reach its 0.1 ns margin.

Functional mode now holds scan_en at 0 by case analysis, since the board
ties it low outside test. route_10 showed that this alone did not free the
chain heads: their scan inputs take in_data directly, and those paths stayed
under the 7 ns bound from link_in_clk to core_clk after a 4.5 ns input delay,
where a hold buffer from the shift stage put them at -0.08 ns. A false path
(route_11) removed their bound, which the sign-off check of constrained
paths refuses. A loose bound of 20 ns on the in_data paths to core-clock
registers replaced it (route_12). Only the eight chain heads' SCD pins are
such endpoints.

4 gpio Board Model
==================

The 12 gpio ports were driven by the 4 mA output pad model and loaded with
10 pF, so the modelled board driver saw 10 pF against its own 0.66 pF limit.
The gpio inputs now take a 2.5 ns edge at the pad (the end of the pad's
input delay tables) in place of a driving cell. signoff_timing_6 then showed
the inout pads' own pins at 10.21 pF, above the 10 pF where their delay
tables end, since the pad pin and wire add 0.21 pF. The gpio board load is
therefore 9.5 pF (route_9), and electrical passes in every mode at every
corner (signoff_timing_7). Every other pad with a board load stays within
its delay tables, as the same check reports for the 75 listed pad pins.

5 Worst Paths of route_12
=========================

The worst paths of each mode at sign-off (signoff_timing_9) are listed
below. mbist reads the same paths as func.

=======  ======  =====  =========  ================================================================
Mode     Corner  Check  Slack      Path
=======  ======  =====  =========  ================================================================
func     slow    setup  +0.641 ns  u_core.u_sort.g_bank[3].u_bank.m_own_hit[0] to w_data[3]
func     fast    hold   +0.056 ns  u_core.u_sort.g_bank[7].u_bank.w_data[30] to the bank's SRAM
func     slow    hold   +0.111 ns  same
shift    slow    setup  +7.839 ns  u_core.u_regs.gpio_oe[4] to gpio[4]
shift    fast    hold   +0.056 ns  u_core.u_sort.g_bank[7].u_bank.w_data[30] to the bank's SRAM
=======  ======  =====  =========  ================================================================

The table gives the flow's worst func slack stage by stage in route_12
(setup on slow-corner estimates, hold on fast-corner estimates, on extracted
wires at finishing) and the shift stage's own figures.

============  ==============  ============  ============
Stage         Constraints     Setup, slow   Hold, fast
============  ==============  ============  ============
cts           func            +0.72 ns      +0.10 ns
global_route  func            +0.33 ns      +0.06 ns
scan_hold     shift           +7.93 ns      +0.10 ns
finish        func            +0.65 ns      +0.04 ns
sign-off      func, mbist     +0.641 ns     +0.056 ns
sign-off      shift           +7.839 ns     +0.056 ns
============  ==============  ============  ============

6 Not Checked
=============

The flow times shift only in its own stage on global routes, so the
finishing stage reports func alone. The 0.978 correction was measured on
route_7's layout only. Router DRC was 0 and antenna violations 0 in every
run from route_7 to route_12. In route_12 the last global route left 25 gcell
edges over their adjusted capacity by 26 tracks, all with free tracks.
