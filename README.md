# Chicory-DPR

Chicory-DPR is a drop-placement rasterizer for a 512-nozzle piezo
printhead, one flat chip in IHP SG13G2 at 133 MHz. It takes feature
trapezoids from a host over an 8-bit input link, steps their edges per scan
line, maps each drop to its slot with the head tilt and the nozzle's
calibrated delay, and sorts the drops into a 128-slot by 512-nozzle firing
image in eight two-port SRAM banks. One slot is read, cleared, checked
against its predicted parity and streamed to the head driver on every
encoder tick. The chip has four drawing lanes, 93 pads around an L-shaped
core and 11 SRAM macros on a 2.68 mm die. A 150 MHz speed grade is built
from the same RTL, die, pads and testbench with `GRADE=150`.

<img src="doc/layout.png" width="360" alt="Routed layout of Chicory-DPR">

**Status: release 3.2 (the APB handshake's toggles sent from registers of
their own) is signed off on both grades.** One `make signoff
ECO_SIGNOFF_FLAGS=--release` on a clean clone of each grade (commit
0877a9a at 133 MHz, c89bda1 at 150 MHz, with `GRADE=150`) ended with exit
status 0: the chip's sign-off and the IR ECO's release run gave SIGNOFF
PASS with empty pending lists, and every own check passed
(runs/release32.rst, section 6). The later commits change documents only.
No clean clone ran `make signoff` for release 3.1.

Release 3.2 is a full-mask revision of release 3.1 with its function
(VERSION 0x02). In release 3.1 the handshake's toggles, which only both
resets clear, flipped on decodes of state machines that one reset alone
clears. While a reset cleared a state's bits one after the other, the
decode could read as the sending state, so a pclk edge in the reset tree's
skew sent a held write a second time, and a CAL_CMD cut by rst_n could be
acknowledged. The toggles are now sent from request_send and ack_send, and
the read data are enabled from access_run, flops set for their cycle that
their reset can only clear (Chicory-DPR Specification, section 2.10). The
testbench's reset_skew run, which clears one state bit 60 ps late, found
18 of 72 presetn points with a write carried out twice on release 3.1's
RTL and none on release 3.2's. The own metal fill now also fills channels
narrower than its largest piece, which the 150 MHz layout needed on
Metal1 (runs/release32.rst). Release 3.1's IR ECO spots and goals, and
its GDS with the earlier fill, run at commit 33436dc.

Release 3.1 was a full-mask revision of release 3.0 with its function
(VERSION 0x02). The registers that carry a core register access between
pclk and clk are cleared only while both resets are low, and each reset
alone reaches the other domain through a synchronizer (Chicory-DPR
Specification, section 2.10). A sweep of each reset across a core access
with the layout's delays found 27 mixed register writes and 23 reads
without pslverr on the release 3.0 layout and none on release 3.1's
(runs/reset_edges_1.rst). in_ready has a budget at its pin (valid
6.5 ns after the in_clk edge, Interface Datasheet, section 3.1) and a
16 mA pad. The 150 MHz layout took a root buffer for its scan enable
pad. Release 3.0 (clock gating and power recovery) was released on both
grades from one `make signoff ECO_SIGNOFF_FLAGS=--release` on a clean
clone each (runs/release_6.rst); its IR ECO spots and goals run at commit
29c6981.

Release 3.0 has the function of release 2.1 (VERSION 0x02): 256 clock
gates through the `clock_gate` wrapper with `scan_en` as test enable,
each bank's stages by its busy flag (Chicory-DPR Specification,
section 8). Its synthesis had 29,588 cells against 34,628 of release
2.1, and the die followed it from 2,700 to 2,680 um on both grades. Its
figures below come from the make steps' sign-off runs on its layouts
(signoff_30_2, signoff_30_eco_1, signoff_30_150_1, signoff_30_150_eco_1,
runs/release30_signoff.rst). The layout pictures are of release 3.2's
IR ECO GDS.

Each release is built from its commit by `make signoff
ECO_SIGNOFF_FLAGS=--release` (with `GRADE=150` for the 150 MHz grade):

| Release | Commit | Final DEF, IR ECO DEF (and release 2.1 DEF), first 8 hex digits of SHA-256 | Record |
|---|---|---|---|
| 1.2, 133 MHz | d36e4a9 | 2faf6fc3, caaf2160 | runs/release_3.rst |
| 150 MHz release | bdab941 | 03a5ef35, 4e135fa8 | runs/release_3.rst |
| 2.0 and 2.1, 133 MHz | 18a85ac | cb8a0119, d57acb89, 03e4931b | runs/release_5.rst |
| 2.0 and 2.1, 150 MHz | 18a85ac | 8f3dfb05, ec2dc726, eefb4cda | runs/release_5.rst |
| 3.0, 133 MHz | c9a899e | 2e01b507, d6d05b0a | runs/release_6.rst |
| 3.0, 150 MHz | dae4c0a | 96a7c466, 26b00f7e | runs/release_6.rst |
| 3.1, 133 MHz | afbe23d | 1a7eddf5, 3ee1e5b8 | runs/release31.rst (make steps, no clean clone) |
| 3.1, 150 MHz | c22f443 | c7de2fed, fcf3b313 | runs/release31.rst (make steps, no clean clone) |
| 3.2, 133 MHz | 0877a9a | ff996c5f, b341a4fe | runs/release32.rst |
| 3.2, 150 MHz | c89bda1 | 239963cc, 4448872b | runs/release32.rst |

## Targets and results

The tables give the customer's targets and release 3.0's own targets
against the figures of release 3.2 (runs signoff_32_1, signoff_32_eco_1,
signoff_32_150_1, signoff_32_150_eco_1, power32_eco, power32_eco_150 and
the own checks, runs/release32.rst; release 3.1's are in
runs/release31.rst), of release 3.0 (runs of the layouts of commit
c9a899e) and of release 2.1 (commit 18a85ac, runs/release_5.rst). The
Runs column names release 3.0's runs. The runs named are recorded in
`runs/`.

### 133 MHz

| Target | Limit | Release 3.2 | Release 3.0 | Release 2.1 | Runs |
|---|---|---|---|---|---|
| Core clock, setup, slow corner, 5% OCV | 7.518 ns, 0.21 ns uncertainty; 3.0: at least +0.64 ns after the IR ECO | +1.309 ns; +1.307 ns after the IR ECO; in_ready +0.361 ns | +1.178 ns; +1.161 ns after the IR ECO | +1.229 ns | signoff_30_2, signoff_30_eco_1 |
| Hold, fast corner, every mode | 0.05 ns uncertainty; positive in every mode | +0.053 ns (shift, fast); +0.054 ns in func | +0.029 ns (shift, fast); +0.049 ns in func | +0.055 ns | signoff_30_eco_1 |
| Virus power, sign-off | 3.0: below 131.7 mW | 115.6 mW; 115.6 mW after the IR ECO | 115.1 mW; 115.2 mW after the IR ECO | 131.7 mW | signoff_30_2, signoff_30_eco_1 |
| Idle power, own script | 3.0: at least 50% below 48.5 mW | 17.6 mW (63.7% lower) | 17.9 mW (63.1% lower) | 48.5 mW | power30_eco, power_2_1 |
| Typical power, own script | reported | 25.6 mW (51.6% lower) | 25.9 mW (51.1% lower) | 52.9 mW | power30_eco, power_2_1 |
| Core clock insertion from the pad, slow corner | 3.5 ns | 2.61 ns max, 2.46 ns mean; skew 0.23 ns free, 0.29 ns gated | 2.52 ns max, 2.30 ns mean; skew 0.22 ns free, 0.32 ns gated | 2.35 ns | check-clock |
| Port budgets and loads (input link, output link 5.7 ns and 8 pF, APB, 10 pF) | as specified | met in every mode and corner, in_ready 6.5 ns at its pad | met in every mode and corner | met | signoff_30_eco_1 |
| Modes | func, mbist, shift at 25 MHz | all pass (shift setup +7.44 ns) | all pass (shift setup +7.48 ns) | all pass | signoff_30_eco_1 |
| Tick to first bit, slot time, peak drops | 9 cycles, 128 cycles, 4 | 7, 128, 4.0 | 7, 128, 4.0 | 7, 128, 4.0 | bench |
| Static IR drop at 1.25 x virus power, ten core pads | 2% per rail | before the IR ECO VDD 0.74%, VSS 0.69%; after it 0.40%, 0.33% | before the IR ECO VDD 0.77%, VSS 0.67%; after it 0.43%, 0.37% | VDD 0.44%, VSS 0.42% | check-ir-virus, check-ir-eco |
| IR ECO goal at virus power | 40% under the frozen VDD drop: 0.35%, 4.2 mV | 0.319%, 3.83 mV (from 0.592%, 7.11 mV) | 0.344%, 4.12 mV (from 0.614%, 7.37 mV) | | signoff_30_eco_1 |
| Utilization over the L | 53% | 54.70% placed with the spares, 54.35% without | 54.59% placed with the spares, 54.24% without | 54.19%, 53.84% | check-spare-area |
| Die, pads | smallest die, 93 pads | 2,680 x 2,680 um, 93 | 2,680 x 2,680 um, 93 | 2,700 um, 93 | signoff_30_eco_1, pad list |
| Cells | about 32,000 | 30,011 synthesis cells | 29,588 synthesis cells, 28,364 logic cells | 34,628, 32,587 | signoff_30_2 |
| Scan | eight chains | 8 chains of 1,067 or 1,068 flops, flushed on both final netlists | 8 chains of 1,066 or 1,067 flops, flushed on both final netlists | flushed | check-scan, check-scan-eco |
| MBIST over APB on the final netlist | shown by simulation | pass (gatesim) | pass (gatesim) | pass | signoff_30_eco_1 |
| DRC, LVS, antenna | clean | clean; extra rules not run; strict antenna deck 0 markers | clean; extra rules and strict antenna deck 0 markers | clean | signoff_30_eco_1, drc_extra_30, antenna30 |

### 150 MHz

| Target | Limit | Release 3.2 | Release 3.0 | Release 2.1 | Runs |
|---|---|---|---|---|---|
| Core clock, setup, slow corner, 5% OCV | 6.666 ns, 0.21 ns uncertainty; 3.0: at least +0.525 ns after the IR ECO | +0.451 ns; +0.432 ns after the IR ECO (3.0's target missed by 0.093 ns); in_ready +0.313 ns | +0.647 ns; +0.650 ns after the IR ECO | +0.310 ns | signoff_30_150_1, signoff_30_150_eco_1 |
| Hold, fast corner, every mode | 0.05 ns uncertainty; positive in every mode | +0.071 ns (shift, fast); +0.075 ns in func | +0.050 ns (shift, fast); +0.065 ns in func | +0.063 ns | signoff_30_150_eco_1 |
| Virus power, sign-off | 3.0: below 148.3 mW | 129.0 mW; 129.1 mW after the IR ECO | 130.6 mW; 130.6 mW after the IR ECO | 148.3 mW | signoff_30_150_1, signoff_30_150_eco_1 |
| Idle power, own script | 3.0: at least 50% below 55.1 mW | 20.0 mW (63.8% lower) | 20.2 mW (63.3% lower) | 55.1 mW | power30_eco_150, power_2_1 |
| Typical power, own script | reported | 28.7 mW (52.1% lower) | 29.2 mW (51.3% lower) | 60.0 mW | power30_eco_150, power_2_1 |
| Core clock insertion from the pad, slow corner | 3.5 ns | 3.06 ns max, 2.69 ns mean; skew 0.39 ns free, 0.55 ns gated | 2.54 ns max, 2.29 ns mean; skew 0.20 ns free, 0.35 ns gated | 2.41 ns | check-clock GRADE=150 |
| Port budgets, loads and modes | as at 133 MHz, output link clock 13.332 ns | met in every mode and corner (shift setup +7.04 ns) | met in every mode and corner (shift setup +7.08 ns) | met | signoff_30_150_eco_1 |
| Static IR drop at 1.25 x virus power | 2% per rail | before the IR ECO VDD 0.89%, VSS 0.74%; after it 0.50%, 0.37% | before the IR ECO VDD 0.91%, VSS 0.78%; after it 0.49%, 0.39% | VDD 0.45%, VSS 0.45% | check-ir-virus, check-ir-eco |
| IR ECO goal at virus power | 40% under the frozen VDD drop: 0.42%, 5.1 mV | 0.399%, 4.78 mV (from 0.715%, 8.58 mV) | 0.392%, 4.71 mV (from 0.731%, 8.78 mV) | | signoff_30_150_eco_1 |
| Utilization over the L | 53% | 54.68% placed with the spares, 54.32% without | 54.65% placed with the spares, 54.29% without | 54.24%, 53.89% | check-spare-area GRADE=150 |
| Cells | about 32,000 | 29,861 synthesis cells | 29,647 synthesis cells, 28,523 logic cells | 32,687 logic cells | signoff_30_150_1 |
| Scan, MBIST | eight chains, MBIST at 6.666 ns | flushed on both final netlists; gatesim passes | flushed on both final netlists; gatesim passes | flushed; passes | check-scan, check-scan-eco, signoff_30_150_eco_1 |
| DRC, LVS, antenna | clean | clean; extra rules not run; strict antenna deck 0 markers | clean; extra rules and strict antenna deck 0 markers | clean | signoff_30_150_eco_1, drc_extra_30_150, antenna30_150 |

### Power against release 2.1

Sign-off's virus power and the own power script's idle and typical power
(runs/release30_signoff.rst, section 4), in mW, at the typical corner:

| Workload | 2.1, 133 MHz | 3.0, 133 MHz | 2.1, 150 MHz | 3.0, 150 MHz |
|---|---|---|---|---|
| Virus, sign-off | 131.74 | 115.21 (-12.5%) | 148.25 | 130.65 (-11.9%) |
| Idle, own script | 48.47 | 17.91 (-63.1%) | 55.08 | 20.23 (-63.3%) |
| Typical job, own script | 52.90 | 25.87 (-51.1%) | 60.00 | 29.21 (-51.3%) |
| Virus, own script | 113.91 | 102.63 | 128.76 | 117.22 |

Release 3.2 gives 115.64 and 129.06 mW at virus load by sign-off
(signoff_32_eco_1, signoff_32_150_eco_1), and by the own script 17.59 and
19.96 mW idle, 25.63 and 28.72 mW for the typical job and 102.58 and
115.63 mW at virus load (power32_eco, power32_eco_150), at 133 and
150 MHz.

At idle the registers and the clock tree take 10.95 of 17.91 mW at
133 MHz, against 41.51 of 48.47 mW on release 2.1; most of the 6.85 mW
of the pads is the out_clk pad driving its board load. The own script
reads the virus power about 11% below sign-off on both releases, so the
virus target is judged by sign-off.

## Building and testing

The test command is `.ci/run`, which runs `make ci`: the locked-limit
comparison, the grade files' check, the design and testbench checks of the
sign-off command with coverage and mutants, the flow through placement
with its own checks, the equivalence of the placed and the synthesis
netlists against the RTL, the early sign-off on the placed layout, the
floorplan, spare reach and spare area, scan, reset, pad-list, fill and
strict antenna checks, the supply points, the IR ECO's spots, the
saturation bench on the RTL with its mutants, the own power script's
refusal of thin activity, the gating proof with its bad case, the
enable probe in every bench run, the reset_skew run with its bad case,
each own check with its bad-input test.

| Command | Builds or runs |
|---|---|
| `make route` | RTL to the routed database with the spare cells, build/chicory/final.odb and final.def |
| `make gds` | The merged GDS with seal ring and fill, build/chicory/final.gds |
| `make eco`, `make eco-gds` | The IR ECO on the routed database, build/eco/, and its GDS |
| `make views` | Hand-off views from the IR ECO's database (build/views/) |
| `make views-update` | The same, and copy the constraints and timing models into views/ |
| `make pads` | The pad list doc/pads.rst and doc/pads.csv from the IR ECO's DEF |
| `make signoff` | Everything from a clean checkout: the chip's sign-off and own checks, then the IR ECO's GDS, views, sign-off, maps and own checks, with the saturation bench on both final netlists |
| `make signoff ECO_SIGNOFF_FLAGS=--release` | The same, with the IR ECO's run as the release run |
| `make path-classes CLASS_DB=...` | Worst setup and hold paths by class at a stage's database |
| `make check-spare-reach`, `make check-spare-area` | Distance from every register to a spare site by region; utilization with and without spares |
| `make saturate-rtl`, `make saturate-chip`, `make saturate-eco`, `make saturate-bad` | The saturation bench on the RTL, on the chip's and the IR ECO's final netlists, and on seven mutants |
| `make picture`, `make spare-picture`, `make gating-picture` | doc/layout.png from the IR ECO's GDS, doc/spares.png from its layout, doc/gating.png from the chip's |
| `make equiv-gating`, `make equiv-gating-bad` | The gated RTL's synthesis proved against the ungated RTL of release 2.1, and the proof's refusal of a narrowed gate |
| `make bench-reset-skew`, `make bench-reset-skew-bad` | The reset_skew run (one handshake state bit cleared late at each reset fall), and its failure with the toggle sent from a state decode |
| `make reset-edges-gates` | The reset sweep across a core access on the routed netlist with slow-corner delays (not in CI, about 17 minutes) |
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

The views come from each grade's IR ECO routed database. The pad list, the
drop maps, the constraints of each mode (sdc/) and the Liberty timing
models at the slow, typical and fast corners (lib/) are committed with a
line naming their generator. The large views are built by the commands
below and never committed. The committed views, pad list, pictures and
maps are those of release 3.2, from the databases of the runs of
runs/release32.rst. Those of release 3.1 are built from commit 33436dc,
those of release 3.0 are built from commit c9a899e,
and those of releases 2.0 and 2.1, with the mask-change notes, from
commit 18a85ac.

| View | Build | Command |
|---|---|---|
| GDS with seal ring and fill | build/eco/final.gds | `make eco-gds` |
| LEF abstract, netlists, SPEF at each corner | build/views/ | `make views` |
| Liberty at each corner, SDC of each mode | views/lib/, views/sdc/ | `make views-update` |
| Pad list | doc/pads.rst, doc/pads.csv | `make pads` |
| IR maps at 1.25 x virus power | doc/ir_vdd.png, doc/ir_eco_*.png | `make check-ir-virus maps-update`, `make check-ir-eco eco-maps-update` |
| Clock gates and their groups over the layout | doc/gating.png | `make gating-picture` |

The 150 MHz grade's views are made by the same commands with `GRADE=150`
and committed in views_150/, with maps doc/ir_150_*.png. Its pad list
equals the 133 MHz one but for the counts of shapes, and is not committed
apart. Software tells the releases apart by VERSION (0x01 up to 2.0, 0x02
for 2.1, 3.0, 3.1 and 3.2), as the Integration Guide, sections 12 and 13, gives.

## Closed and open

Closed: the specification and interface datasheet, the review table (with
the reviews of the spare cells, of release 2.1 and of the gating plan,
sections 4 to 6), the Murphi models, the RTL and testbench (ten runs, twelve from release 3.1, and the reset_skew run from release 3.2),
constraints for the three modes, the flow from synthesis to a sealed and
filled GDS, the IR ECO, the pad list, the views, the Integration Guide,
releases 1.0 to 1.2, the 150 MHz release, and releases 2.0 and 2.1 of
both grades from one `make signoff` on a clean clone each
(runs/release_1.rst to release_5.rst). For release 3.0: the RTL with its
gates, the gating proof and the enable probe, the power section of the
specification, the layouts of both grades on the 2,680 um die, and on
both grades the chip's and the IR ECO's sign-off with SIGNOFF PASS and
empty pending lists, by separate runs and then by one command on a clean
clone each (runs/release_6.rst), every own check passing (floorplan, clock insertion,
drop maps before and after the ECO, scan flush on both final netlists,
four-state reset, saturation bench on both final netlists), the own power
at idle, typical and virus load, the views, the pad list of the new die,
and on both grades' IR ECO GDS the kit's extra DRC rules (863 rules)
and the strict antenna deck with 0 markers (drc_extra_30,
drc_extra_30_150, antenna30, antenna30_150; runs/release30_signoff.rst).
Every release 3.0 target (setup, hold, virus and idle power) is met on
both grades; coverage and mutants stay below release 2.1's (see Open).
For release 3.1: the reset-crossing mend of the APB handshake with its
gate-level sweep failing on release 3.0 and passing on 3.1
(runs/reset_edges_1.rst), in_ready's budget at its pin with the 16 mA pad,
the testbench's reset_edges and link_full runs (twelve runs) with
link_full's bad case in CI, the gating proof against the mended golden,
the corrected documents, and on both grades new layouts with the chip's
and the IR ECO's sign-off at SIGNOFF PASS, the release runs, the own
checks, views, pad list, pictures and drop maps (runs/release31.rst).
For release 3.2: the handshake's send and run registers with the corrected
Specification 2.10, the reset_skew run failing on release 3.1's RTL and
passing on 3.2's with its bad case in CI, the gate-level reset sweep on the
133 MHz layout (0 failing), the gating proof against the mended golden,
the metal fill of narrow channels, the documents on core accesses around
rst_n (Interface Datasheet, sections 7.1 and 8.1; Integration Guide,
section 5), and on both grades new layouts with the chip's and the IR
ECO's sign-off at SIGNOFF PASS, the own checks, own power, views, pad
list, pictures and drop maps (runs/release32.rst), and one `make signoff
ECO_SIGNOFF_FLAGS=--release` on a clean clone of each grade.
`signoff/pending` is empty, and there is no tb/pending.

Open:

- The kit's extra DRC rules did not run on the GDS of release 3.1 or
  3.2, whose metal fill is new. The strict antenna deck found 0 markers
  on both grades' release 3.2 IR ECO GDS of the working folders, whose
  DEFs the clean clones rebuilt byte for byte (not on the clones' GDS),
  and did not run on release 3.1's. On release 3.0 both ran on the GDS
  of the make steps.
- At 150 MHz the core clock's setup after the IR ECO is +0.432 ns
  against release 3.0's own target of +0.525 ns, missed by 0.093 ns
  (release 3.1: +0.527 ns), on the path from the MBIST's expect_2 to
  fail_index[0]. The grade's clock tree came out longer than release
  3.1's (insertion 3.06 against 2.65 ns, skew under the gates 0.55
  against 0.29 ns); the cause was not studied and no run tried to
  recover it. The customer's target (positive slack with 0.21 ns
  uncertainty) is met, and in_ready's slack at its pin is +0.313 ns.
- The reset sweep with the layout's delays ran at the slow corner's late
  values only, and on release 3.2 on the 133 MHz layout only. Its CAL_CMD
  write sweep did not fail on release 3.0 either, so it is not shown to
  catch a fault. link_full ran at zero delay only. A host that keeps the
  in_ready rule fills the 16-entry FIFO exactly, with no spare entry.
- The reset_skew run makes one state bit late at a time, in slave_state
  on presetn and in access_state on rst_n. A late clear of request_send,
  ack_send or access_run, of the pending flag or of the synchronizers is
  argued in the Chicory-DPR Specification, section 2.10, and not
  simulated. Its CAL_CMD part did not fail on release 3.1's RTL at zero
  delay (Chicory-DPR Verification Plan, section 5.6).
- The gating proof holds 37 of the 256 gates open (tools/equiv_gating_open.txt),
  whose enables rest on an SRAM holding its output or on states that
  only a reset excludes. Their registers are checked by the enable probe
  in every bench run, not by a proof. The queue's and mapper's read
  registers and the mapper's window_low stay ungated for the same reason
  (about 0.6 mW at idle).
- The gating proof runs from a reset of both domains. From any power-up
  state it ended without an answer on the gated synthesis in one CI run
  (and in that run on its bad case) after proving the same inputs in three
  other runs, so it no longer claims equivalence from every power-up.
- The gating proof refuses the sequencer's slot gate narrowed to start
  alone (finding G2, tests/cases/gating_slot_start.patch) only with a
  wall budget of 3,600 s and 8 threads (NOT-EQUIVALENT after about 43
  minutes, `make equiv-gating-bad GATING_BAD_PATCH=tests/cases/gating_slot_start.patch
  EQUIV_WALL_S=3600 EQUIV_THREADS=8`); with CI's 1,200 s it gives no
  answer, so it stays out of CI. CI's bad case of the proof is the holding
  register narrowed to the low-byte read (G3); the enable probe refuses
  the narrowed slot gate in the ticks run.
- Coverage and mutants lie below release 2.1's figures, against
  release 3.0's aim of keeping them (signoff_30_2; release 2.1 from
  signoff_21_3): branches 98.75% (554 of 561) against 98.91%, lines
  99.46% against 99.44%, mutants 27 of 30 against 28 of 30, control
  mutants 17 of 20 against 20 of 20; every bar passes. The new uncovered
  branch is rtl/fire_seq.sv:237, a start in the same cycle as a return
  of word 2 or 3, which no run of the locked bench reaches. The four new
  survivors only open a gate (the bank stages' busy term and four-edge
  tail, a counter gate's enable), and sign-off's proof did not replace
  them within its time, because a memory cell of the design cannot be
  modelled; the Chicory-DPR Verification Plan, section 5.5, argues that
  none changes an output (the stage gates open is the case the gating
  proof holds; the counter takes its own value with its enable at 0),
  an argument and not a run. The other two survivors, a byte-mask bit of the queue's SRAM
  stuck at 1 and d_group without reset, survived on release 2.1 too.
  On release 3.2, branches are 98.78% (569 of 576), lines 99.47% (1,499
  of 1,507), mutants 27 of 30 and control mutants 17 of 20
  (signoff_32_eco_1), still below release 2.1; no run was added to cover
  these branches or survivors.
- The tree builder made no copies of the gates, so a gate's registers
  are not split by region; the worst skew under one gate is 0.11 ns at
  133 MHz and 0.13 ns at 150 MHz.
- Hold at 133 MHz is +0.053 ns on release 3.2, +0.031 ns on release 3.1
  and +0.029 ns on release 3.0 (shift mode, fast corner) against
  +0.055 ns on release 2.1; the gated branches arrive up to 0.3 ns apart
  from the free ones. At 133 MHz the sequencer parity and output classes
  lie 0.11 and 0.48 ns below release 1.2, both above +1.4 ns
  (runs/release30_signoff.rst, section 5).
- The own power script reads the virus power about 11% below sign-off;
  the gap lies in how the two engines read the scan flops' clock-pin
  power (power_2_1, section 5).
- A CNT_CLEAR write in the same cycle as an event is run at the RTL
  (saturate-rtl, with a mutant in saturate-bad). It reads the register
  block's own signals, so on the netlists it rests on the equivalence
  proof.
- The message model checks overrun and abandon at budgets 0 and 1 only,
  and the ring model leaves out rings of more than three banks
  (model_3).
- Sign-off's RTL check is not a full proof: some compare points rest on
  20,000 random cycles (Chicory-DPR Verification Plan, section 5.3).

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
