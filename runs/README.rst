Runs
====

Each row is one run of the flow that decided something. Timing is setup at
SS and hold at FF unless a column says otherwise; "ideal" means before the
clock tree. Area is the cell area placed in the core, without macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um^2)
   * - synth-rows (ROWS 8)
     - b66ca2c
     - synthesis
     - -1 (estimate)
     -
     -
     -
     -
     - 29,379 (synthesis estimate)
   * - synth-rows (ROWS 4)
     - ef23ddf
     - synthesis
     - -45 (estimate)
     -
     -
     -
     -
     - 28,569 (synthesis estimate)
   * - place-first
     - 97b496d
     - detail placement
     - 0 (ideal, worst path +53.6)
     - 0
     - +16.2 (SS, ideal)
     - 0.099 (placement density)
     - not run
     - 31,698 with macros' share of rows (56%)

   * - route-first
     - 2f99bbb
     - final, GDS, views
     - 0 (worst path +9.1)
     - 0
     - +5.8 (FF)
     - 186 tracks
     - 0
     - 33,423 with macros (59%)
   * - slice-spread (gap 2.16 um)
     - trial, adopted in 9120a0f
     - final
     - 0 (worst path +37.4)
     - 0
     - +7.7 (FF)
     - 32 tracks
     - 0
     - 33,295 with macros (58%)
   * - slice-spread (gap and every second row)
     - trial, adopted in 9120a0f
     - final
     - 0 (worst path +10.1)
     - 0
     - +4.4 (FF)
     - 1 track
     - 0
     - 33,366 with macros (59%)
   * - route-second: whole sign-off
     - b235679
     - sign-off
     - +22.3 (SS, sign-off)
     - 0
     - +8.0 (FF, sign-off)
     - 1 track
     - 0 router; deck 27,426 in 3 classes
     - 33,366 with macros (59%)
   * - grid-vias: sign-off DRC only
     - 0249059 on the netlist of b235679
     - final, sign-off drc, grid and routing
     - 0 (flow, worst path +16.1)
     - 0
     - +8.5 (FF, flow)
     - not kept
     - 0 router; deck: no judged class
     - not kept
   * - route-third: make signoff from a clean checkout
     - 1742ea3
     - sign-off
     - +29.1 (SS, sign-off)
     - 0
     - +6.3 (FF, sign-off)
     - 6 tracks
     - 0 router; deck passes; clock slew at TT fails
     - 33,641 with macros (59%)
   * - route-third ECO: SRAM clock pin moved
     - 2b5c778
     - ECO, final
     - +29.1 (SS, sign-off slack check)
     - 0
     - +6.3 (FF, sign-off slack check)
     - 6 tracks
     - 0 router; deck and clocks check pass
     - 33,641 with macros (59%)
   * - signoff-clean: whole ``make signoff``, SIGNOFF PASS
     - adaa705
     - ECO, final, sign-off
     - +29.1 (SS, sign-off)
     - 0
     - +6.3 (FF, sign-off)
     - 6 tracks
     - 0 router; deck passes; all 28 checks pass
     - 33,641 with macros (59%)

   * - closure: chains by leaf, hold on routes, no overflow
     - f46436e
     - ECO, final; sign-off slack, clocks, power, routing, five DRC draws
     - +31.2 (SS, sign-off)
     - 0
     - +8.2 (FF, sign-off)
     - 0
     - 0 router; deck passes on 340 of 609 windows
     - 32,523 with macros (57%)
   * - release-1.0: whole ``make signoff``, release bars, SIGNOFF FAIL (rtl)
     - a61c899
     - ECO, final, sign-off
     - +31.2 (SS, sign-off)
     - 0
     - +8.2 (FF, sign-off)
     - 0
     - 0 router; deck passes; 29 checks pass, rtl fails
     - 32,523 with macros (57%)
   * - hold repair: only ends that miss, ECO to 6 ps
     - 8aec38b
     - ECO, final; sign-off with --record on the main figures, and electrical, corners, macros
     - +33.5 (SS, sign-off)
     - 0
     - +1.0 (FF, sign-off)
     - 0
     - 0 router
     - 32,325 with macros (57%)
   * - release-1.1: whole ``make signoff``, release bars, SIGNOFF PASS
     - 8d12771
     - ECO, final, sign-off
     - +33.5 (SS, sign-off)
     - 0
     - +1.0 (FF, sign-off)
     - 0
     - 0 router; deck passes (312 of 609 windows over four draws); 30 checks pass
     - 32,325 with macros (57%)
   * - gating trial, SRAM clocks only (runs/gating-trials.rst)
     - trial on e447f35
     - final
     - 0 (worst path +30.3)
     - 0
     - +6.2 (FF)
     - 0
     - 0 router; 58.9 mW (sign-off)
     - 32,421 with macros (57%)
   * - gating trial, all planned gates
     - trial on e447f35
     - final
     - 0 (worst path +28.3)
     - 0
     - +6.2 (FF)
     - 0
     - 0 router; 48.0 mW (sign-off)
     - 32,113 with macros (56%)
   * - gating trial, ECO on OpenROAD's extraction, 8 ps margin
     - trial on b7ba897
     - final
     - +39.0 (SS, sign-off)
     - 0
     - -9.7 (FF, sign-off, ports into the gated port registers)
     - 0
     - 0 router
     - 32,117 with macros (56%)
   * - release 1.2 candidate: ``make backend`` at 8 threads, ``--record`` run
     - a70bd5c
     - final, GDS, views, sign-off ``--only``
     - +40.4 (SS, sign-off)
     - 0
     - +7.1 (FF, sign-off)
     - 0
     - 0 router
     - 32,252 with macros (57%)
   * - release 1.2 layout: ``make backend`` at 8 threads, pins of release 1.1
     - 5ed46fd
     - final, GDS, views
     - 0 (worst path +42.4, flow)
     - 0
     - +8.1 (FF, flow)
     - 0
     - 0 router
     - 32,280 with macros (57%)
   * - release-1.2: whole ``make signoff``, release bars, SIGNOFF FAIL on the record check alone
     - 0f36cb6
     - ECO, final, sign-off
     - +42.6 (SS, sign-off)
     - 0
     - +7.2 (FF, sign-off)
     - 0
     - 0 router; deck passes (336 of 609 windows over five draws); 29 checks pass, wire length 2.4% over its record
     - 32,280 with macros (57%)
   * - mended ports and outside test: ``make backend`` at 8 threads, sign-off ``--only slack,electrical,clocks``
     - 619e28b (RTL)
     - final, GDS, views, sign-off ``--only``
     - +37.1 (SS, flow)
     - 0
     - -10.0 (FF, sign-off, 7 input path ends; +8.1 in the flow)
     - 0
     - 0 router
     - not read
   * - port hold ECO: ECO and final again, ``--record`` run of eight checks
     - 20b1253 (flow), 8dfb131
     - ECO, final, sign-off ``--only``
     - +45.0 (SS, sign-off)
     - 0
     - +8.0 (FF, sign-off)
     - 0
     - 0 router
     - 20,193 without macros (sign-off count)
   * - release-1.2: whole ``make signoff``, release bars, SIGNOFF FAIL on the static drop alone (VSS 2.70%)
     - 8dfb131
     - final, sign-off
     - +45.0 (SS, sign-off)
     - 0
     - +8.0 (FF, sign-off)
     - 0
     - 0 router; deck passes on its draw; 29 checks pass
     - 20,193 without macros (sign-off count)
   * - tree buffers off the row ends: ``make backend`` from the tree, sign-off ``--only power,ir,slack,clocks,electrical``
     - 95d61d9
     - final, sign-off ``--only`` (static drop 1.05% VSS, 1.07% VDD)
     - +40.7 (SS, sign-off)
     - 0
     - +8.1 (FF, sign-off)
     - 0
     - not run
     - not read
   * - release-1.2: whole ``make signoff`` from a fresh clone, release bars, SIGNOFF PASS (30 checks), every own check passed; DRC draws of seeds 1 to 9 on the same layout
     - d11c7e3 (layout inputs of 95d61d9)
     - final, GDS, views, sign-off, own checks
     - +40.7 (SS, sign-off)
     - 0
     - +8.1 (FF, sign-off)
     - 0
     - 0 router; deck passes on every draw (414 of 609 windows over ten draws)
     - 20,217 without macros (sign-off count)

Records
-------

- synth-rows.rst: the first synthesis and the choice of ROWS.
- place-first.rst: the first placement on the designed floorplan.
- route-first.rst: the first routed block, the two faults of the first
  back-end pass, and the overflow that the slice columns left.
- route-second.rst: the whole sign-off run of the routed block.
- route-third.rst: the grid's via fix, the RTL of the second review, the
  whole ``make signoff`` from a clean checkout, and the ECO for the clock
  slew that it found.
- signoff-clean.rst: the whole ``make signoff`` from a clean checkout of
  the ECO commit, the first run with the verdict SIGNOFF PASS, and the
  checks added after it (the routed netlist's equivalence proof and the
  planted faults).
- closure.rst: the outline fixed as a goal, the hold cells by class and
  their cause, the chains stitched again by clock leaf, the global route's
  overflow under the M7 stitches, and the DRC draws beyond the default.
- mutants.rst: the six surviving mutants, why none can move an output, and
  the proof attempts.
- release-1.0.rst: the whole ``make signoff`` of release 1.0 from a clean
  checkout with the release bars.
- release-1.1.rst: the whole ``make signoff`` of release 1.1 from a clean
  checkout with the release bars, SIGNOFF PASS.
- closure.rst, section "Padding by the repair": the hold repair that mends
  only the ends that miss, 5,896 to 2,450 hold cells.
- power-1.1.rst: the power of release 1.1 by unit and by part, on the
  workload and idle, the unit gates' open shares, the register groups' load
  shares and the SRAM accesses, measured before release 1.2 was planned.
- gating-trials.rst: the trial layouts of release 1.2's clock gates, the
  SRAM gates' place on the clock tree, the port registers' gates dropped
  for hold, and the hold correlation with the sign-off command.
- release-1.2-first.rst: the first whole ``make signoff`` of release 1.2
  (0f36cb6) from a clean checkout with the release bars, SIGNOFF FAIL on
  the record check alone (wire length), the power by part before and
  after, and the DRC draws of its layout.
- release-1.2.rst: the release run of release 1.2, after the two port
  faults were mended, the retime exemption narrowed and the ECO made to
  time the input paths as sign-off does, with the runs that led there.
- signoff.csv: the main figures of the closing layout, written by the
  sign-off command's ``--record`` option, with ``--only size, placement,
  routing, power, slack, clocks, electrical, exceptions``, on the layout of
  the mended RTL and the port hold ECO (8dfb131; before that, of a70bd5c,
  0f36cb6, 8aec38b and f46436e); later runs and the release are compared
  with it.
