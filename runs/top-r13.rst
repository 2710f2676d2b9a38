top-r13: wider six-pitch lanes, a trunk band and delayed tile clocks
====================================================================

top-r13 is the token RTL's top on tile-r10h's views (``build/icn_tile10h``,
the signed-off tile after its ECO), with the fixes for the three causes that
top-r11's extraction showed and top-r12's trials measured
(``runs/top-r12.rst``). Flow at d690afb and 247e326, 8 threads to the tree
stage, build ``icn_top13``. The floorplan to the tree stage ran on one core beside
top-r12's detailed route.

What changed in the flow
------------------------

- **Six-pitch halves at twice the spacing.** Their nets take a rule of twice
  the spacing, and their lanes 34 rows instead of 17 (35 after the spine is
  scaled to its rows). The rule's layers and the stage that sets it changed
  with the global route attempts below. The die is
  263.8 um tall instead of 226.0.
- **Two-pitch halves** (the four-pitch links' halves) take a repeater every
  110 um instead of 150, and every link stage's output inverter is INVx4
  (LVT) instead of INVx1 (RVT). Spine repeaters: 57,379 (top-r12: 53,740).
- **Trunk band.** The clock trunk ran two rows into the lowest six-pitch lane
  and lost its M6 tracks to the halves in top-r11's detailed route. It now
  runs in four rows of its own between the edge repeaters and the first lane,
  whose M6 the global route keeps at 0.6 adjustment.
- **Reset tree.** The tree stage removes the reset tree's buffer runs and the
  hold buffers that its branches share, clocks ``reset_a_q`` at its branch's
  input and mends hold at the loads' own pins (``flow/top/reset_tree.tcl``).
  On top-r13 it removed a run of three ``rebuffer`` cells and three shared
  hold buffers and added 83 hold cells in six rounds.
- **Tile clock delay.** On the taller spine the first tree put the branches
  of the link stages and configuration pipelines high in it up to 151.4 ps
  after their tiles' registers (47 branches late by more than 20 ps), which
  branch delay buffers cannot undo; the link stages would have stood 141 ps
  after the tiles' link registers at FF against the 60 ps late that the link
  skew allows. The tree stage now puts a chain of BUFx4 ahead of each tile's
  clock pin, one a round until the latest branch is within half a buffer of
  its target: five a tile, after which the latest branch is 14.9 ps late.

Figures
-------

========================= ================== ==================
Figure                    top-r12            top-r13
========================= ================== ==================
die                       2,196.3 x 226.0 um 2,196.3 x 263.8 um
placed cells              72,823             76,601
spine repeaters           53,740             57,379
cell area (placed)        14,172 um2         15,346 um2
setup at placement        +7.0 ps            +12.0 ps
(ideal)
six-pitch half at         n/a                448 ps
placement (M6 estimate)
setup after the tree      -81.2 ps           -23.9 ps
hold after the tree       +7.5 ps            +6.1 ps
link stages' clock, SS    892.5 to 950.2 ps  1,058.5 to 1,088.0 ps
tiles' link registers, SS 918.2 to 924.4 ps  1,081.7 to 1,088.6 ps
========================= ================== ==================

.. image:: top-r13.png

The picture is the placement density of ``3_place.odb``, written by the
placement report stage and reduced to 1,600 pixels: the six-pitch lanes now
fill the lower third of the spine.

The tree stage took 46 minutes on one core.

Global route
------------

Four global routes were started from the same tree database on 14 threads,
and the first three were stopped before they ended. As in top-r11 and
top-r12, the six-pitch halves are routed as the nets of a clock of the
route's own, on the clock nets' layers.

============================== ============ ====================================
Spacing rule of the six-pitch  Stopped      What the router did
halves
============================== ============ ====================================
M4 to M7, seen by the global   after 106    eight rounds of overflow passes,
route (d690afb)                minutes      each followed by
                                            disabling the rule on the nets in
                                            overflow (GRT-0273 on 1,000 nets by
                                            the third round, where the
                                            messages stop)
M4 and M6 alone, seen by the   after about  the same: 680 nets lost the rule
global route (``icn_top13b``)  2 h          after the first round, 1,000 by the
                                            fifth, eight rounds
M4 and M6, set after the       after 74     no rule to disable; in the fourth
global route for the detailed  minutes      of its five overflow passes
route alone (``icn_top13c``,                
the committed flow)
============================== ============ ====================================

A fourth global route, the committed flow again (flow at a365deb, with a
comment-only change to ``global_route.tcl``, at 4ee4d37), ran from the same tree database
on 14 threads and ended with no overflow on any layer: 1 h 44 min of routing
(GRT-0303), 112 minutes for the stage. As in top-r12, the router took five
extra passes to remove overflow; the first three took about 15 minutes
together and the fourth about 90. A stack sample in the fourth pass showed the
router in its 3D maze route (``mazeRouteMSMDOrder3D``), reading wire
resistances for the resistance-aware layer assignment. The third attempt above
had been stopped in that same fourth pass, so it gave no sign of a cause
beyond the rule. A trial without the trunk band's M6 adjustment, started
beside it on a copy of the tree database, reached the fourth pass after about
13 minutes as well and was stopped when the committed route ended; it
decided nothing about the band.

=========== ============ ============ =========
Layer       Resource     Demand       Usage
=========== ============ ============ =========
M2          12,369,501   4,051,924    32.76%
M3          15,435,611   3,564,932    23.10%
M4          11,943,558   3,268,436    27.37%
M5          11,403,361   848,124      7.44%
M6          7,333,288    2,994,026    40.83%
M7          6,489,641    179,493      2.77%
=========== ============ ============ =========

Wire 8.64 m over 103,734 nets, 761,175 vias. The links on the router's
parasitics (``reports/5_1_links.txt``):

===== ====== ========= ========== ========== ============================
Span  Wires  Mean (ps) Worst (ps) Slack (ps) Horizontal guides M2/M4/M6
===== ====== ========= ========== ========== ============================
6     1,648  377       491        +187.5     1% / 9% / 90%
4     3,296  482       627        -1.2       56% / 40% / 4%
2     4,944  312       413        +220.8     45% / 40% / 15%
1     3,296  477       623        -17.0      52% / 38% / 10%
===== ====== ========= ========== ========== ============================

top-r12 at the same stage: six-pitch halves worst 544 ps with 63% of their
horizontal guides on M6, four-pitch 651 ps, two-pitch 401 ps, short links
557 ps. Setup read -24.6 ps (TNS -193.0 ps) at SS and hold -10.9 ps (TNS
-6,108.4 ps) at FF, against +6.1 ps of hold after the tree on placement
estimates. The repair stage swapped 37 cells' Vt and left setup at -22.7 ps,
on the reset into tile 0 (``u_tile_0/rst_n``); it repairs setup alone, so
hold stood at -10.9 ps. The hold misses have not been read yet.

Detailed route with the spacing rule (stopped)
----------------------------------------------

The detailed route ran from that route's repaired database (``5_1_repair.odb``,
the committed stage at bc1b108) on 14 threads with a cap of three iterations
(``TOP_ROUTE_ITERATIONS=3``), alone on the machine, the six-pitch halves'
11,259 nets at twice the spacing on M4 and M6. After 60 minutes its first
iteration had not reached the first tenth (no DRT progress line), at 34 GB;
top-r12's, without the rule, reached it in 9.5 minutes. Two stack samples of
the router's 14 threads found 9 and 10 of them in the workers' set-up,
marking the spacing costs of fixed shapes (``initMazeCost_fixedObj``,
``modMinSpacingCostViaHelper``, ``frLayer::getMinSpacingValue``); the fixed
shapes themselves were only about 1.2 times top-r12's (the region query
sizes in the two logs, in line with the die's area). It was stopped.

The same repaired database was then routed with the rule taken off those nets
before the router starts (a trial copy of the stage, ``icn_top13d``, cap of
two iterations): the first tenth ended after 11 minutes 24 seconds with
6,328 violations at 33.9 GB (top-r12: 9 minutes 31 seconds, 7,679), part of
it beside a 4-thread tile trial. So the rule, and not the floorplan, made
the route slow. That run was stopped so that the global route could be run
again without the rule.

The flow now gives the six-pitch halves no spacing rule (6919579); their lanes
keep the 34 rows sized for it, which would take a new floorplan and placement
to change. The global route and its repair stage were run again on the tree
database for that commit.

Global route without the rule
-----------------------------

The global route and its repair stage ran again at 6919579 on the same tree
database (14 threads, the stage's routing alone 1 h 58 min, with a tile
trial beside it). The rule had been set after the route, so the route's
figures are those above: no overflow, the same layer usage and link table,
setup -22.7 ps after the repair stage and hold -10.9 ps (TNS -6,108.4 ps)
at FF. ``build/icn_top13/5_1_repair.odb`` is the database from which the
detailed route is to start; it has not been started.

A trial on tile-r10's global route (12 threads) asked whether a detailed
route can be split over two runs: one run capped after two iterations ended
at 4,955 violations in 68 minutes; a second run from its database started
again at iteration 0 over the whole tile (17 minutes, 5,282 violations) and
then went on through the later iterations, where it was stopped. A second
run therefore does not take up where the first ended, and the top's detailed
route has to run in one piece.

Detailed route in steps
-----------------------

The detailed route of ``5_1_repair.odb`` was started in one piece (14
threads, 64 iterations at most). Its first iteration ran at about 12 to 14
minutes a tenth, as in the trial, so the whole route would have taken about
six hours (top-r12's first iteration alone took 2 h 03 min, top-r11's first
two 72 and 89 minutes), more than can run without a stop. It was stopped
after 57 minutes, and the stage now routes in steps (e48ef12,
``flow/top/detail_route.tcl``): the router's first iteration alone, written
to ``route/step_0.odb`` with its count, and then one router step at a time,
each from the database that the step before wrote, ripping up only the nets
at the router's markers. A stopped route resumes at its last step.

The first iteration ran beside the tile's hold stage (below and
``runs/tile-r10i.rst``), whose 15 GB put about 13 GB of the top's route into
swap, and took 13 to 29 minutes a tenth:

========= ============ ==========
tenth     violations   elapsed
========= ============ ==========
10%       6,328        0:14:57
20%       18,179       0:31:09
30%       21,349       0:44:13
40%       31,282       1:05:48
50%       38,234       1:21:46
60%       38,329       1:43:25
70%       35,757       2:12:04
80%       36,109       2:27:48
90%       33,895       about 3:20
========= ============ ==========

The first iteration had not ended when the machine's build folder was lost
with every database of top-r13 and of the tiles under it, so no router step
after the first iteration has run and the stepped stage is untested beyond
it. The top was built again from synthesis as top-r14 (``runs/top-r14.rst``).
