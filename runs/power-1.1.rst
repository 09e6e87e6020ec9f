Power of release 1.1, busy and idle
===================================

Before the clock gates of release 1.2 were planned, we measured where the
release 1.1 layout spends its power. The layout was rebuilt from tag
``v1.1`` (``make backend`` at eight threads; its flow figures, setup
+24.53 ps at SS and hold +6.17 ps at FF, are those of the release run).

Runs
----

- Power by unit and by part: ``make power-breakdown`` and
  ``power-breakdown-idle`` (scripts of ddd39f6) on that layout. The routed
  netlist runs the workload, and the idle bench's 4,000 cycles after the
  configuration, in the four-state simulator, which writes every net's
  activity. Power is at TT with the flow's parasitics. Every pin took
  activity (561,033 of 561,033). The rows add up to the timer's total.
- Register and SRAM activity: ``make activity`` on the RTL of the
  release (206,840 cycles of the workload, 4,000 idle cycles).

These totals leave out the specification's fixed 2.0 and 2.5 mW for each
SRAM (18.0 mW), which the sign-off command adds: its 83.8 mW on the
workload is 65.8 mW of cells, against 66.2 mW here.

Power by part
-------------

====================================== ========== ============ ============
Part                                   Registers  Workload mW  Idle mW
====================================== ========== ============ ============
register clock pins                    25,078     15.85        7.78
register data                                     3.24         0.08
clock tree in front of the gates       6,286      4.86         4.86
clock tree behind ``u_corr_gate``      4,955      3.34         0.00
clock tree behind ``u_pred_gate``      1,458      1.19         0.00
clock tree behind ``u_norm_gate``      682        0.57         0.00
clock tree behind ``u_rot_gate``       9,552      0.10         0.00
clock tree behind ``u_warp_gate``      2,145      0.06         0.00
logic                                             13.18        0.15
SRAMs, eight, each                                2.98         2.98
total                                             66.23        36.73
====================================== ========== ============ ============

The registers column of the tree rows gives the registers behind each gate,
and for the row in front of the gates the 6,286 registers on the free clock.
Each SRAM draws 2.85 mW in its clock pin, busy or idle, since its timing
view charges 1.345 pJ on every edge whatever ``ce_in`` is, and 0.13 mW of
leakage.

Power by unit
-------------

========== ========= ========== =========== ======== ======== ============ ========
Unit       Reg clock Reg data   Clock tree  Logic    SRAMs    Workload     Idle
========== ========= ========== =========== ======== ======== ============ ========
u_rx       1.54      0.01       0.70        0.01              2.26         2.25
u_rot      0.17      0.03       0.10        0.07              0.36         0.07
u_recq     1.39      0.00       0.70        0.02     11.93    14.03        14.01
u_pred     1.48      0.02       1.19        0.08              2.77         0.02
u_winbuf   1.35      0.02       0.70        0.04     11.93    14.04        14.04
u_warp     0.09      0.02       0.06        0.07              0.24         0.02
u_corr     5.53      2.66       3.34        11.20             22.73        0.04
u_norm     0.78      0.45       0.57        1.43              3.22         0.01
u_peak     2.69      0.02       0.93        0.19              3.83         3.61
u_tx       0.83      0.00       0.20        0.01              1.04         0.99
top        0.01      0.00       1.64        0.07              1.71         1.68
========== ========= ========== =========== ======== ======== ============ ========

Columns but the last are the workload's, in mW. Synthesis gives most logic
and every buffer a flat name, so a cell without its unit in its name is
charged to the unit that it feeds, and to ``top`` if it feeds several.

Clock gates and register loads
------------------------------

On the workload the unit gates are open in these shares of the cycles:
``u_corr_gate`` 91.5%, ``u_norm_gate`` 91.2%, ``u_pred_gate`` 79.5%,
``u_warp_gate`` 3.2% and ``u_rot_gate`` 1.3%. The predictor waits for a
free window slot in 61% of the cycles, with its gate open. In the idle run
all five stay shut, and the 6,286 registers of the parser, queue, window
buffer, peak unit and formatter take every clock edge.

The largest register groups, with the share of the workload's cycles in
which any bit changes (idle: none changes):

=============================== ====== ========= ==========================
Group                           Bits   New value Gate in front
=============================== ====== ========= ==========================
``u_rot.homography``            5,184  0.05%     ``u_rot_gate``
``u_corr.win_row_q``            2,048  45.9%     ``u_corr_gate``
``u_rot.work``                  1,008  0.25%     ``u_rot_gate``
``u_rx.staging``                896    0.51%     none
``u_rot.extrinsic``             864    0.005%    ``u_rot_gate``
``u_peak.tok_q``                784    0.15%     none
``u_recq`` read data            1,005  0.07%     none
``u_warp.patch_high``           768    0.07%     ``u_warp_gate``
``u_corr.shadow_pixels_q``      576    0.07%     ``u_corr_gate``
``u_corr.tmpl_q``               576    0.07%     ``u_corr_gate``
``u_warp.store``                576    2.4%      ``u_warp_gate``
``u_corr.prod_q``               544    91.4%     ``u_corr_gate``
``u_tx.fifo``                   512    0.07%     none
``u_winbuf`` read data          512    2.3%      none
``u_winbuf.head_data``          256    2.4%      none
``u_winbuf.skid_data``          256    2.4%      none
``u_peak.line_q``               400    45.3%     none
``u_corr.stage_row_q``          256    2.3%      ``u_corr_gate``
=============================== ====== ========= ==========================

SRAM accesses
-------------

Each SRAM's chip enable is high only in cycles that read or write, and every
read's data is taken downstream. On the workload:

============================== ====== ====== ====== ===============
SRAM                           ce     Reads  Writes Share of cycles
============================== ====== ====== ====== ===============
``u_recq.u_macro0``            600    300    300    0.29%
``u_recq.g_upper[k]``, each    300    150    150    0.15%
``u_winbuf.g_bank[0]``, each   5,184  2,592  2,592  2.5%
``u_winbuf.g_bank[1]``, each   4,416  2,208  2,208  2.1%
============================== ====== ====== ====== ===============

In the idle run no SRAM is enabled.

What draws power while idle
---------------------------

Of the 36.7 mW idle, 22.8 mW is the SRAMs' clock pins, 7.8 mW the clock
pins of the registers on the free clock, 4.9 mW the clock tree in front of
the gates and 1.3 mW leakage. The rotation unit's banks cost 0.36 mW on the
workload, since its gate is open in 1.3% of the cycles, so gating them
further would recover almost nothing.
