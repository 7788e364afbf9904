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

**Status: release 3.0 (clock gating and power recovery) in progress.** The
RTL of release 3.0 holds the function of release 2.1 and 256 clock
gates, and both grades are laid out on the new 2,680 um die; neither is
signed off yet. Releases 2.0 and 2.1 are signed off on both grades, each
from one command on a clean clone, and the tables below give their
figures. Release 2.0 adds 106 spare gate sites and 32 spare scan flops to
the base layers and reads VERSION from tie cells, with no change of
function. Release 2.1 makes OVERRUNS and PARITY_ERRORS saturate and reads
VERSION 0x02, by a change of Metal1 to Metal5 and their vias only on each
grade's release 2.0 layout.

Release 3.0 so far (Chicory-DPR Specification, section 8; runs
power_2_1, release30_layout): the register groups gate through the
`clock_gate` wrapper with `scan_en` as test enable, each bank's stages by
its busy flag. The synthesis has 28,352 cells against 32,575, and the die
follows it from 2,700 to 2,680 um. On the 133 MHz chip's final netlist,
before its IR ECO, the own power script gives 17.9 mW at idle against
release 2.1's 48.5 mW (63% lower) and 25.9 mW in the typical job against
52.9 mW. The flow's estimate after routing gives setup +1.27 ns at
133 MHz and +0.65 ns at 150 MHz, hold +0.08 and +0.09 ns, insertion
2.52 and 2.45 ns. The 133 MHz chip's sign-off (signoff_30_1) passed every
check but the record of release 2.1's figures, with setup +1.178 ns,
hold +0.029 ns, virus power 115.1 mW against 131.7 mW and a drop of
0.77% on VDD at 1.25 times that power before any IR ECO. The record
(runs/signoff.csv) was then renewed from that layout (signoff_30_1_rec). The layout picture and the drop maps
doc/ir_vdd.png and doc/ir_vss.png are of that chip, before its IR ECO.

Earlier releases stay buildable from their commits, each by `make
signoff ECO_SIGNOFF_FLAGS=--release` (with `GRADE=150` for the 150 MHz
grade):

| Release | Commit | Final DEF, IR ECO DEF (and release 2.1 DEF), first 8 hex digits of SHA-256 | Record |
|---|---|---|---|
| 1.2, 133 MHz | d36e4a9 | 2faf6fc3, caaf2160 | runs/release_3.rst |
| 150 MHz release | bdab941 | 03a5ef35, 4e135fa8 | runs/release_3.rst |
| 2.0 and 2.1, 133 MHz | 18a85ac | cb8a0119, d57acb89, 03e4931b | runs/release_5.rst |
| 2.0 and 2.1, 150 MHz | 18a85ac | 8f3dfb05, ec2dc726, eefb4cda | runs/release_5.rst |

The figures of releases 2.0 and 2.1 come from the layouts of commit
5b8b9be (spares_route_8) and the sign-off runs named, made on the commits
up to 18a85ac (runs/release_4.rst). One `make signoff
ECO_SIGNOFF_FLAGS=--release` on a clean clone of commit 03a0570, and one
`make signoff GRADE=150 ECO_SIGNOFF_FLAGS=--release` on a clean clone of
53ef62d, rebuilt the same six DEFs and gave SIGNOFF PASS on the chip, the
IR ECO and release 2.1 with the same figures and every own check passing,
in 170 and 160 minutes (signoff_full_10, signoff_eco_8, signoff_21_3,
signoff_150_full_4, signoff_150_eco_5, signoff_150_21_3,
runs/release_5.rst).

## Targets and results

The tables give the customer's targets against the measured figures of
release 2.0 and 2.1 (built from commit 18a85ac), for the 133 MHz chip
first and then for the 150 MHz grade. The runs named are recorded in
`runs/`.

### 133 MHz

| Target | Limit | Release 2.0 | Release 2.1 | Runs |
|---|---|---|---|---|
| Core clock, setup, slow corner, 5% OCV | 7.518 ns, 0.21 ns uncertainty | +1.241 ns; +1.242 ns after the IR ECO | +1.229 ns | signoff_full_9, signoff_eco_7, signoff_21_2 |
| Hold, fast corner, every mode | 0.05 ns uncertainty | +0.058 ns; +0.056 ns after the IR ECO | +0.055 ns | signoff_full_9, signoff_eco_7, signoff_21_2 |
| Core clock insertion from the pad, slow corner | 3.5 ns | 2.35 ns max, 2.12 ns mean | tree unchanged | check-clock |
| Port budgets and loads (input link, output link 5.7 ns and 8 pF, APB, 10 pF) | as specified | met in every mode and corner | met | signoff_eco_7, signoff_21_2 |
| Modes | func, mbist, shift at 25 MHz | all pass (shift setup +7.54 ns) | all pass | signoff_eco_7, signoff_21_2 |
| Tick to first bit, slot time, peak drops | 9 cycles, 128 cycles, 4 | 7, 128, 4.0 | 7, 128, 4.0 | bench |
| Static IR drop at 1.25 x virus power, ten core pads | 2% per rail | before the IR ECO VDD 0.91%, VSS 0.83%; after it 0.44%, 0.42% (virus 131.7 mW) | VDD 0.44%, VSS 0.42% (131.7 mW) | check-ir-virus, check-ir-eco, check-ir-21 |
| Utilization over the L | 53% | 54.19% placed with the spares, 53.84% without | same cells | check-spare-area |
| Die, pads | smallest die, 93 pads | 2,700 x 2,700 um, 93 | same | signoff_eco_7, pad list |
| Cells | about 32,000 | 32,546 logic cells | 32,587 | signoff_eco_7, signoff_21_2 |
| Scan | eight chains | 8 chains of 1,063 or 1,064 flops, four spares each, flushed | flushed on the patched netlist | check-scan-eco, check-scan-21 |
| MBIST over APB on the final netlist | shown by simulation | pass (gatesim) | pass | signoff_eco_7, signoff_21_2 |
| DRC, LVS | clean | clean | clean | signoff_eco_7, signoff_21_2 |
| Metal-only change | base layers of 2.0 | | no cell added or moved; Metal1 to Metal5, Via1 to Via4 change, nothing below Metal1 | signoff_21_2 (frozen), check-masks-21 |

### 150 MHz

| Target | Limit | Release 2.0 | Release 2.1 | Runs |
|---|---|---|---|---|
| Core clock, setup, slow corner, 5% OCV | 6.666 ns, 0.21 ns uncertainty | +0.328 ns; +0.310 ns after the IR ECO | +0.310 ns | signoff_150_full_3, signoff_150_eco_4, signoff_150_21_2 |
| Hold, fast corner, every mode | 0.05 ns uncertainty | +0.063 ns; +0.063 ns after the IR ECO | +0.063 ns | signoff_150_full_3, signoff_150_eco_4, signoff_150_21_2 |
| Core clock insertion from the pad, slow corner | 3.5 ns | 2.41 ns max, 2.26 ns mean | tree unchanged | check-clock GRADE=150 |
| Port budgets, loads and modes | as at 133 MHz, output link clock 13.332 ns | met in every mode and corner (shift setup +7.49 ns) | met | signoff_150_eco_4, signoff_150_21_2 |
| Static IR drop at 1.25 x virus power | 2% per rail | before the IR ECO VDD 0.99%, VSS 0.90%; after it 0.45%, 0.45% (virus 148.2 mW) | VDD 0.45%, VSS 0.45% (148.3 mW) | check-ir-virus, check-ir-eco, check-ir-21 |
| Utilization over the L | 53% | 54.24% placed with the spares, 53.89% without | same cells | check-spare-area GRADE=150 |
| Cells | about 32,000 | 32,762 logic cells | 32,687 | signoff_150_eco_4, signoff_150_21_2 |
| Scan, MBIST | eight chains, MBIST at 6.666 ns | flushed; gatesim passes | flushed; gatesim passes | check-scan-eco, check-scan-21, signoff_150_eco_4, signoff_150_21_2 |
| DRC, LVS | clean | clean | clean | signoff_150_eco_4, signoff_150_21_2 |
| Metal-only change | base layers of 2.0 | | no cell added or moved; nothing below Metal1 changes | signoff_150_21_2 (frozen), check-masks-21 GRADE=150 |

## Building and testing

The test command is `.ci/run`, which runs `make ci`: the locked-limit
comparison, the grade files' check, the design and testbench checks of the
sign-off command with coverage and mutants, the flow through placement
with its own checks, the equivalence of the placed and the synthesis
netlists against the RTL, the early sign-off on the placed layout, the
floorplan, spare reach and spare area, scan, reset, pad-list, fill and
strict antenna checks, and the saturation bench on the RTL with its
mutants, each own check with its bad-input test.

| Command | Builds or runs |
|---|---|
| `make route` | RTL to the routed database with the spare cells, build/chicory/final.odb and final.def |
| `make gds` | The merged GDS with seal ring and fill, build/chicory/final.gds |
| `make eco`, `make eco-gds` | The IR ECO on the routed database (release 2.0), build/eco/, and its GDS |
| `make views` | Hand-off views from the IR ECO's database (build/views/) |
| `make views-update` | The same, and copy the constraints and timing models into views/ |
| `make pads` | The pad list doc/pads.rst and doc/pads.csv from the IR ECO's DEF |
| `make signoff` | Everything from a clean checkout: the chip's sign-off and own checks, then the IR ECO's GDS, views, sign-off, maps and own checks, with the saturation bench on both final netlists |
| `make signoff ECO_SIGNOFF_FLAGS=--release` | The same, with the IR ECO's run as the release run |
| `make path-classes CLASS_DB=...` | Worst setup and hold paths by class at a stage's database |
| `make check-spare-reach`, `make check-spare-area` | Distance from every register to a spare site by region; utilization with and without spares |
| `make saturate-rtl`, `make saturate-chip`, `make saturate-eco`, `make saturate-bad` | The saturation bench on the RTL, on the chip's and the IR ECO's final netlists, and on seven mutants |
| `make picture`, `make spare-picture` | doc/layout.png from the IR ECO's GDS, doc/spares.png from its layout |
| `make equiv-gating`, `make equiv-gating-bad` | The gated RTL's synthesis proved against the ungated RTL of release 2.1, and the proof's refusal of a narrowed gate |
| `make enable-check`, `make enable-check-bad`, `make enable-fractions` | The enable probe in every bench run, its refusal of narrowed enables, and the enabled fractions of every group |
| `make power-idle`, `make power-typical`, `make power-virus`, `make power-bad` | Own power of a final netlist at the three workloads, and its refusal of thin activity |
| `make check-supply-points`, `make supply-points-update` | Sign-off's supply points against the grid stage's |
| `make spots-update` | The IR ECO's drop spots from the chip's sign-off run |
| `make model`, `make model-budgets` | The Murphi models of the image memory (not in CI) |
| `make maps-update`, `make eco-maps-update` | Copy the drop maps of the last sign-off runs into doc/ |
| `make antenna-strict` | The kit's antenna deck with the diode credit per layer, on the ECO's GDS |
| `make equiv`, `make equiv-synth` | Equivalence of the placed and the synthesis netlists with the RTL |
| any of these with `GRADE=150` | The same for the 150 MHz grade, in build/chicory_150/, build/eco_150/ and build/views_150/ |

Required tools: the `signoff` command (the project's sign-off, read
`signoff help`), OpenROAD, KLayout with the IHP SG13G2 kit in `$PDK_ROOT`,
Python 3, GNU make, and the synthesis, layout, simulation and equivalence
tools named in [tools/README.rst](tools/README.rst). rumur, from Debian's
packages, is needed for `make model` only.

## Hand-off views

The views come from the IR ECO's routed database. The pad list, the drop
maps, the constraints of each mode (sdc/) and the Liberty timing models at
the slow, typical and fast corners (lib/) are committed with a line naming
their generator. The large views are built by the commands below and
never committed. The committed views, pad list and ECO maps are still
those of release 2.0 (routed database of commit 5b8b9be); doc/ir_vdd.png
and doc/ir_vss.png are of release 3.0's 133 MHz chip before its IR ECO
(signoff_30_1). Those of release 2.1, with the
mask-change notes, are built from commit 18a85ac.

| View | Build | Command |
|---|---|---|
| GDS with seal ring and fill | build/eco/final.gds | `make eco-gds` |
| LEF abstract, netlists, SPEF at each corner | build/views/ | `make views` |
| Liberty at each corner, SDC of each mode | views/lib/, views/sdc/ | `make views-update` |
| Pad list | doc/pads.rst, doc/pads.csv | `make pads` |
| IR maps at 1.25 x virus power | doc/ir_vdd.png, doc/ir_eco_*.png | `make check-ir-eco` |

The 150 MHz grade's views are made by the same commands with `GRADE=150`
and committed in views_150/, with maps doc/ir_150_*.png. Software tells
the releases apart by VERSION (0x01 up to 2.0, 0x02 for 2.1 and 3.0), as
the Integration Guide, section 12, gives.

## Closed and open

Closed: the specification and interface datasheet, the review table (with
the reviews of the spare cells and of release 2.1, sections 4 and 5), the
Murphi models, the RTL and testbench (ten runs, coverage 99.4% of lines
and 98.9% of branches), constraints for the three modes, the flow from
synthesis to a sealed and filled GDS, the IR ECO, the pad list, the views,
the Integration Guide, releases 1.0 to 1.2 and the 150 MHz release
(runs/release_1.rst to release_3.rst), and for both grades: the spare
stage and release 2.0 (runs/spares_route.rst), signed off on the chip
with `--record` and on the IR ECO with `--release`, every own check
passing; and the release 2.1 patch (runs/release21_eco.rst) with its own
checks passing. Both releases of both grades then came from one `make
signoff` on a clean clone (runs/release_5.rst), and the kit's extra DRC
rules (863 rules) and the strict antenna deck found 0 markers on all four
release GDS (drc_extra_3, drc_extra_150_1, drc_extra_21_1,
drc_extra_150_21_1, antenna_strict_4, antenna_strict_150_1,
antenna_strict_21_1, antenna_strict_150_21_1). `signoff/pending` is
empty, and there is no tb/pending.

Open:

- Release 3.0: neither grade is signed off. The 133 MHz chip's sign-off
  failed only its record, which has been renewed but the whole run not
  repeated, and the 150 MHz chip's has not run. The IR ECO on the new layouts with its drop maps, the IR ECO's sign-off with
  `--release`, the views, the pad list of the new die, the kit's extra
  DRC rules and the strict antenna deck, the own power on both grades'
  IR ECO netlists and the one-command release on a clean clone have not
  run. The committed views, pad list and the ECO maps are still release
  2.0's. The virus power of release 3.0 has not been measured by
  sign-off.
- At 150 MHz the flow's estimate gives setup +0.65 ns against the
  release 3.0 target of +0.525 ns after the IR ECO; the mapper class
  (+0.79 ns) lies below the 150 MHz release's.
- The gating proof holds 37 of the 256 gates open (tools/equiv_gating_open.txt),
  whose enables rest on an SRAM holding its output or on states that
  only a reset excludes. Their registers are checked by the enable probe
  in every bench run, not by a proof. The queue's and mapper's read
  registers and the mapper's window_low stay ungated for the same reason
  (about 0.6 mW at idle).
- The gating proof gives no answer (INCONCLUSIVE) for the sequencer's
  slot gate narrowed to start alone (finding G2,
  tests/cases/gating_slot_start.patch), which it refused before the
  arrays were packed. CI's bad case of the proof is the holding register
  narrowed to the low-byte read (G3), which it refuses; the enable probe
  refuses the narrowed slot gate in the ticks run.
- Sign-off's mutants: six survivors only open a gate, and sign-off's
  proof could not replace them, because a memory cell of the design
  cannot be modelled (mutants pass at the bar).
- The tree builder made no copies of the gates, so a gate's registers
  are not split by region; the worst skew under one gate is 0.11 ns.
- The kit's extra DRC rules and the strict antenna deck ran on the GDS of
  the make steps, not on the clean clones' GDS, which the own layer
  comparison of commit 18a85ac found equal to them on all 56 layers and
  datatypes, on both grades.
- At 150 MHz release 2.0 keeps setup +0.31 ns after the IR ECO, against
  +0.525 ns in the 150 MHz release: the SRAM read, bank M stage and other
  bank paths lost 0.2 to 0.3 ns, where the M-stage logic and the write-data
  registers spread across channels that also hold the SRAM read buffers and
  five gate sites (runs/spares_route.rst, section 3). Every target is met.
- A CNT_CLEAR write in the same cycle as an event is run at the RTL
  (saturate-rtl, with a mutant in saturate-bad). It reads the register
  block's own signals, so on the netlists it rests on the equivalence
  proof.
- The message model checks overrun and abandon at budgets 0 and 1 only,
  and the ring model leaves out rings of more than three banks
  (model_3).
- Sign-off's RTL check is not a full proof: 23 compare points at 133 MHz,
  24 at 150 MHz and 25 on release 2.1 rest on 20,000 random cycles
  (Chicory-DPR Verification Plan, section 5.3).

Flat timing across a hierarchy does not apply: the chip is one flat level.

## Repository

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | Testbench, reference model, test runs, saturation bench |
| constraints/ | SDC by mode (func, mbist, shift) |
| flow/ | Layout scripts, one per stage, the GDS merge and fill, views and pad list |
| eco/ | The IR ECO on the routed database |
| tools/ | Tool commands, synthesis script, versions |
| checks/ | The project's own checks |
| model/ | Murphi models of the image memory |
| signoff/ | Sign-off configurations of the chip and its IR ECO per grade, locked limits, pending items |
| doc/ | Specification, interface datasheet, floorplan, integration guide, pad list, review, verification, models |
| views*/ | Generated constraints and timing models of the hand-off, per grade |
| runs/ | Run table and records |
| tests/cases/ | Test inputs the project writes, bad inputs of the checks |
