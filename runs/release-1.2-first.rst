Release 1.2, first release run
==============================

This run is of commit 0f36cb6, before the two port faults were mended
(619e28b) and before the ECO timed the input paths as sign-off does
(20b1253). The release run of release 1.2 is recorded in
runs/release-1.2.rst.

Run
---

``make signoff THREADS=8 BACKEND_THREADS=8 ROUTE_THREADS=8 SIGNOFF_JOBS=8
SIGNOFF_FLAGS=--release`` in a fresh clone of commit 0f36cb6 with an empty
build folder, on 2026-12-21, from 17:53. The sign-off ended at about 20:17 with SIGNOFF FAIL on the record check alone, after 19 minutes to GDS and views and 2 hours 5 minutes of sign-off at -j 8, and the project's own checks, all of which passed, ended at 20:43: 2 hours 50 minutes in all.

Release 1.2 is the power revision of the RTL (doc/plan.rst, Clock gating):
49 clock gates join the five unit gates, on the SRAM clocks, the SRAM read
registers and register groups that hold. The flow hangs each SRAM's gate on
the free clock near the registers' arrival, times the ECO and final stages
on OpenROAD's extraction with an 8 ps hold margin, and takes the pins from
release 1.1's floorplan. The main figures that the record check compares
were written by a ``--record`` run on the layout of a70bd5c, which differs
from this one only in the pins (runs/signoff.csv); the record check holds
them within 2%. Further DRC draws of this layout ran beside it, each with
an out folder of its own, on a build of 5ed46fd at the same thread counts.
The layout of this run is the same bit for bit as that build of 5ed46fd: the checksums of the clock tree and ECO databases, of final.def, final.gds and final.v agree, and the SPEF files differ only in their date line.

Verdict
-------

The lines below are copied from the run's log; long lines are cut at 200 characters.

::

  signoff 1.6d: ftm (block, asap7); logs in /var/cache/ftm-rel12/ftm/signoff-full
  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         3 of 3 items passed, 1 s
  PASS  design       14 of 14 items passed, 103 s
  PASS  size         2 of 2 items passed, 105 s
  PASS  bench        13 of 13 items passed, 130 s
  PASS  structure    6 of 6 items passed, 150 s
  N/A   antenna      the kit has no antenna rules
  PASS  coverage     3 of 3 items passed, 217 s
          note: 5 points in constant functions, or in code that constants switch off, are not counted
  PASS  equiv        6 of 6 items passed, 422 s
          note: compared only with scan_en = 0
          note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
  PASS  lvs          7 of 7 items passed, 1400 s
          note: black boxes with no layout, taken as their LEF pins: fakeram7_64x256, fakeram_256x128
          note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
  PASS  placement    4 of 4 items passed, 2132 s
  PASS  crossings    4 of 4 items passed, 2953 s
          note: scan_en is taken as 0, so paths along the scan chains are not searched
          note: scan_in[0] is taken as 0, so paths along the scan chains are not searched
          note: scan_in[1] is taken as 0, so paths along the scan chains are not searched
          note: scan_in[2] is taken as 0, so paths along the scan chains are not searched
          note: scan_in[3] is taken as 0, so paths along the scan chains are not searched
          note: scan_in[4] is taken as 0, so paths along the scan chains are not searched
          note: scan_in[5] is taken as 0, so paths along the scan chains are not searched
          note: scan_in[6] is taken as 0, so paths along the scan chains are not searched
          note: scan_in[7] is taken as 0, so paths along the scan chains are not searched
          note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
  PASS  grid         7 of 7 items passed, 3142 s
  PASS  electrical   13 of 13 items passed, 3919 s
          note: neither Liberty nor the SDC limits fanout
  PASS  parasitics   3 of 3 items passed, 3929 s
  PASS  slack        36 of 36 items passed, 3936 s
          note: paths that touch fakeram7_64x256, fakeram_256x128 are estimates: the timing views are typical only
  PASS  corners      11 of 11 items passed, 3936 s
          note: one set of RC rules serves the slow and the fast corner
  PASS  rtl          7 of 7 items passed, 3972 s
          note: compared only with scan_en = 0
          note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
          note: not a full proof: 2042 of 77055 compare points rest on 20000 random cycles (u_corr.c_q[10], u_corr.c_q[11], u_corr.c_q[12] and 2039 more)
  PASS  gatesim      20 of 20 items passed, 4090 s
  PASS  macros       11 of 11 items passed, 4098 s
  PASS  power        3 of 3 items passed, 4556 s
          note: activity comes from a run without cell delays, so glitch power is left out
          note: the power of fakeram7_64x256, fakeram_256x128 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
  PASS  drc          3 of 3 items passed, 4814 s
          note: black boxes with no layout, taken as their LEF pins: fakeram7_64x256, fakeram_256x128
          note: the deck ran on 122 of the die's 609 windows; --seed draws others
          note: 66447 markers lie in 13 rules that stock blocks break too, and are not judged
  PASS  mutants      2 of 2 items passed, 4859 s
          note: all: set aside by rule, without proof, and redrawn: 13. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
          note: survivor 9 (all): rtl/ftm_pred_mac.sv:117: u_pred.u_mac.last3 stuck at 1
          note: survivor 14 (all): rtl/ftm_pred_divider.sv:103: u_pred.u_divider.double_divisor[21] stuck at 0 in '{4'd0, dividend[82:18]} >= double_divisor', in the logic of u_pred.u_divider.overflow ( ...
          note: survivor 16 (all): rtl/ftm_sram_64x256.sv:32: u_recq.u_macro0.wdata[227] inverted at pin wd_in of u_recq.u_macro0.u_macro
          note: survivor 23 (all): rtl/ftm_pred.sv:438: u_pred.u_divider.done stuck at 1 as the condition of 'case (step.dest)', in the logic of u_pred.xp
          note: survivor 91 (control): rtl/ftm_pred.sv:492: 'state == LEVEL' stuck at 1, in the logic of u_pred.g2
          note: survivor 97 (control): rtl/ftm_corr.sv:227: bit 0 of a constant inverted in 'if (rst) begin', in the logic of u_corr.pass_q
  PASS  exceptions   3 of 3 items passed, 6625 s
  PASS  constrained  19 of 19 items passed, 6626 s
  PASS  clocks       10 of 10 items passed, 6627 s
  PASS  sdc          20 of 20 items passed, 6628 s
  PASS  ir           2 of 2 items passed, 6960 s
          note: static, with ideal supplies: VDD over its 9 pin shapes on M9; VSS over its 10 pin shapes on M9
  PASS  routing      6 of 6 items passed, 7207 s
          note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        4 of 4 items passed, 0 s
  PASS  faults       4 of 4 items passed, 232 s
          note: the project is over 3 GB, so its copies lack 55 built files of over 1 MB; a fault's needs = [paths] adds some
  FAIL  record       18 of 19 items passed, 0 s
          fail wire_length_um: 1.3205e+06, recorded as 1.2893e+06 (within 2.58e+04)
  figures: bench_rows=4 bench_feature_interval_cycles=1262 bench_latency_cycles=1307 synth_cells=1.1678e+05 die_area_um2=59183 core_area_um2=57070 cell_area_um2=20252 wire_length_um=1.3205e+06 power_mw= ...
  SIGNOFF FAIL ftm (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels

The one failure is the record check's wire length: 1.3205 m against the
1.2893 m recorded on the candidate layout of a70bd5c, 2.4% more where 2% is
allowed. The candidate's pins were placed by the pin placer for the new
netlist; the release layout takes release 1.1's pins (5ed46fd), which were
placed for release 1.1's netlist, and its wires are longer for it. Every
other recorded figure held: power 49.31 mW against 49.57, setup and hold
within a few ps, cell area 20,252 against 20,223 um^2. The remedy is a
``--record`` of the release layout's figures and another whole run; this
run's verdict stands as SIGNOFF FAIL.

Slack
-----

Worst slack in ns from the run's timing reports:

===== ====== ====== ======
Mode  Corner Setup  Hold
===== ====== ====== ======
func  SS     0.0426 0.0163
func  TT     0.1565 0.0124
func  FF     0.2205 0.0072
shift SS     7.4912 0.0163
shift TT     7.6101 0.0124
shift FF     7.6655 0.0072
===== ====== ====== ======

Hold at FF is +7.2 ps, against +1.0 ps at release 1.1, now that the ECO repairs hold on the same extraction as the sign-off command's.

Before and after
----------------

Release 1.1 figures are those of its release run (runs/release-1.1.rst) and
of runs/power-1.1.rst; release 1.2 figures are from this run unless the row
names another.

======================= ====================== ====================== ====================
Figure                  Release 1.1            Release 1.2            Source of 1.2
======================= ====================== ====================== ====================
power, workload, TT     83.8 mW                49.3 mW                release run
  SRAMs, timing views   23.9 mW                1.3 mW                 release run
  registers             19.1 mW                11.1 mW                release run
  logic                 12.9 mW                12.8 mW                release run
  clock tree and gates  9.9 mW                 6.1 mW                 release run
  SRAMs, fixed figure   18.0 mW                18.0 mW                specification
power idle, cells       36.7 mW                6.4 mW                 power-breakdown-idle
clock gates             5                      54                     synthesis
registers behind a gate 18,792                 22,901                 gate check
clock tree buffers      1,331                  1,604                  final netlist
insertion at SS, mean   343 ps                 342 ps                 clock report
register skew at SS     28.5 ps                28.0 ps                clock report
cells routed            131,425                129,901                final netlist
cell area with macros   32,326 um^2            32,280 um^2            final stage
hold cells              2,450                  2,162                  hold report
setup SS / TT / FF      +33.5/+161.0/+221.9 ps +42.6/+156.5/+220.5 ps release run
hold SS / TT / FF       +15.8/+7.0/+1.0 ps     +16.3/+12.4/+7.2 ps    release run
feature interval x rows 5,048                  5,048                  bench
latency over the sweep  47                     47                     bench
IR drop VDD / VSS       1.93% / 1.53%          1.98% / 1.50%          release run
clock slew at TT        46.2 ps                23.9 ps                release run
signal wire length      1.349 m                1.321 m                release run
line / branch coverage  99.5% / 97.0%          99.5% / 96.2%          release run
mutants all / control   26/30, 18/20           26/30, 18/20           release run
======================= ====================== ====================== ====================

Where the source is not the release run, it is the build of 5ed46fd, the same layout bit for bit. Cell area in the sign-off command's count is 20,252 um^2 against 20,298 at release 1.1. The SLVT share comes from the own checks below.

Power by part
-------------

From ``make power-breakdown`` and ``power-breakdown-idle`` (TT, cells only,
without the specification's fixed 18.0 mW for the SRAMs), on the layout of
release 1.1 and on the release 1.2 layout (build of 5ed46fd, the same bit
for bit as this run's):

==================================== ============ ============ ============ ============
Part                                 1.1 workload 1.2 workload 1.1 idle     1.2 idle
==================================== ============ ============ ============ ============
register clock pins                  15.85        7.82         7.78         2.80
register data                        3.24         3.22         0.08         0.09
clock tree in front of the gates     4.86         2.26         4.86         2.26
clock tree behind the gates          5.25         3.88         0.01         0.01
logic                                13.18        12.82        0.15         0.19
SRAMs                                23.86        1.33         23.85        1.03
total                                66.23        31.32        36.73        6.39
==================================== ============ ============ ============ ============

In mW. Behind the gates, the correlator's branch draws most (2.1 mW in
release 1.2, 0.7 mW of it behind the window rows' gate, which is open in
46% of the cycles), and the predictor's 1.1 mW. Registers on the free clock
fell from 6,286 to 2,177: the port registers, the queue's and window
buffer's control, the peak unit's running maximum and the formatter's
output register. By unit on the workload, the correlator fell from 22.7 to
18.1 mW, the record queue from 14.0 to 0.9 mW, the window buffer from 14.0
to 2.1 mW, the peak unit from 3.8 to 2.2 mW and the parser from 2.3 to
0.7 mW.

The project's own checks
------------------------

From the same log, every own check passed, and each also failed on its damaged input:

::

  xcheck: passed, and failed the run with a missing reset
  gate_bench: 10 runs passed with the clock gate checks
  gate_bench failed the shut shadow gate, as it should
  final          129901 cells  LVT  121004  SLVT   8897  RVT    0  SLVT share   6.8%
  vt_share failed the SLVT-heavy netlist, as it should
  check_floorplan: all passed
  check_floorplan failed the damaged layout, as it should
  gate_check: 54 gates, 22901 registers behind them, 0 failures
  gate_check failed both damaged copies, as it should
  registers        25078  insertion 328.7 / 341.6 / 356.8 ps (min / mean / max)  skew 28.0 ps
  port registers off the mean arrival: worst 12.8 ps (u_winbuf.skid_data[183]$_DFFE_PP_), limit 47.2 ps, 0 over
  SRAM clocks          8  arrival against the registers' mean -59.9 / -27.6 / +20.3 ps (min / mean / max)
  registers        25078  insertion 192.6 / 209.3 / 223.1 ps (min / mean / max)  skew 30.5 ps
  port registers off the mean arrival: worst 9.7 ps (u_winbuf.head_tag[2]$_DFFE_PP_), limit 47.2 ps, 0 over
  SRAM clocks          8  arrival against the registers' mean -38.3 / -19.8 / +10.0 ps (min / mean / max)
  slice_check: 3563 registers listed in final.odb, 0 missing, 0 moved, 0 no longer fixed
  slice_check failed the moved register, as it should
  SCAN FLUSH PASS: 8 chains
  scan_flush failed the cut chain, as it should
  model-check ss func: 612 ports, 1216 slacks compared, worst input setup 1.33 ps (scan_in[6]), input hold 1.85 ps (rst_n), output late 2.53 ps (scan_out[5]), output early 1.42 ps (win_req_data[10]), tolerance 5 ps, pass
  model-check ff func: 612 ports, 1216 slacks compared, worst input setup 1.40 ps (rst_n), input hold 1.87 ps (scan_in[2]), output late 2.57 ps (win_in_tready), output early 1.43 ps (win_in_tready), tolerance 5 ps, pass
  model_check failed the dropped pin and the slowed arc, as it should
  the gate enable check failed the untimed enable, as it should
  power_breakdown failed the cut activity file, as it should

The clock report lines are those of the slow corner, then of the fast
corner; the shift models matched as closely. ``make power-breakdown`` gave
31.32 mW of cells on the workload and ``power-breakdown-idle`` 6.39 mW, on
every pin annotated, the figures of the table above. ``make equiv-final``
proved the routed netlist equal to the RTL (exit 0), with ``scan_en`` at 0
and the SRAMs compared at their pins, and the copy with an inverted output
buffer ended with no proof (exit 2), as it should.

After the run, ``signoff run signoff/ftm.toml --record --only routing``
renewed the wire length in runs/signoff.csv on this layout (1.3205 m), so
that the next whole run is held to the release layout's own figure.

Further DRC draws
-----------------

Further draws of the release 1.2 layout (build of 5ed46fd, the same bit for bit), each ``signoff run signoff/ftm.toml --only drc --seed N -j 2`` with an out folder of its own, ran beside the release run. A memory guard stopped three of them (at 18:21, 18:25 and 19:56) when the release run needed the memory; seeds 3 and 4 were started again, seed 5 was not, and seeds 6 and 7 were stopped at 20:35, 15 windows in, for want of time. scripts/drc_windows.py places each draw's clips in the die's grid of 10 um windows and counts the union:

============ ======== ============== ================ ===========
Draw         Windows  Not drawn      Checked in all   Stock
                      before                          markers
============ ======== ============== ================ ===========
release run  122      122            122              66,447
seed 1       122      78             200              61,920
seed 2       121      63             263              67,360
seed 3       122      44             307              61,008
seed 4       121      29             336              64,558
============ ======== ============== ================ ===========

Every draw passed, with every marker in a class that stock blocks break too.
After five draws, 336 of the 609 windows (55.2%) have been checked at least
once, short of the 90% aimed at; about ten draws are needed for 90%, at 70
to 100 minutes each beside other work.
