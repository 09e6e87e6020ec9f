Integration notes
=================

Menkalinan-FTM is delivered as one flat hardened block, ``ftm``, with one
instance in the SoC. It is built for 1.06 GHz (0.943 ns) at SS and holds
eight SRAM macros of the kit. We wrote these notes for the SoC team that
places it. Every figure from a run names that run. Release 1.2 replaces
release 1.1 (8d12771, tag ``v1.1``) with the same outline, the same pins and
the same port budgets, and adds clock gates that cut its power (Power).
Figures come from the release run of release 1.2, commit d11c7e3, unless
they say otherwise.

Release 1.1 carries two faults at its ports that release 1.2 mends:

- At an image width or height of 4096, the reset value, a prediction whose
  rounded x' or y' before the clamp reaches 65,536 (4096.0 pixels or more)
  is not found outside the image. It requests a window, and the record
  leaves with the outcome of a sweep over clamped edge pixels instead of
  status 8. Sizes of 4095 and less are not affected, so a host that keeps
  release 1.1 should write the image size with at most 4095 in each field.
- ``rec_in_tready``, ``win_in_tready``, ``win_req_valid`` and
  ``res_out_tvalid`` still read high at edge E+2 of a reset, so one beat
  moves on each port at that edge, while the block resets. With release 1.1
  the neighbours must count such a beat as lost to the reset. Release 1.2
  holds the four outputs low from E+2 to F+2, as the interface
  specification (Reset) states.

Outline and pins
----------------

The block is a rectangle with west and east as its long edges. Its outline
is fixed in the floorplan settings, as derived in the plan from the freeze
synthesis at 54% utilization and 1.4:1 (north-south over west-east), and the
die adds 2.16 um on each side. In the release 1.1 run the die is
206.01 x 287.28 um (59,183 um^2) and the core 201.69 x 282.96 um (1.403:1).

The west edge faces the pyramid fetch and carries all three of its
interfaces. The floorplan gives each west group a band in proportion to its
pin count, puts ``res_out`` between the two record queue columns on the east
edge, and keeps the south pins in a 40 um window between the west edge and
the record queue. Coordinates below are in um from the die's south-west
corner. The bands are those of the floorplan log and the pin spans those of
the LEF, both from the build of adaa705, whose pins the builds of a61c899
and 8d12771 place identically. Release 1.2 takes every pin from release
1.1's floorplan (flow/pins.tcl), so its LEF gives each of the 612 pins the
same layer and rectangle as release 1.1's.

========================== ===== ===== ======= ====================== ==================
Interface                  Pins  Edge  Layers  Band                   Pins in the LEF
========================== ===== ===== ======= ====================== ==================
``rec_in``                 131   west  M4, M6  y 204.54 to 285.12     y 204.5 to 232.0
``win_in``                 263   west  M4, M6  y 42.76 to 204.54      y 103.4 to 204.5
``win_req``                66    west  M4, M6  y 2.16 to 42.76        y 25.4 to 42.7
``res_out``                131   east  M4, M6  y 99.92 to 187.36      y 99.9 to 144.4
``clk``, ``rst_n``, scan   19    south M5, M7  x 66.38 to 106.38      x 66.4 to 106.3
========================== ===== ===== ======= ====================== ==================

A first build of release 1.2 let the pin placer follow the new netlist: it
kept every pin on its edge and in its band but reordered 581 of them (up to
68 um for ``win_in_tdata``) and moved ``clk`` from M7 to M5. The pins are
now fixed by the table instead, and the release 1.2 LEF differs from
release 1.1's in no pin.

Signals inside the block use M1 to M7. M8 and M9 carry the power mesh alone.
The LEF obstructs M1 to M7 over the whole die and the M8 straps one by one,
and the block's parasitics were extracted with nothing above it, so any
wire over the block must stay on M8 between the straps or on M9 clear of
the block's stripes.

Timing budgets
--------------

Every port is registered inside the block, and no combinational path runs
from an input port to an output port. A budget is the part of the cycle
that the SoC's side of a path may take. It counts from the mean clock
arrival at the block's registers, not from the ``clk`` pin.

=========================================== ====== ======= ======== ========== =====
Ports                                       Mode   Input   Output   Driver     Load
=========================================== ====== ======= ======== ========== =====
``rec_in_*``, ``win_in_*``, ``win_req_*``   both   380 ps  400 ps   BUFx2 LVT  4 fF
``res_out_*``                               both   470 ps  470 ps   BUFx2 LVT  10 fF
``rst_n``                                   both   380 ps           BUFx2 LVT
``clk``                                     both                    BUFx4 LVT
``scan_en``, ``scan_in``, ``scan_out``      func   380 ps  400 ps   BUFx2 LVT  4 fF
``scan_en``, ``scan_in``, ``scan_out``      shift  2.0 ns  2.0 ns   BUFx2 LVT  4 fF
=========================================== ====== ======= ======== ========== =====

The minimum delay is 0 on every port. An input may therefore change from the
mean arrival on, and an output changes no earlier than the mean arrival.
The block's side was timed with the drivers and loads of the table. A weaker
driver or a larger load slows the block's side of the path, so it needs a
new check against the Liberty model.

The SoC's registers at the other end of these paths must be clocked at the
block's mean arrival, or the difference comes out of the budget. In the
release run of release 1.2 (its clock report and sign-off report):

============================================== ========= ========= =========
Figure (func)                                  SS        TT        FF
============================================== ========= ========= =========
mean clock arrival at the registers            331 ps    252 ps    207 ps
worst of the 1,008 port registers off the mean 18.6 ps   16.7 ps   18.4 ps
worst setup slack                              +40.7 ps  +185.2 ps +237.8 ps
worst hold slack                               +10.6 ps  +12.0 ps  +8.1 ps
============================================== ========= ========= =========

The sign-off holds every port register within 5% of the period (47.2 ps) of
the mean. At release 1.1 the mean arrival was 347, 260 and 211 ps, and the
worst hold +15.8, +7.0 and +1.0 ps.

Hold inside the block is repaired on the same extraction as the sign-off
command's: the ECO and final stages have OpenROAD extract the wires from the
DEF with the cut resistances and rule model that the sign-off uses, which
gave the same SPEF as the sign-off command's on the release 1.1 layout
(runs/gating-trials.rst). The ECO repairs every end under 8 ps at FF, the
input paths as timed by OpenROAD in a session of one corner, as in sign-off.
The 8 ps cover the SoC's flat timing, which can read hold inside a block a
few ps worse than the block alone. The SoC should still time the block flat at FF, but it
should not need to mend paths inside it.

Clock, reset and modes
----------------------

``clk`` is the only clock, with one SDC clock on it in each mode.

====== ========= =========== =================================================
Mode   Period    ``scan_en`` Use
====== ========= =========== =================================================
func   0.943 ns  held at 0   functional operation
shift  10 ns     free        scan shift at 100 MHz, with shift and capture
                             paths both timed
====== ========= =========== =================================================

The rotation unit, predictor, warp, correlator and normalizer sit behind
clock gates, and from release 1.2 so do 41 register groups and the eight
SRAMs (54 gates in all, doc/plan.rst, Clock gating). Every gate's test
enable is ``scan_en``, so every gate is open in shift.

``rst_n`` is synchronous and active low, and it is timed like a west input
with a 380 ps budget. The SoC must therefore drive it from a register on the
block's clock, for both assertion and release. It is registered once at the
south edge and once more in each unit, so the block follows it two edges
late. With E the first edge at which ``rst_n`` is sampled low and F the
first edge after E at which it is sampled high, the ports behave as follows
(interface specification, Reset):

============= ================================================================
Edges         At the ports
============= ================================================================
E, E+1        Transfers still complete, and reset then discards what they
              brought in.
E+2 to F+2    ``rec_in_tready``, ``win_in_tready``, ``win_req_valid`` and
              ``res_out_tvalid`` are low, so no port takes or offers a
              transfer.
F+3           The first transfer after reset can happen.
============= ================================================================

The four handshake outputs clear at edge E+1 and read low from E+2. The
other control registers, the valid flags of the port registers among them,
take their reset values at edge E+2 and hold them through F+1. Datapath
registers, the port registers' data among them, are not reset. A pulse of one cycle is
enough, and it loses every packet, record, window, request and result in
flight. The first window request after reset leaves only once a whole record
has been taken and predicted.

Pyramid fetch
-------------

The fetch unit sends the track records on ``rec_in`` and answers ``win_req``
on ``win_in``. It must follow the interface specification (Packets on
rec_in, Window requests, Reset):

- Serve each request from the pyramid of the frame that its parity bit
  (``win_req_data[9]``) names, and keep the pyramid of frame n until the last
  result of frame n has left ``res_out``. Requests of frame n+1 can follow
  those of frame n at once, and a record lost at prediction sends no
  request, so the frame boundary cannot be found by counting requests. A
  frame can send no request at all, so a change of parity does not mark
  every new frame. A request belongs to the latest frame of its parity whose
  first record had been taken whole before the request left.
- Send each window as 32 beats of one row each, with the request's tag on
  ``win_in_tuser`` on every beat and ``tlast`` on beat 31.
- Clamp every coordinate outside the image to 0 to (width - 1) >> L across
  and 0 to (height - 1) >> L down, so that edge pixels repeat, and never
  move a window. The block places the result from the origin that it
  requested.
- Build the pyramid so that pixel (i, j) of level L is centred on pixel
  (2^L i, 2^L j) of level 0.
- Take each record's patch at the level that its covariance will select, or
  a coarser one.
- Drop every request taken before edge F+3 and send no window for one, and
  start ``rec_in`` again at the first beat of a packet. The block cannot tell
  a window or a beat sent before a reset from one sent after it.

The host writes the image size (0x83) on ``rec_in`` like the other settings
at 0x80 to 0x83. It is shadowed and takes effect in the new frame's bank at
the next frame mark. Records whose prediction falls outside the image, or
behind the camera, leave with status 8 and take no window.

At ``ROWS = 4`` the sixteen window slots keep the correlator busy for fetch
latencies up to 19,000 cycles (plan, Schedule). The bench's workload run
draws latencies from 0 to 9,500 cycles only, so the range above 9,500 rests
on the plan's count and has not been simulated.

Scan
----

Every flip-flop is a scan flop (SDFH). The SRAMs are not in the chains, and
their chip enables are held low while ``scan_en`` is high. Eight chains run
from ``scan_in[i]`` to ``scan_out[i]`` and shift at 100 MHz. They are first
stitched by location after global placement, and stitched again leaf by
leaf once the clock tree stands, so that most hops join two registers of one
clock leaf. Each chain covers a stripe of the die, north through the
stripe's west half and back south through its east half, so both of its
ends lie near the south pins.

ASAP7's SDFH has only an inverted output, so every hop from one flop's
``QN`` to the next flop's ``SI`` inverts. A chain of N flops gives its input
back after N shift edges, inverted when N is odd. Chains 0 and 4 hold 3,134
flops and give ``scan_in`` back in the same polarity; chains 1, 2, 3, 5, 6
and 7 hold 3,135 and invert it.

The clock tree stage lists every chain, flop by flop from ``scan_in`` to
``scan_out``, in build/ftm/flow/scan_chains.txt. The flow writes no scan
DEF. The scan flush (``make scan-flush``) shifts all eight chains of the
routed netlist at 100 MHz.

Power
-----

The block's grid has rails on M1 and M2, stitches on M7, a mesh on M8
(horizontal) and M9 (vertical), and M5 straps over the macros down to their
M4 supply bars. The supply pins ``VDD`` and ``VSS`` are the M9 stripes, 1.6 um
wide over the full height of the core and alternating every 10.8 um. The LEF
has 9 ``VDD`` and 10 ``VSS`` stripes, the first a ``VSS`` stripe at
x = 6.76 um. The drop figures below assume that every stripe is fed, so the
SoC grid must connect to each of them.

The SoC gives the block 2% of the supply on each rail (14 mV at TT's
0.7 V), counted from the block's M9 pins. The drop of the SoC's own grid
down to those pins is outside that share. The analysis is static, with ideal
supplies at the M9 pins, on the workload's power plus 2.0 mW for each
``fakeram_256x128`` and 2.5 mW for each ``fakeram7_64x256``. In the
release run of release 1.2 (release 1.1: 1.93% on VDD, 1.53% on VSS):

====== ======= ============== =====================
Rail   Drop    Of the supply  Left of the 2% share
====== ======= ============== =====================
VDD    7.5 mV  1.07%          0.93% (6.5 mV)
VSS    7.4 mV  1.05%          0.95% (6.6 mV)
====== ======= ============== =====================

The worst drop on VDD sits at a correlator register at (68.9, 110.4) um,
and on VSS at a logic cell at (168.4, 96.1) um, beside the row ends against
the record queue's southern pair. The rails run past the last M7 stitch of
their supply at the row ends beside the macros and are fed from one side
there, so the clock tree's buffers, where the worst drops sat before, are
kept within 2.7 um of the outermost stitches of their row.

Power on the bench's workload run, in func at TT, from the sign-off command
(release run of release 1.2, and release 1.1 for comparison):

==================================== ============= =============
Part                                 Release 1.1   Release 1.2
==================================== ============= =============
SRAMs, the specification's figure    18.0 mW       18.0 mW
SRAMs, their timing views            23.9 mW       1.3 mW
registers                            19.1 mW       11.1 mW
logic                                12.9 mW       12.5 mW
clock tree                           9.9 mW        5.9 mW
total                                83.8 mW       48.8 mW
==================================== ============= =============

Leakage makes up about 1.3 mW of each total. The SRAMs' timing views charge
2.85 mW each for a running clock; release 1.2 stops each SRAM's clock on
cycles without an access. Idle after its configuration, with the clock
running and no traffic, the block's cells draw 6.3 mW at release 1.2
against 36.7 mW at release 1.1 (``make power-breakdown-idle``; the
specification's fixed figure for the SRAMs is left out there). What still
draws then is the clock pins of the 2,177 registers on the free clock
(2.8 mW), the tree in front of the gates (2.2 mW) and leakage (1.3 mW).

Clock gates
~~~~~~~~~~~

Release 1.2 has 54 clock gates (ICG cells), all with ``scan_en`` as their
test enable: the five unit gates, one on each SRAM's clock and one on each
SRAM's read register, and 33 on register groups inside the parser,
correlator, peak unit and formatter. 22,904 of the 25,081 registers sit
behind a gate. Each enable is timed against the clock at its gate; in the
final stage of the release run the worst enable slack was +84.8 ps for
setup and +103.9 ps for hold, with no enable untimed. The SRAMs are
clocked from 39 ps before to 26 ps after the registers' mean at SS.

Views
-----

``make views`` writes the hand-off views into build/ftm/flow/views/, each
from the final database of the same build, and ``make backend`` builds them
together with the GDS. Each timing model and each mode's constraints is
written in a session of its own, because with several corners loaded the
fast model would get the slow clock-to-output.

.. list-table::
   :header-rows: 1
   :widths: 16 12 30 20 22

   * - File
     - Corner, mode
     - Holds
     - Leaves out
     - Written by
   * - ``ftm.gds``
     -
     - the merged layout, with taps and fill. The SRAMs are references to
       empty cells, because the kit gives them no layout.
     - the SRAMs' layout
     - the GDS merge of the final DEF with the kit's cell layouts
       (flow/gds.py), copied by ``make views``
   * - ``ftm.lef``
     -
     - the abstract: outline, the 610 signal pins on the floorplan's edges
       and layers, ``VDD`` and ``VSS`` as M9 pins, M1 to M7 obstructed over
       the whole die, and the M8 straps as obstructions
     - the cells and nets inside
     - flow/views.tcl, in a session of its own
   * - ``ftm.v``
     -
     - the routed netlist, scan chains and hold cells included
     - taps, endcaps, fill, supply pins
     - the final stage (flow/final.tcl), copied
   * - ``ftm_pwr.v``
     -
     - every instance, taps and fill included, with ``VDD`` and ``VSS`` on
       every cell and SRAM and in the port list, for the SoC's LVS
     -
     - flow/views.tcl, in the abstract's session
   * - ``ftm_ss.lib``, ``ftm_ff.lib``
     - SS (0.63 V, 100 C) and FF (0.77 V, 0 C), func
     - timing models of every port with the routed parasitics
     - the port drivers, arcs of ``scan_en`` (held at 0)
     - flow/views.tcl, one session per corner
   * - ``ftm_shift_ss.lib``, ``ftm_shift_ff.lib``
     - SS and FF, shift
     - the same in shift mode at 10 ns, with setup and hold arcs on
       ``scan_en`` and the chain ends
     - the port drivers
     - flow/views.tcl, one session per corner
   * - ``ftm_ss.spef``, ``ftm_ff.spef``
     - SS, FF
     - parasitics of every routed net
     -
     - the final stage (flow/final.tcl), copied
   * - ``ftm.func.sdc``, ``ftm.shift.sdc``
     - SS, func and shift
     - the mode's constraints as timed on the routed block, with the clock
       propagated
     -
     - flow/views.tcl, one session per mode

The Liberty models are written from the mode's SDC without its driving cells,
because the model would otherwise count the ``clk`` driver into every arc.
The SoC's own drivers are then timed against the model. The models'
clock-to-output arcs carry no derate, while their setup and hold arcs
already hold the block's, so the SoC must apply its usual 5% cell derates to
the ``ftm`` instance and no ``-cell_check`` derate. Without them the
outputs read about 28 ps off at SS.

The timed SDC files give each port budget with a reference pin, the clock
pin of one register whose arrival stands for the mean. The files need no
script of the project to be read.

The kit has one set of extraction rules, so the two SPEF files hold the same
values. Both are written so that the hand-off names stay the same for a kit
with a corner of its own.

``make model-check`` places each of the four models in a wrapper and times
it with the mode's constraints, drivers and loads included, against the
routed block with its SPEF at the same corner and mode. For every port it
compares the setup and hold slack of inputs and the late and early
clock-to-output slack of outputs, and it fails a difference over 5 ps and a
port missing from the model or the LEF. The 5 ps allow for the clock port's
load, which the model gives as one pin capacitance (3.3 ps at SS), and for
interpolation in the models' tables (about 1.5 ps). ``make model-check-bad``
drops a pin and slows one arc by 10% in a copy of the SS model, and passes
only if the check fails on both.

Slice columns
~~~~~~~~~~~~~

The slice script (flow/slice.tcl) places the correlator's register groups
``win_row_q``, ``stage_row_q``, ``tmpl_q``, ``prod_q``, ``row_sum_q``,
``c_q``, ``s1_q`` and ``s2_q`` in bit-slice columns, in pipeline order from
west to east, on every second row, and fixes them before global placement.
The correlator's timing and routing were closed with the registers in these
columns, so any change to the block's layout must leave them in place. The
script writes each register's site and orientation to
build/ftm/flow/slice_sites.txt (3,563 registers in the build of 8d12771).

The slice check (scripts/slice_check.tcl) reads that list and a database,
and fails if a listed register is missing or is not on its listed site and
orientation. A register that is in place but no longer fixed is counted and
does not fail the check. ``make slice-check`` runs it on the project's own
final database. To check a database of your own, put it as ``NAME.odb`` in
a folder together with a copy of slice_sites.txt and run the script in
OpenROAD, with ``FLOW_HOME`` naming the flow folder of OpenROAD-flow-scripts
that holds the ASAP7 platform:

::

  RESULTS=FOLDER SLICE_STAGE=NAME FLOW_HOME=FLOW openroad -exit scripts/slice_check.tcl

It ends with ``PASS slice_check`` or ``FAIL slice_check`` and a non-zero
exit. The check compares locations in the block's own coordinates and by
instance name, so it applies to a database of the block alone, not to the
block inside the SoC. We have run the script on the project's own builds
only, and not with this command on another database.

Known limits
------------

- The SRAMs have typical timing views only. The SDC derates their cell
  delays by 10% (0.90 early, 1.10 late), twice the 5% of the other cells,
  and the same view serves SS and FF. Every timing figure that passes
  through a macro is an estimate.
- The kit gives the SRAMs no layout. The GDS holds them as references to
  empty cells, and the sign-off takes them as black boxes by their LEF pins.
  The SoC's own DRC and LVS will also see them empty.
- The sign-off runs the kit's DRC deck on a sample of 122 of the die's 609
  windows per draw. On the layout of release 1.2, the release run's draw and seeds 1 to 9
  passed and together checked 414 of the 609 windows (68.0%,
  runs/release-1.2.rst); the other 195 are unchecked. Markers in rules that stock blocks break too
  (about 60,000 a draw) are not judged.
- The kit has no antenna rules and no LVS deck. The sign-off traces the
  GDS's metal and vias to the cells' pins and extracts no device.
- The project's equivalence proof of the routed netlist (``make
  equiv-final``) holds with ``scan_en`` at 0 and ``scan_out`` left out, and
  compares the SRAMs at their pins. The macros' own behaviour rests on the
  project's simulation models in tb/models, and the chains on the scan
  flush. The sign-off command's ``rtl`` check reads the RTL a second time
  once its first reading is settled, and that reading names arrays of three
  or more dimensions with two indices, so on the layout of a61c899 it found
  no partner for 7,672 registers, those arrays among them
  (runs/release-1.0.rst). The seven such arrays are listed under
  ``[[retimed]]``, and in the release run of release 1.2 the check passed
  with 2,050 of its 77,064 compare points on random cycles.
