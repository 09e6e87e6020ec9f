Release 1.1 run
===============

Run
---

``make signoff THREADS=8 BACKEND_THREADS=8 ROUTE_THREADS=8 SIGNOFF_JOBS=8
SIGNOFF_FLAGS=--release`` in a fresh clone of commit 8d12771 with an empty
build folder, on 2026-12-21, from 01:43 to 04:30. It rebuilt everything
from the RTL, ran the whole sign-off with the release bars (every check, and
nothing may be open) and then every check of the project's own. The main
figures that the sign-off compares were written beforehand by a run of
their own with ``--record`` on the layout built by ``make backend`` at
8aec38b (8d12771's runs/signoff.csv; the command does not take
``--release`` and ``--record`` together). The layout of this run is the same
bit for bit as that one: the checksums of every stage's database from the
clock tree on, of final.def, final.gds and final.v agree.

It took 2 hours 46 minutes: 7 minutes to GDS and views, 2 hours 18 minutes of sign-off at
-j 8, and 21 minutes of own checks. Further DRC draws of the same layout
(seeds 1 to 3, each with an out folder of its own) ran beside it.

Release 1.1 differs from release 1.0 (a61c899, not signed off) in two
things: the rtl check's ``[[retimed]]`` list names the twelve arrays of
three or more dimensions (d2ba119), and the hold repair mends only the ends
that miss its margin, with the ECO's margin at 6 ps (1c8ac26, 8aec38b;
runs/closure.rst). The RTL, constraints, floorplan and clock tree are those
of release 1.0.

A whole run of 98b5fd9 (release 1.0's layout with the ``[[retimed]]``
list) was started first, on 2026-12-20 at 22:53, and stopped at 00:06 of
the next day, 1 hour 4 minutes into its sign-off, to give this run the
machine; lock, design, size, structure, bench, coverage, placement, equiv,
lvs, crossings and grid had passed.

Verdict
-------

The lines below are copied from the run's log; notes that repeat per port
are cut to the first.

::

  signoff 1.6d: ftm (block, asap7)
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  PASS  design       14 of 14 items passed, 90 s
  PASS  size         2 of 2 items passed, 90 s
  PASS  bench        12 of 12 items passed, 108 s
  PASS  structure    6 of 6 items passed, 138 s
  N/A   antenna      the kit has no antenna rules
  PASS  coverage     3 of 3 items passed, 196 s
          note: 5 points in constant functions, or in code that constants switch off, are not counted
  PASS  placement    4 of 4 items passed, 283 s
  PASS  equiv        6 of 6 items passed, 372 s
          note: compared only with scan_en = 0
          note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
  PASS  lvs          7 of 7 items passed, 1213 s
          note: black boxes with no layout, taken as their LEF pins: fakeram7_64x256, fakeram_256x128
          note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
  PASS  grid         7 of 7 items passed, 3330 s
  PASS  electrical   13 of 13 items passed, 3644 s
          note: neither Liberty nor the SDC limits fanout
  PASS  parasitics   3 of 3 items passed, 3655 s
  PASS  slack        36 of 36 items passed, 3663 s
          note: paths that touch fakeram7_64x256, fakeram_256x128 are estimates: the timing views are typical only
  PASS  corners      11 of 11 items passed, 3663 s
          note: one set of RC rules serves the slow and the fast corner
  PASS  crossings    4 of 4 items passed, 3789 s
          note: scan_en is taken as 0, so paths along the scan chains are not searched
          note: scan_in[0] is taken as 0, so paths along the scan chains are not searched
          note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
  PASS  gatesim      18 of 18 items passed, 3824 s
  PASS  rtl          7 of 7 items passed, 4120 s
          note: compared only with scan_en = 0
          note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
          note: not a full proof: 2069 of 77047 compare points rest on 20000 random cycles (u_corr.c_q[10], u_corr.c_q[11], u_corr.c_q[12] and 2066 more)
  PASS  power        3 of 3 items passed, 4385 s
          note: activity comes from a run without cell delays, so glitch power is left out
          note: the power of fakeram7_64x256, fakeram_256x128 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
  PASS  drc          3 of 3 items passed, 4844 s
          note: black boxes with no layout, taken as their LEF pins: fakeram7_64x256, fakeram_256x128
          note: the deck ran on 122 of the die's 609 windows; --seed draws others
          note: 62140 markers lie in 15 rules that stock blocks break too, and are not judged
  PASS  mutants      2 of 2 items passed, 4873 s
          note: all: set aside by rule, without proof, and redrawn: 13. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
          note: survivor 9 (all): rtl/ftm_pred_mac.sv:117: u_pred.u_mac.last3 stuck at 1
          note: survivor 14 (all): rtl/ftm_pred_divider.sv:103: u_pred.u_divider.double_divisor[21] stuck at 0 in '{4'd0, dividend[82:18]} >= double_divisor', in the logic of u_pred.u_divider.overflow (Yosys's $ge, pin B, bit 21 of 69)
          note: survivor 16 (all): rtl/ftm_sram_64x256.sv:19: u_recq.u_macro0.wdata[227] inverted at pin wd_in of u_recq.u_macro0.u_macro
          note: survivor 22 (all): rtl/ftm_pred.sv:438: u_pred.u_divider.done stuck at 1 as the condition of 'case (step.dest)', in the logic of u_pred.xp
          note: survivor 91 (control): rtl/ftm_pred.sv:492: 'state == LEVEL' stuck at 1, in the logic of u_pred.g2
          note: survivor 97 (control): rtl/ftm_corr.sv:217: bit 0 of a constant inverted in 'if (rst) begin', in the logic of u_corr.pass_q
  PASS  macros       11 of 11 items passed, 6586 s
  PASS  exceptions   3 of 3 items passed, 6821 s
  PASS  constrained  19 of 19 items passed, 6825 s
  PASS  clocks       10 of 10 items passed, 6826 s
  PASS  sdc          20 of 20 items passed, 6828 s
  PASS  ir           2 of 2 items passed, 7093 s
          note: static, with ideal supplies: VDD over its 9 pin shapes on M9; VSS over its 10 pin shapes on M9
  PASS  routing      6 of 6 items passed, 7983 s
          note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        3 of 3 items passed, 0 s
  PASS  faults       4 of 4 items passed, 270 s
          note: the project is over 3 GB, so its copies lack 53 built files of over 1 MB; a fault's needs = [paths] adds some
  PASS  record       19 of 19 items passed, 0 s
  figures: bench_rows=4 bench_feature_interval_cycles=1262 bench_latency_cycles=1307 synth_cells=1.184e+05 die_area_um2=59183 core_area_um2=57070 cell_a ...
  SIGNOFF PASS ftm: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Slack
-----

Worst slack in ns from the run's timing reports:

===== ====== ====== ======
Mode  Corner Setup  Hold
===== ====== ====== ======
func  SS     0.0335 0.0158
func  TT     0.1610 0.0070
func  FF     0.2219 0.0010
shift SS     7.4934 0.0158
shift TT     7.6224 0.0070
shift FF     7.6923 0.0010
===== ====== ====== ======

The worst hold, +1.0 ps at FF, is a scan hop from
``u_warp.blend_top[1][14]`` to the scan input of ``u_pred.record_tail[6]``
through one HB2 cell. The flow's own timing reads it at +7.5 ps: the
sign-off command's extraction puts the capture leaf behind the predictor's
clock gate 9.0 ps later and the launch leaf 2.8 ps later (runs/closure.rst).

Targets
-------

================================ ======================== ==========================================
Target                           Specification            Release run
================================ ======================== ==========================================
setup at SS                      slack >= 0               +33.5 ps (func), +7.49 ns (shift)
hold at SS, TT and FF            slack >= 0               +15.8, +7.0 and +1.0 ps
feature interval x rows          <= 5,120 cycles          1,262 x 4 = 5,048
latency - 5,040 / rows           <= 70 cycles             1,307 - 1,260 = 47
die area                         <= 59,183 um^2           59,183 um^2 (206.01 x 287.28 um)
static IR drop                   <= 2% per rail           1.93% VDD (13.5 mV), 1.53% VSS (10.7 mV)
clock slew at TT                 <= 60 ps                 46.2 ps
port registers off the mean      <= 47.2 ps               15.9 ps (SS), 11.0 (TT), 13.7 (FF)
line and branch coverage         >= 90%                   99.5% and 97.0%
mutants                          26 of 30, 14 of 20       26 of 30 and 18 of 20
SLVT share                       <= 25%                   4.5%
power on the workload at TT                               83.8 mW (41.9 in the macros)
================================ ======================== ==========================================

Clock insertion at SS is 347 ps at the mean, with 31.2 ps of skew over all
registers. The routed block has 131,425 cells, 2,450 of them hold cells
(5,896 at release 1.0; runs/closure.rst), and 1,349 mm of wire; cell area
is 20,298 um^2 (20,494). The drop on VDD is worst at ``clkbuf_2_0_0_clk``
(68.31, 200.07), as at release 1.0, where it was 1.91%. Power on the
workload is 83.8 mW at TT, as at release 1.0: the hold cells that went
switch only with their data. The four planted faults were each caught by
the bench. The record check held 19 figures within 2% of runs/signoff.csv,
which a run of its own had written on the same layout. The ``rtl`` check
passed with 2,069 of its 77,047 compare points on 20,000 random cycles.

The project's own checks
------------------------

From the same log:

::

  xcheck: passed, and failed the run with a missing reset
  final          131425 cells  LVT  125574  SLVT   5851  RVT    0  SLVT share   4.5%
  vt_share failed the SLVT-heavy netlist, as it should
  check_floorplan: all passed
  check_floorplan failed the damaged layout, as it should
  registers        25078  insertion 331.3 / 342.9 / 359.8 ps (min / mean / max)  skew 28.5 ps
  port registers    1008  insertion 333.6 / 346.2 / 359.8 ps (min / mean / max)  skew 26.2 ps
  port registers off the mean arrival: worst 16.9 ps (u_winbuf.head_data[233]$_DFFE_PP_), limit 47.2 ps, 0 over
  registers        25078  insertion 198.6 / 207.6 / 224.8 ps (min / mean / max)  skew 26.2 ps
  port registers    1008  insertion 201.7 / 211.6 / 217.9 ps (min / mean / max)  skew 16.2 ps
  port registers off the mean arrival: worst 10.3 ps (u_recq.g_upper[1].u_macro.rdata[230]$_DFFE_PP_), limit 47.2 ps, 0 over
  slice_check: 3563 registers listed in final.odb, 0 missing, 0 moved, 0 no longer fixed
  slice_check failed the moved register, as it should
  SCAN FLUSH PASS: 8 chains
  scan_flush failed the cut chain, as it should
  model-check ss func: 612 ports, 1216 slacks compared, worst input setup 2.50 ps (scan_in[0]), input hold 3.01 ps (scan_in[6]), output late 3.60 ps (res_out_tdata[3]), output early 2.28 ps (win_req_data[10]), tolerance 5 ps, pass
  model-check ff func: 612 ports, 1216 slacks compared, worst input setup 2.38 ps (rst_n), input hold 2.78 ps (rst_n), output late 3.31 ps (res_out_tdata[65]), output early 2.45 ps (win_req_data[10]), tolerance 5 ps, pass
  model-check ss shift: 612 ports, 1218 slacks compared, worst input setup 2.50 ps (scan_in[0]), input hold 3.01 ps (scan_in[6]), output late 3.60 ps (res_out_tdata[3]), output early 2.28 ps (win_req_data[10]), tolerance 5 ps, pass
  model-check ff shift: 612 ports, 1218 slacks compared, worst input setup 2.38 ps (scan_in[5]), input hold 2.78 ps (rst_n), output late 3.31 ps (res_out_tdata[65]), output early 2.45 ps (win_req_data[10]), tolerance 5 ps, pass
  model_check failed the dropped pin and the slowed arc, as it should

The clock report lines are those of the slow corner, then of the fast
corner. ``make equiv-final`` proved the routed netlist equal to the RTL (exit 0), with
``scan_en`` at 0 and the SRAMs compared at their pins, and the copy whose
output buffer of ``res_out_tdata[0]`` was made an inverter ended with no
proof (exit 2 after 1,047 s), as it should. The checker's own result lines are in
tools/logs/equiv_final.txt.

Further DRC draws
-----------------

Seeds 1 to 3 of the drc check ran on the build of 8aec38b, whose
layout is this run's bit for bit, each with an out folder of its own; all
passed with no marker in a judged class. With the default draw of this run
they checked 312 of the die's 609 windows (scripts/drc_windows.py;
runs/closure.rst).
