Survivors of the mutants check
==============================

The sign-off mutants check (signoff 1.6d, default draw) leaves six
survivors on the current RTL: 9, 14, 16 and 22 of the draw over all
modules and 91 and 97 of the draw in control logic. runs/route-third.rst
argued each of them equivalent without proof. This record takes each one
through the specification and the RTL, asks whether any input sequence that
the interface allows can move an output in any cycle (valid or not), and
tries a proof with the equivalence checker where the answer is no.

The outcome: none of the six can change an output, so no bench case can
kill them, and no run of the equivalence checker gave a proof. All six stay listed as
survivors. The bench, the cases and the RTL are unchanged.

========= ============================================= ==========================
Mutant    Change                                        Outcome
========= ============================================= ==========================
9 (all)   ``u_pred.u_mac.last3`` stuck at 1             survivor, no proof
14 (all)  bit 21 of the doubled divisor dropped from    survivor, no proof
          the divider's overflow test
16 (all)  bit 227 inverted on ``wd_in`` of record       survivor, differs at the
          queue macro 0                                 macro's pin
22 (all)  ``xp`` loaded whenever the step's             survivor, no proof
          destination is x', not only on divide_done
91 (ctl)  predictor's ``g2`` loaded every cycle, not    survivor, differs at the
          only in state LEVEL                           predictor's ports
97 (ctl)  ``u_corr.pass_q`` resets to 1                 survivor, no proof (reset
                                                        value)
========= ============================================= ==========================

Why no output moves
-------------------

9: ``last3`` stuck at 1 (ftm_pred_mac.sv:117) makes ``done`` and
``done_dest`` fire after every product, not only after the last product of
a sum. The predictor (ftm_pred.sv:395) then also writes the partial sums of
the first and middle steps into ``w``, ``product_js``, ``new_xx``, ``new_xy``
and ``new_yy``. Each of them is written again by the last step of the same
sum before any step reads it: ``w`` (steps 0 to 2) is read by the division
of step 6, ``product_js`` (23 to 30) from step 31, the new covariance (31
to 36) by step 37 and the write-back, and steps 6, 31 and 37 are HOLD steps
that wait for an idle multiplier. The extra ``done`` pulses come before the
last one, so ``mac_idle`` is the same at every HOLD step. The partial values
show only on ``pred_wb_data``, which the record queue writes on ``wb_grant``
alone, in state WRITE (ftm_recq.sv:64, 176, 182).

14: with bit 21 of ``double_divisor`` (2w) left out, the overflow test at
ftm_pred_divider.sv:103 also fires for ``2w - 2^21 <= dividend >> 18 < 2w``,
which needs bit 20 of w. w never falls under its floor of 2^24
(ftm_pred.sv:399) and is written by steps 0 to 2 of every record before the
first division, so 2w >= 2^25. For such a dividend the first restoring step
already gives a quotient bit of 1 (twice the remainder is at least
4w - 2^22 >= 2w), so the true quotient is at least 2^17. Every clamp then
gives the same result as the forced 0x3FFFF: 65535 (or 0 with ``below``
set) for a position, full scale of the right sign for a Jacobian entry.

16: every write into ``u_recq.u_macro0`` stores bit 227 inverted. That bit
is bit 3 of patch pixel (0, 0) of a record and, in the predictor's
write-back, bit 3 of ``record_tail``, which the predictor copies from its
read of the same entry. The parser's write stores it inverted, the
predictor reads the inverted bit and writes it back inverted again, and
only then can the warp read the entry (``warp_avail`` needs
``warp_ptr != predict_ptr``, and ``predict_ptr`` moves on ``wb_grant``). The
predictor reads only entries not yet written back, the warp only entries
written back, and nothing else reads macro 0, so the warp always sees the
record's own pixel. The sign-off rule for RAM pins does not set it aside,
since the stored word does change.

22: the mutant loads ``xp`` with the divider's quotient in every cycle in
which the program counter is at step 6 (destination x'), not only on
``divide_done``. During the division ``xp`` holds the previous quotient;
the ``divide_done`` that moves the program to step 7 loads the right one.
pc reaches 6 only in RUN (reset and READ set it to 0, only ``advance`` moves
it), and every reader of ``xp`` comes later: steps 12 and 15, the image
test in LEVEL, the origin in ORIGIN and the write-back in WRITE.

91: ``g2`` takes ``hom_g2`` every cycle, not only in LEVEL, and is read only
by the write-back in WRITE. ``hom_g2`` is ``bank_g2`` of the record's parity
(ftm_rot.sv:751), which changes only at reset and when a frame mark finishes
forming that bank. The parser holds a frame mark while any unretired record
has the parity of the bank it would form (ftm_rx.sv:129; the queue counts a
record from its write until after its result has left ``res_out``),
and the record in the predictor is unretired, so the bank cannot change
between LEVEL and WRITE. A reset reaches the rotation unit, the predictor and
the queue at the same edge (ftm.sv:56 to 65) and drops the record.

97: ``pass_q`` resets to 1. IDLE keeps it, and ``fill_done`` sets it to 0
before SWEEP (ftm_corr.sv:234), so every sweep starts at pass 0 as in the
original. Before the first sweep after a reset, the products and ``c_q``
differ, but ``step`` and so ``off_valid`` stay 0 outside SWEEP, the
normalizer and peak unit take scores only with their valid bits, and the
first pass of the first offset reloads ``c_q``. A flat-template or lost
record goes through the bypass, which does not read ``pass_q``.

As a check of the reasoning, not a proof, the bench ran each of the six
mutants from the sign-off run's mutated build with seeds 3 to 10 of the
stress, order and reset runs (144 runs, ``+signoff_mutant=N``); all 144
passed.

Proof attempts
--------------

Each mutation was applied to a copy of rtl/ outside the repository, the copy
was synthesized, and the equivalence checker compared it with the original
RTL: the whole block for 16 and 97 (macros compared at their pins,
``scan_en`` held at 0), and the predictor alone for 9, 14, 22 and 91. For
9, 22 and 91 the predictor sat in a proof harness that shows
``pred_wb_data`` only while ``pred_wb_req`` is high, since the queue writes
that data only on ``wb_grant``; with the data always shown, these three
cannot be proved, because their changed values do appear on it in other
states. tools/logs/mutant_proofs.rst gives the commands and the result lines.

========= =========================================================
Mutant    Result
========= =========================================================
9         no proof: no relation between the registers found (847 s)
14        no proof: no relation between the registers found (1,173 s)
16        a difference at ``u_recq.u_macro0.u_macro.wd_in[227]``
22        no proof: no relation found (1,125 s); the state it names
          has pc = 57, which the program never reaches
91        a difference at the harness output of ``g2[0]``, because at
          the predictor's own ports the bank input is free
97        no proof: the time budget ran out
========= =========================================================

None is a proof. Each mutant changes the next-state function of one
register (``done`` and ``done_dest``, ``overflow``, ``xp``, ``g2``,
``pass_q``) or one macro pin, and the designs agree only through an
invariant of the sequence, which no pairing of registers gives: w is never
under 2^24 and the first quotient bit is then 1 (14); the register is
written again before it is read (9, 22); the stored bit is inverted back
before the warp reads it, while the checker sees the macro only at its pins
and so finds the changed ``wd_in`` (16); the bank stays still under a
record, which rests on the parser, the queue and the rotation unit (91);
the reset value is overwritten before any sweep, so after reset ``pass_q``
and everything that it feeds differ in IDLE and FILL and cannot be paired
(97, the reset-value case that register correspondence does not cover).
These mutants stay survivors, as the bars allow, and the README lists them
as a weakness.

Sign-off run
------------

``signoff run signoff/ftm.toml --only bench,coverage,mutants -j 6``, with an
out folder of its own, at dc9c3bf (the commits since, up to 8434ea7, change
nothing in rtl/, tb/, tests/, model/ or design.json):

::

  PASS  bench        12 of 12 items passed, 118 s
  PASS  coverage     3 of 3 items passed, 123 s
  PASS  mutants      2 of 2 items passed, 708 s
    all: 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent, 1 set aside)
    control: 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)

The figures are 26 of 30 over all modules and 18 of 20 in control logic,
as in the last whole run, and the survivors are the same six: 9, 14, 16,
22, 91 and 97. No survivor is caught now. An earlier run at -j 4 on
ac4dc9a gave the same figures and survivors.

Release 1.2
-----------

The clock gates of release 1.2 rewrote the peak unit's line buffer as one
register per entry, and the draw, which follows each expression's own text,
then took ``u_peak.g_line[21].score[14]`` stuck at 0 in place of one of
release 1.1's caught mutants. No case put a peak at dx 21 with an upper
neighbour above one half, so it survived, and the run of a79962b's RTL gave
25 of 30 over all modules::

  fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
  survivor 18 (all): rtl/ftm_peak.sv:211: u_peak.g_line[21].score[14] stuck at 0

The case ``peaks`` (169cbbd) puts a smooth peak at every inner offset of a
line, and its run ``+test=directed +cases=peaks`` fails on that mutant. With
it, ``signoff run signoff/ftm.toml --only design,bench,coverage,mutants
-j 4`` gave 26 of 30 and 18 of 20 again, and the survivors are release
1.1's six under new numbers: 9, 14, 16, 23, 91 and 97 (22 became 23). The
draw took no gate enable of release 1.2; one mutant on a gate's test enable
was set aside by the command's rule for changes that show only in scan
mode.
