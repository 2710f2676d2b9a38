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
them eolKeepOut on M2, against 22,938 in tile-r1. Run on to the end (8
threads, 4,025 s with antenna checks and fill), the router converged:

========= ==========
Iteration Violations
========= ==========
0         20,415
1         3,961
2         3,281
3         151
4         6
5 to 7    1, 1, 0
========= ==========

The routed wire is 396,097 um with 558,597 vias, and the antenna check found
no violation, so no repair round followed. The unit regions' fill of 0.75
therefore routes, and the density of the regions was kept for tile-r3.

Before that route finished, the timing at global route was read path by path
(an own STA session on 5_1_grt.odb). All 962 hold misses started at link
input ports (long_in_req 363, short_in_req 257, long_out_ret 221,
short_out_ret 121), and the same ports missed setup by 12.8 to 21.0 ps. The
worst setup path ran from long_in_req[104] through a 62.5 ps port buffer to a
register about 100 um away; the capture clock was 54 ps earlier than the
reference register's late arrival. The worst hold path saw the same gap the
other way: the reference register's early arrival 287.8 ps, the capturing
register's late arrival 341.7 ps, with 8 ps of uncertainty and 13.9 ps of hold
time against 30.8 ps of data path. With both budgets counted from one
reference register, 5% variation on about 330 ps of insertion is paid on
each side, and the link input's window (140 ps less setup, hold and the two
variation gaps) was empty. repair_timing could not add hold delay without
breaking setup, which is why it stopped without progress. tile-r3 took the
three changes that follow from this.
