.. ----------------------------------------------------------------
.. spares_route.rst
.. Closure of release 2.0 with spare cells, both grades
.. ----------------------------------------------------------------

==================================================
spares_route_1 to spares_route_8: Release 2.0
==================================================

1 Start
=======

Release 2.0 adds the spare stage after global placement (Chicory-DPR
Plan, section 7.1) and reads VERSION from the revision-ID wrapper. The RTL
otherwise is release 1.2's. Synthesis gave 32,534 cells at 133 MHz. The
stage placed 111 gate sites at first, 106 once the calibration channel was
kept free, and 16 flop sites with 32 flops, 0.0115 mm2 in all. Each chain
took four spare flops, and the chains kept 1,063 or 1,064 flops.

With the settings of release 1.2 the first 133 MHz layout (spares_route_1)
lost 0.10 ns of the flow's setup slack, +0.55 ns against +0.65 ns. The
worst path was the read of u_cal_hi into read_hi[54]: a buf_1 that the
repair put at the macro pin drove 0.19 pF to registers 300 um away, with a
1.2 ns slew, and the SRAM clock led that register by 0.19 ns in place of
0.37 ns. The 32 spare flops had added a level to the clock tree (mean
latency 2.43 ns against 2.21 ns).

2 Runs
======

Each run changed one thing at its cause, judged at the finishing stage and
by worst path class (checks/path_classes.tcl, make path-classes). The
table gives the flow's setup and hold slack after detailed routing.

================  ==============================================  =============  =============
Run               Change                                          133 MHz        150 MHz
================  ==============================================  =============  =============
spares_route_1    Spares, release 1.2 settings                    +0.55, +0.05   n/a
spares_route_2    Timing-driven global placement at 133 MHz too   +0.50, +0.06   n/a
spares_route_3    Repair to a setup margin of 0.7 ns              +0.89, +0.08   +0.16, +0.04
spares_route_4    150 MHz without the margin                      n/a            -0.95, +0.07
spares_route_5    Read registers moved to their SRAM pins         +0.86, +0.05   +0.15, +0.04
spares_route_6    Also those behind an inverter (taken back)      -1.44, -0.08   -2.14, +0.01
spares_route_7    No spares in the calibration channel            +0.76, +0.06   -0.04, +0.07
spares_route_8    Buffer of size 4 at every SRAM output           +1.30, +0.05   +0.39, +0.06
================  ==============================================  =============  =============

spares_route_2 mended the read (+0.99 ns on that class) and the bank M stage
(+1.22 ns) but left the register read mux of u_regs at +0.50 ns, where an
a22oi_1 and a nand4_1 drove 0.12 pF each. The repair had stopped once the
path met. With a margin of 0.7 ns (spares_route_3) every class at 133 MHz
came out above release 1.2's. At 150 MHz the same margin left the read of
the delay macros at +0.16 ns, again behind a buf_1 at the pin. Without it
(spares_route_4) the read mux missed by 0.95 ns on a nand4_1 that drove
0.13 pF over a detour of the router.

Moving every flop that an SRAM output drives to that pin (spares_route_5)
left the critical read registers in place, since synthesis puts an
inverter on those outputs. Moving the inverters and their registers as well
(spares_route_6) filled the 80 um calibration channel with 276 more flops,
and the register read mux detoured round it: -2.14 ns, so that step was
taken back. Five gate sites and two flop sites had also stood in that
channel, which is sized for the read registers, so spares_route_7 keeps it
free. The draw still left the read of u_cal_lo at +0.02 ns on the same
weak buffer.

spares_route_8 attacks that buffer: the clock tree stage puts an
sg13g2_buf_4, kept from resizing, at each of the 704 SRAM outputs. The
macro's output is rated to 0.064 pF and its delay rises only 0.14 ns over
that range, so the pin drives the short wire to the buffer and the buffer
the rest. Setup rose to +1.30 ns at 133 MHz and +0.39 ns at 150 MHz. This is
the release 2.0 layout of both grades.

3 Worst Paths by Class
======================

The table gives setup slack in ns at the slow corner with sign-off's
parasitics, for release 1.2 (signoff_full_8) and the 150 MHz release
(signoff_150_full_2) against release 2.0 (signoff_full_9,
signoff_150_full_3).

==========================  ===========  ===========  ===========  ===========
Class                       1.2, 133     2.0, 133     150 release  2.0, 150
==========================  ===========  ===========  ===========  ===========
SRAM read into registers    +0.667       +1.239       +0.544       +0.346
Into the SRAMs              +1.165       +1.967       +1.095       +0.839
Bank M stage                +0.640       +1.430       +0.772       +0.567
Crossbar into bank FIFOs    +3.168       +3.686       +2.372       +2.795
Mapper hold-group chain     +0.757       +1.563       +1.018       +0.944
Sequencer parity            +1.534       +1.796       +0.537       +1.109
Sequencer output            +2.381       +2.885       +1.628       +1.901
Other                       +0.796       +1.346       +0.633       +0.326
==========================  ===========  ===========  ===========  ===========

At 133 MHz every class gained. At 150 MHz four classes lost 0.1 to 0.3 ns
against the 150 MHz release, while both sequencer classes gained, and the
worst setup fell from +0.538 ns to +0.328 ns. The worst bank path (m_index
into w_data of bank 1) loses 0.79 ns in a nand2_2 and 0.44 ns in an inv_2,
each driving about 0.18 pF across the bank channel, and the worst read
keeps a weak first stage on u_cal_hi. Both grades meet every target, and
the loss at 150 MHz stays listed as open with this cause: the M-stage
logic and the write-data registers spread across the channel that now also
holds the SRAM read buffers and five gate sites.

Hold at the fast corner is +0.056 ns at 133 MHz and +0.063 ns at 150 MHz,
against +0.056 ns and +0.042 ns before.

4 Spares, Reach and Utilization
===============================

From the spare stage and the own checks (make check-spare-reach,
check-spare-area) on the detailed placement:

==========================================  ==============  ==============
Figure                                      133 MHz         150 MHz
==========================================  ==============  ==============
Gate sites, flop sites, spare flops         106, 16, 32     106, 16, 32
Spare area                                  0.0115 mm2      0.0115 mm2
Utilization over the L, with spares         54.19%          54.24%
Utilization over the L, without spares      53.84%          53.89%
M-stage registers to a site, worst          128.3 um        134.0 um
Any register to a site, worst               211.3 um        210.6 um
==========================================  ==============  ==============

The largest gap is in the calibration channel, which holds no sites, so
its registers reach the sites above and below the delay macros.

5 Flow Against Sign-off
=======================

================  =======================  ================  ==============
Layout            Figure                   Finishing stage   Sign-off
================  =======================  ================  ==============
spares_route_8    setup, slow, 133 MHz     +1.30 ns          +1.241 ns
spares_route_8    hold, fast, 133 MHz      +0.05 ns          +0.058 ns
spares_route_8    setup, slow, 150 MHz     +0.39 ns          +0.328 ns
spares_route_8    hold, fast, 150 MHz      +0.06 ns          +0.063 ns
================  =======================  ================  ==============

Only spares_route_8 went on to GDS and sign-off. The others were judged at
the finishing stage and were not signed off.
