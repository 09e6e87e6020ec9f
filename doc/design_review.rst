Design review
=============

The plan was reviewed once, before design work, against the requirements.
Each finding below has a failing case that was worked through the plan, the fix now in the specification, and the
bench run or flow run that covers it. Bench runs are named by their
plusargs (tb/README.rst).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - With 64 records of frame N queued, the gyro samples and frame mark of
       N+1 bypass the queue, so 48 unpredicted records are mapped through
       frame N+1's homographies and gated with the new threshold. A write to
       a camera's intrinsics during forming mixes old and new values.
     - serious
     - Records carry the frame parity. Homographies, rolls and per-record
       settings are kept in two banks. A frame mark waits at the parser
       until its bank has no unretired record, and the parser holds every
       packet while the homographies are formed.
     - Case ``frame`` in ``test=directed``, ``test=stress`` and
       ``test=order``: a full queue of frame N, then gyro samples,
       configuration writes and a frame mark for N+1, every result checked
       against the model. ``test=queue`` holds the queue full across it.
   * - 2
     - The rounded-mean template is not zero-sum (e = 31 for 33 samples of
       100 and 31 of 101), so a bright flat window scores about 1.26e6
       before saturation where the true squared NCC is about -0.015.
     - serious
     - The warp gives e, and the normalizer uses N = 64 C - e S1 and
       (64 T2 - e^2)(64 S2 - S1^2), the exact squared NCC. A flat window
       scores 0.
     - Case ``directed`` in ``test=directed``: templates with e = 31 and
       e = -31 against a bright flat area (200 with one 201) and a clipped
       area (255).
   * - 3
     - A staging row that rotates with the working rows reaches turn 10 at
       the line change where turn 0 is needed, so row 7 gets pixels 10 to 17
       from line 2 on.
     - serious
     - Only the working rows rotate. The staging row holds still and is
       loaded turned by 24 before an even line ends and by 0 before an odd
       line ends.
     - Case ``directed``: all 32 window rows distinct, true peaks on even
       and odd lines from line 3 to 21 and beside the serpentine turns;
       ``test=workload`` against the model.
   * - 4
     - In serpentine order the upper neighbour of a peak at (20, 6) arrived
       41 scores earlier, and the fit and gate of one sweep overlap the next.
     - serious
     - A one-line score buffer indexed by x gives the upper neighbour, the
       lower one is captured on arrival, and the peak and its neighbours are
       copied at the end of the sweep for the fit and gate.
     - Case ``directed`` (interior peaks on even and odd lines) and
       back-to-back features in ``test=workload``.
   * - 5
     - Sixteen slots at 640 cycles a feature cover a fetch latency of about
       9,590 cycles, not 10,000. Latency measured under contention includes
       waiting for the correlator, and a template started late misses the
       bound for an isolated record.
     - serious
     - 9,500 cycles of fetch latency claimed, a slot freed once its last row
       is read, latency counted on records without contention, and the warp
       finished within 40 cycles of the prediction.
     - ``test=workload``: a sustained phase at fetch latencies up to 9,500
       cycles and a phase of isolated records from zero fetch latency.
   * - 6
     - A sweep started before its window is complete reads an old row when
       the fetch pauses, and a wrong ``tlast``, a second window for one tag or
       a missing ``tlast`` corrupt slots silently.
     - serious
     - Each slot has a state and a row count, beats are accepted only for an
       awaited or filling slot, framing faults give a window error, and a
       sweep starts only on a complete window.
     - ``test=framing``: short, long, unrequested and duplicate windows, and
       a 400-cycle pause after the 16th row of every third window.
   * - 7
     - A reset while the rotation unit or predictor is gated gives their
       control registers no edge, so after reset the predictor uses old
       homographies or requests a window for a discarded record.
     - serious
     - Each unit's clock gate is open while the unit is in reset. The
       quaternion and the integration state are reset as control registers.
     - ``test=reset``: reset while idle, with a request held at
       ``win_req`` and in mid-traffic; the four-state check
       (``make xcheck``).
   * - 8
     - The kit's model of ``fakeram_256x128`` ORs each write into the old
       word, so a reused slot reads the OR of two windows.
     - serious
     - The project's own models of both macros, with a plain write, read
       data in the next cycle and unknown data while ``ce_in`` is low.
     - Slot reuse in every case of more than 16 records, and in
       ``test=workload``.
   * - 9
     - The port registers clear at the third edge after ``rst_n`` falls, so a
       beat can be accepted during a two-cycle reset pulse.
     - minor
     - The interface specification states the lag in both directions, and
       the ports are low for exactly that interval.
     - ``test=reset``: one-cycle, 3-, 5- and 40-cycle pulses and an access
       in the first cycle after each reset.
   * - 10
     - Record queue pairs side by side against the north and south edges
       leave 15.5 um for 1,042 pins between them, or push their logic into
       the correlator band.
     - minor
     - Each pair is stacked as a column against the east edge, in the
       north-east and south-east corners, pins facing west. The west strip
       is 16 um wide to keep the tap rule.
     - The first placement's congestion map and layout picture (runs/).
   * - 11
     - A record lost at prediction could leave ahead of earlier records.
     - minor
     - It takes no slot but keeps its place in the result order.
     - Cases ``directed`` and ``framing``: covariances that no level
       covers, between tracked records.

Second review
-------------

A second reading of the plan against the requirements found the cases
below, again by working them through the text. Each was then tried on the
design as it stood. Cases are named by their bench run or generator case
(tests/cases/README.rst).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 12
     - The plan scales the template's sampling grid by 2^(patch level -
       search level). With a level-0 patch and a level-1 search the template
       shows the feature twice as large and the window half as large, so true
       features score low, and a model written from the same text passes
       every bit-exact test.
     - serious
     - The specification already samples at a pitch of 2^(search level -
       patch level) (Arithmetic, Template), so the design was not changed.
       The interface specification now requires the sender to take each
       patch at the search level or a coarser one, because a finer patch
       leaves most samples clamped to its edge.
     - Case ``geometry``: positions checked against the true motion in a
       pyramid of one smooth image, with patches one level coarser than the
       search. The same run with the scale inverted (``make cases``) stops.
       The sign-off ``faults`` check plants the inverted scale in the RTL,
       and the bench fails on it.
   * - 13
     - A request names no frame. With the frame mark of n+1 taken while
       records of frame n still wait for prediction, requests of both frames
       interleave, and a fetch unit that serves the newest pyramid matches
       frame n records against frame n+1 pixels.
     - serious
     - Bit 9 of ``win_req_data`` carries the record's frame parity. The fetch
       unit serves each request from the pyramid of that parity and keeps a
       frame's pyramid until its last result has left.
     - Every request of every case is compared with the model, parity
       included. Case ``frame`` interleaves requests of two frames. The
       ``faults`` check plants requests that always name parity 0, and the
       bench fails on it.
   * - 14
     - A reset with 16 requests outstanding frees every slot, and a window
       for an old request that arrives after a new record has taken slot 0
       is accepted for it. The rest of a record cut by reset is parsed as a
       new packet.
     - serious
     - The block can't tell old from new, so the interface specification
       (Reset) now requires the fetch unit to drop every request taken
       before the block leaves reset, and the source of ``rec_in`` to start
       again at a packet boundary.
     - ``test=reset``: a pulse with 16 requests outstanding, a pulse inside
       a record and a pulse inside a window.
   * - 15
     - If the start test looks only at the result FIFO's free entries, a
       result still in the pipeline and a new sweep can both count on the
       last entry, and a long stall of ``res_out_tready`` loses a result.
     - serious
     - Already handled: the correlator reserves the entry when a record
       starts, lost records included, and the formatter releases it when the
       result's second beat leaves (unit interfaces, ``res_room`` and
       ``res_reserve``).
     - ``test=queue``: results held until the record queue is full, with
       every window delivered, so sweeps wait for room many times. The
       ``faults`` check plants a start test that counts only the results in
       the FIFO, and the bench fails on it.
   * - 16
     - Windows across the image edge and predictions off the image are not
       defined. A fetch unit that moves such a window inside the image
       shifts the result by up to 15 pixels of the search level, and a point
       behind the camera requests an unrelated window.
     - serious
     - The origin is signed and the fetch unit repeats edge pixels without
       moving the window. An image size setting (0x83) and status 8
       (prediction outside the image, or a divisor under 2^-12 before its
       floor) were added. Positions were already clamped, never wrapped.
     - Case ``geometry``: windows across every edge, checked against the
       true motion, predictions on both sides of the right and lower edges,
       far past them and behind the camera. The ``faults`` check plants a
       predictor that never gives status 8, and the bench fails on it.
   * - 17
     - The level of the result position and of the gate's displacement is
       not stated, so a gate that takes d in search-level pixels passes a
       level-2 record 40 pixels from its prediction (d^2/S = 16 against 9).
     - minor
     - Already handled: positions and d were in level-0 pixels. The
       interface specification (Coordinates) now states the pyramid's
       pixel-centre convention, under which a level-L coordinate u is the
       level-0 coordinate 2^L u.
     - Case ``geometry``: gated records at levels 1, 2 and 3 whose
       displacement fails only in level-0 pixels, and passing ones beside
       them.

Clock gating review
-------------------

Release 1.2 adds clock gates to register groups and the SRAM clocks. The
plan's clock-gating section was reviewed with only the specification, the
plan and the interface specification, before the RTL changes landed. The
reviewer worked cases through the text and checked enable timing and the
saving figures against the kit's libraries.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 18
     - The interface specification said that a beat that loses its bank to a
       correlator read waits in the skid register. The skid's gate opens
       only for a beat taken at the port, so a beat moved from the port
       register into the skid would be lost when ``tvalid`` drops the next
       cycle.
     - minor
     - No beat ever moves from the port register into the skid: the losing
       beat waits in the port register and a following beat goes to the
       skid. The interface specification (Shared resources) now says so.
       The port and skid registers later left their gates for port hold
       timing (the plan's clock-gating section), so they load as at
       release 1.1.
     - ``test=framing`` and ``test=stress``: windows under back-pressure,
       every row checked against the model.
   * - 19
     - No check stated that a gate opens whenever its registers load, the
       one failure that changes function.
     - minor
     - The section now states the rule. Bench checks bound into the RTL
       assert it for every gate.
     - ``make gate-bench`` (every bench run, four-state), and ``make
       gate-bench-bad``, in which a shadow gate that stays shut fails.
   * - 20
     - The interface specification gave the port registers a reset value,
       while the port and skid data registers have no reset and their gates
       do not take the reset.
     - minor
     - The port registers' data was never reset. The interface
       specification (Reset) now names the valid flags as the reset part.
       The port registers are no longer gated.
     - ``make xcheck``: no control output unknown after reset.
   * - 21
     - The self-locking rule (no enable may depend on a register behind its
       own gate) is broken by the unit gates and the port gates, which read
       their own state, and does not name the flags that could really lock.
     - minor
     - The rule is now that some register or port outside the gate must
       reach the enable; the flags the new enables rest on are named and
       none sits behind its own gate.
     - ``make gate-check`` and ``make gate-check-bad`` (an enable from
       behind its own gate fails).
   * - 22
     - The reset check is structural: an enable that holds the gate shut
       during reset passes it.
     - minor
     - Bench checks assert that each unit gate is open whenever its unit's
       reset is high. The unit reset registers stay on the free clock.
     - ``make gate-bench``; ``test=reset`` pulses reset in mid-traffic.
   * - 23
     - Enables have less of the period than register inputs, and ``scan_en``
       is held at 0 in the functional mode, so the test enables have no
       check there.
     - minor
     - The section states that enable pins are timed in the functional
       mode and test enables in shift mode. The final stage reports the
       worst enable slack.
     - The final stage's report and ``make gate-timing-bad``; the sign-off
       command's slack and constrained checks in both modes.
   * - 24
     - An ICGx4 with an SRAM's 25 fF takes about one tree level, so a gate
       hung two levels above the leaf clocks its SRAM about one level
       early, and the hang-up after the tree is not a stated flow step.
     - minor
     - The flow now hangs each SRAM gate on the free-clock tree net within
       40 um that clocks the SRAM nearest 20 ps ahead of the registers, and
       repairs after it. Two SRAMs find no later net and stay early. The
       clock report gives each SRAM's arrival.
     - ``make clock-report``; the sign-off command's slack check.
   * - 25
     - The tree's saving was understated (a third of the pins clocked in
       most cycles where it is more than half), and the goal rests mostly on
       the SRAM view's charge on every clock edge.
     - minor
     - The figures are corrected (4 to 5 mW from the tree), and the section
       says what the goal rests on. The ``rec_in`` head gate, since
       dropped, could also have taken ``tready``.
     - The release run's power figure.
