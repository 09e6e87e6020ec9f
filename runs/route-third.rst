Grid vias, second review and the clean sign-off run
===================================================

This record covers the step from the routed block of runs/route-second.rst,
whose only sign-off miss was DRC in the power grid's vias, to a whole
``make signoff`` from a clean checkout of commit 1742ea3. Two changes came
in between: the grid's stacked vias got a wider cut pitch, and the RTL took
the fixes of the second review (doc/design_review.rst, rows 12 to 17).

Grid vias
---------

The DRC misses of route-second came from pdngen's default via arrays in two
stacked connections, the M2 rails to the M7 stitches and the M5 macro
straps to the M8 mesh. Their V6 cuts stood 34 nm apart (the deck wants 45),
and the macro stacks had 24 rows of cuts, which left M6 landing pads
1.572 um tall, over the deck's 0.64 um (M6.W.2), or 0.384 um, an even
multiple of the minimum width (M6.W.3), where an M8 strap only partly
covered a macro. Most of those pads lie over the macros, where the deck does
not look, so only 8 were reported.

Both connections now have a cut pitch of 80 nm (48 nm between cuts), and
the macro stacks at most 6 rows, so that their M6 pads are 0.454 um tall.
The via definitions in the DEF after the change:

::

  via6_7_544_36_1_7_80_80   + CUTSPACING 48 48 + ROWCOL 1 7
  VIA56_6_1_80_80           + RECT M6 ( -23 -227 ) ( 23 227 )
  via6_7_120_1600_6_1_80_80 + CUTSPACING 48 48 + ROWCOL 6 1

A DRC run of the sign-off command on that grid, with the netlist of
route-second re-laid out (``signoff run --only drc,grid,routing`` on a copy),
found nothing in any class that stock blocks do not break, and failed only
on the three pending rows, under which nothing failed any more:

::

  PASS  grid         7 of 7 items passed, 613 s
  PASS  routing      6 of 6 items passed, 2133 s
  FAIL  drc          3 of 6 items passed, 4155 s
          fail pending/rule/V6.S.1-2-3: nothing fails under the pending row ftm:drc:rule/V6.S.1-2-3: remove the row
          note: the deck ran on 122 of the die's 609 windows; --seed draws others
          note: 131453 markers lie in 14 rules that stock blocks break too, and are not judged

The rows were then removed. The fewer cuts did not raise the drop: on the
layout below, VDD reads 9.9 mV (1.41%) and VSS 11.4 mV (1.63%), against
1.79% and 1.29% before.

RTL of the second review
------------------------

The predictor now sends the frame parity in bit 9 of ``win_req_data`` and
marks predictions outside the image or behind the camera with status 8, and
the rotation unit keeps the image size as a banked setting. Synthesis gave
118,403 cells (25,078 registers), against 117,378 at the freeze. The layout
ran with the same scripts and settings at 8 threads, and the clean checkout
rebuilt it bit for bit (the same final DEF checksum in the work tree and
the clean checkout).

================================= =================== ===================
Figure                            route-second        this run
================================= =================== ===================
synthesized cells                 117,378             118,403
placed cells after routing        144,717             147,384
setup at SS after routing (flow)  +10.1 ps            +19.6 ps
hold at FF after routing (flow)   +4.4 ps             +7.3 ps
router markers                    0                   0
global route overflow             1 track             6 tracks on 6 edges
utilization after routing         59%                 59%
================================= =================== ===================

On the new RTL the sign-off mutants check first caught 25 of 30 mutants,
under its bar of 85%. Survivor 28 inverted bit 2 of the image height, and
no prediction fell within 4 pixels of the lower edge. The ``geometry`` case
now puts predictions exactly on the last pixel inside the right and lower
edges and on the first outside, which catches it (26 of 30, and 18 of 20 in
control logic). The other survivors of that draw are argued, not proved, to
be equivalent: 9 and 22 only write a destination register early, before
the value that it keeps is formed, 14 changes the overflow test only for
quotients that saturate either way, 16 inverts a bit on the write into the
record queue that the predictor's write-back inverts again before the warp
reads it, 91 reloads the predictor's copies of the bank settings every
cycle, and a bank never changes under a record, and 97 changes a reset value
of the correlator that the start of every sweep overwrites.

Whole sign-off from a clean checkout
------------------------------------

It ran as ``make signoff THREADS=8 BACKEND_THREADS=8 ROUTE_THREADS=8
SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record`` in a fresh clone of 1742ea3 with an
empty build folder, and took 2 hours 38 minutes: 12 minutes to GDS and
views, 2 hours 28 minutes of sign-off at -j 6, and 9 minutes of own checks.
The lines below are copied from its log.

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  size         2 of 2 items passed, 101 s
  PASS  design       14 of 14 items passed, 120 s
  PASS  bench        12 of 12 items passed, 135 s
  PASS  structure    6 of 6 items passed, 144 s
  PASS  coverage     3 of 3 items passed, 219 s
  PASS  equiv        6 of 6 items passed, 557 s
  PASS  lvs          7 of 7 items passed, 1289 s
  PASS  crossings    4 of 4 items passed, 1732 s
  PASS  grid         7 of 7 items passed, 3155 s
  PASS  power        3 of 3 items passed, 4850 s
  PASS  gatesim      18 of 18 items passed, 4860 s
  PASS  placement    4 of 4 items passed, 4912 s
  PASS  electrical   13 of 13 items passed, 5140 s
  PASS  parasitics   3 of 3 items passed, 5151 s
  PASS  slack        36 of 36 items passed, 5161 s
  PASS  corners      11 of 11 items passed, 5161 s
  PASS  rtl          7 of 7 items passed, 5367 s
  PASS  macros       11 of 11 items passed, 5622 s
  PASS  drc          3 of 3 items passed, 6411 s
          note: the deck ran on 122 of the die's 609 windows; --seed draws others
          note: 130025 markers lie in 15 rules that stock blocks break too, and are not judged
  PASS  mutants      2 of 2 items passed, 6557 s
  PASS  exceptions   3 of 3 items passed, 7895 s
  PASS  constrained  19 of 19 items passed, 7898 s
  FAIL  clocks       8 of 10 items passed, 7898 s
          fail slew/func/TT: 65.141 ps (at most 60), u_rx.staging[5][93]$_DFFE_PP_/CLK; 24 of 25078 pins over
          fail slew/shift/TT: 65.141 ps (at most 60), u_rx.staging[5][93]$_DFFE_PP_/CLK; 24 of 25078 pins over
  PASS  sdc          20 of 20 items passed, 7900 s
  PASS  ir           2 of 2 items passed, 8146 s
  PASS  routing      6 of 6 items passed, 8860 s
  PASS  goals        2 of 2 items passed, 0 s
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL ftm (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

Worst slack by mode and corner, from the run's timing reports (ns):

===== ====== ====== ======
Mode  Corner Setup  Hold
===== ====== ====== ======
func  SS     0.0291 0.0147
func  TT     0.1792 0.0105
func  FF     0.2319 0.0063
shift SS     7.4759 0.0147
shift TT     7.5873 0.0105
shift FF     7.6480 0.0063
===== ====== ====== ======

Coverage is 99.5% of lines and 97.0% of branches, mutants 26 of 30 and 18
of 20, and power on the workload 84.8 mW at TT. The run rewrote
runs/signoff.csv (``--record``), because the RTL and the layout had changed
since the last record.

The project's own checks after it, from the same log:

::

  xcheck: passed, and failed the run with a missing reset
  final          147384 cells  LVT  141139  SLVT   6245  RVT    0  SLVT share   4.2%
  vt_share failed the SLVT-heavy netlist, as it should
  check_floorplan: all passed
  check_floorplan failed the damaged layout, as it should
  port registers off the mean arrival: worst 13.9 ps (u_winbuf.head_data[194]$_DFFE_PP_), limit 47.2 ps, 0 over
  slice_check: 3563 registers listed in final.odb, 0 missing, 0 moved, 0 no longer fixed
  slice_check failed the moved register, as it should
  SCAN FLUSH PASS: 8 chains
  scan_flush failed the cut chain, as it should

A second DRC draw of the same layout (``signoff run --only drc --seed 2``
on a copy) passed as well.

Clock slew and the ECO
----------------------

All 24 pins over the limit hang on one leaf buffer, ``clkbuf_leaf_292_clk``
(BUFx12 at x = 19 um, y = 228 um), beside the west strip. cts.tcl hangs each
SRAM's clock pin on the nearest leaf buffer of the free clock, and both
window buffer macros of pixels 16 to 31 (``g_bank[0].u_high`` at x = 30 um
and ``g_bank[1].u_high`` at x = 66 um) chose this one. Their 50 fF made the
leaf's load 68 to 71 fF, against about 35 to 45 fF on the other leaves, and
its edge 65 ps at TT. The flow's own checks time SS and FF only and passed.

The ECO stage (flow/eco.tcl) now looks for leaves with more than one SRAM
clock pin and moves every SRAM after the first to the nearest free-clock
leaf that drives registers alone, inside an incremental global route, then
routes both nets again. On this layout it moved
``g_bank[1].u_high`` to ``clknet_leaf_291_clk``, 48 um away:

::

  eco: u_winbuf.g_bank\[1\].u_high.u_macro/clk moves from clknet_leaf_292_clk to clknet_leaf_291_clk, 48.2 um from its buffer

=============================== ================ ================
Leaf net                        load before (fF) load after (fF)
=============================== ================ ================
``clknet_leaf_292_clk``         68.4 to 71.3     39.0 to 42.0
``clknet_leaf_291_clk``         12.5 to 15.5     43.5 to 46.5
=============================== ================ ================

Checks of the sign-off command on a copy of the ECO's layout, as far as they
had run when this record was written:

::

  signoff run signoff/ftm.toml --only clocks,slack,electrical,equiv -D layout=COPY -j 6
  PASS  equiv        6 of 6 items passed, 178 s
  PASS  electrical   13 of 13 items passed, 2201 s
  PASS  slack        36 of 36 items passed, 2205 s

  signoff run signoff/ftm.toml --only drc,routing -D layout=COPY -j 5
  PASS  routing      6 of 6 items passed, 1784 s
  PASS  drc          3 of 3 items passed, 3129 s
          note: the deck ran on 122 of the die's 609 windows; --seed draws others

  signoff run signoff/ftm.toml --only clocks,slack,electrical,equiv (continued)
  PASS  clocks       10 of 10 items passed, 4722 s

The worst clock slew at TT is now 46.1 ps (``u_recq.g_upper[3]``, read
data register), with 0 of 25,078 pins over 60 ps, and port skew is
17.8 ps at SS as before. Slack is unchanged to within 0.3 ps at every mode
and corner (func SS +29.1 ps setup, FF +6.3 ps hold). Nothing fails under
the clock slew rows any more, so they left signoff/pending.
The next step is a whole ``make signoff`` from a clean checkout of the ECO
commit.
