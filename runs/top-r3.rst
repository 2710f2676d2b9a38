top-r3: scan ports gated, taps balanced to the tiles' registers
==============================================================

Commit d3042ef, 4 threads to the tree, 6 for global and detailed routing.
The tile's views come from tile-r3's global-routed database with estimated
parasitics (stage ``cts``), whose mean register arrival from the clock pin
was 194.4 ps at SS and 115.3 ps at FF.

Placement (before the scan gates existed) read -592.6 ps at ``u_tile_7``'s
``scan_in[0]``: in the functional mode the scan pins on the left edge reach
the first register of a far tile's chain, about 2 mm away, behind 471.5 ps of
input delay. Each tile scan input now passes an AND with ``scan_en`` beside
its tile (32 gates), and each chain's end an AND before its ``scan_out``, so
the functional mode, which holds ``scan_en`` low, times neither.

After the trunk and the taps' trees the top's clk registers stood at
735.3 ps against 782.1 ps for the tiles' registers (tile pins 587.7 ps plus
the tile's 194.4 ps). Two buffers ahead of each tap (29 ps each, measured)
brought them to 789.9 ps. With the routed tile's figure (248.7 ps) the tiles'
registers sit at about 836 ps, 47 ps later: the top was balanced to a
figure that the routed tile no longer has (see the pending list).

After the tree's repair: setup -93.4 ps (TNS -30,486 ps, the worst at
``u_tile_7/long_in_req[382]``, a long link, on placement parasitics), hold
-27.8 ps with 5,770 endpoints failing before repair and 18 hold buffers
inserted before repair stopped at its 100 passes. Most hold misses are at the
tiles' link inputs, whose views now ask for the 50 ps that the top keeps on
every link; the spine's short links deliver less.

Global route: overflow 26 (M2 5, M4 13, M6 8), 32.6% of capacity, 7.07 m of
wire. A first version of the stage repaired after routing: repair_design ran
for over 25 minutes without finishing a pass, and in a second attempt the
incremental route after 13 hold buffers ran over 20 minutes on one thread;
both were stopped and the stage now repairs nothing. The stage's own link
report then failed (EST-0005 after repair_antennas, which has no diode to
insert in this kit); repair_antennas is no longer called.

Detailed route, first attempt (6 threads, up to 64 iterations): 10,942
violations at 80% of the first pass after about 50 minutes; stopped, since
it would not converge in the time left for the run. Second attempt (14 threads,
iterations capped at 2 by ``TOP_ROUTE_ITERATIONS``): 15,822 violations after
the first pass, 1,630 after the second and 771 after the third, in 72
minutes with 35 GB at the peak; no antenna violation. Fill then stopped the
stage (``DPL-0050 No fillers found for SLVTN``): the top places SLVT cells
and its filler list held only LVT and RVT fillers. The stage wrote nothing
before fill, so the route was lost. The filler list now holds the SLVT
fillers too, and the stage writes the routed database before fill.

No top GDS, extraction, flat timing or full sign-off run came from this run.
The top's scan shift simulation passed on all 34 chains of its globally
routed netlist, read with the routed tile netlist, and ``signoff run
--early`` on the globally routed database passed its placement, SDC,
constrained and exceptions checks.
