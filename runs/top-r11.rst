top-r11: lanes sized by span, and a spine 34 um taller
=====================================================

top-r11 follows top-r10 on the same tile views (tile-r9e, written from its
final database one corner a session) and the same netlist. It changes the
spine's floorplan and lanes, from the finding of top-r10: each link's wires
stay in their own lane, and a ten-row lane holds only about 70 of a link's 103
or 104 wires on M4 and M6.

Changes
-------

============================================= ====================================
Change                                        Report that called for it
============================================= ====================================
each lane takes its span's rows: 17 for       top-r9's global route: 41% of the
six-pitch links, 15 for four-pitch, 10 for    six-pitch halves' wire on M2 and
two-pitch and short links (settings.tcl,      950 ps at worst; top-r10's reading
``lane_span_rows``)                           of the router's derated tracks
the floorplan sizes the spine from the lanes  the lanes needed 141 um of rows
that the links' tile indices call for, plus   against the 113 um that the centre
the rows under and over them, not from the    cut gave
centre cut
a repair stage after the global route that    the global route's misses off the
swaps threshold voltage on the router's       links (below)
parasitics (``make top-grt-repair``)
============================================= ====================================

Floorplan and placement (icn_top11, 8 threads)
----------------------------------------------

The floorplan counts 8, 16, 12 and 8 lanes for spans 6, 4, 2 and 1 over the
links' tile indices, 576 lane rows, and a spine of 161.19 um: the die is
2,182.248 x 225.18 um (top-r10: 191.2 um). Over the pins' extents the spine
stage found 10 lanes for span 2, so the lanes take rows 246 to 801 and 21 rows
under the configuration pipeline (from row 823) stay free.

At placement, with ideal clocks and the placement estimate:

===== ====== ========== =========== ===========
span  layer  wires      worst (ps)  slack (ps)
===== ====== ========== =========== ===========
6     M6     1,648      429         +407.6
4     M4     3,296      418         +409.0
2     M2     4,944      359         +457.0
1     M2     3,296      506         +138.7
===== ====== ========== =========== ===========

Setup +13.1 ps and TNS 0 (ideal clocks); hold -14.1 ps before the tree. The
placement report counts 72,398 placed cells, 53,328 of them spine repeaters,
in 14,110 um2 of cell area (taps and fill aside).

.. image:: top-r11.png

The picture is the placement density of icn_top11's ``3_place.odb``, written
by OpenROAD's ``save_image`` at 1,600 pixels with the placement report
stage's display settings (that stage writes the same view at 3,000). The
link stages stand in their lanes over the middle tiles, the longest lanes
lowest, and the configuration pipeline runs under the top edge.

Clock tree
----------

The taller die lengthens every branch of the tree by about 20 ps. At SS the
top's registers stand at 913.2 ps on the mean against the tiles' registers at
907.5 ps (top-r10: 889.1 and 888.6), the link stages at 888.5 to 944.5 ps
against the tiles' link registers at 922.8 ps, and the tiles' clock pins at
653.9 to 659.9 ps. After the tree's repairs setup reads -68.6 ps with a TNS of
-897.1 ps (top-r10: -14.3 and -67.7) and hold +8.0 ps, with 235 buffers from
``repair_timing -hold`` and 36 from the pin-based repair. In the stage log the
tile 0 reset pin (``u_tile_0/rst_n``) led the setup repair on the M2 to M5
estimate (-249.4 ps) and a link stage's scan input the last pass on the M4 to
M6 estimate (-26.2 ps).

Global route (8 threads, 64 minutes)
------------------------------------

The route ended with no overflow (top-r9: 16), and the router's own lines
show that the lanes now have the room but the router does not use it for the
long halves::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2            10017582       4928313           49.20%             0 /  0 /  0
    M4             9672294       3684980           38.10%             0 /  0 /  0
    M6             5947537       1646111           27.68%             0 /  0 /  0

=========== ===== ========== =========== =========== ============ ============
            span  wires      mean (ps)   worst (ps)  slack (ps)   M2/M4/M6
=========== ===== ========== =========== =========== ============ ============
top-r11     6     1,648      618         873         -162.0       48%/19%/33%
            4     3,296      471         634         +27.9        55%/40%/5%
            2     4,944      285         402         +292.2       42%/42%/16%
            1     3,296      388         545         -21.8        44%/45%/12%
top-r9      6     1,648      623         950         -196.0       41%/35%/24%
            4     3,296      460         663         +3.5         45%/39%/16%
=========== ===== ========== =========== =========== ============ ============

Setup -162.0 ps with a TNS of -30,969.3 ps, hold -0.8 ps. Off the links the
worst endpoints were the first stage of tile 7's configuration pipeline from
the tile (``g_config[7].u_from_tile.g_stage[0].value_q[10]``, -68.5 ps) and
tile 7's reset pin (-64.7 ps), read in a session of its own on the route's
parasitics.

The diagnosis: with the lanes sized for M4 and M6 alone and no overflow
anywhere, the six-pitch halves still run 48% on M2. The limit is not the
lanes' capacity but the router's choice of layer, which the resistance-aware
assignment (30% of nets) does not turn.

Two global routes that take M2 from the router
----------------------------------------------

Both started from the same tree, side by side, with the committed stage's
other settings:

- M2 at an adjustment of 0.5 over the whole die (icn_top11m, 8 threads): the
  router was still in its overflow passes after 84 minutes, as the trial with
  0.65 on icn_top9 had been after 56. Stopped.
- M2 at an adjustment of 0.9 only in the rows of the four- and six-pitch
  lanes, 66.15 to 167.94 um, found from their link stages (icn_top11r, 6
  threads): still in its overflow passes after 68 minutes. Stopped, so that
  the detailed route could start.

Neither script is committed; each stands in this record.

Repair on the router's parasitics
---------------------------------

A new stage repairs setup on the global route's parasitics. Three forms were
run on icn_top11's route:

- repair_design, then setup and hold repair, then an incremental route:
  stopped at once in repair_design's first pass with ``GRT-0183 Net net5968:
  heap underflow during 3D maze routing``. The net was repair_design's new
  buffer on scan_en to 22 link-stage registers in a six-pitch lane.
- Setup repair by sizing (no buffers, clones or removals): setup from -162.0 to
  -141.2 ps and TNS from -30,969.3 to -8,679.3 ps with 3,369 changes (3,184 of
  them threshold-voltage swaps, 185 up-sizings), but the incremental route of
  the 62 nets whose pins moved stopped with ``GRT-0183 Net _05951_``.
- Threshold-voltage swaps alone (``-sequence vt_swap``), which move no pin and
  need no new route: 3,143 swaps, setup -141.2 ps and TNS -9,583.2 ps, hold
  unchanged at -0.8 ps. This is the committed stage. ``-match_cell_footprint``
  still sized 190 cells up, because the kit's Liberty names no footprints.

After the repair (SLVT 3,983 of 102,160 standard cells, 3.9%):

===== ========== =========== =========== ===========
span  wires      mean (ps)   worst (ps)  slack (ps)
===== ========== =========== =========== ===========
6     1,648      603         825         -141.2
4     3,296      471         634         +27.9
2     4,944      285         402         +292.2
1     3,296      388         545         +6.2
===== ========== =========== =========== ===========

Detailed route of the repaired route (stopped)
----------------------------------------------

The detailed route was started on the repaired route (14 threads, a cap of
eight iterations), although setup at -141.2 ps was not nearly met, for the
router's count on the taller spine. Iteration 0 used 35.6 GB and reached 50%
after 29 minutes at 22,904 violations (10%: 4,172; 40%: 18,036), on course for
about 45,000 at its end, where top-r9's iteration 0 ended at 31,308. It was
stopped there: at that pace the route would not have ended in the session,
and the machine went to the two global routes below, which test the layer
finding where it can be judged.

The long halves on a clock of the route's own, with M4 opened
-------------------------------------------------------------

The router takes the timer's clock nets on the clock layers. top-r9's trial
put the six-pitch halves on a clock of the route's own, on M5 to M7, where M6
is the only horizontal layer, and M6 overflowed in the ten-row lanes. With the
lanes now sized for M4 and M6, two routes ran from top-r11's tree, side by
side on 7 threads each, with the clock layers opened to M4 to M7 for the route
alone; the clock and the layer range are undone before any timing is read:

- the six-pitch halves on the route's clock (icn_top11c6: 1,648 drivers,
  10,916 nets), 74 minutes;
- the four- and six-pitch halves (icn_top11c64: 4,944 drivers, 30,740 nets),
  84 minutes.

Both ended with no overflow:

============ ======= ======= ======= ======= ======= ======= ============
Layer usage  M2      M3      M4      M5      M6      M7      overflow
============ ======= ======= ======= ======= ======= ======= ============
top-r11      49.2%   19.3%   38.1%   10.9%   27.7%   0.6%    0
c6           38.1%   19.0%   42.2%   10.6%   39.7%   3.2%    0
c64          22.1%   16.8%   45.7%   9.4%    61.0%   12.0%   0
============ ======= ======= ======= ======= ======= ======= ============

============ ===== =========== =========== =========== ============
Route        span  mean (ps)   worst (ps)  slack (ps)  M2/M4/M6
============ ===== =========== =========== =========== ============
top-r11      6     618         873         -162.0      48%/19%/33%
             4     471         634         +27.9       55%/40%/5%
             1     388         545         -21.8       44%/45%/12%
c6           6     433         553         +171.4      1%/36%/63%
             4     473         634         +19.2       55%/40%/5%
             2     286         394         +298.6      42%/42%/16%
             1     387         547         +38.3       43%/45%/11%
c64          6     440         555         +162.0      1%/45%/54%
             4     327         512         +225.1      3%/43%/55%
             2     289         396         +304.3      45%/44%/11%
             1     389         547         +34.8       44%/45%/10%
============ ===== =========== =========== =========== ============

Setup over the whole top, at global route before the repair stage: top-r11
-162.0 ps (TNS -30,969.3 ps), c6 -39.4 ps (TNS -144.8 ps), c64 -88.0 ps (TNS
-851.8 ps); hold -0.8, -1.0 and -0.7 ps. Every link of c64 meets setup, but
its misses off the links are larger. The six-pitch halves are the first
links since the link stage to meet setup at global route with the router's
own layer assignment for everything else.

The repair stage on each (8 and 7 threads, about 7 minutes):

=========================== ================== ==================
After the repair stage      c6                 c64
=========================== ================== ==================
setup WNS (SS)              +5.1 ps            -67.9 ps
setup TNS                   0                  -533.5 ps
threshold-voltage swaps     38                 15
hold WNS (FF)               -1.0 ps            -0.7 ps
worst before the repair     -39.4 ps           -88.0 ps
=========================== ================== ==================

On c64 the repair stopped on
``g_config[0].u_from_tile.g_stage[2].reset_q``'s data input, a path off the
links that swaps alone cannot mend; the clock layers opened to M4 for all
30,740 nets of the long halves had left the other nets less room (M6 at 61%).
c6 meets setup at every endpoint on the router's parasitics, the first top
since the link stage to do so, and its global route is the committed stage
(418f1cd). Hold at -1.0 ps on the router's parasitics is within what the
detailed route and the tile's own hold margin have moved before; it is
judged again on the extracted top.

Detailed route of icn_top11c6
-----------------------------

The detailed route ran from icn_top11c6's repaired route (``5_1_repair.odb``)
with the committed stage at 14 threads and the default cap of 64 iterations,
alone on the machine. It ended with no violation after ten iterations, in 3 h
37 min, at a peak of 40.9 GB, and the antenna check found no net or pin
violation (``logs/5_route.log``):

========= ============ ========== =====================================
Iteration Violations   Time       Remark
========= ============ ========== =====================================
0         44,799       72 min     6,785 shorts on M6, 3,526 cut spacing
                                  on V5
1         3,816        89 min     1,533 of them at x < 200 um (APB and
                                  configuration region), 2,193 at y =
                                  170 to 200 um (the long lanes' rows)
2         2,535        25 min
3         401          16 min
4         147          6 min
5         58           2 min
6 to 8    13, 12, 12   4 min
9         0            2 min
========= ============ ========== =====================================

The first iteration had twice top-r9's count (31,308), most of it on M6 and
V5, where the six-pitch halves now run, and the router cleared it in the
second. Wire: 7.88 m, of which M2 2.18 m, M3 1.38 m, M4 2.34 m, M5 0.57 m, M6
1.32 m and M7 0.09 m; 1,074,107 vias. The route report of the last iteration is
empty, so the rerouting ECO stage had nothing to route. The report after
iteration 1 is kept in the build (``5_2_route_drc.rpt-1.rpt``); the router did
not write one after iteration 0.

Extracted timing of icn_top11c6
-------------------------------

The final stage extracted the routed top (``make top-gds`` with
``TOP_VT_ECO=0``, at 3c09513; 8 threads) and read it with tile-r9e's views.
The threshold-voltage ECO was first run on the same database and stopped on
a dont_touch clock branch (ODB-0368), which the ECO now skips (3c09513). Run
again in a copy of the build (icn_top11c6v), it moved setup from -173.5 to
-168.5 ps and hold from -44.8 to -37.3 ps and then crashed inside the timer
(an assertion in its edge table, signal 6) after swapping a capture clock
buffer. Misses of this size are beyond swaps, so the final stage reads the
route as it stands.

=============================== =================== ===================
Top, func mode                  global route +      extracted
                                repair (c6)         (6_final)
=============================== =================== ===================
setup WNS (SS)                  +5.1 ps             -173.5 ps
setup TNS                       0                   -11,911.3 ps
endpoints below 0 (setup)       0                   469
hold WNS (FF)                   -1.0 ps             -44.8 ps
hold TNS                        n/a                 -11,646.0 ps
endpoints below 0 (hold)        n/a                 1,694
six-pitch halves, worst         553 ps (+171.4)     753 ps (-120.3)
four-pitch, worst               634 ps (+19.2)      689 ps (-33.6)
two-pitch, worst                394 ps (+298.6)     419 ps (+228.8)
short links, worst              547 ps (+38.3)      601 ps (+64.4)
slew over 320 ps (SS)           n/a                 423 pins, worst
                                                    573.7 ps
=============================== =================== ===================

Three causes, read from the paths (``reports/6_final_*.txt`` and a session
on the same extraction):

- **The clock trunk is no longer balanced.** The tiles' clock pins arrive
  from 638.3 to 718.4 ps at SS (spread 80.0 ps) and from 462.6 to 532.6 ps at
  FF (70.0 ps), against 5.9 and 4.9 ps on estimates after the tree; the
  link-stage registers from 846.8 to 1,001.1 ps (888.5 to 944.5 after the
  tree). Trunk segments of about the same length, all routed on M6 as the
  global route's guides show, read from 51 to 86 ps each where the estimate
  made them equal. The routed wires show why: the detailed router left the
  guides and moved much of the trunk from M6, where its rule makes it three
  tracks wide, to M4 at single width, and some of it to M2. Of
  ``clock_trunk_r1``'s 283 um, 230 are on M4; ``clock_trunk_r10`` has 201 of
  285 um on M4, ``clock_trunk_r0_1`` 103 of 146 and ``clock_trunk_r01_1`` 88
  of 143 (with 12 um on M2), while ``clock_trunk_r00`` (259 of 281 um on M6)
  and ``clock_trunk_r00_1`` (136 of 140) stayed. The level-two wire of the
  same length takes 50 ps from ``clock_trunk_r01_1`` to ``clock_trunk_r01``
  and 20 ps from ``clock_trunk_r00_1`` to ``clock_trunk_r00``. The trunk runs
  at y = 67 um: the router's report after iteration 1 puts 96 of its 203 M6
  violations between y = 60 and 70 um, 92 of them with a trunk net, so the
  trunk's wide wires were the ones that lost their M6 tracks there. The
  hold misses follow it: tile 5, the latest tile at FF (532.6 ps), misses hold
  by up to 22.6 ps at its core and bank ports against the constraints'
  reference register (587.2 ps).
- **The six-pitch halves.** The worst, from
  ``g_links[7].g_switch[1].g_long[3]``'s link stage to tile 1, launches at
  992.0 ps and crosses five BUFx12f spine repeaters at 135 to 148 ps each
  into 51 to 55 fF loads; tile 1's clock pin is at 562.5 ps. Its wire stayed
  where the global route put it: each segment has 155 to 161 um on M6 and 24
  to 67 um on M7. About 0.27 fF a micron, where the lane packs the halves at
  the minimum pitch, is more than the router's estimate allows for, and the
  worst half reads 753 ps, 36% over the 553 ps of that estimate; the late
  launch takes the rest.
- **The reset path to the configuration pipelines.** ``reset_a_q`` (clock
  938.6 ps) to the pipelines' reset copies at the left end (clock 744.2 ps):
  885.7 ps of data across 1 mm of buffers, seven of them a chain of BUFx4f
  that repair left (115 ps), and a capture 194 ps earlier than the launch:
  -173.5 ps, the worst endpoint. ``u_tile_0/rst_n`` misses by 138.0 ps on
  the same net.

The slew misses are at the inputs of spine repeaters (174 on short links,
164 on long links) and at the link stages' scan-enable pins (49), where the
extracted wire is slower than the router's estimate. Area: 142,921 um2 of
cells, 30% of the die.

Own checks and sign-off on icn_top11c6
--------------------------------------

The project's checks on icn_top11c6 with tile-r9e (``TOP_FINAL`` and
``TILE_FINAL`` set, at 1a2ae71):

- ``make link-skew``: LINK SKEW FAIL at every corner, -153.7 to +148.3 ps at
  SS, -121.1 to +118.9 ps at TT and -102.5 to +102.5 ps at FF against -150 to
  +60 ps; the tiles' clock pins spread over 80.1, 74.0 and 70.1 ps. The
  latest capture is tile 2's stage-1 return register from
  ``g_links[2].g_switch[1].g_long[1]``'s link stage.
- ``make flat-timing``: func setup -182.3 ps at SS (TNS -237,098.4 ps), shift
  setup -47.4 ps at SS, func hold -45.0 ps at FF (TNS -145,028.0 ps), each
  FLAT TIMING FAIL; the fast shift run and ``make scan-shift`` were stopped
  unfinished at the end of the session.
- ``make targets``: the tile's utilization, aspect ratio and SLVT share pass;
  the top's channel (5.4 um), SLVT area (1.31%) and cells (1.17% of 75,091)
  pass; the IR rows fail because they read the default sign-off folders,
  which this run did not write.
- ``make views`` (``VIEWS=build/views_r11``): every file of both levels, 12
  minutes; the arrivals are in the integration notes.

The top's sign-off (``-j 12``, run icn_top_r11) passed lock, size, design,
equiv, structure, rtl and placement, and ended bench, coverage, gatesim and
mutants OPEN on the bench's hot-spot run, as on the tile. During its DRC
check (69 of 1,008 windows done) the kernel stopped the sign-off process at
37 GB, while the own checks and the views ran beside it, and the run wrote
no verdict. It was started again without the function checks and without
DRC (``--only``, ``-j 10``, run icn_top_r11b), with nothing else on the
machine, and was stopped unfinished after 29 minutes, in its routing check,
when the session's time ran out; it judged only antenna (not applicable).
The top's timing, IR, LVS, DRC and electrical checks on this database have
not been read.

.. figure:: top-r11-route.png

   M4 and M6 of the routed top, from its GDS (icn_top11c6): the spine's
   lanes above, the tiles' pins and straps along the bottom.

Next: keep the trunk on its M6 tracks through the detailed route (the
trunk routed and fixed before the signal nets, or its tracks kept from them),
and rebalance what is left on the extracted parasitics; bring the reset path to the configuration pipelines within a
cycle (its source placed or copied near the left end, which is a placement
or RTL decision still to be made); and repeat the six-pitch halves for their
extracted wire, which the router's estimate undercounts by about a third
(more repeaters, or wider spacing in the lanes).
