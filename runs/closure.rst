Closure after the first sign-off
================================

The whole sign-off of adaa705 (signoff-clean.rst) passed, and is the
baseline here. This record covers what changed after it in the layout
scripts, each at its cause: the outline as a fixed goal, the hold cells, the
global route's overflow, the surviving mutants and the DRC draws. The RTL is
unchanged since adaa705.

Outline
-------

The floorplan used to derive the core from each synthesis at 54%
utilization and 1.4:1. The core is now fixed in flow/settings.tcl at
201.69 x 282.96 um (3,735 sites by 1,048 rows), as derived in the plan from
the freeze synthesis, and the die at 206.01 x 287.28 um = 59,183 um^2, the
specification's new goal (``die_area_um2`` at most 59,183). The floorplan
stage prints the utilization that results, and the floorplan check fails
unless core and die equal these numbers to the database unit:

::

  outline: cells 18910.8 um2, macros 11842.3 um2, core 201.69 x 282.96 um, 53.9% utilization

Hold cells
----------

Cause
~~~~~

At adaa705, 17,354 of the 147,384 routed cells were hold cells
(scripts/hold_report.tcl on the routed database, FF, extracted wires). A
string of hold cells is followed to the pins that it ends on and back to the
cell that launches it, and classed by the clock branch (the unit clock gate
above a register, or the free clock) and leaf buffer of both ends:

=================================== ======== ========
Class                               adaa705  this run
=================================== ======== ========
scan hop, same leaf                 42       0
scan hop, same branch               2,625    109
scan hop, free to gated             823      177
scan hop, gated to free             1,508    189
scan hop, gated to other gated      7,067    555
scan hop, other                     33       21
register data                       1,644    2,719
SRAM input                          1,104    1,358
into logic or several kinds         2,508    768
all                                 17,354   5,896
=================================== ======== ========

The "this run" column is the layout built with the scripts of f46436e
(stages run with 8 threads), which the release run of a61c899
(release-1.0.rst) rebuilt bit for bit.

Seven tenths were on scan hops. The chains were stitched by location after
placement, x-stripes walked by y, so consecutive flops seldom shared a clock
leaf and most hops crossed from one unit's clock branch to another's. The
five unit clock gates sit on the fourth level of the tree, about 100 ps
from ``clk`` at FF, and everything below them is uncommon to two branches.
On a sample of such hops at FF, the launch clock arrived at 181 to 186 ps
(early, the correlator's branch) and the capture clock at 212 to 225 ps
(late, the rotation unit's branch). The rotation unit's branch ran 8 ps
late on the mean (218.9 against 211.4 ps), the 5% derates on the roughly
110 ps of tree below the gates took about 11 ps, and the spread of the
leaves the rest.

How much of the repair came from the margins, counted on the database of
the clock tree stage before hold repair (old stitching, placement
estimates, FF), as register inputs under 12, 8 and 0 ps of hold slack:

================================== ====== ===== ====== ===== ====== =====
Timing                             12 ps        8 ps         0 ps
---------------------------------- ------------ ------------ ------------
\                                  scan   data  scan   data  scan   data
================================== ====== ===== ====== ===== ====== =====
as constrained                     6,802  844   4,806  792   1,793  629
without the 8 ps uncertainty       3,198  759   1,793  629   449    469
without uncertainty and derates    223    178   25     85    1      0
================================== ====== ===== ====== ===== ====== =====

The derates on the uncommon tree are the largest part, the 8 ps hold
uncertainty of the specification the next, and the flow's own 12 ps margin
more than doubled the count of scan inputs to be repaired. The repair also
used BUFx2 and BUFx4 alone (10,946 and 6,408), because the kit's delay cells
fall under the pattern that bars weak cells.

Fixes
~~~~~

All in one run, in f46436e:

- Chains stitched again leaf by leaf once the tree stands (flow/cts.tcl):
  leaves cut by x into eight stripes of equal register count, each chain
  north through the west half of its stripe and back south through the east
  half, registers of a leaf in nearest-neighbour order. Both ends stay near
  the scan pins on the south edge, the chains hold 3,134 or 3,135 flops, and
  the stage lists them in scan_chains.txt. Before hold repair, scan inputs
  under 8 ps fell from 4,806 to 490.
- Hold repaired once on global routes, to 8 ps, and in the ECO stage to
  3 ps on extracted wires, in place of 12 ps at the tree and again at the
  global route. The 8 ps cover the 5 ps by which the detailed route read
  hold worse than the global route's estimate at adaa705. With repair at the
  tree as well, the same layout ended with 6,146 hold cells, and without it
  with 5,688.
- The kit's delay cells HB1 to HB4 freed for hold repair alone. Of the
  5,896 hold cells of the routed block, 3,806 are HB1, 813 HB2, 561 HB3 and
  341 HB4, and 375 are buffers.
- Each SRAM's clock on a leaf of its own, so the ECO no longer moves one.

Chains within one clock-gate group were weighed and not taken: with leaf
order, hops between two branches fell to 921 cells, and walking each unit's
registers apart would add long hops across the die.

What stayed at f46436e
~~~~~~~~~~~~~~~~~~~~~~

5,896 hold cells remained, against the aim of 3,000. They were read then
as follows; the next section shows that this reading of the first class was
wrong, and that most of the strings were padding rather than need.

- 2,719 on register data, nearly all on the template hand-off from the
  warp's ``store`` to the correlator's ``shadow_*_q`` registers, one AO32
  multiplexer apart, from the warp gate's branch to the correlator gate's.
  On a sampled path the correlator's leaf was clocked 31 ps after the
  warp's at FF. Removing them needs those two branches balanced within a few
  ps at FF, or the hand-off retimed in the RTL, which is frozen.
- 1,358 at SRAM inputs, whose timing model asks for 50 ps of hold at every
  corner (the typical view serves both), against about 30 ps of clock to
  output and wire.
- 1,051 on scan hops between leaves, about one for each of the 1,222 leaf
  buffers, whose boundaries the chains cross.

Padding by the repair
~~~~~~~~~~~~~~~~~~~~~

The strings that stayed were longer than their paths needed. On the routed
database of f46436e, at FF on extracted wires, the string before each
register or SRAM pin was set against that pin's hold slack: for most of
them the slack exceeded the string's own delay by 10 to 40 ps, so the pin
would have met hold with the string taken out, and by an estimate from the
delay of each string's cells about 1,600 of the 5,896 cells were needed for
3 ps of slack. The template hand-off was the largest case: on a sampled path
from ``u_warp.store[21][1]`` to ``u_corr.shadow_pixels_q[190]`` two HB1
cells gave 20.7 ps, and the path ended with 34.7 ps of hold slack. The
clock branches were not the cause: the correlator's registers were clocked
7.4 ps after the warp's on the mean at FF (early arrivals), and the difference that the path
saw, after the common part of the tree, was 29.7 ps including the derates.

The global route's log gave the cause. Its hold repair found 2,160 ends
under the 8 ps margin (worst -47.3 ps at FF, -49.6 at SS, 13,507 ps of
total negative slack) and added 5,202 hold cells, 2.4 an end, where the
average end was about 14 ps short of the margin, about one HB1 and a half. The
layout tool's repair also keeps slack in hand at ends that already meet
the margin; the tool has an option by which it mends only the ends that
miss it. Reading the estimates from the extraction rules instead of the
wire values (tried alone on the same database) changed little: 1,853 ends
and 4,811 cells.

Fix, in 1c8ac26 and 8aec38b: the option stands in the tool hook, and the
flow passes the hook's options to both hold repairs, at the global route
and in the ECO. With the same clock tree database (bit for bit), the global
route's repair added 1,998 cells for the same 2,160 ends. With the ECO's
margin at 3 ps it added 48 cells in one round (314 before), and hold at FF
ended at 3.33 ps in the flow's own timing, against 8.30 ps before. Flat
timing at the top can read hold inside a block a few ps worse than the
block alone, so 8aec38b raised the ECO's margin to 6 ps: 72 cells in one
round. The routed block of 8aec38b, built by ``make backend`` at 8 threads
from an empty folder:

=================================== ======== ======== ========
Class                               adaa705  f46436e  8aec38b
=================================== ======== ======== ========
scan hop, same leaf                 42       0        0
scan hop, same branch               2,625    109      53
scan hop, free to gated             823      177      82
scan hop, gated to free             1,508    189      99
scan hop, gated to other gated      7,067    555      278
scan hop, other                     33       21       17
register data                       1,644    2,719    821
SRAM input                          1,104    1,358    758
into logic or several kinds         2,508    768      342
all                                 17,354   5,896    2,450
=================================== ======== ======== ========

The flow's own timing of the routed block (extracted, SS and FF in one
session) read setup at SS 24.53 ps (24.97 before) and hold 6.17 ps at FF
and 14.64 ps at SS (8.30 and 23.45). Register inputs with less than 8 ps of
hold slack at FF: 31 (none before). The SRAM inputs keep 758 cells for the
model's 50 ps of hold, and the template hand-off 777.

The sign-off command's own timing of the same layout (``--only`` runs with
``--record`` and of electrical, corners and macros, each with its own out
folder) read setup at SS +33.5 ps and hold +15.8 ps at SS, +7.0 ps at TT
and +1.0 ps at FF. The worst hold is a scan hop,
``u_warp.blend_top[1][14]`` to the scan input of
``u_pred.record_tail[6]`` through one HB2, which the flow's timing reads
at +7.5 ps: the sign-off command's extraction puts the capture leaf behind
the predictor's clock gate 9.0 ps later and the launch leaf 2.8 ps later
than the flow's does. So the 6 ps that the ECO keeps on the flow's timing
are 1.0 ps on the sign-off command's, where f46436e kept 8.2 ps. An ECO
round that reads the sign-off command's parasitics would close that gap;
it was not tried.

2,450 hold cells now remain, under the aim of 3,000. The 31 ps read on the
hand-off at f46436e was the late capture clock against the early launch
clock with the derates, on branches whose means lie 7 ps apart, and it did
not need the strings that the repair had laid.

Global-route overflow
---------------------

At adaa705 the global route ended with 6 tracks on 6 edges of overflow
after repair, and with the chains stitched by leaf with 12. The congestion
reports placed every edge in a gcell column under an M7 stitch (x = 88.35,
93.48, 99.18 and 104.31 um, under the stitches at 88.56, 93.96, 99.36 and
104.76), all but two of them vertical. pdngen made each via stack from the
rails up to a stitch as wide as the stitch (0.544 um), which closes every M3
and M5 track in that column at each rail. Two of the columns also held a
slice column of registers (``tmpl_q`` at 104.22 um), whose pins need the same
tracks.

Fixes, in 8323aeb:

- The stacks under the stitches are two vias wide (``-max_columns 2``).
  This left one edge in the correlator.
- The slice columns keep a routing cell (0.57 um) clear of every stitch;
  ``stage_row_q`` and the groups east of it moved east by 6 to 22 um.
- The placer aims at 90% of the routing capacity where it swells cells
  (``-routability_target_rc_metric 0.9``), since about 10,000 cells come
  after placement. The share of the die above what detailed routing can fill
  fell from 2.9% to 1.0%.
- The global-route stage routes the repaired block once more in full, reads
  the overfull edges from the router's closing table and its report, and
  stops with an error if any remain. A run with one edge left failed so.

The layout of f46436e routes with no overflow after the first route and
none after repair, and the detailed route ends with 0 markers.

The narrower stacks cost static drop: in the release run the worst drop on
VDD rose from 1.41% (adaa705) to 1.91%, against the 2% limit, and on VSS
fell from 1.63% to 1.53%. The block now leaves 0.09% of its share on VDD
to spare. A third column of vias, or stacks that stay wide outside the
correlator, would buy margin back; neither was tried.

Surviving mutants
-----------------

The six survivors of the mutants check (9, 14, 16 and 22 over all modules,
91 and 97 in control logic) are taken one by one in runs/mutants.rst. None
of them can move an output under inputs that the interface allows, so no
bench case can kill them, and the equivalence checker proved none: four
runs ended without a proof and two found the difference at a macro pin or
at the predictor's own ports, where the invariant that hides it does not
hold. They stay survivors, as the bars allow, and the README lists them as
a weakness. The figures stay at 26 of 30 and 18 of 20.

DRC beyond the sampled windows
------------------------------

Each draw of the sign-off command's drc check runs the kit's deck on 122 of
the die's 609 windows of 10 um. On the layout of f46436e (bit for bit the
layout of the release run), the default draw and further draws, each
``signoff run signoff/ftm.toml --only drc --seed N -D layout=...`` with an
out folder of its own, all passed, with every marker in a class that stock
blocks break too. scripts/drc_windows.py places each draw's clips in the
window grid and counts the union:

============ ======== ============== ================ ===========
Draw         Windows  Not drawn      Checked in all   Stock
                      before                          markers
============ ======== ============== ================ ===========
default      122      122            122              62,536
seed 1       122      82             204              61,313
seed 2       122      65             269              63,741
seed 3       121      40             309              59,690
seed 4       122      31             340              62,968
============ ======== ============== ================ ===========

After five draws, 340 of the 609 windows (55.8%) have been checked at least
once. The clips of seed 3 fill 121 windows, since two of them fall into one
window by the centre of their smallest box.

The stock markers are in V5.M6.AUX.2, V6.M7.AUX.2, V2.M3.AUX.2, M1.S.2,
LIG.S.4-5, V7.M8.AUX.2, M4.S.5, M5.S.5, V4.M5.AUX.2 and a few dozen in
GATE.S.1, M4.S.3, M4.S.4, LIG.LISD.S.7, V0.S.1 and GATE.ACTIVE.S.4. The
default draw of adaa705 counted 130,025 of them; the narrower via stacks
under the stitches halved that. No marker fell in a judged class, so there
was nothing to fix. A draw takes about an hour on four cores.

The hold repair of 8aec38b changed the routing, so the layout of release
1.1 (8d12771, the same bit for bit as that of 8aec38b) was drawn again:

============ ======== ============== ================ ===========
Draw         Windows  Not drawn      Checked in all   Stock
                      before                          markers
============ ======== ============== ================ ===========
default      122      122            122              62,140
seed 1       121      82             204              60,519
seed 2       122      65             269              63,491
seed 3       121      43             312              60,142
============ ======== ============== ================ ===========

The default draw is that of the release 1.1 run; the seeds ran beside it on
the build of 8aec38b. All passed with no marker in a judged class. After four draws, 312 of the 609 windows
(51.2%) of this layout have been checked at least once.

Whole run
---------

The whole ``make signoff`` of a61c899 with the release bars
(release-1.0.rst) passed 29 checks, every own check and the four planted
faults, and failed the ``rtl`` check on the names that its second RTL
reading gives arrays of three or more dimensions. Those arrays are now
listed under ``[[retimed]]`` (d2ba119). A whole run of 98b5fd9, the same
layout with that entry, was started and stopped after 1 hour 4 minutes of
sign-off to give the machine to the run of the hold change; the checks
that it had finished had passed.

The whole ``make signoff`` of 8d12771, with the hold change and the
``[[retimed]]`` entry, from a clean checkout with the release bars
(release-1.1.rst), gave SIGNOFF PASS: 30 checks passed, 4 were not
applicable, the four planted faults were caught, the record check held 19
figures within 2%, and every own check passed. Its layout is the same bit
for bit as that of 8aec38b on which the figures above were read.

Before and after, release 1.0 (a61c899) against release 1.1 (8d12771),
both from their whole runs:

================================== ========================= =========================
Figure                             Release 1.0               Release 1.1
================================== ========================= =========================
hold cells                         5,896                     2,450
routed cells                       134,871                   131,425
cell area                          20,494 um^2               20,298 um^2
worst setup, func SS               +31.2 ps                  +33.5 ps
worst hold, SS / TT / FF           +23.4 / +12.4 / +8.2 ps   +15.8 / +7.0 / +1.0 ps
power on the workload, TT          83.8 mW                   83.8 mW
IR drop, VDD / VSS                 1.91% / 1.53%             1.93% / 1.53%
clock slew at TT                   46.1 ps                   46.2 ps
port registers off the mean, SS    15.4 ps                   15.9 ps
sign-off verdict                   FAIL (rtl)                PASS
================================== ========================= =========================

