top-r6: tile-r6's views, the clock rule without double width on M5
===================================================================

Commit 66433a7, with tile-r6's views from its routed and extracted database,
written one corner a session with ``scan_en`` free: mean register arrival
from the clock pin 251.3 ps at SS and 156.9 ps at FF. 12 threads throughout,
detailed route capped at four iterations as in top-r4 and top-r5.

Changes over top-r5:

======================================== ===================================
Change                                   Report that called for it
======================================== ===================================
clock rule: double spacing on M5 to M7,  top-r5 detailed route: 654 Rect Only
double width on M6 and M7 only           on M5, 546 of them on clock nets
resistance-aware global route for the    spine_layers; top-r6e trial
30% most critical nets
tile-r6 (48% floorplan, hold at the      tile-r5 sign-off
pins, two cycles from the index)
======================================== ===================================

The strip is 2,061.6 x 185.5 um (tile pitch 258.3 um, channels 5.1 um),
3.7% longer than top-r5's because the tile is larger.

============================= ============== ==============
Stage                         top-r5         top-r6
============================= ============== ==============
tile clock pins after the     4.7 ps         5.1 ps
tree, spread at SS
top clk registers against     844.2 /        862.9 /
the tiles' registers (SS)     838.5 ps       857.8 ps
far-sink buffers              5              5
global route overflow         11             5
setup at global route (SS)    -1,015.1 ps    -782.4 ps
hold at global route (FF)     -18.0 ps       +10.1 ps
six-pitch horizontal guides   39/40/21%      31/33/36%
M2/M4/M6
============================= ============== ==============

Resistance-aware layer assignment moved a third of the six-pitch wire onto
M6, and the worst setup at global route rose from -1,015.1 to -782.4 ps
(worst six-pitch link 1,436 ps), on a strip 3.7% longer, but the links still
miss widely. Hold passes at global route (+10.1 ps),
with 51 hold buffers from the tree's repair (top-r5: 73).

Detailed route
--------------

The first iteration of the detailed route (12 threads) ended after 51
minutes at 18,006 violations (top-r5: 18,974), 5 of them on M1, with a peak
of 36.1 GB:

============= ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====
Layer         M2    V2    M3    V3    M4    V4    M5    V5    M6    V6    M7
============= ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====
Short         1,678 13    71    0     1,102 52    49    122   1,972 34    257
Rect Only     0     0     0     0     0     0     0     0     337   0     31
all kinds     3,755 13    1,788 75    4,730 252   1,372 1,110 4,103 338   465
============= ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====

No Rect Only marker stands on M5 now, but 337 stand on M6 and 31 on M7,
where the clock rule still doubles the width; top-r5's route had left none
there after four iterations, so whether they clear is not known. The second
iteration was slower than the first (40% of it, at 10,798 violations, in
30 minutes) and was stopped before it ended, so this run has no routed
database, final timing or sign-off run.
