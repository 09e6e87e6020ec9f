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

**Status: signed off at release 1.1.** The whole `make signoff` of commit 8d12771 with the sign-off command's `--release` bars (runs/release-1.1.rst) gave SIGNOFF PASS (30 checks passed, 4 not applicable) with every own check passing, on a layout the same bit for bit as that of its recorded figures. Release 1.0 (a61c899) is not signed off: its whole run failed the `rtl` check alone (runs/release-1.0.rst). The figures below come from the release 1.1 run unless the row says otherwise.

| Target | Specification | Measured | Run |
|---|---|---|---|
| setup at SS, 0.943 ns | slack >= 0 | +33.5 ps worst (func, SS), +161.0 ps TT, +221.9 ps FF; shift +7.49 ns | release 1.1 |
| hold at SS and FF | slack >= 0 | +15.8 ps at SS, +7.0 ps at TT, +1.0 ps at FF | release 1.1 |
| feature interval x rows | <= 5,120 cycles | 1,262 x 4 = 5,048 | bench `+test=workload`, release 1.1 |
| latency - 5,040 / rows | <= 70 cycles | 1,307 - 1,260 = 47 | bench `+test=workload`, release 1.1 |
| die area | <= 59,183 um^2 (goal) | 206.01 x 287.28 um = 59,183 um^2, core 201.69 x 282.96 um (1.403:1), west and east long | release 1.1 |
| starting utilization | 54% | 53.9% at the floorplan, 55.8% after placement | own floorplan check, release 1.1 |
| size | 118,395 standard cells planned (freeze synthesis), 150,000 at most | 118,395 synthesized (118,403 in synthesis's count with the 8 macros), 131,425 routed, of which 2,450 hold cells | release 1.1 |
| SLVT share | <= 25% of cells | 4.5% at the final stage | own check, release 1.1 |
| static IR drop | <= 2% per rail | 1.93% on VDD (13.5 mV), 1.53% on VSS (10.7 mV), with the macros' 2.0 and 2.5 mW | release 1.1 |
| signal layers | M1 to M7, power M8 and M9 | routing check passes; global route without overflow, 0 router markers | release 1.1 |
| DRC | kit deck, no class beyond a stock block's | passes on every draw: 312 of 609 windows over the default draw and seeds 1 to 3 of this layout; no marker in a judged class | release 1.1 and own draws |
| clock slew at TT | <= 60 ps | 46.2 ps, 0 of 25,078 pins over | release 1.1 |
| clock skew at port registers | within 5% of the period of the mean | 15.9 ps worst (SS) | release 1.1 |
| line and branch coverage | >= 90% | 99.5% and 97.0% | release 1.1 |
| mutants caught | 85% of 30, 70% of 20 in control | 26 of 30 and 18 of 20, six survivors (runs/mutants.rst) | release 1.1 |
| power on the workload | | 83.8 mW at TT, macros included | release 1.1 |
| hand-off models against the routed block | within 5 ps at every port | within 3.6 ps at every port, SS and FF, func and shift | own check, release 1.1 |

Figures from the sign-off run rest partly on the SRAMs' typical-only
timing views, derated by 10%, and are estimates where they pass through the
macros. The sign-off command runs the DRC deck on a sample of the die's
windows, so DRC is shown for the sampled windows only.

## Release 1.1

Release 1.1 is commit 8d12771, tagged `v1.1`: its whole run gave SIGNOFF PASS with the release bars and every own check passed (runs/release-1.1.rst). `make
views` builds the hand-off views into build/ftm/flow/views/ from the final
database of the same build; doc/integration.rst says what each holds and
leaves out. Against release 1.0 (commit a61c899, tag `v1.0`, not signed
off) it changes the sign-off configuration's `[[retimed]]` list and the
hold repair (runs/closure.rst); RTL, constraints, floorplan and clock tree
are the same.

| View | File |
|---|---|
| layout | `ftm.gds`, the SRAMs as references to cells that the kit gives without layout |
| abstract | `ftm.lef`, pins on the floorplan's edges and layers, M1 to M7 obstructed, `VDD` and `VSS` as M9 pins |
| netlist | `ftm.v` (routed), `ftm_pwr.v` (power-connected, taps and fill included) |
| timing models | `ftm_ss.lib`, `ftm_ff.lib` (func), `ftm_shift_ss.lib`, `ftm_shift_ff.lib` (shift) |
| parasitics | `ftm_ss.spef`, `ftm_ff.spef` |
| constraints | `ftm.func.sdc`, `ftm.shift.sdc`, as timed on the routed block |
| slice script | flow/slice.tcl, with the slice check scripts/slice_check.tcl |

## What is closed and what is open

RTL freeze: the RTL was frozen at commit ef23ddf. Since then it changed once,
in c4c69c1, for two cases of the second review (doc/design_review.rst, rows
13 and 16): the frame parity in each window request and status 8 for
predictions outside the image.

Closed:

- the specification (doc/plan.rst, doc/interface.rst, doc/front.rst,
  doc/units.rst) and the design review table with both reviews
  (doc/design_review.rst);
- the bit-exact reference model and the generated cases, whose generator
  also checks positions and statuses against the scene (`make cases`);
- the whole RTL at full size with all eight macros;
- the self-checking testbench, nine runs, with coverage and mutants;
- constraints for `func` and `shift`;
- the flow from synthesis to GDS and the hand-off views, each stage a
  script with its checkpoint, and an ECO stage on the routed database;
- the outline, fixed at 206.01 x 287.28 um in the floorplan settings and
  held by the floorplan check (runs/closure.rst);
- hold cells from 17,354 (adaa705) to 5,896 by stitching the chains again
  leaf by leaf after the clock tree, and to 2,450 by a hold repair that
  mends only the ends that miss its margin (runs/closure.rst);
- a global route without overflow, which the stage now requires
  (runs/closure.rst);
- the hand-off views for the SoC team and the model check of every timing
  model against the routed block (doc/integration.rst);
- `make signoff` from a clean checkout in one piece with the release bars:
  synthesis, layout, GDS, views, the whole sign-off with the planted
  faults, and every own check (2 hours 46 minutes at 8d12771, runs/release-1.1.rst),
  with SIGNOFF PASS;
- the project's own checks, each also seen to fail on a damaged input: the
  four-state check, the SLVT share, the floorplan and scan check, the slice
  check, the scan flush of all eight chains, the clock report, the model
  check, the equivalence proof of the routed netlist against the RTL, and
  the case generator's checks.

Open:

- Nothing that the specification or the sign-off asks for is open;
  signoff/pending does not exist. What the project itself still wants is
  listed below.

Noticed and left as it is:

- Hold at FF is +1.0 ps in the sign-off command's timing, against +8.2 ps
  at release 1.0. The ECO repairs to 6 ps on the flow's own extraction,
  which reads the worst path 6.5 ps better than the sign-off command's
  (runs/closure.rst). Flat timing at the SoC can read hold inside a block a
  few ps worse than the block alone, so the SoC may have to mend a few
  paths; an ECO round on the sign-off command's parasitics would give the
  margin back and was not tried.
- 2,450 hold cells remain: 821 on register data (777 of them on the
  template hand-off from the warp's store to the correlator's shadow
  registers), 758 at SRAM inputs, whose model asks for 50 ps of hold, 529
  on scan hops between clock leaves, and 342 into logic
  (runs/closure.rst).
- Mutants stand at 26 of 30 and 18 of 20. The six survivors (9, 14, 16 and
  22 over all modules, 91 and 97 in control logic) cannot move an output,
  by the reasoning in runs/mutants.rst, but neither a bench case nor the
  equivalence checker settles them, so they stay a weakness.
- The DRC deck has run on 312 of the die's 609 windows of the release 1.1
  layout over four draws (340 of the release 1.0 layout over five); the
  other 297 windows of this layout are unchecked (runs/closure.rst).
- The drop on VDD is 1.93% of the 2% share; a third via column under the
  M7 stitches, or wide stacks outside the correlator, would buy margin
  back; neither was tried.
- The SRAMs have no layout in the kit, so the GDS holds them as empty cells
  and the sign-off command checks them by their LEF pins. Their timing is
  typical-only, derated by 10%.
- The sign-off `rtl` check rests part of its compare points on random
  cycles rather than a full proof, the twelve arrays of `[[retimed]]` among
  them. The project's own proof (`make equiv-final`) proves the routed
  netlist equal to the RTL, with `scan_en` held at 0 and the SRAMs compared
  at their pins.
- The block cannot tell a window for a request sent before a reset from
  one sent after it; the interface specification puts that duty on the
  fetch unit.
- Five unit clock gates stand in front of about 25,000 registers, most of
  them enable flops with a feedback multiplexer. Finer gating (the rotation
  unit's banks, written once a frame, for instance) is an RTL change and is
  left for a power-recovery job after release; the workload draws
  83.8 mW at TT, 41.9 mW of it in the macros.
- Clock insertion is 347 ps at SS, a third of the period. A shallower
  tree may buy setup and hold margin at once; it was not tried.

## Layout of the repository

| Folder | Content |
|---|---|
| doc/ | the plan (specification), interface, unit interfaces, front-end formats, design review, integration notes |
| rtl/ | SystemVerilog, one module per file; `ftm` is the top, `ROWS` is in `ftm_pkg` |
| model/ | the reference model, which defines the arithmetic bit for bit |
| tests/ | the case generator and the cases it writes; faults/ holds the planted faults of the sign-off `faults` check |
| tb/ | the testbench, the four-state and scan benches, the macros' simulation models and a clock gate model for own runs |
| constraints/ | one SDC per mode, `func` and `shift` |
| flow/ | one script per layout stage, and the stage settings |
| scripts/ | the project's own checks |
| signoff/ | the sign-off configuration and the locked limits; a pending list stands there while a miss is open |
| runs/ | the table of runs, a record of each run that decided something, pictures and report excerpts |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools, with their versions |

## Building and testing

The project needs the installed tools named in tools/README.rst, the ASAP7
platform of OpenROAD-flow-scripts under `$FLOW_HOME`, Verilator, OpenROAD,
KLayout and the `signoff` command, which is the project's sign-off.

The test command is

    make ci

CI runs it through `.ci/run`, each check on its own (`make ci-list` names
them), so that one failure does not hide the others. Coverage and mutants
run beside the other checks, which follow one another.

It runs `signoff run signoff/ftm.toml --only lock,design,bench` and then
coverage and mutants, the case generator's checks, the four-state check, the flow through detail
placement, the floorplan and scan check (and its run on a damaged copy,
which must fail), the SLVT share (and its run on an SLVT-heavy netlist),
the early sign-off on the placed DEF and the equivalence proof of the placed
netlist.

`make backend` continues to the routed block, GDS and views in
build/ftm/flow/, and `make signoff` runs the whole sign-off and every own
check on it, the equivalence proof of the routed netlist (`equiv-final`,
with its damaged copy `equiv-final-bad`, about 20 minutes together) among
them. The release 1.1 run above was
`make signoff THREADS=8 BACKEND_THREADS=8 ROUTE_THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release`;
the layout is the same bit for bit at these thread counts. A release
compares its figures with runs/signoff.csv, which a run of its own writes
with `--record` after any change that moves them. Each layout stage restarts from the first stage whose inputs'
content changed. `python3 tests/gen_cases.py` regenerates the cases.
