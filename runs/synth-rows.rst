First synthesis and the choice of ROWS
======================================

The first synthesis of the whole RTL ran at ROWS = 8 with the project's
synthesis script (LVT at SS, registers kept, same polarity), and a second
one at ROWS = 4, from the same sources apart from the package.

=========== ======== ========= ========== ===================================
ROWS        Cells    Registers Area um^2  Estimated setup against 943 ps
=========== ======== ========= ========== ===================================
8           122,917  25,441    29,379     missed by 1 ps
4           117,900  24,924    28,569     missed by 45 ps (peak unit divider)
=========== ======== ========= ========== ===================================

The plan expected about 50,000 cells and 8,500 um^2 with scan. Both counts
are far above it, and ROWS moves the count by only 4%, because most of the
cells do not scale with the row units:

- The rotation unit holds 9,400 registers: two banks of six homographies in
  48-bit entries with their rolls, and the camera registers.
- Registers alone take 7,300 um^2 at either size, near the whole planned
  cell area. The peak unit's token FIFO, the warp's patch and template and
  the parser's staging register add about 4,000 of them.

ROWS is set to 4, which comes nearest the planned size. It halves the
correlator's multipliers and keeps the feature rate within the budget:
the workload run at 4 rows gives 1,262 cycles a feature and 1,307 cycles of
latency against 1,280 and 1,330. The design stays at about 118,000 cells,
2.4 times the plan, and the floorplan is sized from this synthesis, not
from the plan's estimate. No function was added or removed to move the
count. The locked cell figure of 100,000 allows 150,000 synthesized cells.
