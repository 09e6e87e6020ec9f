Menkalinan-FTM plan
===================

Menkalinan-FTM is the gyro-aided feature tracker of the headset SoC. It takes
track records from the pyramid fetch, predicts where each feature has moved
from the gyro-integrated rotation, requests a 32x32 search window at the
pyramid level that covers the prediction's uncertainty, scores all 625
offsets of a rotated 8x8 template by normalized cross-correlation, and
returns each record marked tracked or lost. The SoC has one instance, shared
by its six tracking cameras. It is hardened as one flat ASAP7 block that runs
at 1.06 GHz (0.943 ns) at SS, 0.63 V, 100 C, with hold also met at FF. The
design is flat, so ``ftm`` is the only level and there is no timing across
levels to check.

Ports, packets, register map, result fields, reset behaviour and the
outcome of every resource conflict are in the interface specification
(doc/interface.rst). This document covers the function, the arithmetic, the
schedule and the physical plan.

Data flow
---------

Data flows from west to east.

============== ================ ============================================================
Unit           Module           Job
============== ================ ============================================================
parser         ``ftm_rx``       splits ``rec_in`` into records for the queue and packets for
                                the rotation unit, and holds a frame mark until its bank is free
rotation       ``ftm_rot``      integrates gyro samples, forms each camera's homography and roll
record queue   ``ftm_recq``     64 records, one 1024-bit word each across four macros
predictor      ``ftm_pred``     maps the position through H, propagates the covariance, picks the
                                level, allocates a window slot and sends ``win_req``
window buffer  ``ftm_winbuf``   16 slots of 32 rows in two banks
warp           ``ftm_warp``     bilinear 8x8 template turned by the roll, with e and A
correlator     ``ftm_corr``     ROWS row units of 8 multipliers, C, S1 and S2 for each offset
normalizer     ``ftm_norm``     signed squared NCC in Q1.15, one score a cycle
peak and gate  ``ftm_peak``     running maximum, parabolic fit, Mahalanobis gate
formatter      ``ftm_tx``       result FIFO and ``res_out``
============== ================ ============================================================

Records stay in order from the parser to ``res_out``. The predictor writes
its results back into the record's queue entry, and the warp reads the whole
entry back, so no side FIFO is needed between the predictor and the
correlator. Windows may arrive in any order, but sweeps run in record order:
the correlator waits for the window of the next record.

Frames and banks
----------------

The parser keeps a frame parity bit, 0 after reset, and tags every record
with it in bit 127 of the queue word. A frame mark toggles the parity, and
the rotation unit forms the six homographies and rolls of the new frame
into the bank of the new parity and copies the shadowed settings there. The
predictor, the warp and the gate read the bank of the record's parity. The
frame mark waits at the parser until no unretired record has the new parity,
and the parser holds every packet while the rotation unit is busy, so a bank
is never rewritten under a record that uses it.

Arithmetic
----------

All arithmetic is exact integer arithmetic unless a rounding is named.
``rnd(v, k)`` is ``(v + 2^(k-1)) >> k`` with an arithmetic shift (round half
up), and ``rha(n, d)`` is n/d rounded half away from zero. The reference
model (model/) is the definition where this text is short.

Rotation and prediction. The formats of the quaternion, the homography, the
Jacobian and the shared multiplier are given in doc/front.rst. The predictor
gives the predicted position in Q12.4 at level 0 (rounded half away from
zero, clamped to 0 to 65535) and the propagated covariance
S' = J S J^T + q I in Q16.8 (xx and yy clamped to 0 to 2^24-1, xy to the
signed 24-bit range).

Outside the image. With w_raw the divisor before its floor of 2^24 and
qx, qy the rounded quotients before clamping, the record leaves lost with
status 8 and takes no window slot when ``w_raw < 2^24``, ``qx < 0``,
``qy < 0``, ``qx >= 16 * width`` or ``qy >= 16 * height``, with the image
size of the record's bank. A point behind the camera has w_raw of 0 or less,
and one far off the image a tiny w_raw and a huge quotient, so both are
caught here. The predicted position is still reported, clamped to 0 to 65535.

Level. L is the smallest of 0 to 3 for which
``g2 * max(xx', yy') <= (144 * 4^L) << 16``. If none, the record leaves lost
with status 1 and takes no window slot.

Window origin. With the predicted position x' in Q12.4,
``origin_x = (x' >> (4 + L)) - 15`` in level-L pixels, and likewise y. The
template centre at offset dx then lies at ``origin_x + dx + 3.5``, so offset
12 is within half a pixel of the prediction.

Template. The template samples the patch at a pitch of 2^k patch pixels,
so that it shows the feature at the scale of the search level. Template
pixel (r, c), with r the row and c the column from 0 to 7, samples the
patch at

::

  a  = cos * (2c - 7) - sin * (2r - 7)        cos, sin: the roll, signed Q2.14
  b  = sin * (2c - 7) + cos * (2r - 7)
  k  = search level - patch level             -3 to 3
  px = 1152 + rnd(a, 7 - k)                   patch column in Q.8, 1152 is 4.5
  py = 1152 + rnd(b, 7 - k)

px and py are clamped to 0 to 2304 (9.0). With ix = px >> 8, fx = px & 255,
and p(i, j) the patch pixel at row i, column j, indices clamped to 9:

::

  v = p(iy, ix)   * (256 - fx) * (256 - fy) + p(iy, ix+1)   * fx * (256 - fy)
    + p(iy+1, ix) * (256 - fx) * fy         + p(iy+1, ix+1) * fx * fy
  sample = rnd(v, 16)

With sum the sum of the 64 samples, ``mean = rnd(sum, 6)``, the template is
``t = sample - mean`` (signed 9 bits), ``e = sum - 64 * mean`` (-32 to 31),
``T2`` is the sum of t^2, and ``A = 64 * T2 - e^2``. A = 0 is a flat template
(status 2): the record has no sweep.

Correlation. Window pixel W(y, x), y and x from 0 to 31. For each offset
(dx, dy), both from 0 to 24:

::

  C  = sum over r, c of t(r, c) * W(dy + r, dx + c)      signed 23 bits
  S1 = sum over r, c of W(dy + r, dx + c)                14 bits
  S2 = sum over r, c of W(dy + r, dx + c)^2              22 bits

The sweep is serpentine. Line dy runs from 0 to 24, dx from 0 to 24 on even
lines and from 24 to 0 on odd ones. At 8 rows one offset is scored a cycle,
at 4 rows one every two cycles.

Score. For each offset:

::

  N  = 64 * C - e * S1            |N| < 2^28
  B  = 64 * S2 - S1^2             28 bits
  P  = N^2,  D = A * B            56 bits, P <= D
  if D = 0: score = 0
  s  = leading zeros of D in 56 bits
  Dt = (D << s) >> 40             16 bits, 2^15 <= Dt < 2^16
  Pt = (P << s) >> 40             16 bits, Pt <= Dt
  i  = (Dt >> 7) & 255
  T  = floor(2^25 / (2^15 + 128 i + 64))      reciprocal seed table, 256 entries
  E  = 2^26 - Dt * T
  R  = (T * E) >> 19              reciprocal of Dt, about 2^31 / Dt
  M  = (Pt * R + 2^15) >> 16
  score = min(M, 32767) if N >= 0, else -min(M, 32768)

This is the exact squared NCC of the template and the window, because the
rounded mean leaves the template sum e. It is bounded by 1 in magnitude, and
the 16-bit operands and the reciprocal's one Newton step keep M between 2.22
units below and 1.49 units above 2^15 P / D. A flat window (B = 0) scores 0,
and the flat flag travels with the score.

Peak. The running maximum takes each score in its arrival cycle and keeps
the earlier offset on a tie (sweep order). At the end of the sweep the peak
(dx, dy) and its four neighbours sL (dx-1), sR (dx+1), sU (dy-1) and sD
(dy+1) are known. In order:

- B = 0 at the peak: status 3.
- dx or dy equal to 0 or 24: status 4.
- peak score under the minimum score (signed compare): status 5.
- otherwise the fit and the gate run.

Fit. ``fx4 = rha(8 * (sL - sR), sL - 2 * s0 + sR)`` and likewise fy4 from sU
and sD, 0 where the denominator is 0. Because s0 is the maximum, both lie
within -8 to 8 (half a pixel in Q.4). The measured position at level 0 is

::

  mx = (((origin_x + dx) << 4) + 56 + fx4) << L      clamped to 0 to 65535

and likewise my. Within the window, pixel (i, j) lies at level-L coordinate
(origin_x + j, origin_y + i), and the template centre at offset dx at
origin_x + dx + 3.5. Shifting by L converts a level-L coordinate into a
level-0 one (the interface specification, Coordinates), so mx, x' and the
gate's displacement are all in level-0 pixels.

Gate. With d = (mx - x', my - y') in Q.4 at level 0 and the propagated
covariance (xx, xy, yy):

::

  lhs = yy * dx^2 - 2 * xy * dx * dy + xx * dy^2
  det = xx * yy - xy^2
  pass if 256 * lhs <= g2 * det, else status 6

Schedule
--------

At 8 rows a feature takes 625 sweep cycles and at most 15 changeover cycles
(9 row reads before the first offset and the template swap), so 640 cycles a
feature and 1.45 ms for a frame's 2,400 features. At 4 rows it is 1,280
cycles and 2.90 ms. Both are within the 3 ms pose-latency budget. A record
without a sweep (status 1, 2, 7 or 8) between two swept records adds up to
34 cycles, so their results can leave 671 cycles apart instead of 637 at 8
rows (1,296 instead of 1,262 at 4).

A slot is held from its request until its last row has been read, which is
F + 647 cycles for a fetch latency F, counted from the request's transfer to
the first beat of its window. Sixteen slots at 640 cycles a feature
therefore cover F up to 16 * 640 - 647 = 9,593 cycles, and the design claims 9,500
(19,000 at 4 rows).

Latency from the last window beat in to the first result beat out, for a
record that meets no contention:

=================================== ========= =========
Step                                8 rows    4 rows
=================================== ========= =========
port register and write             2         2
window fill (9 row reads)           10        10
sweep                               625       1,250
correlator pipeline                 3         3
normalizer                          8         8
running maximum                     1         1
fit and gate                        20        20
result FIFO and port                3         3
total                               672       1,297
bound                               700       1,330
=================================== ========= =========

At fetch latencies under about 11 cycles the template can be up to 11
cycles late for its window, and the latency reaches 1,307 cycles at 4 rows
(682 at 8), still within the bound. The totals hold from a fetch latency of
about 11 cycles on.

Memories
--------

=============== ==================== ===== ===============================================
Memory          Macro                Count Organization
=============== ==================== ===== ===============================================
window buffer   ``fakeram_256x128``  4     two banks of 256 x 256 bits; in each bank one
                                           macro holds pixels 0 to 15, one pixels 16 to 31
record queue    ``fakeram7_64x256``  4     64 words x 1024 bits, one record a word
=============== ==================== ===== ===============================================

Slot s lives in bank s mod 2 at rows 32 (s div 2) to 32 (s div 2) + 31.
The macros are single-port and sit behind ``ftm_sram_256x128`` and
``ftm_sram_64x256``, which register the read data in the cycle after the
read, so a read issued in cycle t is valid from cycle t+2. Chip enables are
held low while ``scan_en`` is high. The kit's macros have typical timing
views only, so sign-off derates them by 10% and every figure that rests on
them is an estimate. The kit gives ``fakeram7_64x256`` no simulation model
and its model of ``fakeram_256x128`` ORs each write into the old word, so
tb/models holds the project's own models of both.

Clocks, reset and test
----------------------

There is one clock, ``clk``, with one SDC clock of that name in each mode:

====== ========= ===================================================
Mode   Period    Use
====== ========= ===================================================
func   0.943 ns  functional; ``scan_en`` held 0 by case analysis
shift  10 ns     scan shift at 100 MHz; ``scan_en`` left free, so
                 both shift and capture paths are timed
====== ========= ===================================================

The rotation unit, predictor, warp, correlator and normalizer each sit
behind an ICGx1 clock gate in ``ftm_clock_gate``, with the test enable on
``scan_en``. A gate is open while its unit has work and while the unit is in
reset, since a synchronous reset needs clock edges. Register groups and the
SRAMs have gates of their own, as the next section describes.

``rst_n`` is registered at the south edge and once more for each unit, so
the block enters and leaves reset two edges after ``rst_n`` changes. The
handshake outputs of the four streams clear from the south-edge register,
one edge ahead of their units, so that no transfer completes at the edge
where the units reset. The interface specification states the lag at the
ports. Control registers are
reset, the quaternion to identity among them. Datapath registers are not.

Every flip-flop is a scan flip-flop (SDFH). The flops are swapped after the
floorplan, and eight chains are stitched by location after the first global
placement, with ``scan_in`` and ``scan_out`` on the south edge. Once the
clock tree stands, the chains are stitched again leaf by leaf, so that a hop
between two registers of one leaf buffer shares the whole tree and needs no
hold cells. Leaves are cut by x into eight stripes of equal register count,
and each chain runs north through the west half of its stripe and back south
through the east half. The flow lists every chain in order in
``scan_chains.txt``. ASAP7's SDFH has only an inverted output, so every hop
inverts, and the scan shift simulation allows for it.

Clock gating
------------

Power on the workload at TT was 83.8 mW at release 1.1. Of that, 18.0 mW is
the fixed figure that the specification gives the SRAMs for analysis (2.0 mW
for each 256x128 and 2.5 mW for each 64x256), and the rest is cell power.
Two parts of the cell power are spent on clock edges that do nothing:

- Each SRAM's timing view charges 1.345 pJ on every clock edge, whether or
  not ``ce_in`` is high, which is 2.85 mW a macro and 22.8 mW for the eight.
  The enables already rise only on cycles that read or write, so lowering
  them further saves nothing. The SRAM clock itself must stop.
- A register that takes the clock while it holds draws about 1.2 uW at TT,
  almost all of it in its clock pin. The parser, queue, window buffer, peak
  unit and formatter run on the free clock, and inside an awake unit most
  registers hold between loads.

The five unit gates stay as they are. The rotation unit's banks, 7,400 of
its 9,552 registers, sit behind its unit gate, which is closed in all but a
few percent of the workload's cycles, so they draw 0.2 mW together and get
no gate of their own.

Each new gate is an ``ftm_clock_gate`` in front of one register group, with
the test enable on ``scan_en``. The register keeps its own load enable, so a
gate that opens more often than needed changes nothing but power.

========================= ============================ ======= ==================================================
Gate                      Registers                    Bits    Enable
========================= ============================ ======= ==================================================
``u_macro_gate`` (8)      SRAM clock pin               --      ``ce``, the access enable of the wrapper
``u_read_gate`` (8)       SRAM read data register      128/256 ``read_d``, a read in the cycle before
``u_rx.u_staging_gate``   record staging               896     ``head_valid & (start_record | state == PARSE_RECORD)``
``u_corr.u_shadow_gate``  shadow template and token    810     ``shadow_load``
``u_corr.u_template_gate`` active template, e and A    610     ``start_sweep``
``u_corr.u_window_gate``  working window rows          2,048   ``fill_arrive | line_change | rotate_left | rotate_right``
``u_corr.u_stage_gate``   staged window row            256     ``arrive_q``
``u_peak.u_token_gate``   token FIFO                   784     ``emit | tok_valid``
``u_peak.g_line`` (25)    one entry of the line        16      ``sc_valid & sc_dx == k``
``u_tx.g_entry`` (2)      one result FIFO entry        256     ``res_valid & write_ptr == k``
========================= ============================ ======= ==================================================

The bit counts are those of the synthesized netlist. About 22,900 of the
25,078 registers then sit behind a gate, against 18,792 at release 1.1.

The port and skid registers of ``rec_in`` and ``win_in`` stay on the free
clock. A gate in front of them put them about 30 ps after the registers'
mean arrival, and the port budgets count from a register near the mean, so
a trial layout missed hold at FF by 9.7 ps from ``rec_in_tdata``. Their
gates would have saved about 0.9 mW.

Expected saving
~~~~~~~~~~~~~~~

The figures below come from the workload at TT on the release 1.1 layout,
by instance, and from the share of cycles in which each gate was open in the
same workload on a trial layout of this RTL. A gate saves about its
registers' power times the share of cycles in which it is shut, since the
clock pin's energy dominates a register that holds.

============================= ============ ================ ============== ===============
Group                         Registers    Power at 1.1     Gate open      Saving
============================= ============ ================ ============== ===============
SRAM clocks (8)               --           22.8 mW          0.1 to 2.5%    22.6 mW
SRAM read data (8)            1,517        1.86 mW          0.1 to 1.3%    1.84 mW
record staging                896          1.11 mW          1.4%           1.09 mW
shadow template               810          0.91 mW          0.07%          0.91 mW
active template               610          0.68 mW          0.07%          0.68 mW
window rows                   2,048        3.40 mW          46%            1.2 mW
staged row                    256          0.29 mW          2.3%           0.28 mW
token FIFO                    784          1.04 mW          0.15%          1.04 mW
line entries (25)             400          0.49 mW          1.8%           0.48 mW
result FIFO entries (2)       512          0.66 mW          0.04%          0.66 mW
registers in all              7,833        10.4 mW                         8.2 mW
============================= ============ ================ ============== ===============

The window rows shift or turn in about half of the cycles, so their gate
saves only the clock pins of the other half (2,048 registers at about
1.1 uW, 1.0 to 1.2 mW). The read data registers are 1,536 bits in the RTL,
of which synthesis keeps 1,517. Behind the shut gates, the tree's buffers
stop too. At release 1.1 the tree drew 9.9 mW for 25,078 clock pins, of
which about 15,500 were clocked in most cycles (the rotation unit's 9,552
sit behind a gate that is open in 1.3% of the cycles). The new gates shut 7,833 of those, about
half, so about 4 mW of the tree's power is expected to go. The expected
total is 83.8 - 22.6 - 8.2 - 4.0 = 49.0 mW, against the goal of 71.0 mW. The
18.0 mW that the specification gives the SRAMs stays, and so does most of
the logic's 12.9 mW, whose inputs move whether or not a register behind
them loads.

Most of the saving, 22.6 mW, rests on the SRAM timing view's charge on
every clock edge, which the power analysis counts on top of the
specification's fixed 18.0 mW. Without it the registers and the tree alone
would bring the block to about 70 mW, just under the goal. The power run
takes the activity of every gated clock net from the workload, so a gate
that never shuts would show no saving.

Where the gates sit
~~~~~~~~~~~~~~~~~~~

A gate inside a unit takes the unit's clock, so the correlator's four gates
stand behind ``u_corr_gate``. The placer puts each gate among its registers
and the tree builder builds a branch behind it, balanced against the free
branches. The unit reset registers stay on the free clock, so a unit gate
sees its reset even while the unit has no work. The predictor's gate also
opens on the south-edge reset register, which clears ``win_req_valid`` one
edge ahead of the unit.

Each SRAM's gate drives only the SRAM's clock pin, and the tree builder does
not balance it. Its ICGx1 is made an ICGx4 after placement and set beside
the clock pin, outside the halo. Once the tree stands, its clock input is
hung on the free clock, on whichever input or output net of a free-clock
tree buffer within 40 um clocks the SRAM nearest 20 ps ahead of the
registers' mean arrival at SS, with the gate's own delay measured where it
first hangs. The gate with the SRAM's 25 fF is slower than a tree buffer,
so a gate on a leaf's input net clocked its SRAM 35 to 45 ps late and took
580 more hold cells at the SRAM inputs, whose model asks for 50 ps of hold,
and a fixed two levels higher spread the SRAMs from 126 ps early to 33 ps
late. Most registers now sit behind gates, so free-clock nets are sparse in
places: the two northern window buffer SRAMs find none that arrives later,
and stay about 45 and 90 ps early at SS, which costs setup on their inputs
only. The clock tree stage repairs slew and timing after the gates are
hung, and the clock report gives each SRAM's arrival against the registers'
mean. SRAMs never hang on a branch behind a unit gate, which stops while
the unit is idle.

Hazards
~~~~~~~

- Missed loads. A gate that opens less often than its registers load
  changes function, so each enable above is the register's own load
  condition or a superset of it. The bench's gate checks (tb/README.rst)
  assert in every run that each gate is open whenever its registers load.
- Synchronous reset. None of the new groups has a reset, since they are
  datapath registers. The unit gates keep their unit's reset register in
  the enable (``wake | rst_q`` of the unit), so a reset pulse of one cycle
  opens the gate at the very edge at which the unit resets. The gating check
  finds every register with a synchronous reset behind a gate and fails
  unless that gate's enable depends on a unit reset register, and the
  bench's gate checks assert that each unit gate is open whenever its
  unit's reset is high.
- Enable timing. Each gate's enable has a setup and a hold check against the
  clock at the gate, which arrives earlier than at the registers behind it,
  so an enable has less of the period than a register input. The enable
  pins are timed in the functional mode and the test enables in shift mode.
  The sign-off command times them at SS, TT and FF, and the flow at SS and
  FF. The final stage reports the worst enable slack and stops on an enable
  pin without a check.
- Shift. Every gate is open while ``scan_en`` is high. The chains are
  stitched again after the tree, and the scan flush shifts all eight.
- Locking shut. Once a gate is shut, the registers behind it hold, so an
  enable that depends on them alone could never rise again. The gating
  check traces each enable back through logic, across nested gates, and
  fails unless some register or port outside the gate reaches it. Enables
  that also read registers behind their own gate (a unit's ``state != IDLE``
  in its wake) are opened again by the unit's inputs. The flags that the new enables rest on
  (``read_d``, ``arrive_q``, ``shadow_full_q``, ``head_valid``, the
  correlator's ``tok_valid`` and the formatter's ``write_ptr``) are on the
  free clock or the unit's clock, never behind the gate that they open.
- SRAM read data. Only the wrapper's read register reads an SRAM's output,
  on the cycle after a read. Nothing downstream reads the SRAM's output
  directly or expects it to stay after an idle cycle, so a stopped SRAM
  clock changes no data. The bench's gate checks assert that an SRAM is
  clocked only with ``ce`` or ``scan_en``, that ``ce_in`` rises only with a
  read or a write, and that the read register loads only after a read.

Floorplan
---------

The outline is fixed, so that a later netlist cannot move an edge that the
SoC has placed. It was derived once from the freeze synthesis (118,395
standard cells at ROWS = 4, 18,911 um^2 with the scan flops swapped in) and
the macros' 11,842 um^2 (four 16.72 x 84 um and four 33.25 x 46.8 um). At
54% utilization, counted as cells and macros over the core, the core is
57,080 um^2, which at 1.4:1 and rounded to whole sites and to multiples of
2.16 um in height gives 201.69 um from west to east by 282.96 um from south
to north. The die adds a margin of 2.16 um on each side, 206.01 x 287.28 um
(59,183 um^2), which is also the specification's goal for the die area.
The floorplan stage reports the utilization that each synthesis gives in
this outline, and the floorplan check holds the outline to these numbers.
The first plan assumed 50,000 cells and 8,500 um^2; the size the design
is planned for is now the freeze synthesis's.

- A west strip of about 16 um holds the port registers and the packet
  parser. Its pins are on M4 and M6 in three groups: ``rec_in`` north,
  ``win_in`` in the middle and ``win_req`` south.
- The window buffer's four macros form a 2x2 group in the west third, one
  bank a column, pixels 16 to 31 north and 0 to 15 south. The two columns
  stand back to back. The west column's pins face a 12 um channel beside the
  west strip, where the write registers sit, and the east column's pins face
  the correlator. Nets of each bank that must reach the far side cross the
  macros on M5 to M7.
- The correlator is a full-height band east of the window buffer, row units
  stacked from south to north. Its window, staging, template, product, row
  sum, C, S1 and S2 registers are placed and fixed in bit-slice columns by
  the slice script, in pipeline order from west to east, and the placer puts
  the logic around them.
- The record queue's macros stand as two stacked pairs (33.25 by 93.6 um)
  against the east edge, one pair in the north-east corner and one in the
  south-east corner, pins facing west. The warp sits by the northern pair,
  the predictor and rotation unit by the southern one.
- The normalizer, peak unit and formatter lie between the correlator and the
  east edge. The ``res_out`` pins use the 91 um of east edge between the two
  record queue columns.
- Macros sit flush with the core edge or at least 14 um from it, because
  shorter rows get no tap.

Power grid
----------

The grid has M1 and M2 rails, a mesh on M8 (horizontal) and M9 (vertical)
that carries power alone, sparse stitches through M3 to M7, and M5 straps
over the macros to their M4 supply pins. The block's supply pins are on M9.
Signals stay on M1 to M7.

The static drop is at most 2% of the supply on each rail, 14 mV at the
typical corner's 0.7 V. Where a row ends at a macro halo or at the core
edge, its rails run on past the last stitch of each supply and are fed from
one side only, so the tree buffers, the largest steady currents, are kept
within 2.7 um (a quarter of the stitch pitch) of the outermost stitches of
both supplies in their row. The drop analysis adds 2.0 mW for each 256x128 macro
and 2.5 mW for each 64x256 macro to the workload's cell power. The block has
one level, so its 2% is the whole of the share that the SoC gives it; the
SoC's own grid above M9 is outside this budget.

Timing
------

Setup is timed at SS (0.63 V, 100 C) and hold at FF, with 30 ps of setup and
8 ps of hold uncertainty and 5% on-chip variation on cells and nets, early
and late. The kit has one set of extraction rules, so every run (flow, ECO,
final stage and sign-off) times both corners on the same parasitics. The
macros have only a typical view, so they are derated by 10%.

Port budgets count from the mean clock arrival at the registers: 380 ps on
west inputs, 400 ps on west outputs and 470 ps both ways on the east edge.
Drivers are BUFx2 LVT (BUFx4 on ``clk``), loads 4 fF on the west and south
edges and 10 fF on the east edge. In ``shift`` the scan ports have 2.0 ns.

Synthesis maps to LVT, with flops and clock buffers in LVT, and timing
repair may use SLVT. SLVT may make up at most 25% of the cells, for the
headset's standby budget, and a script measures the share at every stage.
No stage is planned with more than about 700 ps of logic at SS, and placed
slack must be within about 5% of the period (-47 ps) before routing starts.

Hold is repaired after global routing, to 8 ps on estimated wires, and
again on extracted wires in the ECO stage wherever it falls under 8 ps. The
first margin covers the 5 ps by which the detailed route read hold worse
than the global route's estimate at adaa705. The layout tool counts an input
port's hold from a later clock arrival than sign-off, so the ECO stage also
times the input paths at FF with OpenROAD, one corner in the session as
sign-off does, and puts a delay cell in front of each end under 8 ps. The
8 ps left at the end are meant for the SoC's flat timing of the block. Both
repairs mend only the ends
that miss their margin, and keep no further slack in hand at the others.
The kit's delay cells (HB1 to HB4) serve hold repair alone. The global
route must end without overflow.

Verification
------------

The reference model in model/ is bit-exact, in integer arithmetic, and
defines the reciprocal. tests/gen_cases.py uses it to write the bench's
stimulus and expected results into tests/cases/. The self-checking bench in
tb/ runs in Verilator under the sign-off command and in the simulator in
four states. Its workload run prints ``FIGURE rows``,
``FIGURE feature_interval_cycles`` and ``FIGURE latency_cycles``, which the
specification's goals read.

The project's own checks cover what the sign-off command does not measure:
a scan shift simulation through every chain, a four-state run in which no
control output is unknown after reset, the SLVT share, utilization, outline
and pin sides, the slice check on the routed database, and clock insertion
delay and skew. The design is flat, so no timing script across levels is
needed.
