# Menkalinan-FTM

Menkalinan-FTM is the gyro-aided feature tracker of our headset SoC. It
integrates gyro samples into a rotation, predicts where each tracked
feature has moved, requests a 32x32 search window at the pyramid level that
covers the prediction's uncertainty, scores all 625 offsets of a rotated
8x8 template by normalized cross-correlation, and returns each record
marked tracked or lost. It is one flat ASAP7 block with eight SRAM macros,
built for 1.06 GHz (0.943 ns) at SS, 0.63 V, 100 C, with four correlator
row units (`ROWS = 4`).

![routed block](runs/ftm-routed.png)

**Status: not signed off.** The figures come from the routed block of commit b235679 and its whole sign-off run (runs/route-second.rst), whose verdict was SIGNOFF FAIL: 27 checks passed and only drc failed, on three rule classes in the power grid's vias that now stand in signoff/pending.

| Target | Specification | Measured | Run |
|---|---|---|---|
| setup at SS, 0.943 ns | slack >= 0 | +22.3 ps worst (func, SS), shift +7.49 ns | runs/route-second.rst |
| hold at SS and FF | slack >= 0 | +18.3 ps at SS, +8.0 ps at FF | runs/route-second.rst |
| feature interval x rows | <= 5,120 cycles | 1,262 x 4 = 5,048 | bench `+test=workload` |
| latency - 5,040 / rows | <= 70 cycles | 1,307 - 1,260 = 47 | bench `+test=workload` |
| SLVT share | <= 25% of cells | 6.3% at the final stage | runs/route-second.rst |
| starting utilization | 54% | 53.8% at the floorplan | runs/place-first.rst |
| outline | rectangle 1.4:1, west and east long | core 201.47 x 282.96 um (1.404), die 205.79 x 287.28 um | runs/place-first.rst |
| size | about 50,000 cells planned, 150,000 at most | 117,378 synthesized at ROWS = 4 | runs/synth-rows.rst |
| static IR drop | <= 2% per rail | 1.79% on VDD (12.5 mV), 1.29% on VSS, with the macros' 2.0 and 2.5 mW | runs/route-second.rst |
| signal layers | M1 to M7, power M8 and M9 | sign-off routing check passes; 0 router markers, no signal above M7 | runs/route-second.rst |
| DRC | kit deck | 3 rule classes beyond a stock block's, 27,426 markers, all in the power grid's vias (open) | runs/route-second.rst |
| line and branch coverage | >= 90% | 99.3% and 96.5% | runs/route-second.rst |
| mutants caught | 26 of 30, 14 of 20 in control | 26 of 30 and 18 of 20 | runs/route-second.rst |
| clock skew at port registers | within 30 ps or 5% of the mean | 14.7 ps worst (SS), sign-off clocks check passes | runs/route-first.rst |
| power on the workload | | 84.6 mW at TT, macros included | runs/route-second.rst |

Figures from the sign-off run rest partly on the SRAMs' typical-only
timing views, derated by 10%, and are estimates where they pass through the
macros.

## What is closed and what is open

RTL freeze: the RTL is frozen as of commit ef23ddf. A later RTL change needs
a reason from a report, a review or a failing test, given in its commit.

Closed:

- the specification (doc/plan.rst, doc/interface.rst, doc/front.rst,
  doc/units.rst) and the design review table (doc/design_review.rst);
- the bit-exact reference model and the generated cases;
- the whole RTL at full size with all eight macros;
- the self-checking testbench, nine runs, with coverage and mutants;
- constraints for `func` and `shift`;
- the flow from synthesis to GDS and the hand-off views, each stage a
  script with its checkpoint;
- the project's own checks, each also seen to fail on a damaged input: the
  four-state check, the SLVT share, the floorplan and scan check, the slice
  check, the scan flush of all eight chains, and the clock report.

Open (signoff/pending lists each item with its figure):

- DRC: V6 spacing in the power grid's via stacks (27,418 markers) and two
  M6 width rules at the south-east record queue macros (8 markers). Each
  is a class that a stock block does not have. The fix is a wider cut pitch
  on the grid's stacked connections and a look at the macro straps' M6
  landing pads; it needs one more layout and sign-off run.
- `make signoff` has not run in one piece from a clean checkout. CI ran the
  flow through placement from a clean clone, the back end ran in the work
  tree, and the whole sign-off ran on a copy of that layout.

Noticed and left as it is:

- The design has 117,378 cells against the plan's 50,000, mostly registers
  that do not scale with the row units (runs/synth-rows.rst).
- About 16,800 of the routed block's cells are hold buffers, mostly on scan
  paths from registers on gated clock branches to registers on free ones.
- Global routing ends with one track of overflow; the detailed route is
  clean (runs/route-first.rst).
- The SRAMs have no layout in the kit, so the GDS holds them as empty cells
  and the sign-off command checks them by their LEF pins.

## Layout of the repository

| Folder | Content |
|---|---|
| doc/ | the plan (specification), interface, unit interfaces, front-end formats, design review, integration notes |
| rtl/ | SystemVerilog, one module per file; `ftm` is the top, `ROWS` is in `ftm_pkg` |
| model/ | the reference model, which defines the arithmetic bit for bit |
| tests/ | the case generator and the cases it writes |
| tb/ | the testbench, the four-state and scan benches, the macros' simulation models and a clock gate model for own runs |
| constraints/ | one SDC per mode, `func` and `shift` |
| flow/ | one script per layout stage, and the stage settings |
| scripts/ | the project's own checks |
| signoff/ | the sign-off configuration, the locked limits and the pending list |
| runs/ | the table of runs, a record of each run that decided something, pictures and report excerpts |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools, with their versions |

## Building and testing

The project needs the installed tools named in tools/README.rst, the ASAP7
platform of OpenROAD-flow-scripts under `$FLOW_HOME`, Verilator, OpenROAD,
KLayout and the `signoff` command, which is the project's sign-off.

The test command is

    make ci

CI runs it through `.ci/run`, one check at a time (`make ci-list` names
them), so that one failure does not hide the others.

It runs `signoff run signoff/ftm.toml --only lock,design,bench` and then
coverage and mutants, the four-state check, the flow through detail
placement, the floorplan and scan check (and its run on a damaged copy,
which must fail), the SLVT share (and its run on an SLVT-heavy netlist),
the early sign-off on the placed DEF and the equivalence proof of the placed
netlist.

`make backend` continues to the routed block, GDS and views in
build/ftm/flow/, and `make signoff` runs the whole sign-off and every own
check on it. Each layout stage restarts from the first stage whose inputs'
content changed. `python3 tests/gen_cases.py` regenerates the cases.
