Unit interfaces
===============

Every unit has ``clk`` and ``rst``. ``rst`` is active high and comes from a
register of its own in ``ftm``, one edge behind the south-edge reset register.
The rotation unit, predictor, warp, correlator and normalizer get a gated
clock from ``ftm_clock_gate`` and give ``wake``, which must be high whenever
their state has to change at the next edge. ``ftm`` opens the gate on
``wake | rst``. The other units run on the free clock.

The parser, predictor, window buffer and output also take ``port_rst``, the
south-edge reset register itself. It clears their handshake output
(``rec_in_tready``, ``win_req_valid``, ``win_in_tready``, ``res_out_tvalid``)
one edge ahead of ``rst``, so that no transfer completes at the edge where
the unit resets. The predictor's gate also opens on ``port_rst``.

``ftm_recq`` and ``ftm_winbuf`` also take ``scan_en`` for their memory
wrappers. A ``req`` is held high until its response pulse. ``valid``/``ready`` pairs
move a transfer on an edge at which both are high. Bit layouts of words are
those of the interface specification.

Queue word after prediction
---------------------------

The predictor rewrites the first 256 bits of the entry (the word of macro 0).
Fields not listed keep the record's values.

============== ============ ==================================================
Field          Word bits    Content
============== ============ ==================================================
position x     [43:28]      predicted x' in Q12.4
position y     [59:44]      predicted y'
xx             [83:60]      propagated covariance, Q16.8
xy             [107:84]
lost           [108]        1: lost at prediction, no window (status 1 or 8)
level          [110:109]    search level
slot           [114:111]    window slot
outside        [115]        1: prediction outside the image (status 8)
reserved       [126:116]    0
parity         [127]        frame parity, set by the parser
yy             [151:128]
g2             [167:152]    gate threshold of the record's bank, Q8.8
minimum score  [183:168]    of the record's bank, Q1.15
origin x       [199:184]    signed 16, level-L pixels
origin y       [215:200]
reserved       [223:216]    0
============== ============ ==================================================

This 256-bit word is also the token that travels with the record from the
warp to the formatter.

Ports between units
-------------------

``ftm_rx``

======================== === ===== ===============================================
Port                     Dir Width
======================== === ===== ===============================================
``rec_in_*``                        the stream port, registered here
``rec_wr_valid``         out 1     a whole record, parity in bit 127
``rec_wr_word``          out 1024
``rec_wr_ready``         in  1     the queue has a free entry
``rot_cmd_valid``        out 1     one configuration, gyro or frame command
``rot_cmd_ready``        in  1
``rot_cmd_type``         out 2     0 configuration, 1 gyro sample, 2 frame mark
``rot_cmd_addr``         out 8     configuration address
``rot_cmd_data``         out 64    configuration value, or the gyro fields:
                                   [15:0] rate x, [31:16] rate y, [47:32] rate z,
                                   [63:48] interval
``rot_cmd_bank``         out 1     frame mark: the new parity
``rot_forming``          in  1     the parser takes no beat while this is high
``bank_pending``         in  2     bit p: an unretired record has parity p
``rec_free``             in  7     free queue entries
======================== === ===== ===============================================

``ftm_recq``

======================== === ===== ===============================================
``rec_wr_*``                       from the parser
``bank_pending``         out 2
``rec_free``             out 7     free entries, 0 to 64
``pred_avail``           out 1     an entry waits at the predict pointer
``pred_rd_req``          in  1     read macro 0 at the predict pointer
``pred_rd_valid``        out 1     pulse, with ``pred_rd_data``
``pred_rd_data``         out 256
``pred_wb_req``          in  1     write ``pred_wb_data`` into macro 0
``pred_wb_data``         in  256
``pred_wb_done``         out 1     pulse; the predict pointer advances
``warp_avail``           out 1     an entry lies between the warp and predict pointers
``warp_rd_req``          in  1     read all four macros at the warp pointer
``warp_rd_valid``        out 1     pulse, with ``warp_rd_data``
``warp_rd_data``         out 1024
``warp_done``            in  1     pulse; the warp pointer advances
``retire``               in  1     pulse; the retire pointer advances
======================== === ===== ===============================================

``ftm_winbuf``

======================== === ===== ===============================================
``win_in_*``                       the stream port, registered here with a skid register
``slot_free_valid``      out 1     a slot is free
``slot_free_id``         out 4     the lowest free slot
``slot_alloc``           in  1     pulse: ``slot_free_id`` becomes awaited
``slot_complete``        out 16    state complete, a bit a slot
``slot_error``           out 16    state error
``sweep_start``          in  1     pulse: ``sweep_slot`` moves from complete to in sweep
``sweep_slot``           in  4
``rd_req``               in  1     read row ``rd_row`` of slot ``rd_slot``, both macros
``rd_slot``              in  4     of its bank; never blocked
``rd_row``               in  5
``rd_data``              out 256   valid from the second cycle after ``rd_req``
``slot_release``         in  1     pulse: ``release_slot`` becomes free
``release_slot``         in  4
======================== === ===== ===============================================

``ftm_pred`` takes the predictor side of ``ftm_recq``, ``slot_free_*`` and
``slot_alloc``, drives ``win_req_*`` from its own registers, and reads the
rotation unit's banks. ``ftm_warp`` takes the warp side of ``ftm_recq``,
reads the roll from the rotation unit, and gives the correlator:

======================== === ===== ===============================================
``tmpl_valid``           out 1
``tmpl_ready``           in  1     the correlator's shadow template is free
``tmpl_pixels``          out 576   t(r, c) signed 9 bits at [9(8r+c)+8 : 9(8r+c)]
``tmpl_e``               out 6     signed
``tmpl_a``               out 28    A = 64 T2 - e^2
``tmpl_token``           out 256   the queue word after prediction
``tmpl_status``          out 4     0, 1 (no level), 2 (flat template) or 8 (outside)
======================== === ===== ===============================================

The ports between the rotation unit, the predictor and the warp are given
in doc/front.rst.

``ftm_corr`` takes the template, reads the window buffer, and gives:

======================== === ===== ===============================================
``res_room``             in  1     the result FIFO can take one more result
``res_reserve``          out 1     pulse: one result's room is taken
``tok_valid``            out 1     pulse: a record enters the peak unit's token FIFO
``tok_word``             out 256
``tok_status``           out 4     0 swept, else 1, 2, 7 or 8 with no sweep
``off_valid``            out 1     to the normalizer, one offset
``off_c``                out 23    signed
``off_s1``               out 14
``off_s2``               out 22
``off_dx``, ``off_dy``   out 5, 5
``off_first``            out 1     first offset of a sweep
``off_last``             out 1     last offset of a sweep
``off_bypass``           out 1     marker for a record with no sweep, no score
``sweep_e``, ``sweep_a`` out 6, 28 constant from ``off_first`` to ``off_last``
======================== === ===== ===============================================

The correlator starts a record (swept or not) only with ``res_room`` high,
and pulses ``res_reserve`` and ``tok_valid`` then. A swept record also needs
its slot complete; a slot in error gives status 7 and is released with no
sweep. The slot is released once its last row has been read.

``ftm_norm`` passes ``off_valid``, ``off_dx``, ``off_dy``, ``off_first``,
``off_last`` and ``off_bypass`` through its pipeline with ``sc_score``
(signed 16) and ``sc_flat`` (B = 0) as ``sc_*``.

``ftm_peak`` keeps the tokens in a FIFO of four, takes one at each first
offset or bypass marker, and gives the formatter ``res_valid`` with
``res_data`` (256 bits: beat 0 in [127:0], beat 1 in [255:128]). The
formatter always accepts it, since its room was reserved.

``ftm_tx`` holds a result FIFO of at least two results, drives ``res_out``
from its own registers, and pulses ``retire`` when the second beat of a
result has moved.
