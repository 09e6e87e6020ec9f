Clock gating trials
===================

Release 1.2 adds clock gates to the SRAM clocks and to register groups that
hold (doc/plan.rst, Clock gating). Before the RTL landed, trial layouts were
built from the release 1.1 outline and flow with the planned gates, each
from synthesis to the final database at four threads, and timed and
measured by the sign-off command's ``--only`` runs, each with its own out
folder. Power is the sign-off command's ``power_mw`` on the workload at TT.

SRAM clocks alone
-----------------

The first trial gated only the SRAMs (a gate on ``ce`` in front of each
macro and one on ``read_d`` in front of each read data register). The RTL's
ICGx1, left where the placer put it, drove the SRAM's 25 fF with a 200 ps
edge and clocked the SRAM 115 ps after the registers at FF, so the clock
tree stage's hold estimate fell from -40 to -103 ps::

  -103.05 slack (VIOLATED)  u_winbuf.head_data[221] to u_winbuf.g_bank[0].u_high.u_macro
  73.29 ps  u_winbuf.g_bank[0].u_high.u_macro_gate.u_icg/GCLK (ICGx1), slew 203 ps

The clock tree stage now makes each SRAM gate an ICGx4 and sets it beside
the clock pin. Hung on the input net of the nearest free-clock leaf buffer,
the gate still clocked its SRAM 35 to 45 ps late, and the SRAM inputs took
1,342 hold cells against 758 at release 1.1. Two levels higher, the same
layout closed with 238 at the SRAM inputs. Power fell from 83.8 to
58.9 mW: the SRAMs' cell power went from 23.9 to 1.3 mW.

All gates
---------

With every planned gate (58 in all), the trial closed in the flow with
setup +28.3 ps at SS and hold +6.2 ps at FF, 129,481 cells against 131,425
and 1,465 hold cells against 2,450, and drew 48.0 mW. Registers went from
19.1 to 10.2 mW and the clock tree from 9.9 to 5.7 mW.

================================ =========== ========= =========
Part (sign-off, TT)              Release 1.1 SRAM only All gates
================================ =========== ========= =========
SRAMs (cells)                    23.87       1.33      1.33
registers                        19.11       17.31     10.18
clock tree                       9.92        9.37      5.66
logic                            12.92       12.91     12.78
SRAMs (specification's figure)   18.00       18.00     18.00
total                            83.82       58.94     47.98
================================ =========== ========= =========

The same layout with the ECO on OpenROAD's extraction and an 8 ps margin
read setup +39.0 ps, and hold misses at FF on ports alone in the sign-off
command's timing::

  fail hold/func/FF: -0.00966 ns (at least 0), rec_in_tdata[75] to u_rx.head_data[75]$_DFFE_PP_/D; 333 of 51819 endpoints miss

The gates of the ``rec_in`` and ``win_in`` port and skid registers put them
about 30 ps after the registers' mean arrival at FF (250 ps), while the port
budgets count from a register that the sign-off picked at 205 ps. Those
four gates saved about 0.9 mW, so they were dropped and the port registers
went back to the free clock (a70bd5c).

SRAM clock taps
---------------

A fixed two levels above the leaf spread the SRAMs from 126 ps early to
33 ps late at SS. The clock tree stage now measures each gate's delay where
it first hangs and moves it to the free-clock tree net within 40 um whose
arrival plus that delay is nearest 20 ps ahead of the registers' mean. The
estimate leaves out the wire to the new net, so on the release candidate's
tree the SRAMs came out between 31 ps early and 41 ps late against the
registers' mean at SS (clock report), with 342 hold cells at the SRAM
inputs.

Hold against the sign-off command
---------------------------------

On the release 1.1 layout the flow read hold at FF as +6.17 ps and the
sign-off command +0.97 ps. Reading the sign-off command's SPEF into the
flow's own session gave its result to 0.04 ps, so corners and libraries were
not the cause. The layout tool's extraction gave the predictor's gated
trunk 21.7 fF where OpenROAD's gave 25.0 fF (10.3 against 14.8 ps of wire
delay), and none of its options closed the gap. With the ECO and final
stages on OpenROAD's extraction (b7ba897), the sign-off command read
+4.2 ps at FF on a rebuilt release 1.1 layout, every register path at
least +6.2 ps, for 24 more hold cells. The 4.2 ps was a port path whose
budget counts from a different register in each session, which the ECO's
margin of 8 ps now covers.
