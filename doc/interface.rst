Menkalinan-FTM interface
========================

Menkalinan-FTM has one clock, ``clk``, and one synchronous active-low reset,
``rst_n``. Every port is registered inside the block, and no combinational
path runs from an input port to an output port. Streams follow AXI4-Stream
rules: a beat moves on a rising edge at which ``tvalid`` and ``tready`` are
both high, and a source holds ``tvalid`` and its data until the beat moves.
``win_req`` follows the same valid/ready rule.

Ports
-----

=================== === ===== ===== ====================================================
Port                Dir Width Edge  Use
=================== === ===== ===== ====================================================
``rec_in_tdata``    in  128   west  packet stream: records, configuration, gyro, frame marks
``rec_in_tvalid``   in  1     west
``rec_in_tlast``    in  1     west  last beat of a packet
``rec_in_tready``   out 1     west
``win_in_tdata``    in  256   west  one window row, pixel i in bits [8i+7:8i]
``win_in_tvalid``   in  1     west
``win_in_tlast``    in  1     west  last beat of a window (row 31)
``win_in_tuser``    in  4     west  slot tag, echoed from the request
``win_in_tready``   out 1     west
``win_req_data``    out 64    west  window request
``win_req_valid``   out 1     west
``win_req_ready``   in  1     west
``res_out_tdata``   out 128   east  result beats, two a record
``res_out_tvalid``  out 1     east
``res_out_tlast``   out 1     east  high on the second beat
``res_out_tready``  in  1     east
``clk``             in  1     south
``rst_n``           in  1     south synchronous, active low
``scan_en``         in  1     south shift enable, 0 in functional mode
``scan_in``         in  8     south chain inputs
``scan_out``        out 8     south chain outputs
=================== === ===== ===== ====================================================

Number formats
--------------

============ ===================================================== ==========================
Quantity     Format                                                Range
============ ===================================================== ==========================
pixel        unsigned 8 bits                                       0 to 255
position     unsigned Q12.4, level-0 pixels                        0 to 4095.9375
covariance   xx and yy unsigned, xy signed, 24 bits, Q16.8         level-0 pixels squared
score        signed Q1.15, signed squared NCC                      -32768 to 32767
gate         unsigned Q8.8, the squared gate g^2 in sigma^2
noise        unsigned Q16.8, px^2 added to xx and yy
image size   unsigned 13 bits, level-0 pixels                      0 to 4096
rate         signed 16 bits, units of 2^-12 rad/s                  +/-8 rad/s
interval     unsigned 16 bits, units of 2^-20 s                    up to 62.5 ms
============ ===================================================== ==========================

Coordinates
-----------

A coordinate names a pixel centre: pixel i of a row lies at x = i. The
pyramid halves the resolution from each level to the next, and pixel
(i, j) of level L is centred on pixel (2^L i, 2^L j) of level 0, as in a
pyramid that filters about the even pixels and keeps every other one. A
level-L coordinate u is therefore the level-0 coordinate 2^L u. Every
position in records and results, the covariances and the gate's
displacement are in level-0 pixels. Window origins are in pixels of the
search level.

Packets on rec_in
-----------------

Every packet starts with its type in bits [3:0] of its first beat and ends
with ``tlast``. A packet of an unknown type is dropped up to its ``tlast``.
A packet whose ``tlast`` comes on another beat than the one that its type
states is also dropped whole (a record is written to the queue only after a
correct eighth beat). Bits marked reserved are ignored.

==== ================ ===== ==========================================
Type Packet           Beats Content
==== ================ ===== ==========================================
1    record           8     one track record
2    configuration    1     register address and 64-bit value
3    gyro sample      1     three angular rates and an interval
4    frame mark       1     closes the frame's gyro integration
==== ================ ===== ==========================================

Record. The eight beats form one 1024-bit word, beat k in bits
[128k+127:128k]. The record queue stores this word with bit 127 replaced by
the frame parity.

=============== ============ ========================================
Field           Word bits    Format
=============== ============ ========================================
type            [3:0]        1
track id        [19:4]       unsigned 16
camera          [22:20]      0 to 5
patch level     [24:23]      0 to 3
flags           [27:25]      copied to the result
position x      [43:28]      Q12.4
position y      [59:44]      Q12.4
covariance xx   [83:60]      Q16.8
covariance xy   [107:84]     Q16.8, signed
reserved        [127:108]
covariance yy   [151:128]    Q16.8
reserved        [223:152]
patch           [1023:224]   10x10 pixels, pixel (row i, column j) in
                             bits [224+8(10i+j)+7 : 224+8(10i+j)]
=============== ============ ========================================

The patch is taken at the patch level Lp and centred on the position, so
patch pixel (i, j) lies at the level-Lp coordinates (x / 2^Lp - 4.5 + j,
y / 2^Lp - 4.5 + i). The warp samples the patch at a pitch of 2^k patch
pixels, with k the search level less the patch level. For k of 0 or less
every sample falls inside the patch. For k = 1 only the central 4 x 4
samples do, and the others take clamped edge pixels, which weakens the
match. The sender must therefore take each patch at the level that the
record's covariance will select, or a coarser one. The predictor picks the
smallest level L with g^2 max(xx', yy') <= (12 * 2^L)^2 on the propagated
covariance, which the sender can bound from the record's covariance and the
process noise.

A camera number of 6 or 7 is taken as camera 5 for the prediction and the
request. The result echoes the record's own camera field.

Configuration. Bits [15:8] hold the register address and bits [127:64] the
value. Addresses that are not listed are ignored.

=============== ============================ ==============================================
Address         Register                     Value bits
=============== ============================ ==============================================
16c + 0         camera c focal lengths       [31:0] fx, [63:32] fy, unsigned Q16.16 pixels
16c + 1         camera c principal point     [31:0] cx, [63:32] cy, unsigned Q16.16 pixels
16c + 2         camera c inverse focals      [31:0] 1/fx, [63:32] 1/fy, unsigned Q0.32
16c + 3         camera c extrinsic row 0     [15:0] E00, [31:16] E01, [47:32] E02, signed Q2.14
16c + 4         camera c extrinsic row 1     E10, E11, E12 as above
16c + 5         camera c extrinsic row 2     E20, E21, E22 as above
0x80            gate threshold               [15:0] g^2, Q8.8
0x81            process noise                [23:0] q, Q16.8 px^2
0x82            minimum score                [15:0] signed Q1.15
0x83            image size                   [12:0] width, [28:16] height, level-0 pixels
=============== ============================ ==============================================

Camera c runs from 0 to 5. The host writes 1/fx and 1/fy, rounded to
nearest, with fx and fy. Focal lengths must lie between 128 and 4096 pixels,
and every pixel of the image within 2 fx of cx across and 2 fy of cy down.
Outside that range the prediction can be wrong with no status (Rotation unit,
predictor and warp, Number formats). Camera registers are read
only while a frame mark forms the homographies. The four settings at 0x80 to
0x83 are written to shadow registers and copied into the new frame's bank at
the next frame mark.

Gyro sample. Bits [31:16] rate x, [47:32] rate y, [63:48] rate z, [79:64]
interval.

Frame mark. No fields. It ends the integration of the current frame.

Reset values: every camera has fx = fy = 256, cx = cy = 0, 1/fx = 1/fy =
2^24 and the identity extrinsic rotation. Both banks hold the identity
homography and the roll (1, 0). g^2 = 9.0, q = 0, the minimum score is 0 and the image is 4096 x 4096
pixels, which takes in the whole position range.

Window requests
---------------

One request leaves for every record that the predictor keeps, in record order.
With no earlier record waiting, a slot free and ``win_req_ready`` high, the
request leaves within 320 cycles of its record's last beat on ``rec_in``.

========== ======== ===============================================
Field      Bits     Format
========== ======== ===============================================
slot tag   [3:0]    0 to 15, echoed on ``win_in_tuser``
camera     [6:4]
level      [8:7]    pyramid level L of the search
parity     [9]      frame parity of the record
reserved   [15:10]  0
origin x   [31:16]  signed 16, column of window pixel 0 at level L
origin y   [47:32]  signed 16, row of window row 0 at level L
reserved   [63:48]  0
========== ======== ===============================================

The window is 32 rows of 32 pixels at level L, starting at the origin. It
arrives as 32 contiguous beats (``tvalid`` may drop between them) with the
request's tag on ``tuser`` on every beat and ``tlast`` on beat 31.

A window may start or reach outside the image, whose level-L pixels run
from 0 to (width - 1) >> L across and from 0 to (height - 1) >> L down. The
fetch unit must then repeat the edge pixels, clamping each coordinate to
that range, and must never move the window, since the block places the
result from the origin that it requested.

The fetch unit must serve each request from the pyramid of the frame that
its parity names. The block takes the frame mark of frame n+1 as soon as
every record of frame n-1 has retired, so requests of frame n+1 can follow
those of frame n at once. A record lost at prediction sends no request, so
the fetch unit can't find the frame boundary by counting requests. A frame can
send no request at all, so the last request of frame n and the first of frame
n+2 can follow each other with the same parity. Every request of frame n
leaves before the first record of frame n+2 has been taken whole, so a request
belongs to the latest frame of its parity whose first record had been taken
whole before it. The fetch unit must keep the
pyramid of frame n until the last result of frame n has left ``res_out``.

Results on res_out
------------------

Every record leaves as two beats, in the order in which the records entered.
Reserved bits are 0.

========== ========= ======================================================
Beat 0     Bits      Content
========== ========= ======================================================
track id   [15:0]
status     [19:16]   0 tracked, 1 to 8 lost (below)
level      [21:20]   search level, 0 for a record lost at prediction
camera     [24:22]
flags      [27:25]   from the record
position x [43:28]   Q12.4 level-0 pixels, measured if tracked, else predicted
position y [59:44]   Q12.4 level-0 pixels
score      [75:60]   Q1.15, the peak score, 0 where no sweep ran
peak dx    [80:76]   0 to 24, 0 where no sweep ran
peak dy    [85:81]   0 to 24
reserved   [127:86]
========== ========= ======================================================

========== ========= ======================================================
Beat 1     Bits      Content
========== ========= ======================================================
xx         [23:0]    propagated covariance, Q16.8
xy         [47:24]
yy         [71:48]
reserved   [127:72]
========== ========= ======================================================

====== ============================ =========================================
Status Meaning                      Decided by
====== ============================ =========================================
0      tracked
1      no level covers the search   predictor, no window requested
2      flat template                warp (64 T2 - e^2 = 0)
3      flat window at the peak      normalizer (64 S2 - S1^2 = 0 at the peak)
4      peak on the search border    peak (dx or dy is 0 or 24)
5      score under the minimum      peak
6      failed gate                  gate
7      window error                 window buffer
8      prediction outside the image predictor, no window requested
====== ============================ =========================================

A prediction is outside the image when the divisor w of the homography is
under 2^-12 before its floor (the point maps behind the camera or too far
out), or when the predicted x' or y', rounded to Q12.4 and not yet clamped,
is negative or reaches 16 times the image width or height. Status 8 then
wins over status 1. Records lost at prediction report the clamped
prediction.

Where several apply to a record with a window, the first of this list wins:
window error, flat template, flat window, border, low score, failed gate. A record with a window
error or a flat template has no sweep, so its score, dx and dy are 0. A record
with a flat template still owns its window slot, so it waits for its window
and leaves with a window error if the window is faulty.

Reset
-----

``rst_n`` is sampled at every rising edge. It is registered once at the south
edge and once more in each unit, so the logic follows it two edges late. The
four handshake outputs clear from the first register, one edge earlier. Let
E be the first edge at which ``rst_n`` is sampled low and F the first edge
after E at which it is sampled high.

- Control registers, the valid flags of the port registers among them, take
  their reset values at edge E+2 and hold them through edge F+1. Datapath
  registers, the data held in the port registers among them, are not
  reset.
- ``rec_in_tready``, ``win_in_tready``, ``win_req_valid`` and
  ``res_out_tvalid`` are low from edge E+2 up to edge F+2. The first transfer
  after reset can happen at edge F+3.
- Transfers at edges E and E+1 still complete at the port, and reset then
  discards what they brought in.
- A pulse of one cycle resets the block for one edge. Every packet, record,
  window, request and result in flight is lost, the record queue is emptied,
  every window slot becomes free, the quaternion returns to identity, the
  frame parity to 0, and configuration and both banks return to the values
  above.
- The block has one clock domain, so a reset of the domain is a reset of the
  whole block.

The block can't tell a window or a beat sent before the reset from one sent
after it, because slot tags are given out again from slot 0. Its neighbours
must therefore clear their side by edge F+3, when the block leaves reset:

- The fetch unit drops every request that it took before edge F+3 and sends
  no window for one. A window for an old request that arrives after the
  block has given its tag to a new record is taken as that record's window.
- The source of ``rec_in`` starts again at the first beat of a packet. The
  rest of a packet cut by the reset would be parsed as a new packet.
- The consumer of ``res_out`` drops a first result beat whose second beat the
  reset cuts off. A reset between the two beats of a result leaves such a
  beat.

The block itself drops rows whose tag is not awaited, so the rest of a
window cut by the reset is harmless while it arrives before the block's
first request after reset, which comes only once a whole record has been
taken and predicted.

Shared resources
----------------

Where requests meet on one resource, the outcome is fixed as follows.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Meeting
     - Outcome
   * - window buffer: a correlator read and a beat written into the same bank in one cycle
     - The read wins. The beat waits in the input port register, a beat
       that follows is taken into the skid register, and ``win_in_tready``
       then drops until the waiting beat is written. Reads of the other bank are not
       affected.
   * - record queue: writer, predictor and warp on one macro in one cycle
     - One access a cycle on each macro, in this order of priority: record
       write, predictor write-back, warp read, predictor read. A loser retries
       the next cycle.
   * - two windows for one tag
     - The fetch unit must send exactly one window for each request. The first
       window that completes puts the slot in state complete. The slot's state
       when the first beat of a second window is taken decides the outcome. In
       state complete the window is dropped up to its ``tlast`` and the slot
       moves to error, so the record leaves with a window error. A window for a
       free slot, a slot in sweep or in error is dropped with no other effect.
       Once the record has released its slot (after its sweep, or as soon as
       its window is in when it has no sweep), the tag can be given to the next
       record, and a second window is then taken as that record's.
   * - a window with ``tlast`` on a beat other than 31, or no ``tlast`` on beat 31
     - Dropped up to ``tlast``. The slot moves to error. The slot can be given
       out again, and its tag requested, before that ``tlast`` arrives, and the
       rest of the window is still dropped.
   * - a frame mark while a record of the bank that it would overwrite has not retired
     - The parser holds the frame mark, and every packet behind it, until the
       last such record has left ``res_out``. It takes up to two beats into its
       port and skid registers before ``rec_in_tready`` drops.
   * - a configuration write while the homographies are formed
     - The parser holds every packet while the rotation unit forms the
       homographies, so the write takes effect after forming. It takes up to
       two beats into its port and skid registers before ``rec_in_tready``
       drops.
   * - a gyro sample after a frame mark
     - It counts toward the next frame.
   * - record queue full
     - ``rec_in_tready`` stays low on the first beat of every packet until an
       entry retires, because the parser cannot see a packet's type before it
       takes the beat.
   * - result FIFO without room for a result
     - The next sweep waits, so ``res_out_tready`` never stalls a sweep in
       progress.
