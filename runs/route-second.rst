Whole sign-off of the routed block
==================================

This is the first whole run of the sign-off command, on the routed block of
commit b235679: the flow of commit 9120a0f (slice columns spread over every
second row), from the synthesized netlist of runs/place-first.rst, with the
RTL as frozen at ef23ddf. It ran as
``signoff run signoff/ftm.toml -j 6 --record``, on a copy of the final DEF
and GDS. The report excerpts below are copied from its log and reports.

Flow figures
------------

================================= ===================================
Figure                            Value
================================= ===================================
setup at SS after routing (flow)  0 violations, worst +10.1 ps
hold at FF after routing (flow)   0 violations, worst +4.4 ps
router markers                    0
global route overflow             1 track on 1 gcell edge
cells                             144,717 (about 16,800 hold buffers)
SLVT share                        6.3%
================================= ===================================

Sign-off excerpts
-----------------

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  size         2 of 2 items passed, 94 s
  PASS  design       14 of 14 items passed, 108 s
  PASS  bench        12 of 12 items passed, 126 s
  PASS  structure    6 of 6 items passed, 159 s
  PASS  coverage     3 of 3 items passed, 195 s
  PASS  placement    4 of 4 items passed, 331 s
  PASS  equiv        6 of 6 items passed, 531 s
  PASS  lvs          7 of 7 items passed, 1416 s
          note: black boxes with no layout, taken as their LEF pins: fakeram7_64x256, fakeram_256x128
          note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
  PASS  crossings    4 of 4 items passed, 2959 s
  PASS  grid         7 of 7 items passed, 3500 s
  PASS  rtl          7 of 7 items passed, 3880 s
          note: not a full proof: 2068 of 76795 compare points rest on 20000 random cycles (u_corr.c_q[10], ...)
  PASS  electrical   13 of 13 items passed, 4666 s
  PASS  parasitics   3 of 3 items passed, 4678 s
  PASS  corners      11 of 11 items passed, 4688 s
  PASS  slack        36 of 36 items passed, 4689 s
          note: paths that touch fakeram7_64x256, fakeram_256x128 are estimates: the timing views are typical only
  PASS  gatesim      18 of 18 items passed, 4713 s
  PASS  power        3 of 3 items passed, 5145 s
          note: activity comes from a run without cell delays, so glitch power is left out
  FAIL  drc          3 of 6 items passed, 6544 s
          fail rule/M6.W.2: 3 of 'Max. vertical width of M6 : 640nm' at (171.58, 72.36) in ftm, ...; stock blocks have none
          fail rule/M6.W.3: 5 of 'M6 vertical width may not be an even integer multiple of its minimum width' at (176.32, 51.34) in ftm, ...; stock blocks have none
          fail rule/V6.S.1-2-3: 27418 of 'Min. spacing between V6 : 45nm' at (153.23, 213.03) in ftm, ... and 27415 more; stock blocks have none
  PASS  mutants      2 of 2 items passed, 6640 s
  PASS  exceptions   3 of 3 items passed, 7322 s
  PASS  constrained  19 of 19 items passed, 7324 s
  PASS  clocks       10 of 10 items passed, 7324 s
  PASS  sdc          20 of 20 items passed, 7325 s
  PASS  macros       11 of 11 items passed, 7442 s
  PASS  ir           2 of 2 items passed, 7707 s
          note: static, with ideal supplies: VDD over its 9 pin shapes on M9; VSS over its 10 pin shapes on M9

From the drop analysis: VDD 12.5 mV worst (1.79%), VSS 9.0 mV (1.29%),
against 2%. Mutants caught: 26 of 30 over all modules and 18 of 20 in
control logic.

Worst slack by mode and corner, from the run's timing reports (ns):

===== ====== ====== ======
Mode  Corner Setup  Hold
===== ====== ====== ======
func  SS     0.0223 0.0183
func  TT     0.1595 0.0143
func  FF     0.2174 0.0080
shift SS     7.4885 0.0183
shift TT     7.6101 0.0143
shift FF     7.6699 0.0080
===== ====== ====== ======

The worst setup path at SS runs from the peak unit's token FIFO
(``u_peak.tok_q``) into the first partial products of its shared
multiplier. The worst hold path at FF is a scan hop from the rotation unit
into a window row register of the correlator.

::

  PASS  routing      6 of 6 items passed, 8184 s
  PASS  goals        2 of 2 items passed, 0 s
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL ftm (not signed off): 27 passed; failed: drc; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run took 2 hours 17 minutes at -j 6, most of it in the gate-level
simulation of both netlists (72 bench runs) and in the DRC deck's 122
windows. Power on the workload is 84.6 mW at TT, 41.9 mW of it in the
macros, and the figures of the run are in runs/signoff.csv, which the
command wrote (``--record``).

Diagnosis and next step
-----------------------

All three DRC classes sit in the power grid. pdngen places the via arrays of
its stacked connections (M2 rails to the M7 stitches, and the M5 macro
straps to the M8 mesh) with V6 cuts 34 nm apart, where the deck wants 45 nm,
and its M6 landing pads over the south-east record queue macros break the M6
width rules. The fix is a wider cut pitch on those connections, with straps
on the intermediate layers where the stacks need them; it takes one more
layout run and a sign-off run, which did not fit in this session. The
pending list was written after the run had started, so the run reports FAIL
rather than OPEN.
