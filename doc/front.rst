Rotation unit, predictor and warp
=================================

The front end turns gyro samples and track records into window requests and
templates. The rotation unit (``ftm_rot``) integrates the gyro into a
quaternion and, at each frame mark, forms every camera's homography and roll
into a bank. The predictor (``ftm_pred``) maps a record through its camera's
homography, propagates the covariance, picks the search level and requests the
window. The warp (``ftm_warp``) samples the record's patch into the 8x8
template for the correlator.

All three are sequential and run on gated clocks. The rotation unit and the
predictor each have one pipelined multiplier driven by a small program, and
the predictor has a sequential divider. The arithmetic is exact integer
arithmetic with the roundings named below. ``rnd`` and ``rha`` are those of the
plan (Arithmetic), ``satN(v)`` clamps v to the N-bit signed range, and
``clamp(v, lo, hi)`` clamps to the given bounds. The reference model
(``ftm_model.front``) computes the same numbers bit for bit.

Number formats
--------------

Configuration values are taken as plain integers in the formats of the
interface specification (Number formats, Configuration): fx, fy, cx and cy in
unsigned Q16.16, 1/fx and 1/fy (written ifx, ify below) in unsigned Q0.32, and
the extrinsic rotation E in signed Q2.14.

=================== =========================================== =====================
Quantity            Format                                      Bits
=================== =========================================== =====================
theta               signed, units of 2^-32 rad                  32
quaternion q        signed Q2.30 (w, x, y, z)                   32 each
R, T, Rc            signed Q2.30                                32
factor f            signed Q2.30                                36
G                   signed Q15.20                               36
X                   signed Q26.9                                36
Y                   signed Q17.18                               36
homography H        signed Q16.32, all nine entries             48
roll cos, sin       signed Q2.14                                16
u, v, w             signed, units of 2^-36                      70
x', y'              unsigned Q12.4 at level 0                   16
Jacobian J          signed Q3.14                                18
J S                 signed, units of 2^-22                      43
=================== =========================================== =====================

Q16.32 keeps the perspective row of H to 2^-32. Together with the
intermediate roundings, and with 1/fx and 1/fy rounded to nearest, this keeps
the predicted position within 0.012 pixel of the exact K Rc K^-1 before the
final rounding to Q12.4. This holds for focal lengths of 128 to 4096 pixels,
rotations up to 0.6 rad, and records and predictions in an image whose every
pixel lies within 2 fx of cx across and 2 fy of cy down. No entry of H
saturates there. Outside that range H02 and H12 can saturate, and no status
shows it. The 36-bit intermediates are sized so that every product fits the
rotation unit's 36 x 36 multiplier.

Rotation unit
-------------

Gyro integration
~~~~~~~~~~~~~~~~

Each gyro sample advances q by one first-order step and renormalizes it. The
rates are signed 16-bit and the interval unsigned 16-bit, so theta is exact.
The half of q (x) (0, theta) is folded into the shift of 33, and q itself
enters the sum at 2^33 so that one rounding gives the new component.

::

  theta_k = rate_k * interval                                   k = x, y, z

  w1 = sat32(rnd(w * 2^33 - x * theta_x - y * theta_y - z * theta_z, 33))
  x1 = sat32(rnd(x * 2^33 + w * theta_x + y * theta_z - z * theta_y, 33))
  y1 = sat32(rnd(y * 2^33 + w * theta_y + z * theta_x - x * theta_z, 33))
  z1 = sat32(rnd(z * 2^33 + w * theta_z + x * theta_y - y * theta_x, 33))

  f  = rnd(3 * 2^60 - (w1^2 + x1^2 + y1^2 + z1^2), 31)
  q  = sat32(rnd(c1 * f, 30))                                   for c1 = w1, x1, y1, z1

All four new components use the old q. q is identity (2^30, 0, 0, 0) after
reset and after every frame mark.

Frame mark
~~~~~~~~~~

A frame mark with bank b forms the rotation matrix once, then for each camera
c from 0 to 5 its rotation, roll and homography, and writes them into bank b.
It then copies the four settings shadows (g^2, process noise, minimum score,
image size) into bank b and returns q to identity.

::

  R00 = sat32(rnd(2^59 - y^2 - z^2, 29))
  R01 = sat32(rnd(x y - w z, 29))
  R02 = sat32(rnd(x z + w y, 29))
  R10 = sat32(rnd(x y + w z, 29))
  R11 = sat32(rnd(2^59 - x^2 - z^2, 29))
  R12 = sat32(rnd(y z - w x, 29))
  R20 = sat32(rnd(x z - w y, 29))
  R21 = sat32(rnd(y z + w x, 29))
  R22 = sat32(rnd(2^59 - x^2 - y^2, 29))

  T_ij  = sat32(rnd(E_i0 R_j0 + E_i1 R_j1 + E_i2 R_j2, 14))      T = E R^T
  Rc_ij = sat32(rnd(T_i0 E_j0 + T_i1 E_j1 + T_i2 E_j2, 14))     Rc = T E^T

The roll is (Rc00, Rc10) scaled by one renormalization step.

::

  f   = rnd(3 * 2^60 - Rc00^2 - Rc10^2, 31)
  cos = sat16(rnd(Rc00 * f, 46))
  sin = sat16(rnd(Rc10 * f, 46))

The homography H = K Rc K^-1 is formed as G = K Rc followed by G K^-1. Column
2 of G K^-1 is G_2 - G_0 cx/fx - G_1 cy/fy, and it is computed as
G_2 - (G_0 cx) ifx - (G_1 cy) ify, so that the rounding of the large product
G_0 cx is divided by fx before it reaches H. For row i = 0 take (F, C) =
(fx, cx), and for row i = 1 take (fy, cy).

::

  G_j  = sat36(rnd(F * Rc_ij + C * Rc_2j, 26))                  j = 0, 1, 2
  H_i0 = sat48(rnd(G_0 * ifx, 20))
  H_i1 = sat48(rnd(G_1 * ify, 20))
  X_0  = sat36(rnd(G_0 * cx, 27))
  X_1  = sat36(rnd(G_1 * cy, 27))
  H_i2 = sat48(rnd(G_2 * 2^21 - X_0 * ifx - X_1 * ify, 9))

Row 2 of G is row 2 of Rc, kept in Q2.30 because the perspective row needs
the extra precision.

::

  H_20 = sat48(rnd(Rc20 * ifx, 30))
  H_21 = sat48(rnd(Rc21 * ify, 30))
  Y_0  = sat36(rnd(Rc20 * cx, 28))
  Y_1  = sat36(rnd(Rc21 * cy, 28))
  H_22 = sat48(rnd(Rc22 * 2^20 - Y_0 * ifx - Y_1 * ify, 18))

Multiplier and program
~~~~~~~~~~~~~~~~~~~~~~

The unit has one 36 x 36 signed multiplier with a 76-bit accumulator in a
five-stage pipeline: operand select, four partial products of about 18 x 19
bits, their sum, the accumulation, and the rounded and saturated result. The
result has a register of its own because it fans out to every bank and work
register. A subtracted product is inverted and takes its one as the carry into
the accumulator. A program of 141 steps drives the pipeline, one product a
step. Each step names two operands, the sign of the product, and for the last
product of a result the shift, the saturation width and the destination. A
step marked hold waits until every earlier result has been written. The first
product of a result starts the accumulator at 2^(k-1) for a final shift k, so
the shift rounds half up.

The steps are 28 for a gyro sample, 21 for R and 92 for each camera, which
the program loops over with a camera counter. A gyro sample takes about 50
cycles and a frame mark about 850.

Commands
~~~~~~~~

``rot_cmd_ready`` is high while the unit is idle and not in reset. A
configuration command is written in the cycle in which it is taken. A gyro
sample or a frame mark starts the program, and ``rot_cmd_ready`` stays low
until its last result is written. ``rot_forming`` is high from the edge that
takes a frame mark to the edge that writes the settings into the bank, so a
configuration write or record behind the frame mark waits for the new bank.
Addresses that the interface specification does not list are ignored, and so
are 16c + 6 to 16c + 15 and cameras 6 and 7.

Reset returns the camera registers and shadows to the reset values of the
interface specification, fills both banks with the identity homography (2^32
on the diagonal), the roll (2^14, 0) and the reset settings, and sets q to
identity. The work registers and the multiplier's data are not reset.

Predictor
---------

The predictor reads the macro-0 word at the predict pointer, reads its
camera's H from the bank of the record's parity (cameras 6 and 7 read camera
5), and computes the following in units of 2^-36 for u, v and w.

::

  u  = H00 x + H01 y + 16 H02
  v  = H10 x + H11 y + 16 H12
  w  = max(H20 x + H21 y + 16 H22, 2^24)

  x' = clamp(rha(16 u, w), 0, 65535)
  y' = clamp(rha(16 v, w), 0, 65535)

The floor of 2^24 on w (2^-12) keeps the divisor positive for points that map
behind the camera. Such points then clamp to the edge of the position range.
The record is lost outside the image (status 8) when the divisor before the
floor is under 2^24, or a rounded quotient before the clamp is negative or
reaches 16 times the image width or height of the record's bank. The divider
flags a negative quotient of at least one unit and a quotient of 65,536 or
more, saturated ones included. Below 65,536 the clamped value equals the
quotient, so the comparison with the size runs on it.

Row r of the Jacobian at (x, y) is (H_r - p H_2) / w over the first two
columns, with p = x' for row 0 and p = y' for row 1. It uses the clamped x'
and y' and is rounded half away from zero to Q3.14.

::

  J00 = clamp(rha(2^14 (16 H00 - x' H20), w), -2^17, 2^17 - 1)
  J01 = clamp(rha(2^14 (16 H01 - x' H21), w), -2^17, 2^17 - 1)
  J10 = clamp(rha(2^14 (16 H10 - y' H20), w), -2^17, 2^17 - 1)
  J11 = clamp(rha(2^14 (16 H11 - y' H21), w), -2^17, 2^17 - 1)

The covariance S = (xx, xy; xy, yy) is propagated as (J S) J^T + q I, with J S
exact and one rounding at the end. q is the process noise of the record's
bank.

::

  A00 = J00 xx + J01 xy          A01 = J00 xy + J01 yy
  A10 = J10 xx + J11 xy          A11 = J10 xy + J11 yy

  xx' = clamp(rnd(A00 J00 + A01 J01 + q 2^28, 28), 0, 2^24 - 1)
  xy' = sat24(rnd(A00 J10 + A01 J11, 28))
  yy' = clamp(rnd(A10 J10 + A11 J11 + q 2^28, 28), 0, 2^24 - 1)

The level and the window origin follow the plan (Level, Window origin), with
g^2 of the record's bank. A record outside the image, or one that no level
covers, is written back with lost = 1, level 0, slot 0 and its origin at
level 0, and with outside = 1 in the first case. It takes no slot and
sends no request. Any other record waits for a free slot, pulses
``slot_alloc`` with ``slot_free_id`` and loads ``win_req`` from its own
registers. The request carries the camera as taken, so 6 and 7 go out as 5.
The queue word after prediction (the unit interfaces, Queue word after
prediction) is then written back, with g^2 and the minimum score of the
record's bank.

Multiplier and divider
~~~~~~~~~~~~~~~~~~~~~~

The multiplier is 48 x 18 signed with a 70-bit accumulator, in four stages
like the first four of the rotation unit. The 48-bit operand is cut into three
16-bit pieces, and the few destinations are written straight from the
accumulator. The read index and the entry are both registered, so that the
bank read has a cycle to itself, and a step that reads H waits two cycles
after the program moves. A program of 38 steps computes w, then u and x', v
and y', the four numerators and quotients of J, J S, S' and the level product
g^2 max(xx', yy').

The divider forms floor((2|n| + w) / 2w) by restoring division, which is
rha(n, w) in magnitude. It takes n from the accumulator, shifted left by 4
for a position or 14 for a Jacobian entry, and gives 18 quotient bits. A
quotient of 2^18 or more is caught before the first step and saturates. The
sign and the clamp are applied at the end. A division takes 22 cycles.

A record takes at most about 255 cycles from the read request to the
write-back when slots and the request port are free, against the budget of
320.

Warp
----

The warp reads the whole entry between the warp and predict pointers, takes
the roll of the record's camera from the bank of its parity, and computes the
template of the plan (Template) two samples a cycle. Pair p covers row
p div 4 and columns 2 (p mod 4) and 2 (p mod 4) + 1. The sampling pipeline
has six stages: grid products, sample position, pixel fetch, horizontal blend,
vertical blend with rounding, and the running sums. The 10x10 patch is held in
a register and read through a row multiplexer and then a column multiplexer.
The horizontal blend is h0 = p(iy, ix) (256 - fx) + p(iy, ix+1) fx, and
likewise h1 on row iy+1, and the sample is rnd(h0 (256 - fy) + h1 fy, 16),
which is the plan's v exactly.

The running sums are the sum of the samples and the sum of their squares.
A = 64 T2 - e^2 is formed as 64 sum(s^2) - (sum s)^2, which is the same
number, so T2 itself is never needed. After the last sample the mean, e and
the square of the sum are registered. In the next cycle every stored sample
becomes t = sample - mean in place, and A and the status are set.

The template is ready 39 cycles after the entry is read, within the budget of
40. A record with lost = 1 passes in the cycle after it is read, with status 8
if outside = 1 and 1 otherwise, e = 0 and A = 0 and no template. A = 0 gives status 2. The warp holds
``tmpl_valid`` and all template outputs until ``tmpl_ready``, and reads the
next entry only after that.

Ports between the units
-----------------------

The predictor and the warp read the rotation unit's banks through
combinational read ports. A bank is never rewritten while a record that uses
it is in flight (the plan, Frames and banks), so the reads need no handshake
and work while the rotation unit's clock is stopped.

``ftm_rot``

======================== === ===== ===============================================
Port                     Dir Width Use
======================== === ===== ===============================================
``wake``                 out 1     busy, or a command is offered
``rot_cmd_*``                      from the parser, as in the unit interfaces
``rot_forming``          out 1     a frame mark is being formed
``hom_bank``             in  1     bank of the predictor's record
``hom_camera``           in  3     6 and 7 read camera 5
``hom_index``            in  4     H00, H01, H02, H10 ... H22 as 0 to 8, 9 to 15 read 0
``hom_entry``            out 48    the entry, Q16.32
``hom_g2``               out 16    g^2 of ``hom_bank``, Q8.8
``hom_noise``            out 24    process noise of ``hom_bank``, Q16.8
``hom_min_score``        out 16    minimum score of ``hom_bank``, Q1.15
``hom_width``            out 13    image width of ``hom_bank``, level-0 pixels
``hom_height``           out 13    image height of ``hom_bank``
``roll_bank``            in  1     bank of the warp's record
``roll_camera``          in  3     6 and 7 read camera 5
``roll_cos``             out 16    Q2.14
``roll_sin``             out 16    Q2.14
======================== === ===== ===============================================

``ftm_pred``

======================== === ===== ===============================================
Port                     Dir Width Use
======================== === ===== ===============================================
``wake``                 out 1     busy, an entry waits, or a request moves
``pred_*``                         predictor side of the record queue
``slot_free_valid``      in  1
``slot_free_id``         in  4
``slot_alloc``           out 1     combinational, in the cycle that takes the id
``win_req_*``                      window request, from the unit's registers
``hom_bank``             out 1     the record's parity
``hom_camera``           out 3     the record's camera, 6 and 7 as 5
``hom_index``            out 4     registered, from the current program step
``hom_entry``            in  48
``hom_g2``               in  16
``hom_noise``            in  24
``hom_min_score``        in  16
``hom_width``            in  13
``hom_height``           in  13
======================== === ===== ===============================================

``ftm_warp``

======================== === ===== ===============================================
Port                     Dir Width Use
======================== === ===== ===============================================
``wake``                 out 1     busy, an entry waits, or a template moves
``warp_*``                         warp side of the record queue
``roll_bank``            out 1     bit 127 of ``warp_rd_data``
``roll_camera``          out 3     bits 22 to 20 of ``warp_rd_data``
``roll_cos``             in  16
``roll_sin``             in  16
``tmpl_*``                         template port of the unit interfaces
======================== === ===== ===============================================

The warp captures the roll in the cycle of ``warp_rd_valid``, with the entry,
so its read address comes straight from the queue's read data.

The predictor holds ``pred_rd_req`` and ``pred_wb_req`` until their pulses.
After ``pred_wb_done`` it looks at ``pred_avail`` again in the second cycle
after the pulse. The warp pulses ``warp_done`` in the cycle after
``warp_rd_valid`` and looks at ``warp_avail`` again no earlier than two cycles
after its pulse. The queue may therefore update either flag one cycle after
its pointer moves.

Size
----

Trial synthesis at SS with LVT cells and no scan met a 943 ps clock on each
unit by the layout estimate. The figures below are from that run. With the
clock tightened to 850 ps each unit still met it, and the last column gives
the worst path at that setting. Timed as written, without the buffering and
sizing that the estimate allows for, the netlists show up to about 100 ps of
negative slack, mostly on high-fanout nets (the shift select and result bus of
the rotation unit's multiplier, and the unit resets) and on minimum-size
cells in the multipliers. This stays unchecked until placement.

============ ====== ========= ========= ===================================
Unit         Cells  Registers Area um^2 Worst path at 850 ps
============ ====== ========= ========= ===================================
``ftm_rot``  31,500 9,472     4,772     partial product, 828 ps
``ftm_pred`` 7,800  1,415     997       partial product, 818 ps
``ftm_warp`` 12,700 2,161     1,620     grid product, 831 ps
============ ====== ========= ========= ===================================

The rotation unit is dominated by its registers. The two banks hold 5,184 bits
of homography, 384 of roll and 112 of settings, and the camera registers
2,016 bits, all of them reset.
