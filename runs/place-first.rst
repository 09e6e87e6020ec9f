First placement
===============

The first full run of the layout flow at ROWS = 4, at commit 97b496d, took
the synthesized netlist through the floorplan, power grid, scan swap, slice
columns, global placement, scan stitching and detail placement.

Outline and size
----------------

- 117,378 cells after synthesis, 24,994 of them registers, all swapped to
  SDFH scan flops. 18,839 um^2 of cells with the scan flops and 11,842 um^2
  of macros give a core of 201.47 x 282.96 um at 54% (die 205.79 x
  287.28 um).
- 3,011 taps and 2,096 end caps. Utilization after placement and repair is
  56%.
- Eight chains of 3,124 or 3,125 flops, stitched by location.

Timing
------

With ideal clocks at SS, 5% derates and 30 ps uncertainty:

================================= ========= =========
Point                             WNS (ps)  TNS (ps)
================================= ========= =========
after global placement            -59.6     -124
after repair and detail placement 0         0
================================= ========= =========

The worst path after repair runs in the normalizer, from ``u_norm.n_1`` to
``u_norm.pn_hl_2`` (the upper half of the N^2 product), with 53.6 ps of
slack. The SLVT share is 0% through the slice stage, 5.0% after global
placement and 7.4% after repair, against a limit of 25%.

The early sign-off run on the placed DEF passes lock, taps, sdc,
constrained and exceptions. The equivalence check proves the placed netlist
equal to the RTL with ``scan_en`` held at 0, and the floorplan and scan check
passes; its copy on a damaged layout (one window buffer macro turned, one
west pin moved north) fails with eight errors, as it should.

Picture
-------

runs/ftm-placed.png. The window buffer's two columns stand in the west
third with the slice columns of the correlator east of them, and the record
queue's two pairs in the north-east and south-east corners.

Not checked here
----------------

Clock tree, routing, parasitics, power, IR drop and DRC are not in this run.
The power grid's vias above M6 follow the cut pitches of the tool notes but
have not been through DRC.
