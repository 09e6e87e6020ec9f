Release 1.2 run
===============

Release 1.2 is the power revision of release 1.1 (doc/plan.rst, Clock
gating), with two port faults of release 1.1 mended. Its first release run
(runs/release-1.2-first.rst, commit 0f36cb6) failed only the record check.
Before the second one, the RTL, the bench, the sign-off configuration and
the ECO stage changed as below, each with the runs that showed the need.

Port faults
-----------

The locked bench's reset check now starts at edge E+2. On the RTL of
4e28bcc every one of its 10 runs failed at edge 3 (``signoff run --only
lock,design,bench``)::

  fail run/test=directed: BENCH FAIL: 10 errors, after: ERROR at edge 3 (directed): rec_in_tready is not low during reset

The four handshake flags took their reset values from the unit reset
registers at E+2, so they still read high at that edge. In 619e28b they
also clear from the south-edge register, one edge ahead of their units,
and the predictor's gate opens on it. All 11 bench runs then passed, and
``make gate-bench`` passed with a new check that the predictor's gate is
open while the south-edge register is high. That check failed (``u_pred_gate
shut on port reset``) on a copy whose gate enable lacks the register.

The new case ``beyond`` (8b102a1) has 36 records at the reset image size of
4096 x 4096, 19 of them with a rounded quotient of 65,536 or more in x, in
y or both, up to and past the divider's saturation at 2^18. On the RTL
before the mend its first mismatch was record 0x0007 taking a window::

  ERROR at edge 1419 (beyond): request 1: got tag 1 camera 0 level 2 parity 1 origin x 1008 y 122 rsv 00 0000, expected tag 0 camera 2 level 0 parity 1 origin x 397 y 133 rsv 00 0000

With the divider's new flag for a quotient of 65,536 or more it passes.

Retime exemption
----------------

``[[retimed]]`` listed twelve names under a reason that was true of seven.
A copy of the configuration with the Mahalanobis gate's register
(``u_peak.g2det_q``) and the four two-dimensional warp arrays taken off the
list ran the ``rtl`` check alone on the first layout of the mended RTL::

  PASS  rtl          7 of 7 items passed, 1123 s
          note: not a full proof: 2056 of 77064 compare points rest on 20000 random cycles (u_corr.c_q[10], u_corr.c_q[11], u_corr.c_q[12] and 2053 more)

So those five need no entry, and the list now names the seven arrays of
three or more dimensions (28bf107).

Hold at the input ports
-----------------------

The first layout of the mended RTL (``make backend`` at 8 threads) met hold
in the flow's own timing (+8.08 ps at FF) but failed sign-off's
(``--only slack,electrical,clocks``)::

  fail hold/func/TT: -0.00442 ns (at least 0), scan_in[1] to u_pred.u_divider.remainder[18]$_DFFE_PP_/SI; 2 of 51821 endpoints miss, by 0.008393 ns in all
  fail hold/func/FF: -0.010012 ns (at least 0), win_req_ready to u_pred.win_req_valid$_DFFE_PP_/D; 7 of 51821 endpoints miss, by 0.02662 ns in all

OpenROAD, with the sign-off's SPEF and our SDC, read the same path at
-9.87 ps, with the reference register's clock at 191.84 ps. The layout
tool, on the same layout and the flow's SPEF, read it at +14.02 ps with
that clock at 215.78 ps. The layout tool therefore counts a min input delay
from a clock arrival about 24 ps later than sign-off, and its hold repair
left these input paths alone. The releases before had enough delay on
their input paths to hide it.

The ECO stage now has OpenROAD time each round's DEF at FF alone, as
sign-off does (flow/port_hold.tcl), and puts the smallest delay cell that
covers the shortfall in front of every input path end under 8 ps
(20b1253). On this layout the first round found 129 such ends and the
second one, and the ECO ended after two rounds with none. The ECO and
final stages were rerun on the same routed database, and a ``--record``
run of eight checks then passed (8dfb131):

===== ====== ============ ============ =====================
Mode  Corner Setup        Hold         Hold before the change
===== ====== ============ ============ =====================
func  SS     +45.0 ps     +9.3 ps      met
func  TT     +182.9 ps    +11.4 ps     -4.4 ps
func  FF     +232.5 ps    +8.0 ps      -10.0 ps
shift SS     +7.54 ns     +9.3 ps      met
shift TT     +7.64 ns     +11.4 ps     -4.4 ps
shift FF     +7.69 ns     +8.0 ps      -10.0 ps
===== ====== ============ ============ =====================

Release run of 8dfb131
----------------------

``make signoff THREADS=8 BACKEND_THREADS=8 ROUTE_THREADS=8 SIGNOFF_JOBS=8
SIGNOFF_FLAGS=--release`` in a fresh clone of 8dfb131 with an empty build
folder, from 05:02 on 2026-12-22. Its layout was the same bit for bit as
the one recorded above (final.def and final.gds checksums agree). The
sign-off ended after 1 hour 16 minutes with one failure::

  FAIL  ir           1 of 2 items passed, 3276 s
          fail drop/VSS: 2.7027 % (at most 2), 18.9 mV at clkbuf_5_1__f_clk (27.432, 208.44)
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF FAIL ftm (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, levels

Every other check passed, the ``rtl`` check with the narrowed exemption
among them (2,114 s). The own checks had reached the routed netlist's
proof when the run was stopped for the next layout; all before it had
passed, each also failing on its damaged input.

Drop at the row ends
--------------------

The worst VSS drops all sat on tree buffers at the ends of rows beside a
macro: clkbuf_5_1__f_clk (18.9 mV) and clkbuf_leaf_4_clk (14.5 mV) at the
east end of west channel rows, which end at 28.1 um against the window
buffer's west column, and clkbuf_6_1__f_clk (18.4 mV) at the east end of a
row that ends at 168.5 um against the record queue's southern pair. The M7
stitches of one supply stand 10.8 um apart, the two supplies 5.4 um apart,
and the rails run on past the last stitch, fed from one side. In the west
channel the last VSS stitch stands at 18.36 um, 9 um from the buffer.

After the tree is built, each tree buffer now moves to within 2.7 um of the
outermost stitches of both supplies in its row (95d61d9). Rebuilt from the
tree, 177 tree buffers moved, and the ECO again ended after two rounds
(151 input path ends under 8 ps in the first). A run of ``--only
power,ir,slack,clocks,electrical`` on that layout:

::

  PASS  electrical   13 of 13 items passed, 1361 s
  PASS  slack        36 of 36 items passed, 1362 s
  PASS  power        3 of 3 items passed, 1452 s
  PASS  clocks       10 of 10 items passed, 2676 s
  PASS  ir           2 of 2 items passed, 2946 s
  figures: power_mw=48.812 period_ns=0.943 setup_slack_ns=0.040726 hold_slack_ns=0.008068

The worst drop in its voltage files is now 7.4 mV (1.05%) on VSS and
7.5 mV (1.07%) on VDD, against 18.9 and 10.2 mV before. The run was made
with ``--record`` in a scratch clone; its figures were not committed, and
runs/signoff.csv keeps those of 8dfb131, within 2% of these.

Release run
-----------

``make signoff THREADS=8 BACKEND_THREADS=8 ROUTE_THREADS=8 SIGNOFF_JOBS=8
SIGNOFF_FLAGS=--release`` in a fresh clone of d11c7e3 (layout inputs of
95d61d9; d11c7e3 changes only the tool notes), with an empty build folder
under /var/cache, from 09:16 on 2026-12-22. The flow took 16 minutes from
synthesis to GDS and views, the sign-off 70 minutes, the own checks 17.
final.def (sha256 972e92fe...) and final.gds (a8295631...) are the same bit
for bit as those of the row-end run above. The verdict, with the longest
checks::

  PASS  rtl          7 of 7 items passed, 2078 s
          note: not a full proof: 2050 of 77064 compare points rest on 20000 random cycles (u_corr.c_q[10], u_corr.c_q[11], u_corr.c_q[12] and 2047 more)
  PASS  slack        36 of 36 items passed, 2312 s
  PASS  drc          3 of 3 items passed, 2895 s
          note: the deck ran on 122 of the die's 609 windows; --seed draws others
          note: 63567 markers lie in 12 rules that stock blocks break too, and are not judged
  PASS  mutants      2 of 2 items passed, 2980 s
  PASS  ir           2 of 2 items passed, 3815 s
  PASS  routing      6 of 6 items passed, 4083 s
  PASS  record       19 of 19 items passed, 0 s
  figures: bench_rows=4 bench_feature_interval_cycles=1262 bench_latency_cycles=1307 synth_cells=1.1751e+05 die_area_um2=59183 core_area_um2=57070 cell_area_um2=20217 wire_length_um=1.292e+06 power_mw=48.812 period_ns=0.943 setup_slack_ns=0.040726 hold_slack_ns=0.008068 timed_endpoints=1.2919e+05 exceptions=1 excepted_endpoints=0 interval_times_rows=5048 latency_over_sweep=47
  SIGNOFF PASS ftm: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Items of the report:

===================== ======================================================
Item                  Release run of d11c7e3
===================== ======================================================
setup, func           +40.7 ps SS, +185.2 ps TT, +237.8 ps FF
hold, func and shift  +10.6 ps SS, +12.0 ps TT, +8.1 ps FF
                      (FF: rec_in_tdata[24] to u_rx.head_data[24])
setup, shift          +7.52 ns SS
static drop           VDD 1.07% (7.46 mV), VSS 1.05% (7.38 mV)
power, workload, TT   48.81 mW (cells 29.5 mW, SRAMs 19.3 mW)
clock slew, TT        26.4 ps, 0 of 25,081 pins over 60 ps
port registers        18.6 ps off the mean at SS, 18.4 ps at FF (limit
                      47.2 ps), 0 of 1,008 over
register skew, SS     45.6 ps, insertion 331 ps
routing               0 violations, 0 shorts, 0 of 138,920 signal nets open
rtl                   197 of 197 outputs and 23,039 of 25,089 next states
                      proved; 0 differences in 64 random runs
coverage              lines 99.46%, branches 96.32%
mutants               26 of 30, 18 of 20 in control; survivors 9, 14, 16,
                      23, 91, 97
===================== ======================================================

The own checks then all passed, and each failed its damaged input:

::

  xcheck: passed, and failed the run with a missing reset
  gate_bench: 11 runs passed with the clock gate checks
  gate_bench failed the shut shadow gate, as it should
  vt_share failed the SLVT-heavy netlist, as it should
  check_floorplan: all passed
  check_floorplan failed the damaged layout, as it should
  gate_check: 54 gates, 22904 registers behind them, 0 failures
  gate_check failed both damaged copies, as it should
  port registers off the mean arrival: worst 18.7 ps (u_winbuf.head_tag[2]$_DFFE_PP_), limit 47.2 ps, 0 over
  SRAM clocks          8  arrival against the registers' mean -39.0 / -20.0 / +26.3 ps (min / mean / max)
  slice_check: 3563 registers listed in final.odb, 0 missing, 0 moved, 0 no longer fixed
  slice_check failed the moved register, as it should
  SCAN FLUSH PASS: 8 chains
  scan_flush failed the cut chain, as it should
  model-check ss func: 612 ports, 1216 slacks compared, worst input setup 0.55 ps (win_in_tdata[231]), input hold 0.31 ps (scan_in[5]), output late 0.93 ps (res_out_tdata[27]), output early 0.56 ps (res_out_tdata[25]), tolerance 5 ps, pass
  model_check failed the dropped pin and the slowed arc, as it should
  the gate enable check failed the untimed enable, as it should
  equiv-final: EQUIVALENT, with scan_en held at 0 and the eight SRAMs compared at their pins
  equiv-final-bad: no proof for the damaged netlist, as it should

The SLVT share was 4.4% at the final stage (130,975 cells), idle power of
the cells 6.30 mW, and the final stage's clock gate enables had +84.8 ps of
setup and +103.9 ps of hold slack, none untimed. The final netlist holds
2,317 hold cells of the hold repair and 152 delay cells of the port hold
step.

DRC draws
---------

``signoff run signoff/ftm.toml --only drc --seed N -j 3 --out ...`` for
seeds 1 to 9 on the release run's layout, up to five at a time, 24 to 31
minutes each. Every draw passed (0 violations, 60,883 to 65,868 markers in
the rules that stock blocks break too). ``scripts/drc_windows.py`` over the
ten folders: 122 distinct windows each, 414 of the 609 together (68.0%).
The other 195 windows are unchecked.
