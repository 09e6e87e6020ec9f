Integration notes
=================

Menkalinan-FTM is delivered as one hardened block, ``ftm``, with one instance
in the SoC. These notes are for the SoC team that places it.

Placement in the SoC
--------------------

The block is a rectangle at 1.4:1 with west and east as its long edges. Its
west edge abuts the pyramid fetch, and its 460 signal pins there are on M4
and M6 in three groups: ``rec_in`` to the north, ``win_in`` in the middle and
``win_req`` to the south. ``res_out`` leaves from the middle of the east edge,
a routing channel away from the pose estimator. ``clk``, ``rst_n``,
``scan_en``, ``scan_in`` and ``scan_out`` are on the south edge.

Signals inside the block use M1 to M7. M8 and M9 carry the block's grid,
and its supply pins, ``VDD`` and ``VSS``, are M9 stripes. The SoC grid joins
them on M9 or above.

Timing budgets
--------------

============================== ============== ==================================
Interface                      Budget         Counted from
============================== ============== ==================================
west inputs                    380 ps         the mean clock arrival in the block
west outputs                   400 ps
east inputs and outputs        470 ps
scan ports, shift mode         2.0 ns
============================== ============== ==================================

Every port is registered inside the block, so the block's side of each path
is one register and its port wiring. The SoC must drive ``clk`` from a BUFx4
or stronger, and each input from a BUFx2 or stronger. Loads were assumed at
4 fF on the west and south edges and 10 fF on the east edge.

Clock, reset and modes
----------------------

``clk`` is the only clock. In functional mode ``scan_en`` is held at 0; in
shift mode the block runs at 100 MHz with ``scan_en`` free. ``rst_n`` is
synchronous, so it must meet setup and hold at the block's registers like
any west input. The block follows it two edges late (interface specification,
Reset), and a reset pulse may be as short as one cycle.

Pyramid fetch
-------------

The fetch unit answers ``win_req`` and must follow the interface
specification (Window requests, Reset):

- Serve each request from the pyramid of the frame named by its parity bit,
  and keep a frame's pyramid until the block's last result of that frame has
  left ``res_out``.
- Fill pixels outside the image by repeating the edge pixels of the level,
  and never move a window.
- Build the pyramid so that pixel (i, j) of level L is centred on pixel
  (2^L i, 2^L j) of level 0.
- Drop every request taken before the block leaves reset, and restart
  ``rec_in`` at a packet boundary.

The host writes the image size (0x83) with the camera registers. Records
whose prediction falls outside it, or behind the camera, leave with status 8
and take no window.

Scan
----

Eight chains run from ``scan_in[i]`` to ``scan_out[i]``. Every flip-flop is a
scan flop. The chains invert between some stages, because ASAP7's SDFH has
only an inverted output, so a test program must take the inversion count of
each chain from the chain listing that the flow writes.

Views
-----

``make views`` writes the hand-off views into build/ftm/flow/views/: GDS, LEF, the
netlist, SPEF, the SDC of each mode, and Liberty models at SS and FF. The
Liberty models are written from an SDC without driving cells, one corner per
session. The memory macros have typical timing views only, derated by 10%,
so every timing figure that passes through them is an estimate.

Power
-----

The block's static drop on each rail stays within 2% of the supply at its
own pins. The SoC grid's drop down to those pins comes on top of it.
