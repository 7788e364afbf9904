.. ----------------------------------------------------------------
.. power_2_1.rst
.. Idle, typical and virus power of release 2.1
.. ----------------------------------------------------------------

==========================================================
power_2_1: Idle, Typical and Virus Power of Release 2.1
==========================================================

1 Method
========

Release 2.1 has no clock gate, so every register takes every core clock
edge. Its power was measured on the final netlists of both grades (the
release 2.1 patch on the IR ECO's layout) with the typical SPEF of each,
at the typical corner that sign-off's power uses (typ_1p20V_25C, pads at
typ_1p2V_3p3V_25C), in the func mode constraints with the grade's period
and the clock tree's own slews. Activity comes from a gate-level run of
the final netlist with the kit's cell models, dumped over the window of
the workload and cut at the window's end. The power script refuses a
dump that annotates fewer than 95% of the pins or of the register and
SRAM clock pins, and the cut refuses a core clock more than 1% off the
SDC period. Sign-off's own per-instance power of its virus run was read
as it stands. Both were summed by part and by unit with
checks/power_parts.py. A generated cell goes to the unit that most of
the cells it drives belong to, and every cell on a path back from a
clock pin is counted as clock tree.

The runs were made on the final netlists and SPEF that ``make signoff`` builds at
commit 18a85ac, with the following commands, one make per grade:

.. code-block:: sh

   make -j2 power-idle power-typical power-virus POWER_DIR=build/power_base_133 \
       POWER_NETLIST=build/eco21/final.v \
       POWER_SPEF=build/eco21/final.spef SIM_THREADS=1 THREADS=1
   make -j2 power-idle power-typical power-virus GRADE=150 POWER_DIR=build/power_base_150 \
       POWER_NETLIST=build/eco21_150/final.v \
       POWER_SPEF=build/eco21_150/final.spef SIM_THREADS=1 THREADS=1

2 Workloads
===========

The idle run (checks/idle_tb.sv) resets the chip, loads the calibration
of all 512 nozzles over APB, reads four nozzles back, sets TILT, TOL and
PRINT_EN as the workload run does, and then sends no record and no
encoder tick while clk, in_clk and pclk run at their SDC periods. The
window opens 2 us after the last access and lasts 25 us. The bench
checks that nothing is streamed, that print_busy stays high and irq
low, and that out_clk runs at half the core clock through the window.

The typical run is the locked bench's workload (+test=workload). It
prints no times, so the window is found at the pins. It opens with the
first byte of the full-width fill on the input link and closes when no
frame follows the last one of the back-to-back slots within 136 cycles.
It holds the drawing of the 127 lines at 4.000 drops a cycle and the
printing of them at 128 cycles a slot, the phase that the bench's
drops_per_cycle and slot_cycles figures describe. The virus run uses
the bench's own window (virus_from_ns to virus_to_ns), as sign-off does.

The windows, the share of pins annotated and the simulation times are
given in the following table. The six simulations ran four at a time,
on one thread each.

================  ========  ======================  ============  ===========  ==========
Run               Workload  Window, ns              Core cycles   Annotated    Simulation
================  ========  ======================  ============  ===========  ==========
power_base_133    idle      324,144 to 349,144      3,325         100.00%      777 s
power_base_133    typical   327,466 to 582,363      33,904        100.00%      1,575 s
power_base_133    virus     366,264 to 483,864      15,642        100.00%      1,918 s
power_base_150    idle      323,864 to 348,864      3,750         100.00%      942 s
power_base_150    typical   325,906 to 553,835      34,192        100.00%      1,675 s
power_base_150    virus     361,784 to 465,944      15,625        100.00%      2,039 s
================  ========  ======================  ============  ===========  ==========

Every pin of the netlist took its activity from the dump (170,109 at
133 MHz and 171,119 at 150 MHz), and so did all 8,525 register and SRAM
clock pins. Every run ended with BENCH PASS. The compressed dumps take
0.10, 1.04 and 0.77 GB a grade, and the power step took up to six
minutes on the largest.

3 Virus Power by Sign-off
=========================

Sign-off's per-instance power of its release runs signoff_21_3 and
signoff_150_21_3 sums by part as the following table gives, in mW.

======================  ==============  ================
Part                    signoff_21_3    signoff_150_21_3
======================  ==============  ================
Registers               51.03           57.31
Clock tree              17.57           20.28
Combinational logic     7.77            8.84
SRAM macros             29.13           32.38
Pads                    26.05           29.23
Spare, fill, antenna    0.19            0.21
Total                   131.74          148.25
======================  ==============  ================

By unit, the same power sums as follows, in mW. The pad unit holds the
pads and the cells that drive only them, so it lies a little above the
pad part.

======================  ==============  ================
Unit                    signoff_21_3    signoff_150_21_3
======================  ==============  ================
u_core.u_sort           57.90           64.91
u_core.u_map            17.20           19.20
u_core.u_bist           4.86            5.50
u_core.u_seq            2.22            2.52
u_core.u_regs           2.14            2.42
u_core.u_queue          1.46            1.65
u_core.u_rx             0.89            0.90
u_core.u_stepper        0.85            0.96
u_core.u_span           0.26            0.29
u_core.u_clk            0.08            0.08
u_core, own registers   0.01            0.01
Clock tree              17.57           20.28
Pads                    26.11           29.31
Spare, fill, antenna    0.19            0.21
======================  ==============  ================

The eight banks hold 55.30 mW of the 57.90 mW of u_core.u_sort at
133 MHz (``--split u_core.u_sort``), and the two calibration memories
(u_cal_lo and u_cal_hi) 10.27 mW of u_core.u_map.

4 Idle, Typical and Virus Power
===============================

The power script gives the following power by part at 133 MHz, in mW.

======================  ==============  ==============  ==============
Part                    Idle            Typical         Virus
======================  ==============  ==============  ==============
Registers               23.68           24.37           32.86
Clock tree              17.83           17.83           17.83
Combinational logic     0.01            0.70            7.81
SRAM macros             0.00            2.69            29.21
Pads                    6.86            7.22            26.09
Spare, fill, antenna    0.09            0.09            0.10
Total                   48.47           52.90           113.91
======================  ==============  ==============  ==============

At 150 MHz the script gives the following, in mW.

======================  ==============  ==============  ==============
Part                    Idle            Typical         Virus
======================  ==============  ==============  ==============
Registers               26.65           27.41           36.93
Clock tree              20.58           20.58           20.58
Combinational logic     0.02            0.82            8.93
SRAM macros             0.00            2.98            32.91
Pads                    7.73            8.11            29.30
Spare, fill, antenna    0.10            0.10            0.11
Total                   55.08           60.00           128.76
======================  ==============  ==============  ==============

The idle chip spends 42.6% of the script's virus power at 133 MHz and
42.8% at 150 MHz. Of the idle power, 85.6% is in the registers and the
clock tree, and 6.83 mW of the remaining 6.96 mW is the out_clk pad,
which drives its board load at 66.5 MHz. By unit, u_core.u_sort takes 14.87 mW idle,
16.03 mW typical and 47.19 mW in the virus at 133 MHz (16.77, 18.08 and
53.26 mW at 150 MHz). The typical job lies close to idle, because the
workload draws its window and then prints it, and the banks and
calibration macros are busy only part of that time. The per-unit tables
of all six runs are in build/power_base_133/compare.txt and
build/power_base_150/compare.txt (``make power-compare``).

5 Virus Against Sign-off
========================

The script gives 113.91 mW for the virus at 133 MHz against sign-off's
131.74 mW, and 128.76 mW against 148.25 mW at 150 MHz, 13.5% and 13.1%
below. Every part but the registers agrees within 0.6 mW. To separate
the activity from the power engine, OpenSTA 3.1 was run on the same
dumps, netlists, SPEFs and Liberty, as a trial outside the make targets.
It gives the following, in mW.

======================  ==============  ==============  ==============
Part, 133 MHz           Sign-off        Script          OpenSTA
======================  ==============  ==============  ==============
Registers               51.03           32.86           51.09
Clock tree              17.57           17.83           17.97
Combinational logic     7.77            7.81            7.53
SRAM macros             29.13           29.21           29.16
Pads                    26.05           26.09           26.09
Total                   131.74          113.91          132.02
======================  ==============  ==============  ==============

At 150 MHz OpenSTA gives 149.18 mW, with 57.44 mW in registers. The
dumps thus carry sign-off's activity (0.2% and 0.6% off its totals), and
the gap lies in how the two engines read the scan flops' Liberty. The
CLK pin of sg13g2_sdfrbpq_1 has seven internal power groups with a
``when`` condition, covering every state but those in which D differs
from Q, and one group without a condition of about the same energy
(0.011 pJ an edge). OpenSTA adds the group without a condition at full
weight to the conditional ones, so each flop's clock pin counts about
twice. The script's timer takes it as the default for the states that
no condition covers. The clock pins alone then give about 24 mW at
133 MHz (0.0107 pJ, 266 million edges a second, 8,506 flops), the
script's idle register power, where OpenSTA gives 48.61 mW on the idle
dump. In the virus more flops are in the uncovered states, so the gap
shrinks to 18.2 mW there. The clock tree lies 0.26 mW above sign-off's
because the script takes the tree's own slews.

Release 3.0's virus target is judged by sign-off, and its idle and
typical figures by this script on both releases, so each comparison
stays within one engine.

6 Not Checked
=============

- Glitches are not counted, because the gate-level runs have no cell
  delays, as in sign-off's power.
- The default SPEF of the make targets (build/eco/final.spef) does not
  exist yet, since the IR ECO writes none there. A release 3.0 run needs
  the ECO's typical SPEF.
- That a gated clock branch takes its dumped activity was seen only in a
  trial of four cells with sg13g2_slgcp_1, not in a test of the project.
- The idle bench was run with the simulator of the make flow only, not
  in Verilator, and it leaves gpio undriven.
- The OpenSTA figures of section 5 come from a trial script that is not
  part of the project.
- power-bad is not yet a prerequisite of the ci target.
