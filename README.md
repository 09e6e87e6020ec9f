# Menkalinan-FTM

Menkalinan-FTM is the gyro-aided feature tracker of our headset SoC. It
integrates gyro samples into a rotation, predicts where each tracked
feature has moved, requests a 32x32 search window at the pyramid level that
covers the prediction's uncertainty, scores all 625 offsets of a rotated
8x8 template by normalized cross-correlation, and returns each record
marked tracked or lost. It is one flat ASAP7 block with eight SRAM macros,
built for 1.06 GHz (0.943 ns) at SS, 0.63 V, 100 C.

![placed block](runs/ftm-placed.png)

**Status: not signed off.** The figures below come from commit 85e9119
and the runs named in each row.

| Target | Specification | Measured | Run |
|---|---|---|---|
| setup at SS, 0.943 ns | slack >= 0 | 0 ps with ideal clocks after placement (worst path +53.6 ps) | runs/place-first.rst |
| hold at FF | slack >= 0 | not yet timed at FF | |
| feature interval x rows | <= 5,120 cycles | 1,262 x 4 = 5,048 | bench `+test=workload` |
| latency - 5,040 / rows | <= 70 cycles | 1,307 - 1,260 = 47 | bench `+test=workload` |
| SLVT share | <= 25% of cells | 7.4% after placement | runs/place-first.rst |
| starting utilization | 54% | 53.8% at the floorplan | runs/place-first.rst |
| outline | rectangle 1.4:1, west and east long | 201.47 x 282.96 um core (1.404) | runs/place-first.rst |
| size | about 50,000 cells planned, 150,000 at most | 117,378 cells at ROWS = 4 | runs/synth-rows.rst |
| static IR drop | <= 2% per rail | not run | |
| signal layers | M1 to M7 | not routed yet | |
| line and branch coverage | >= 90% | 99.3% and 96.5% | sign-off coverage check |
| mutants caught | 26 of 30, 14 of 20 in control | 22 of 30 (open) | sign-off mutants check |

## What is closed and what is open

Closed: the specification (doc/), the bit-exact reference model (model/),
the whole RTL at full size with all eight macros, the self-checking
testbench with its nine runs, the constraints of both modes, the flow
through detail placement on the designed floorplan, scan stitching into
eight chains, and the equivalence proof of the placed netlist against the
RTL.

Open: the clock tree, routing, GDS and the whole sign-off run; the mutant
bar (signoff/pending). The design uses 117,378 cells against the plan's
50,000 (runs/synth-rows.rst).

## Layout of the repository

| Folder | Content |
|---|---|
| doc/ | the plan (specification), interface, unit interfaces, front-end formats, design review, integration notes |
| rtl/ | SystemVerilog, one module per file; `ftm` is the top, `ROWS` is in `ftm_pkg` |
| model/ | the reference model, which defines the arithmetic bit for bit |
| tests/ | the case generator and the cases it writes |
| tb/ | the testbench, the macros' simulation models and a clock gate model for own runs |
| constraints/ | one SDC per mode, `func` and `shift` |
| flow/ | one script per layout stage, and the stage settings |
| scripts/ | the project's own checks |
| signoff/ | the sign-off configuration, the locked limits and the pending list |
| runs/ | the table of runs and a record of each run that decided something |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools, with their versions |

## Building and testing

The project needs the installed tools named in tools/README.rst, the ASAP7
platform of OpenROAD-flow-scripts under `$FLOW_HOME`, Verilator, OpenROAD,
KLayout and the `signoff` command, which is the project's sign-off.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run signoff/ftm.toml --only lock,design,bench`, coverage
and mutants, the flow through detail placement, the floorplan and scan
check (and its run on a damaged copy, which must fail), the SLVT share, the
early sign-off on the placed DEF and the equivalence proof. `make flow` runs
the layout stages only, each restarting from the first stage whose inputs'
content changed. `python3 tests/gen_cases.py` regenerates the cases.
