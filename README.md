# Chicory-DPR

Chicory-DPR is a drop-placement rasterizer for a 512-nozzle piezo
printhead, one flat chip in IHP SG13G2 at 133 MHz. It takes feature
trapezoids from a host over an 8-bit input link, steps their edges per scan
line, maps each drop to its slot with the head tilt and the nozzle's
calibrated delay, and sorts the drops into a 128-slot by 512-nozzle firing
image in eight two-port SRAM banks. One slot is read, cleared, checked
against its predicted parity and streamed to the head driver on every
encoder tick. The chip has four drawing lanes, 93 pads around an L-shaped
core and 11 SRAM macros on a 2.7 mm die.

<img src="doc/layout.png" width="360" alt="Routed layout of Chicory-DPR">

**Status: signed off.** A clean clone of commit 7cdf842 rebuilt the
layout and both GDS files from the committed files, and the sign-off
command gave SIGNOFF PASS on the chip (signoff_full_7, 30 checks, pending
list empty) and on the IR ECO's release run (signoff_eco_5, `--release`),
with the project's own checks passing. The kit's extra DRC rules found no
marker on the ECO's GDS (drc_extra_2). This is release 1.1
(runs/release_2.rst), which replaces release 1.0's fill. The figures below
come from those runs, on route_12 (final DEF sum beginning 2faf6fc3) and
its ECO ir_eco_2. Later commits change only the image memory models and
the documents.

## Targets and results

The table gives the customer's targets against the measured figures. The
runs named are recorded in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup, slow corner, 5% OCV | 7.518 ns, 0.21 ns uncertainty | +0.641 ns (func, mbist); +0.624 ns after the ECO | signoff_full_7, signoff_eco_5 |
| Hold, fast corner | 0.05 ns uncertainty | +0.056 ns (func, mbist, shift); +0.057 ns after the ECO | signoff_full_7, signoff_eco_5 |
| Core clock insertion from the pad, slow corner | 3.5 ns | 2.31 ns max, 2.13 ns mean | check-clock, signoff_full_7 |
| Input link delay | 4.5 ns max, 1.0 ns min | met in every mode and corner | signoff_eco_5 |
| Output link delay and load | 5.7 ns, 8 pF | met in every mode and corner | signoff_eco_5 |
| APB delays and load | 16 ns in, 18 ns out, 2 ns input hold, 10 pF | met in every mode and corner | signoff_eco_5 |
| Modes | func, mbist, shift at 25 MHz | all timed, all pass (shift setup +7.82 ns) | signoff_eco_5 |
| Tick pad to first bit at the output register | 9 cycles | 7 cycles | signoff_eco_5, bench |
| Slot time on the output link | 128 cycles | 128 cycles | signoff_eco_5, bench |
| Peak drops per cycle | equal to the lanes (4) | 4.0 | signoff_eco_5, bench |
| Static IR drop at 1.25 x virus power, ten core pads | 2% per rail | before the ECO VDD 0.89%, VSS 0.80%; after it VDD 0.43%, VSS 0.40% (virus 131.0 mW) | signoff_full_7, signoff_eco_5, ir_eco_2 |
| Utilization over the L | 53% | 52.6% at the floorplan, 53.8% placed | check-floorplan, signoff_full_7 |
| Die | smallest holding the pad ring and the L at 53% | 2,700 x 2,700 um | signoff_eco_5 |
| Pads | 93 (75 signal, 5 + 5 core, 4 + 4 I/O) | 93 | make pads, check-floorplan |
| Cells | about 32,000 | 32,531 logic cells (34,464 with buffers), LANES = 4 | signoff_eco_5 |
| Scan | eight chains | 8 chains of 1,059 to 1,060 flops, 8,474 in all, flushed on the ECO's netlist | check-scan-eco |
| MBIST over APB on the final netlist | shown by simulation | pass (gatesim, +test=mbist, on the ECO's netlist) | signoff_eco_5 |
| DRC, LVS | clean | clean, chip and ECO; the kit's extra rules clean on the ECO's GDS | signoff_full_7, signoff_eco_5, drc_extra_2 |

## Building and testing

The test command is `.ci/run`, which runs `make ci`: the locked-limit
comparison, the design and testbench checks of the sign-off command with
coverage and mutants, the flow through placement with its own checks, the
equivalence of the placed netlist against the RTL, the early sign-off on
the placed layout, the floorplan, scan, reset and pad-list checks, each
with its bad-input test. It takes about 7 minutes on 15 cores.

| Command | Builds or runs |
|---|---|
| `make route` | RTL to the routed database, build/chicory/final.odb and final.def (about 6 minutes) |
| `make gds` | The merged GDS with seal ring and fill, build/chicory/final.gds |
| `make eco`, `make eco-gds` | The IR ECO on the routed database, build/eco/, and its GDS |
| `make views` | Hand-off views of the ECO's database in build/views/ |
| `make views-update` | The same, and copies the constraints and timing models into views/ |
| `make pads` | The pad list doc/pads.rst and doc/pads.csv from the ECO's DEF |
| `make signoff` | Everything from a clean checkout: the chip's sign-off and own checks, then the ECO's GDS, views, sign-off and drop maps |
| `make signoff ECO_SIGNOFF_FLAGS=--release` | The same, with the ECO's sign-off run as the release run |
| `make picture` | doc/layout.png from the merged GDS |
| `make model` | The Murphi models of the image memory (not in CI) |
| `make model-budgets` | The message and ring models at move budgets 0 to 3 (not in CI) |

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
| IR maps before and after the ECO | doc/ir_eco_*.png | `make check-ir-eco` |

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
Integration Guide, release 1.0 (runs/release_1.rst) and release 1.1 with
the kit's extra DRC rules clean (runs/release_2.rst). `signoff/pending` is
empty.

Open, with no check failing on them:

- The message model checks overrun and abandon at budgets 0 and 1 only,
  and the ring model leaves out rings of more than three banks and a ring
  of three with two-entry buffers (model_3, Image Memory Ordering Models,
  sections 2.4 and 2.5).
- Margin left: setup +0.62 ns at the slow corner on the bank pipelines'
  hit-to-write path, hold +0.056 ns at the fast corner on the bank write
  data into the SRAMs, where the flow's hold margin sets it.

Flat timing across a hierarchy does not apply: the chip is one flat level.
The layout picture of the ECO's GDS is generated by
`make picture BUILD=build/eco` (flow/layout_picture.py), the IR maps by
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
