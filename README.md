# Chicory-DPR

Chicory-DPR is a drop-placement rasterizer for a 512-nozzle piezo
printhead, one flat chip in IHP SG13G2 at 133 MHz. It takes feature
trapezoids from a host over an 8-bit input link, steps their edges per scan
line, maps each drop to its slot with the head tilt and the nozzle's
calibrated delay, and sorts the drops into a 128-slot by 512-nozzle firing
image in eight two-port SRAM banks. One slot is read, cleared, checked
against its predicted parity and streamed to the head driver on every
encoder tick. The chip has four drawing lanes, 93 pads around an L-shaped
core and 11 SRAM macros on a 2.7 mm die. A 150 MHz speed grade is built
from the same RTL, die, pads and testbench with `GRADE=150`.

<img src="doc/layout.png" width="360" alt="Routed layout of Chicory-DPR">

**Status: both grades signed off.** The 133 MHz chip is release 1.2
(runs/release_3.rst): one `make signoff ECO_SIGNOFF_FLAGS=--release` on a
clean clone of commit d36e4a9 rebuilt route_12 (final DEF sum beginning
2faf6fc3) and its ECO ir_eco_2 (caaf2160) and gave SIGNOFF PASS on the chip
(signoff_full_8, 30 checks) and on the ECO's release run (signoff_eco_6, 32
checks), with every own check passing, in 84 minutes. Its figures equal
release 1.1's. The 150 MHz grade signs off on grade150_route_3 (final DEF
beginning 03a5ef35) and its ECO (4e135fa8): SIGNOFF PASS on the chip
(signoff_150_full_1, 29 checks) and on the ECO's release run
(signoff_150_eco_2, 32 checks), with every own check passing, setup +0.525
ns at 6.666 ns after the ECO (runs/release_3.rst, section 2). One
`make signoff GRADE=150 ECO_SIGNOFF_FLAGS=--release` on a clean clone of
bdab941 gave the same (signoff_150_full_2, signoff_150_eco_3) in 108 minutes. The
figures below come from those runs. Later commits change only the documents and
records.

## Targets and results

The tables give the customer's targets against the measured figures, for
the 133 MHz chip first and then for the 150 MHz grade. The runs named are
recorded in `runs/`.

### 133 MHz

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup, slow corner, 5% OCV | 7.518 ns, 0.21 ns uncertainty | +0.641 ns (func, mbist); +0.624 ns after the ECO | signoff_full_8, signoff_eco_6 |
| Hold, fast corner | 0.05 ns uncertainty | +0.056 ns (func, mbist, shift); +0.057 ns after the ECO | signoff_full_8, signoff_eco_6 |
| Core clock insertion from the pad, slow corner | 3.5 ns | 2.31 ns max, 2.13 ns mean | check-clock, signoff_full_8 |
| Input link delay | 4.5 ns max, 1.0 ns min | met in every mode and corner | signoff_eco_6 |
| Output link delay and load | 5.7 ns, 8 pF | met in every mode and corner | signoff_eco_6 |
| APB delays and load | 16 ns in, 18 ns out, 2 ns input hold, 10 pF | met in every mode and corner | signoff_eco_6 |
| Modes | func, mbist, shift at 25 MHz | all timed, all pass (shift setup +7.82 ns) | signoff_eco_6 |
| Tick pad to first bit at the output register | 9 cycles | 7 cycles | signoff_eco_6, bench |
| Slot time on the output link | 128 cycles | 128 cycles | signoff_eco_6, bench |
| Peak drops per cycle | equal to the lanes (4) | 4.0 | signoff_eco_6, bench |
| Static IR drop at 1.25 x virus power, ten core pads | 2% per rail | before the ECO VDD 0.89%, VSS 0.80%; after it VDD 0.43%, VSS 0.40% (virus 131.0 mW) | signoff_full_8, signoff_eco_6, ir_eco_2 |
| Utilization over the L | 53% | 52.6% at the floorplan, 53.8% placed | check-floorplan, signoff_full_8 |
| Die | smallest holding the pad ring and the L at 53% | 2,700 x 2,700 um | signoff_eco_6 |
| Pads | 93 (75 signal, 5 + 5 core, 4 + 4 I/O) | 93 | make pads, check-floorplan |
| Cells | about 32,000 | 32,531 logic cells (34,464 with buffers), LANES = 4 | signoff_eco_6 |
| Scan | eight chains | 8 chains of 1,059 to 1,060 flops, 8,474 in all, flushed on the ECO's netlist | check-scan-eco |
| MBIST over APB on the final netlist | shown by simulation | pass (gatesim, +test=mbist, on the ECO's netlist) | signoff_eco_6 |
| DRC, LVS | clean | clean, chip and ECO; the kit's extra rules clean on the ECO's GDS | signoff_full_8, signoff_eco_6, drc_extra_2 |
| Antennas, with the diode credit per layer | no marker | 0 markers on the ECO's GDS | antenna_strict_3 |

### 150 MHz

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup, slow corner, 5% OCV | 6.666 ns, 0.21 ns uncertainty | +0.538 ns (func, mbist); +0.525 ns after the ECO | signoff_150_full_1, signoff_150_eco_2 |
| Hold, fast corner | 0.05 ns uncertainty | +0.042 ns (func, mbist, shift); +0.041 ns after the ECO | signoff_150_full_1, signoff_150_eco_2 |
| Output link clock | 13.332 ns | timed, link budgets met in every mode and corner | signoff_150_eco_2 |
| Core clock insertion from the pad, slow corner | 3.5 ns | 2.17 ns max, 1.98 mean | check-clock GRADE=150 |
| Port budgets and loads | as at 133 MHz | met in every mode and corner | signoff_150_eco_2 |
| Modes | func, mbist, shift at 25 MHz | all timed, all pass (shift setup +8.05 ns) | signoff_150_eco_2 |
| Tick pad to first bit, slot time, peak drops | 9 cycles, 128 cycles, 4 | 7 cycles, 128 cycles, 4.0 | signoff_150_eco_2, bench |
| Static IR drop at 1.25 x virus power, ten core pads | 2% per rail | before the ECO VDD 0.98%, VSS 0.89%; after it VDD 0.47%, VSS 0.43% (virus 146.5 mW) | signoff_150_full_1, signoff_150_eco_2, grade150_power |
| Utilization over the L | 53% | 53.9% placed | check-floorplan GRADE=150 |
| Die and pads | 2,700 x 2,700 um, 93 pads | the same die and pad list | signoff_150_eco_2, pad list |
| Cells | about 32,000 | 32,701 logic cells (34,467 with buffers) | signoff_150_eco_2 |
| Scan | eight chains | 8 chains, 8,474 flops, flushed on the ECO's netlist | check-scan-eco GRADE=150 |
| MBIST over APB on the final netlist | at 6.666 ns | pass (gatesim, +test=mbist) | signoff_150_eco_2 |
| DRC, LVS | clean | clean, chip and ECO | signoff_150_full_1, signoff_150_eco_2 |
| Antennas, with the diode credit per layer | no marker | 0 markers on the ECO's GDS | antenna_strict_2 |

## Building and testing

The test command is `.ci/run`, which runs `make ci`: the locked-limit
comparison, the grade files' check, the design and testbench checks of the
sign-off command with coverage and mutants, the flow through placement
with its own checks, the equivalence of the placed and the synthesis
netlists against the RTL, the early sign-off on the placed layout, the
floorplan, scan, reset, pad-list, fill and strict antenna checks, each with
its bad-input test. It took 4 minutes on 15 cores on a clean clone of
commit e427851.

| Command | Builds or runs |
|---|---|
| `make route` | RTL to the routed database, build/chicory/final.odb and final.def (about 6 minutes) |
| `make gds` | The merged GDS with seal ring and fill, build/chicory/final.gds |
| `make eco`, `make eco-gds` | The IR ECO on the routed database, build/eco/, and its GDS |
| `make views` | Hand-off views of the ECO's database in build/views/ |
| `make views-update` | The same, and copies the constraints and timing models into views/ |
| `make pads` | The pad list doc/pads.rst and doc/pads.csv from the ECO's DEF |
| `make signoff` | Everything from a clean checkout: the chip's sign-off and own checks, then the ECO's GDS, views, sign-off and drop maps (84 minutes in release_3) |
| `make signoff ECO_SIGNOFF_FLAGS=--release` | The same, with the ECO's sign-off run as the release run |
| `make picture` | doc/layout.png from the ECO's GDS as it stands (doc/layout_150.png with GRADE=150) |
| `make model` | The Murphi models of the image memory (not in CI) |
| `make model-budgets` | The message and ring models at move budgets 0 to 3 (not in CI) |
| `make maps-update`, `make eco-maps-update` | Copy the drop maps of the last sign-off runs into doc/ |
| `make antenna-strict` | The kit's antenna deck with the diode credit per layer, on the ECO's GDS (about 25 minutes) |
| `make equiv`, `make equiv-synth` | Equivalence of the placed and the synthesis netlists with the RTL |
| any of these with `GRADE=150` | The same for the 150 MHz grade, in build/chicory_150/, build/eco_150/ and build/views_150/ |

Required tools: the `signoff` command (the project's sign-off, read
`signoff help`), OpenROAD, KLayout with the IHP SG13G2 kit in `$PDK_ROOT`,
Python 3, GNU make, and the synthesis, layout, simulation and equivalence
tools named in [tools/README.rst](tools/README.rst). rumur, from Debian's
packages, is needed for `make model` only.

## Hand-off views

The views come from the ECO's routed database. The pad list, the drop maps,
the constraints of each mode (views/sdc/) and the Liberty timing models at
the slow, typical and fast corners (views/lib/) are committed with a line
naming their generator. The large views are built by the commands below and
never committed.

| View | File | Command |
|---|---|---|
| GDS with seal ring and fill | build/eco/final.gds | `make eco-gds` |
| LEF abstract | build/views/lef/chicory.lef | `make views` |
| Gate netlist, plain and with supply pins | build/views/verilog/chicory.v, chicory_pwr.v | `make views` |
| SPEF at each corner | build/views/spef/chicory_{slow,typ,fast}.spef | `make views` |
| Liberty at each corner | build/views/lib/, committed in views/lib/ | `make views` |
| SDC of each mode | build/views/sdc/, committed in views/sdc/ | `make views` |
| Pad list | doc/pads.rst, doc/pads.csv | `make pads` |
| IR maps before and after the ECO | doc/ir_eco_*.png | `make check-ir-eco`, `make eco-maps-update` |

The 150 MHz grade's views are made by the same commands with `GRADE=150`
from build/eco_150/final.odb, and its constraints and timing models are
committed in views_150/. Its pad list equals the 133 MHz one, its maps
are doc/ir_150_*.png and its layout picture doc/layout_150.png.

The Chicory-DPR Integration Guide gives the supplies, pads, board, clocks,
resets, test and MBIST procedure, and the notch.

## Closed and open

Closed: the specification and interface datasheet, the review table, the
Murphi models (the message model searched to its end with the deadlock
check, model_2, and move budgets 0 to 3 in the message and ring models,
model_3), the RTL frozen at commit ab8e0f4 with four lanes
(runs/rtl_freeze.rst), the testbench with ten runs taking 11 to 13 s in
all (bench_1; coverage 99.4% of lines and 98.9% of branches, 28 of 30 and
20 of 20 mutants caught), constraints for the three modes, the flow from
synthesis to a sealed and filled GDS with the own metal fill (density_1),
the IR ECO (ir_eco_1, ir_eco_2), the pad list, the hand-off views, the
Integration Guide, releases 1.0 and 1.1 (runs/release_1.rst,
runs/release_2.rst), release 1.2 of the 133 MHz chip from one
`make signoff` (runs/release_3.rst), and the 150 MHz grade: its closure
(runs/grade150_route.rst), its virus power and IR ECO
(runs/grade150_power.rst), views and sign-off. The strict antenna deck is
made by a committed generator (checks/antenna_strict.py) and tested on a
bad case in CI. `signoff/pending` is empty, and no bench or gate-level
item of either grade is pending (there is no tb/pending).

Open for both grades, with no check failing on them:

- The message model checks overrun and abandon at budgets 0 and 1 only,
  and the ring model leaves out rings of more than three banks and a ring
  of three with two-entry buffers (model_3, Image Memory Ordering Models,
  sections 2.4 and 2.5).
- Sign-off's RTL check is not a full proof on the synthesis netlist: 23
  compare points at 133 MHz and 24 at 150 MHz (bits of c_base, the tilt
  times the word address, and of the bucket sorter's three counts) rest on
  20,000 random cycles. The project's equivalence proof covers their cones
  at the outputs and macro pins on both netlists, but not register by
  register (Chicory-DPR Verification Plan, section 5.3).

Open for the 133 MHz chip: margin left is setup +0.62 ns at the slow
corner on the bank pipelines' hit-to-write path, and hold +0.056 ns at the
fast corner on the bank write data into the SRAMs, where the flow's hold
margin sets it.

Open for the 150 MHz grade: margin left is setup +0.52 ns at the slow corner on
the sequencer's slot registers into the mapper's window and on the macros'
read, and hold +0.041 ns at the fast corner in shift mode. The kit's extra DRC
rules have not run on its GDS.

Flat timing across a hierarchy does not apply: the chip is one flat level.
The layout pictures of the ECO's GDS are generated by
`make picture` (flow/layout_picture.py), the IR maps by
`make check-ir-virus` and `make check-ir-eco` (checks/ir_maps.py), and the
density picture by checks/density_windows.py.

## Repository

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | Testbench, reference model, test runs |
| constraints/ | SDC by mode (func, mbist, shift) |
| flow/ | Layout scripts, one per stage, the GDS merge and fill, views and pad list |
| eco/ | The IR ECO on the routed database |
| tools/ | Tool commands, synthesis script, versions |
| checks/ | The project's own checks |
| model/ | Murphi models of the image memory |
| signoff/ | Sign-off configurations of the chip and its ECO, locked limits, pending items |
| doc/ | Specification, interface datasheet, floorplan, integration guide, pad list, review, verification, models |
| views/ | Generated constraints and timing models of the hand-off |
| runs/ | Run table and records |
| tests/cases/ | Test inputs the project writes, bad inputs of the checks |
