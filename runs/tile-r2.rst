tile-r2: the stitched tile, with M2 and M3 reserved for global routing
=====================================================================

Commit 608e7e7 places the stitched database, so the four chains survive
into routing. Placed at +0.2 ps (TNS 0). After the tree, setup stood at
-22.7 ps, all at clock-gate SE pins, and hold at -55.4 ps with 3,669 hold
buffers (+7.1% area).

Global routing reserved 0.5 of M2, 0.4 of M3 and 0.15 above, against 0.25 on
every layer in tile-r1. It finished without overflow at 42.2% of capacity;
setup -34.2 ps (SE pins), hold -45.0 ps. The wire moved up only in part:

======= ================ ================
Layer   tile-r1 (um)     tile-r2 (um)
======= ================ ================
M2      77,056           61,897
M3      132,351          118,096
M4      101,114          115,134
M5      27,877           51,960
M6      39,681           50,617
======= ================ ================

The first pass of detailed routing still left 20,415 violations, 6,054 of
them eolKeepOut on M2, against 22,938. Most of them sit at pin access inside
the unit regions, which global placement fills to 0.75. The route was
stopped after that pass, before it converged. Lower fill in the regions, or
padding around cells in the densest ones, is the next change to judge at
global route.
