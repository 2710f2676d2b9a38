top-r8: APB pins at the top edge, a register block, non-link repair, wide clock wires
====================================================================================

The top on tile-r8's views and layout (views written one corner a session
from tile-r8 after its first checked ECO, before its last hold step moved one
launch-clock buffer to RVT; the interface is unchanged by it, and the top's
GDS holds the final tile). Commits bee3703 and f659809. Floorplan to global
route at 6 threads, detailed route at 13, capped at six iterations.

Changes over top-r6, each from a report:

============================================= ====================================
Change                                        Report that called for it
============================================= ====================================
APB pins on the top edge within 50 um left of top-r6 sign-off: presetn's bound
clk; the top's own scan pins (chains 32 and   missed by 55.8 ps (recovery -41.0 ps)
33) right of rst_n, the chains walking out    from the left edge to the APB block
from their pins                               mid-strip; top-r8 trial: -191.5 ps
                                              at the first SI of chain 32
APB and configuration registers steered into  top-r6 sign-off: the request's decode
a 100 x 60 um region under the pins           into the enables -287.5 ps; -588 ps
                                              at global route in the trial
a second setup repair with the links false    the first repair spends its passes on
in the session, the wire estimated on M2 to   the links; a 2.7 ns slew at a tile's
M5, then slew and capacitance repaired again  arb_enable pin after a resize (trial)
under the cells' 320 ps limit
early port registers of clk take a buffer     top-r6 sign-off: port skew 49.9 ps at
(none was needed)                             one register
clock wires three times as wide on M6 and M7  top-r6 sign-off: 146 markers of M6.W.3
                                              and M7.W.3 at twice the width
bumps feed their straps along the 20 um       the feed at two points a strap made
landing, at 2.5 um steps                      each bump meet the grid at two vias
============================================= ====================================

The trial (top-r8 trial) took these changes, one by one, to the tree and
global route on tile-r6's views, and was stopped there.

Before detailed routing
-----------------------

=============================== ============== ==============
Stage                           top-r6         top-r8
=============================== ============== ==============
APB and configuration registers 700 to 1,270   region 984 to
                                um across      1,084 um
tile clock pins after the tree  5.1 ps         5.1 ps
(spread at SS)
global route overflow           5              5
setup at global route (SS)      -782.4 ps      -759.2 ps
hold at global route (FF)       +10.1 ps       +10.4 ps
six-pitch links, worst (GRT)    1,436 ps       1,470 ps
two-pitch links, slack (GRT)    n/a            +56.9 ps
clock nets on the wide rule     all            83 (2 lost it
                                               to congestion)
=============================== ============== ==============

Detailed route
--------------

13 threads, six iterations, 114 minutes (the first 40): 18,810, 1,718, 910,
61, 13, 2 and 2 violations. The first iteration had 165 Rect Only markers on
M6 and 56 on M7 (top-r6: 337 and 31). The two left are one short of the spine
net ``spine_long_in_req_135__4`` with tile 3's obstruction and VDD on M6 at
(1030.6, 57.0) um, at the tile's top edge.

=============================== ============== ==============
Routed and extracted            top-r6         top-r8
=============================== ============== ==============
setup (SS)                      -812.8 ps      -778.1 ps
                                               (six-pitch
                                               links)
APB request into the enables    -287.5 ps      +314.0 ps
hold (FF)                       +5.3 ps        +7.4 ps
router violations               3              2
tile clock pins, spread         27.2 ps        30.6 ps at SS,
                                               25.1 ps at FF
six-pitch links, worst          1,492 ps       1,503 ps (mean
                                               1,095)
four-pitch links, worst         1,173 ps       1,205 ps (mean
                                               890)
two-pitch links, slack          n/a            +53.1 ps
=============================== ============== ==============

Sign-off
--------

``signoff run signoff/icn_top.toml -D top_build=build/icn_top8 -D
tile_build=build/icn_tile8 -D tile_views=build/icn_tile8/abstract -j 8``
(icn_top_r8), alone on the machine but for the own checks below, from 04:53
in one piece. The tile's own run on the same GDS (icn_tile_r8c) ends SIGNOFF
PASS.

============ ======= =====================================================
Check        Verdict Figure or cause
============ ======= =====================================================
slack        open    setup -778.1 ps at SS on six-pitch links (2,632
                     endpoints; -625.2 ps at TT, -529.0 ps at FF); shift
                     output setup -788.5 ps on 2 paths from tile 7's scan
                     output to ``scan_out[28]`` at the left edge; hold met
                     at every corner in both modes; the recovery at
                     ``presetn`` and the APB request's path are met
electrical   open    slew over 320 ps at 1,142 pins at SS (945 at TT),
                     worst 696.1 ps at the input of the repair buffer
                     wire1486 on a long net; port_buffers: 11,904 core and
                     bank ports wired straight to their tile's pin, whose
                     buffer inside the tile the check does not see
clocks       pass    but for the pending row of top-r6's port skew, which
                     nothing fails under any more: the row is removed
ir           open    3.31% on VDD and 3.43% on VSS at 451 mW against 1.9%,
                     worst at the tiles' current nodes; the top's own worst
                     cell 1.99% (spine repeaters above tile 1)
lvs          fail    1 short of VDD to ``spine_long_in_req_135__4``, the
                     router's last violation, at tile 3's top edge
drc          pass    but for the pending row of top-r6's M6.W.3 and M7.W.3
                     markers, which nothing fails under any more (clock
                     wires three times as wide): the row is removed; the
                     deck ran on 787 of the die's 3,933 windows
routing      \-       no verdict: the session ended while the check ran
                     (see the second run below)
levels       \-       no verdict: the session ended before it ran
others       pass    lock, size, equiv, structure, design, crossings, rtl,
                     bench, coverage, gatesim (22 items), placement, grid,
                     mutants, macros, power, parasitics, corners,
                     exceptions, constrained, sdc
============ ======= =====================================================

Own checks on top-r8 with tile-r8: scan shift passes on all 34 chains
(5,120 cycles; chain 32 of 406 flops and chain 33 of 80 now start and end at
their pins on the top edge); flat timing reads func setup -829.8 ps at SS
(links), shift setup +254.4 ps, func hold +5.4 ps and shift hold +6.1 ps at
FF.

Second sign-off run
-------------------

The first run was stopped by the end of its session before routing, levels
and record gave a verdict. The same command with ``-j 12 --record``
(icn_top_r8b, signoff 1.6d), on the same databases and GDS, alone on the
machine from 08:34, ran in 116 minutes and ended SIGNOFF FAIL: 23 checks
passed; levels failed only on its pending row, under which nothing failed
(the row is removed); routing, ir, lvs, slack and electrical are open with
the same figures as the first run. It wrote the top's rows of
``runs/signoff.csv``.

============ ======= =====================================================
Check        Verdict Figure or cause
============ ======= =====================================================
routing      open    4 of 6 items pass; the two that fail hold only the
                     short above (M6 and V6 at (1030.7, 57.0) um, tile 3's
                     obstruction and VDD against
                     ``spine_long_in_req_135__4``)
levels       fail    on its stale pending row alone: the tile's own run on
                     the same GDS (icn_tile_r8c) ends SIGNOFF PASS
lvs          open    the same short
electrical   open    slew as in the first run; port_buffers, tried again
                     with signoff 1.6d, reads the same 11,904 ports
slack, ir    open    as in the first run
============ ======= =====================================================

The router's last count and the database differ. ``drt::check_drc`` over the
strip from x = 986 to 1,088 um (the register block and the spine above tile
3) of the router's own output (``5_2_routed.odb``, before fill) found 122
markers: 73 Lef58EolKeepOut, 17 Lef58SpacingEndOfLine, 16 Metal Spacing (most
between two via enclosures of one net), 8 Corner Spacing, 6 Min Width and the
2 of the short, where the router's sixth iteration counted 2 on the whole
die; the database after fill reads the same 122. Sign-off's routing check
fails none of them but the short, and its DRC check passes. The rest of the
die was not searched in this way.

Rerouting ECO
-------------

``make top-route-eco`` (``flow/top/route_eco.tcl``; in the chain to GDS
since the second attempt) reads the routed database, destroys the wires of every signal net that
the route's report names (here ``spine_long_in_req_135__4`` alone) and runs
the detailed router again with every other wire in place, from the guides in
the database. First attempt, at 13 threads: the router's first pass swept
the whole die in 41 minutes at 40 GB and ended at 4 violations (3 shorts on
M6, 1 on V5); its second pass needed about 3 minutes for each tenth of the
die, and it was stopped to leave the machine to the second sign-off run.

Second attempt, at 12 threads, after the sign-off run (log
``5_3_route_eco.log``): 91 minutes at 41.7 GB. The first two passes swept the
whole die in 44 minutes each and ended at 4 and 2 violations; the later
passes, from the third to past the 57th, worked only where markers stood, in
seconds each, and the last left 0 (the counts that the router reported: 4,
then 2 forty-two times, 1 twice, and 0). The stage now
stands in the chain to GDS (``make top-final`` reads its database), and the
final stage and the GDS were made again from it (221 s and 29 s): setup
-778.1 ps at SS and hold +7.4 ps at FF, as before. ``drt::check_drc`` over
x = 1,000 to 1,060 um of the new final database finds no short; of the 91
markers that the same strip held before, 85 stand (the same kinds as
above) and no new one appears: the short and five markers at (1057.3,
63.2) um on M3, where the router also worked, are gone. The netlist is
unchanged, so scan shift and the gate-level checks stand; flat timing was not
run again on the new parasitics.

``signoff run ... -j 12 --only lvs,routing`` (icn_top_r8e) on the new
database and GDS, from 12:14: lvs passes all 7 of its own items and failed
only on the pending row of the short, under which nothing fails any more (the
row is removed). routing (3,830 s) passes all 6 of its own items and failed
only on the pending row of the short, which is removed too. A run with
``--only`` is no sign-off: the top's next complete run judges the new
database as a whole, and DRC has not been run on the new GDS.

.. image:: top-r8.png
