top-r15: top-r14 built again on tile-r10k, and its route in one piece
=====================================================================

top-r15 is top-r14's flow built again from synthesis (build ``icn_top15``),
since the machine's build folder no longer held top-r14's databases, on the
views of tile-r10k (``runs/tile-r10k.rst``), whose figures are tile-r10j's.
The RTL is the token RTL at 4666129, unchanged; the flow is that of 32e1c0a
up to the repair stage, and the detailed route is the one-piece stage of
fd1f85d (``runs/route-steps.rst``). The question it answers is whether the
token RTL's top routes to the end and closes once extracted.

Views
-----

As for top-r14, the stages ran as the tile's views came, each with
``make -o`` on the stage before it:

========================= ===================================================
Stages                    Tile views
========================= ===================================================
synthesis to scan         the placed tile (``TILE_ABSTRACT_STAGE=placed``,
(6 threads)               ``build/icn_tile10k/abstract_placed``)
tree (6 threads) and      the tile after its threshold-voltage stage
global route (10)         (``abstract_vt``: ``5_3_vt.odb`` with the nets
                          named as the final stage names them, and the skew
                          stage's extraction of it), ``TILE_ABSTRACT_STAGE=
                          routed``
repair stage (10) and     the final tile (``build/icn_tile10k/abstract``)
detailed route (14)
========================= ===================================================

A rebuild with ``make`` alone runs every stage on the final views.

Figures
-------

========================= ================== ==================
Figure                    top-r14            top-r15
========================= ================== ==================
placed cells              76,892             76,892
setup at placement        +4.9 ps            +4.9 ps
(ideal)
tree stage                17.5 min           22 min
setup after the tree      -25.2 ps (TNS      -25.2 ps (TNS
                          -14,793.6 ps)      -14,793.6 ps)
hold after the tree       +0.4 ps            +0.4 ps
tiles' clock pins, SS     820.8 to 827.7 ps  820.8 to 827.7 ps
tiles' link registers, SS 1,082.9 to         1,082.9 to
                          1,089.8 ps         1,089.8 ps
link stages' clock, SS    1,057.4 to         1,057.4 to
                          1,088.0 ps         1,088.0 ps
global route              no overflow,       no overflow (M2
                          1 h 20 min         32.8%, M4 27.4%, M6
                                             40.8%), 1 h 10 min
                                             of routing, 75 min
                                             for the stage
setup at global route     -80.6 ps (TNS      -91.7 ps (TNS
                          -1,267.4 ps, 45    -1,344.7 ps, 57
                          endpoints)         endpoints;
                                             ``g_config[5].u_from_tile.q[7]``)
hold at global route (FF) +7.2 ps            +7.9 ps
after the repair stage's  -18.6 ps           -14.1 ps
swaps                     (``u_tile_7/       (``u_tile_7/
                          rst_n``)           rst_n``)
with the reset repeater   +0.3 ps (TNS 0),   -1.1 ps (TNS
                          hold +7.2 ps       -2.0 ps), hold
                                             +7.2 ps
========================= ================== ==================

Up to the tree every figure is top-r14's. The global route and what follows
differ by a few picoseconds; the two runs' threshold-voltage views were
written by different scripts outside the tree (top-r14's is not kept), which
is the likely cause, and it was not looked into further. The repair stage put
its one reset repeater where top-r14's did, ahead of ``rebuffer4427/A`` at
the middle of the 149.6 um wire into tile 7's ``rst_n``.

On the router's parasitics after the repair stage
(``reports/5_1_repair_links.txt``):

===== ====== ========= ========== ==========
Span  Wires  Mean (ps) Worst (ps) Slack (ps)
===== ====== ========= ========== ==========
6     1,648  381       490        +237.5
4     3,296  483       628        +6.3
2     4,944  312       410        +212.4
1     3,296  478       632        +6.2
===== ====== ========= ========== ==========

Detailed route
--------------

The one-piece route stage (fd1f85d) was started on the repaired database at
11:41, on 14 threads and alone on the machine (``make -o top-grt-repair
TILE_BUILD=build/icn_tile10k TOP_BUILD=build/icn_top15 TOP_THREADS=14
top-route``), and stopped two minutes later, in its pin access. The runs on
this machine were to be stopped within two hours, before its first iteration
could end (top-r12's took 2 h 03 min), and a route in one piece leaves nothing
to go on from; the machine went to the route trials instead
(``runs/route-steps.rst``). ``build/icn_top15/5_1_repair.odb`` is the database
a route of the token RTL's top starts from.
