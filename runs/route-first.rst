First routed block
==================

The back-end stages (clock tree, global route, detailed route, ECO, final,
GDS and views) first ran on the placed block of runs/place-first.rst. Two
faults came out of that first pass, and both were fixed in the scripts
before the routed block that the rest of this record describes.

Faults found
------------

- The router left 7 markers where stacked macros touched: the lowest pin of
  the upper macro stood 0.048 um from the M4 obstruction of the lower one.
  The floorplan now leaves 2.16 um between abutting macros and between the
  two window buffer columns, and the detailed route is clean.
- A sign-off run on that first layout failed the equivalence check on four
  macro clock pins (``u_winbuf.g_bank[1].u_high.u_macro/clk`` among them).
  The clock tree stage takes the SRAM clock pins off ``clk`` before building
  the tree and hangs each on the nearest leaf buffer afterwards, and it had
  picked leaf nets behind the rotation unit's and normalizer's clock gates.
  Those SRAMs would have stopped whenever those units were idle. The stage
  now takes only leaf buffers whose input traces back to the ``clk`` port
  without a clock gate. The same run passed lock, size, design, structure,
  coverage, grid and placement; it was stopped there, since its layout was
  to be replaced.

Routed block
------------

At commit 2f99bbb (RTL as at ef23ddf), setup at SS and hold at FF with
parasitics extracted from the routes:

========================== ===================================
Figure                     Value
========================== ===================================
setup WNS / TNS            0 / 0 ps, worst path +9.1 ps
hold WNS at FF             +5.8 ps (+12.6 ps at SS)
router markers             0
global route overflow      186 tracks on 186 gcell edges
cells                      144,717 (126,829 before the tree)
SLVT share                 6.3%
utilization                59% (33,423 um^2 with macros)
========================== ===================================

The clock report of the routed block (scripts/clock_report.tcl):

::

  corner ss, period 943.0 ps
  registers        24994  insertion 297.3 / 314.3 / 330.1 ps (min / mean / max)  skew 32.8 ps
  port registers    1008  insertion 299.6 / 312.7 / 324.9 ps (min / mean / max)  skew 25.3 ps
  port registers off the mean arrival: worst 14.7 ps (u_rx.head_data[19]$_DFFE_PP_), limit 47.2 ps, 0 over
  corner ff, period 943.0 ps
  registers        24994  insertion 181.1 / 191.0 / 202.4 ps (min / mean / max)  skew 21.2 ps

The other own checks on the same database:

::

  slice_check: 3563 registers listed in final.odb, 0 missing, 0 moved, 0 no longer fixed
  SCAN FLUSH PASS: 8 chains
  check_floorplan: all passed
  final          144717 cells  LVT  135663  SLVT   9054  RVT    0  SLVT share   6.3%

Each of these was also run on a damaged copy and failed as it should: the
slice check with one window register moved one site, the scan flush with
one chain cut, and the floorplan check with a macro turned and a pin moved.

What is not right yet
---------------------

Global routing ends with 186 tracks of overflow on the edges of two slice
columns of window registers (x about 82 and 88 um). The detailed router
finds free tracks there and leaves no marker, so detailed routing went ahead
against the project's own rule of starting it only with no overflow. The
cause is the density of the full-height register columns. Two trials from
the same synthesized netlist followed:

================================= ========= ============ ===========
Slice columns                     Overflow  Setup worst  Hold at FF
================================= ========= ============ ===========
gap 0.54 um, every row (this run) 186       +9.1 ps      +5.8 ps
gap 2.16 um, every row            32        +37.4 ps     +7.7 ps
gap 2.16 um, every second row     1         +10.1 ps     +4.4 ps
================================= ========= ============ ===========

The last one is taken into the flow (commit 9120a0f), since only it comes
near no overflow, at the cost of longer wires from the window rows to the
multipliers.

About 16,700 of the cells are hold buffers, mostly on scan paths from
registers on gated clock branches to registers on free ones.
