.. ----------------------------------------------------------------
.. integration.rst
.. Chip integration: supplies, board, clocks, test, views
.. ----------------------------------------------------------------

================================
Chicory-DPR Integration Guide
================================

1 Design
========

Chicory-DPR is one flat chip in IHP SG13G2 on a 2,680 um square die (2,700 um
up to release 2.1, section 13), with
93 pads around an L-shaped core. The north-east corner of the core is a
notch kept empty for the next revision's head-waveform DAC. The chip runs
at 133 MHz from its own clock pad and talks to a host over the input link
and APB, and to the head driver over the output link and the printer
control pins. What is seen at the pins and registers is given in the
Chicory-DPR Interface Datasheet. This guide gives what the package, the
board and the next revision must provide, and the views that are handed
over.

The pad order, each pad's cell, signal, direction, drive and centre, and
the notch check are generated from the final DEF into the Chicory-DPR Pad
List, with a CSV copy for tools, by ``make pads``.

2 Supplies
==========

The chip has two supply domains. The core and the SRAMs run from VDD and
VSS, which feed the core grid only through the ten core supply pads and
the core ring. The pad ring runs from IOVDD and IOVSS, whose eight pads
feed only the pads. The voltages in the following table are those of the
Liberty corners at which the chip is timed and checked by sign-off.

==============  =====  ==========================  ===============================
Supply          Pads   Voltage (slow, typ, fast)   Pads by edge
==============  =====  ==========================  ===============================
VDD             5      1.08, 1.20, 1.32 V          West 1, south 2, north 1, east 1
VSS             5      0 V                         West 1, south 2, north 1, east 1
IOVDD           4      3.0, 3.3, 3.6 V             North 2, east 2, facing the notch
IOVSS           4      0 V                         North 2, east 2, facing the notch
==============  =====  ==========================  ===============================

The corners are slow at 125 C, typical at 25 C and fast at -40 C (-55 C
for the SRAMs' fast view). Every
supply pad must be bonded, and every VDD and VSS pad must be fed, because
sign-off checks the static IR drop against 2% per rail at 1.25 times the
power-virus power with the core fed at the ring in front of each of its
ten pads and nowhere else. The south VDD and VSS pads sit under the two bank
columns, where the virus load is highest.

3 Pads and Board
================

3.1 Pad cells
-------------

Every signal pad is a cell of the kit's I/O library. The count and drive of
each cell are given in the following table.

=====================  =====  =======  ===============================================
Pad cell               Pads   Drive    Signals
=====================  =====  =======  ===============================================
sg13g2_IOPadIn         38     none     Every input but gpio
sg13g2_IOPadOut4mA     14     4 mA     prdata[7:0], pready, pslverr, print_busy,
                                       irq, chk_pair[1:0]
sg13g2_IOPadOut16mA    11     16 mA    in_ready, out_clk, out_frame, out_data[7:0]
sg13g2_IOPadInOut4mA   12     4 mA     gpio[11:0]
sg13g2_IOPadVdd        5      supply   VDD
sg13g2_IOPadVss        5      supply   VSS
sg13g2_IOPadIOVdd      4      supply   IOVDD
sg13g2_IOPadIOVss      4      supply   IOVSS
=====================  =====  =======  ===============================================

3.2 Board drive and loads
-------------------------

The chip is timed and checked with the board given in the following table,
which the board constraints and the sign-off configuration both state. A
board must drive and load the pins no harder than this.

============================================  ===========================================
Pins                                          Board assumed
============================================  ===========================================
Every input but gpio                          Driven by a 4 mA output of the same I/O
                                              family (sg13g2_IOPadOut4mA)
gpio[11:0] as inputs                          2.5 ns edge at the pad
out_clk, out_frame, out_data[7:0]             8.0 pF
in_ready                                      8.0 pF (in the input link's cable)
prdata[7:0], pready, pslverr                  10.0 pF
print_busy, irq, chk_pair[1:0]                10.0 pF (a trace and one CMOS input)
gpio[11:0] as outputs                         9.5 pF at most
============================================  ===========================================

These loads lie above the output pads' own Liberty capacitance limits,
which end near 0.6 to 1.7 pF, but within their delay tables, which reach
10 to 30 pF. The inout pad's tables end at 10 pF with its own pin and wire,
which leaves 9.5 pF for the board on a gpio line.

3.3 Board timing
----------------

Port timing is counted from each clock at its own pad. The budgets that
the board must meet are given in the following table.

=======================================  ==========  ===============================
Pins                                     Clock       Budget
=======================================  ==========  ===============================
in_data[7:0], in_valid (inputs)          in_clk      4.5 ns max, 1.0 ns min
in_ready (output)                        in_clk      3.5 ns max, -1.0 ns min
out_data[7:0], out_frame (outputs)       out_clk     5.7 ns max, 0 ns min
psel, penable, pwrite, paddr, pwdata     pclk        16 ns max, 2 ns min
prdata[7:0], pready, pslverr             pclk        18 ns max, 0 ns min
=======================================  ==========  ===============================

in_ready is therefore valid at its pad at most 6.5 ns after the in_clk edge
that launches it and holds until at least 1.0 ns after the next edge, in
func and mbist modes at both corners. The host samples it on the next edge,
which leaves 3.5 ns for the in_clk trace to the chip, the in_ready trace back
and the host's own setup time, and the host must hold for at most 1.0 ns
plus both traces. The bytes that a host may still send after it samples
in_ready low are given in section 3.1 of the Interface Datasheet.
enc_tick, print_go, head_fault_n, rst_n, presetn and the gpio inputs are
asynchronous, and each level of enc_tick, print_go and head_fault_n must last
at least two core clock periods. print_busy, irq, chk_pair and the gpio
outputs are read at the reader's own pace.

4 Clocks
========

The chip has three clock inputs and forwards one clock. Their sources are
given in the following table.

=============  ============  ==========  ==========================================
Pin            Clock         Frequency   Source
=============  ============  ==========  ==========================================
clk            core_clk      133 MHz     Board oscillator, 7.518 ns
in_clk         link_in_clk   100 MHz     Forwarded by the host with its data
pclk           apb_clk       25 MHz      APB master
out_clk        link_out_clk  66.5 MHz    clk divided by two, forwarded to the head
                                         driver with out_data and out_frame
=============  ============  ==========  ==========================================

The three input clocks are asynchronous to each other, and every crossing
between them goes through a synchronizer. In shift mode clk is the only
clock, at 25 MHz, and out_clk carries it back to the tester through its
test mux. out_clk stops while rst_n is low and starts two to three clk
cycles after its release.

5 Resets
========

Both resets are active low, assert asynchronously and are released through
a synchronizer in every clock domain that they reach. Their minimum lengths
are given in the following table.

=======  ========================================================  =======
Reset    Clears                                                    Minimum
=======  ========================================================  =======
rst_n    Core, input link, output link                             160 ns
presetn  APB slave, APB registers, GPIO                            160 ns
=======  ========================================================  =======

The registers that carry a core register access across the two clocks (the
request toggle with the held address and data, the acknowledge toggle with
the read data and error flag, and their synchronizers) are cleared only while
both resets are low, as at power-up. A reset of one domain reaches the other
only through a synchronizer, so it acts there on a clock edge:

- While presetn alone is low, the core keeps printing and keeps its
  registers. A write that had reached the core is completed there whole, and
  its answer is dropped. After presetn rises, no core access starts until
  that write has been acknowledged.
- While rst_n alone is low, the core half answers every pending core access
  with an error, so it ends with pslverr high and reads 0, even where rst_n
  has risen again before the answer. A pending access ends four pclk edges
  after rst_n falls, or five where a synchronizer resolves late. A new access
  ends so if the core is still seen in reset four pclk cycles after it
  starts, and one that starts later in the reset waits and is carried out
  after it. An access that the core answered before rst_n fell ends with its
  data, except that one answered within a pclk cycle of the fall may end
  with an error although it took effect (Interface Datasheet, section 8.1).

The minimum is four periods of pclk, the slowest clock that each reset must
clear, so it holds with all three clocks running. After every release of
rst_n the image clear takes 256 core cycles, during which in_ready is low.

6 Test
======

6.1 Test mode
-------------

The chip has three modes. func and mbist are normal operation with
test_mode and scan_en low. The board must tie both low outside test,
because the functional constraints hold them there and no scan path is
timed in those modes. In shift mode test_mode and scan_en are high, clk
drives every register at 25 MHz, and both resets are held off inside the
chip. The tester holds rst_n and presetn high while it shifts, drives every
data pin with the APB budgets (16 ns max and 2 ns min on the 40 ns cycle)
and strobes every output at 18 ns max and 0 ns min.

6.2 Scan chains
---------------

Every flop is a scan flop on one of eight chains. Chain i enters at
in_data[i] and leaves at out_data[i] through a test mux ahead of the pad,
which selects the chain while test_mode is high. The chain lengths of the
routed layout are given in the following table. They come from the scan
stitching stage of route_12 (build/chicory/scan_chains.txt).

=======  ============  ============  ======
Chain    Scan in       Scan out      Flops
=======  ============  ============  ======
0        in_data[0]    out_data[0]   1,060
1        in_data[1]    out_data[1]   1,060
2 to 7   in_data[i]    out_data[i]   1,059
=======  ============  ============  ======

The eight chains hold 8,474 flops. A full load takes 1,060 shift cycles,
42.4 us at 25 MHz.

7 Memory BIST
=============

The eleven SRAM macros are tested by a March C- run through their BIST
ports at the core clock, started and read over APB. Registers and events
are those of the Interface Datasheet, sections 5.5 and 7. A run is made
in the following steps.

1. Stop printing and drawing. CTRL.PRINT_EN (0x02 bit 0) is cleared or
   print_go is low, and the host sends no records while the run and the
   image clear after it last. STATUS (0x03) bit 0 must read 0.
2. To be told by interrupt, set IRQ_ENABLE (0x0E) bit 5.
3. Write 0x01 to MBIST_CTRL (0x0F). The write ends with pslverr high, and
   the run does not start, while printing is active. A write while a run
   is going is ignored.
4. Wait for the end. MBIST_CTRL bit 0 (running) falls and bit 1 (done)
   rises at core clock edge 2,567, counted as in section 5.5 of the
   Interface Datasheet, about 19.3 us after the write. IRQ_STATUS (0x0D)
   bit 5 is set one cycle later, and irq rises where it is enabled.
5. Read MBIST_CTRL. Bit 2 is the fail flag, and bits 7:4 name the first
   failing macro (0 to 7 the banks, 8 and 9 the calibration SRAMs, 10 the
   trapezoid queue). Write 0x20 to IRQ_STATUS to clear the event.
6. Wait for STATUS bit 1 (CLEARING) to fall, 258 core cycles after done.
   in_ready rises on the third in_clk edge after that.
7. Load the calibration again. A run that passes leaves every calibration
   entry, the image and the queue at zero. After a run that fails, the
   memory contents are not defined.

The write reaches the core through a two-stage synchronizer, so each event
can come one core cycle later than given. The whole run, with the image
clear, takes 2,826 core cycles (about 21.2 us). mbist mode is timed with the
functional constraints, since the macros' timing does not depend on their
BIST enable.

8 Notch
=======

The notch is the north-east quarter of the core's width by a third of its
height, 469.92 by 627.48 um on the die of release 3.0. In die coordinates
it runs from (1810.08, 1651.86) to (2280.00, 2279.34) um, which is
(1409.76, 1251.18) to (1879.68, 1878.66) um from the core's south-west
corner. It is a placement
blockage and a routing blockage on Metal1 to TopMetal2, and holds no rows.

Nothing crosses the notch. No cell, signal wire or grid shape lies in it.
This is checked on the final DEF by the pad list generator
(flow/pad_list.py, run by ``make pads``). The generator takes the notch
from the DEF's placement blockage and tests against it every row, the box
of every component from its LEF size, every signal wire segment at its
layer's width, every via and patch, and every grid shape at its own width.
It fails on any overlap, and ``make pads-bad`` shows it failing on a layout
with a wire across the notch. The count of each kind and the result are
printed in section 3 of the Chicory-DPR Pad List. The check passes on the
IR ECO's layouts of release 3.0 on both grades (release30_signoff).

On its east and north sides the notch is bounded by the core ring, 20 to
45 um outside the core's edge, and beyond it by a 35 um channel that holds
the wires of the pads that face the notch (Chicory-DPR Floorplan, section
4). Those pads are the eight I/O supply pads and gpio[11:6]. No core grid
or signal reaches into the notch, so the DAC of the next revision must
bring its own supply and wiring.

9 What the Integrator Provides
==============================

The chip needs the following from the package, the board and the next
revision:

- A bond to every one of the 93 pads, in the order of the Chicory-DPR Pad
  List.
- VDD at 1.2 V and IOVDD at 3.3 V, within the corner voltages of section 2,
  on every supply pad.
- clk at 133 MHz, in_clk at 100 MHz from the host, and pclk at 25 MHz.
- rst_n and presetn each held low for at least 160 ns with the clocks
  running.
- test_mode and scan_en tied low outside test.
- Board drivers, loads and timing within sections 3.2 and 3.3.
- For the head-waveform DAC, the notch of section 8 and its own supply and
  wiring.

10 Hand-off Views
=================

The views are made from the hand-off layout, the ECO's routed database
(build/eco/final.odb) and its DEF. The small generated views are committed,
each with a line naming its generator. They are listed in the following
table.

=============================  ==============================  ===================
File                           Content                         Made by
=============================  ==============================  ===================
doc/pads.rst                   Pad list, notch check           make pads
doc/pads.csv                   Pad list for tools              make pads
doc/layout.png                 Layout picture                  make picture
doc/ir_vdd.png and             IR drop maps at 1.25 times      make check-ir-virus
doc/ir_vss.png                 the virus power, before the
                               ECO
doc/ir_eco_vdd_before.png and  The same before and after the   make check-ir-eco
three more                     ECO, on one scale
views/sdc/chicory_MODE.sdc     Constraints of each mode as     make views-update
                               the timer holds them
views/lib/chicory_CORNER.lib   Liberty timing model of each    make views-update
                               corner, func mode
=============================  ==============================  ===================

MODE stands for func, mbist and shift, and CORNER for slow, typ and fast.
The ECO's sign-off run holds the committed constraints and models to the
ones that ``make views`` has just built (its rebuilt check).

The large views are never committed. Each is made by the command in the
following table, which ``make views`` prints with the sizes.

====================================  ================================  ============
File                                  Content                           Made by
====================================  ================================  ============
build/eco/final.gds                   GDS with seal ring and fill       make eco-gds
build/eco/final.def                   Routed DEF after the ECO          make eco
build/views/lef/chicory.lef           LEF abstract of the chip          make views
build/views/verilog/chicory.v         Gate netlist                      make views
build/views/verilog/chicory_pwr.v     Gate netlist with supply pins     make views
build/views/spef/chicory_CORNER.spef  Parasitics                        make views
====================================  ================================  ============

``make views`` runs one layout session for the abstract, netlists,
constraints and parasitics, and then one session a corner for the timing
models, because with several corners loaded the fast model would take the
slow corner's clock-to-output delays. The models are timed from the
functional constraints without the board's driving cells, since the model
writer would otherwise count a driver into every arc. They leave out the
path exceptions that end at a port (the static outputs), so they
are tighter than the chip there. The parasitics come from one extraction,
scaled per corner as sign-off scales it. Other layouts can be named, as in
``make views VIEWS_DB=build/chicory/final.odb VIEWS_DIR=build/views_chip``.

The view sizes and the worst slacks that the timing sessions printed are
given in the following table, from ``make views`` on the ECO's database of
ir_eco_2 (build/eco/final.odb). The slacks are of the func mode with the
board's drivers. The model mode, without them, gives the same figures
except fast setup (+4.13 ns). On the routed layout of route_12 before the
ECO (build/chicory/final.odb) slow setup reads +0.65 ns, typical setup
+3.36 ns and every other figure is the same.

=========  ============  ===========  ==============
Corner     Setup (ns)    Hold (ns)    Liberty (kB)
=========  ============  ===========  ==============
slow       +0.64         +0.10        199
typ        +3.35         +0.13        195
fast       +3.92         +0.04        196
=========  ============  ===========  ==============

OpenSTA, given only the gate netlist, the func SDC and the SPEF of these
views with the kit's Liberty of the cells, pads and SRAMs, reads the same
slacks at the slow and fast corners, so these views time the chip without
the layout database.

The LEF abstract is 4.9 MB, the netlists 10.8 and 14.8 MB, each SPEF 22 MB
and each SDC 23 to 24 kB. In the abstract, the signal pins are the pads'
outer Metal5 pins, and IOVDD and IOVSS have no shapes, because their pads
are joined by abutment in the pad ring and carry no routed wire.

11 Speed Grade of 150 MHz
=========================

The 150 MHz grade has the same die, pads, pad order, notch, supplies,
board budgets and register map. Its pad list equals the Chicory-DPR Pad
List. Only its clocks, its supply current and its views differ, as the
following table gives.

==========================  ==================  ==================
Item                        133 MHz             150 MHz
==========================  ==================  ==================
clk                         133 MHz, 7.518 ns   150 MHz, 6.666 ns
out_clk                     66.5 MHz            75 MHz
in_clk, pclk                100 MHz, 25 MHz     100 MHz, 25 MHz
Scan shift on clk           25 MHz              25 MHz
Core power at virus load    115.2 mW            130.6 mW
Constraints and models      views/              views_150/
Layout and large views      build/eco/,         build/eco_150/,
                            build/views/        build/views_150/
==========================  ==================  ==================

The output link keeps its 5.7 ns budget against out_clk and its 8 pF
load, so the head driver samples a clock 12.8% faster with the same
window. A slot takes 853 ns instead of 962 ns, so the encoder may tick
that much faster before the sequencer reports an overrun, and a host that
paces its records by the slot time must allow for the shorter one. The
MBIST procedure of section 7 is unchanged and ends 12.8% sooner. The board
must still give each supply pad the voltages of section 2, at the higher
current. The grade's views are made with ``make views GRADE=150`` and
``make views-update GRADE=150`` from build/eco_150/final.odb, and
``make eco-gds GRADE=150`` makes its GDS.

The worst slacks of the grade's views, from the timing sessions of
``make views GRADE=150`` on the ECO's database of the grade, are given in
the following table (func mode, with the board's drivers).

=========  ============  ===========  ==============
Corner     Setup (ns)    Hold (ns)    Liberty (kB)
=========  ============  ===========  ==============
slow       +0.66         +0.20        196
typ        +2.99         +0.13        192
fast       +4.00         +0.09        193
=========  ============  ===========  ==============

These are release 3.0's views (power at virus load as sign-off measures
it, signoff_30_eco_1 and signoff_30_150_eco_1).

12 Release 2.1
==============

Release 2.1 is made from the release 2.0 layout by a change in the metal
layers alone, so the die, pads, supplies, board, clocks and test of the
sections above hold for both. It changes the OVERRUNS and PARITY_ERRORS
counters and VERSION, as section 7.1 of the Interface Datasheet gives.

12.1 Telling the releases apart
-------------------------------

Software reads VERSION at APB address 0x01, which answers without wait
states once presetn has been high for three pclk cycles, and with up to
three before that. It reads 0x02 on release 2.1 and 0x01 on every earlier
release, which all count alike. Release 3.0 has the function
of release 2.1 and also reads 0x02, because software sees no difference
between them.

On release 2.1 OVERRUNS (0x24) and PARITY_ERRORS (0x28) saturate, so a
driver must take 0xFFFFFF in either as at least that many faults and not
as a count that has wrapped. The count stays there until the driver
writes CNT_CLEAR (0x30) or rst_n is asserted. CNT_CLEAR clears all eight
counters, so the driver reads the other six first when it needs them. On
release 2.0 both counters wrap, as the other six do on either release.

12.2 Mask change
----------------

Release 2.1 uses the base layers of release 2.0 unchanged, so wafers of
release 2.0 held before Metal1 can be finished as release 2.1. The layers
that change are Metal1 to Metal5, Via1 to Via4 and their fill, as the
mask-change notes of each grade list them with the area of each change
(Mask Change of Release 2.1, 133 MHz and 150 MHz, built from commit
18a85ac). TopVia1, TopMetal1, TopVia2, TopMetal2 and every layer below
Metal1 are those of release 2.0.

13 Release 3.0
==============

Release 3.0 is a full-mask revision of both grades. It gates the clocks
of the register groups (Chicory-DPR Specification, section 8) and has the
function of release 2.1, so software sees no difference and VERSION
reads 0x02, as on release 2.1 (section 12.1). The pads keep their order,
cells, signals and drives; the die shrinks from 2,700 to 2,680 um, which
moves every pad centre, and the Chicory-DPR Pad List gives the new
centres. The supplies, board budgets, clocks, resets, test and MBIST of
the sections above hold unchanged.

The chip draws less current. Its power at the typical corner is given
in the following table, in mW: at virus load as sign-off measures it,
and idle (clocks running, registers and calibration loaded, printing
stopped) and in the typical job of the testbench by the project's own
power script (release30_signoff, section 4).

=====================  ===========  ===========  ===========  ===========
Workload               2.1, 133     3.0, 133     2.1, 150     3.0, 150
=====================  ===========  ===========  ===========  ===========
Virus (sign-off)       131.7        115.2        148.3        130.6
Idle                   48.5         17.9         55.1         20.2
Typical job            52.9         25.9         60.0         29.2
=====================  ===========  ===========  ===========  ===========

Of the idle power, about 6.9 mW at 133 MHz and 7.7 mW at 150 MHz is the
out_clk pad driving its board load, which runs whenever clk does.

14 Release 3.1
==============

Release 3.1 is a full-mask revision of both grades with the function,
die, pad order and supplies of release 3.0, and VERSION reads 0x02. A
core register access that meets a reset of one domain now ends as
section 5 gives, and in_ready has the pin timing of section 3.3, for
which its pad is a 16 mA output (section 2). A board built for release
3.0 needs no change. The power lies within about 1% of release 3.0
(release31, section 4).
