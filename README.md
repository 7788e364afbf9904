# Chicory-DPR

Chicory-DPR is a drop-placement rasterizer for a 512-nozzle piezo
printhead, one flat chip in IHP SG13G2 at 133 MHz. It takes feature
trapezoids from a host over an 8-bit input link, steps their edges per scan
line, maps each drop to its slot with the head tilt and the nozzle's
calibrated delay, and sorts the drops into a 128-slot by 512-nozzle firing
image in eight two-port SRAM banks. One slot is read, cleared, checked
against its predicted parity and streamed to the head driver on every
encoder tick. The chip has 93 pads around an L-shaped core and 11 SRAM
macros.

<img src="doc/layout.png" width="360" alt="Routed layout of Chicory-DPR">

**Status: not signed off.** The chip is routed to a merged GDS with seal
ring and fill. `make signoff` on a clean clone of commit 3377897 (37
minutes, signoff_full_4) gives SIGNOFF OPEN: 28 checks pass, timing, LVS,
gate-level runs and IR drop among them, and two are open in
`signoff/pending`, metal density over the SRAM field and the gpio pads'
capacitance. The project's own checks all pass in that run. The clean clone
rebuilt the same synthesized netlist, placed DEF and routed DEF, byte for
byte. No IR ECO has been made yet.

## Targets and results

The table gives the customer's targets against the measured figures. The
run named in each row is recorded in `runs/`. The layout figures come from
route_6, built from commit cc7d635, and the sign-off run signoff_full_3 on
it; the function figures from the same run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup, slow corner | 7.518 ns, 0.21 ns uncertainty, 5% OCV | +0.091 ns slack (func, mbist) | signoff_full_3 |
| Hold, fast corner | 0.05 ns uncertainty | +0.067 ns (func), +0.019 ns (shift) | signoff_full_3 |
| Core clock insertion from the pad | 3.5 ns, slow corner | 2.08 ns max, 1.89 ns mean | check-clock, route_6 |
| Tick pad to first bit at the output register | 9 cycles | 7 cycles | bench, test=workload |
| Slot time on the output link | 128 cycles | 128 cycles | bench, test=workload |
| Drops per cycle, full-width fill | 0.95 x 8 lanes | 8.0 | bench, test=workload |
| Static IR drop at 1.25 x virus power, ten core pads | 2% per rail | VDD 0.90%, VSS 0.83% (114 mW virus) | ir_maps_2 |
| Utilization over the L | 53% | 52.8% at the floorplan, 54.1% placed | check-floorplan |
| Pads | 93 (75 signal, 5 + 5 core, 4 + 4 I/O) | 93 | check-floorplan |
| Cells | about 32,000 | 36,961 logic cells (LANES = 8) | signoff_full_3, synth_lanes |
| Port budgets and skew at port registers | lock | pass in every mode and corner | signoff_full_3 |
| Modes | func, mbist, shift at 25 MHz | all timed, all pass | signoff_full_3 |
| DRC, LVS | clean | LVS clean; DRC: 21 density windows (M1Fil.h to M5Fil.h) | signoff_full_3 |

## Building and testing

The test command is `.ci/run`, which runs `make ci`: the locked-limit
comparison, the design and testbench checks of the sign-off command, the
flow through placement with its own checks, the equivalence of the placed
netlist against the RTL, the early sign-off on the placed layout, the
floorplan, scan and reset checks, each with its bad-input test.

`make gds` builds the layout from RTL to the merged GDS, `make signoff`
rebuilds everything and runs the full sign-off and the project's own checks,
and `make model` runs the Murphi models of the image memory (not in CI).

Required tools: the `signoff` command (the project's sign-off, read
`signoff help`), OpenROAD, KLayout with the IHP SG13G2 kit in `$PDK_ROOT`,
Python 3, GNU make, and the synthesis, layout, simulation and equivalence
tools named in [tools/README.rst](tools/README.rst). rumur is needed for
`make model` only.

## Repository

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | Testbench, reference model, test runs |
| constraints/ | SDC by mode (func, mbist, shift) |
| flow/ | Layout scripts, one per stage |
| tools/ | Tool commands, synthesis script, versions |
| checks/ | The project's own checks |
| model/ | Murphi models of the image memory |
| signoff/ | Sign-off configuration, locked limits, pending items |
| doc/ | Specification, interface datasheet, floorplan, review, verification |
| runs/ | Run table and records |
| tests/cases/ | Test inputs the project writes, bad inputs of the checks |

## Closed and open

Closed: the specification and interface datasheet, the review table, the
Murphi models, the full RTL with LANES = 8, the testbench with ten runs
(coverage 99.4% of lines and 98.9% of branches, 27 of 30 mutants caught),
constraints for the three modes, and the flow from synthesis to a sealed
and filled GDS. In signoff_full_3 and the function run after it every check
passes except the two below. The RTL is frozen at commit 0bdca27
(runs/rtl_freeze.rst).

Open, each listed in `signoff/pending`:

- DRC density: Metal1 to Metal5 fill coverage under 25% in 21 windows of
  800 x 800 um over the SRAM field, where the fill cannot enter the macros.
- Electrical: the 12 gpio ports are held to the inout pad's own capacitance
  limit with their 10 pF board load; listed as a fault of the sign-off
  command, with its own macro-pin check standing in.

Also open, and not in the pending list because no check fails on them:

- The IR ECO on the routed database has not been made; the drop meets the
  limit without it (ir_maps_2).
- The cell count is 16% above the estimate of 32,000 (runs/synth_lanes.rst).
- A fill with TOL above zero draws at about a third of the peak rate, because
  the move buffers hold two entries a level (Chicory-DPR Specification,
  section 2.8).
- The message model of the image memory was checked to a depth of 60 steps
  only, so its deadlock check has not run (Image Memory Ordering Models).
- The bench runs take about 41 s in all, over the 40 s aim.
- The kit's DRC extra rules are not run, as at a release of over 10,000
  cells.

Flat timing across a hierarchy does not apply: the chip is one flat level.

The layout picture is generated by `make picture` (flow/layout_picture.py),
and the IR maps doc/ir_vdd.png and doc/ir_vss.png by `make check-ir-virus`
(checks/ir_maps.py).
