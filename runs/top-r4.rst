top-r4: the top on the routed tile's views
==========================================

Commit 21ec033 through global route and c78c05c after it, with the tile's views from tile-r4's routed and
extracted database (stage ``routed``), written one corner a session: mean
register arrival from the clock pin 248.7 ps at SS, 189.2 ps at TT and
155.6 ps at FF. 8 threads to global route, 12 for detailed route.

Placement matched top-r3 (51,840 cells, 46,699 of them spine repeaters,
9,929 um2); the links' estimate on their own layers left every span with
slack (six-pitch +146.5 ps, four-pitch +116.6 ps). The trunk reached the
eight tile pins at 588.9 ps (SS) within 4.7 ps, and four delay buffers ahead
of each tap brought the top's registers from 736.9 ps to 842.6 ps, against
837.6 ps for the tiles' registers: the balance that top-r3 lacked.

After the tree's repair: setup -85.8 ps (TNS -45,005 ps, long links) and
hold -40.4 ps, with 5,777 endpoints failing hold before repair; repair
inserted 19 hold buffers and stopped (``RSZ-0064``). Nearly all of these are
the cluster inputs of the tiles, at about -44 ps each:

========================================== ===========
Hold at ``u_tile_0/core_req_addr[3]`` (FF)  ps
========================================== ===========
reference register's clock (early)         498.0
input delay (-min)                         0.0
port to tile pin                           5.0
data arrival                               503.0
tile pin's clock (late)                    418.2
uncertainty                                8.0
tile's hold constraint (view)              120.8
data required                              547.0
slack                                      -44.0
========================================== ===========

The port budgets count from the registers' mean arrival through one
reference register, and the top's early and late derates on the two clock
paths, about 420 ps each below their common point, take some 44 ps that the
tile's own constraints had not left. Setup at the same pins had +41.6 ps, so
no buffer at the top could fix both: a buffer that adds 50 ps at FF adds
about 75 ps at SS. The tile now holds its cluster inputs 50 ps longer
(``cluster_min`` in its constraints), which its next run carries (tile-r5).

Two further findings came from reading these paths. Sessions that opened
the top read the tiles' views after the constraints, and those sessions
left the tile pins untimed (``No paths found`` at ``u_tile_0``): the
global-route and final reports of top-r3 and the first stages of top-r4
were read that way. The views are now read first. The top's own registers
in ``u_config`` miss hold by up to 23 ps on scan-in paths between taps,
which the tree's repair left when its 100 passes ran out on the cluster
inputs.

Global route: overflow 35 (M2 5, M4 23, M5 1, M6 6), 32.4% of capacity,
6.97 m of wire, 13 minutes. The stage's link report then stopped on a
division by zero: no route guide was read on the six-pitch links, as in
top-r3, whose stage had stopped earlier for another cause. The database was
written first, and the report now prints "no guides" for such a span.

Detailed route, first attempt (12 threads, up to 64 iterations):

========= ========== ===========
Iteration Violations Peak memory
========= ========== ===========
0         13,354     29 GB
1         1,373      33.6 GB
2         704        33.6 GB
3         119        33.6 GB
4         94         33.6 GB
5         killed     49 GB
========= ========== ===========

In its fifth iteration the router changed to its guide-tile mode, and its
memory rose from 28 GB to 49 GB within seconds, when the kernel stopped it
for want of memory (nothing else ran on the machine). The stage writes its
database only after the router returns, so the route was lost after 86
minutes. The second attempt stops after iteration 4 (``TOP_ROUTE_ITERATIONS
= 4``, 14 threads), which the first one passed at 94 violations.

Second attempt: 14 threads, the same 94 violations after iteration 4, in 74
minutes with 33.6 GB at the peak; no antenna violation, 812,241 fillers. Every
one of the 94 lies at the left edge, x 0.22 to 0.29 um (Lef58EolKeepOut 41,
metal spacing 21, shorts 19, V3 cut spacing 8, cut shorts 4, end of line 1,
on M3, M4 and V3), each between VSS and one of the APB or scan pins there:
the first M5 strap of the top's grid sits at x 0.3 um, and its via stack
from the rails meets the pins' access on M3 and M4. Moving that strap's
offset clear of the edge pins needs the top's grid to be built again.

Extracted (6_final, the top's own report on the views):

=============================== ================== ===================
Figure                          after the tree     extracted
=============================== ================== ===================
setup, SS                       -85.8 ps           -923.6 ps
hold, FF                        -40.4 ps           -95.3 ps
six-pitch links, mean / worst   584 / 597 ps (est) 1,166 / 1,566 ps
four-pitch links, mean / worst  617 / 658 ps (est) 858 / 1,167 ps
trunk to the tile pins, SS      588.9 ps           728.7 ps
tile pins' spread, SS           4.7 ps             61.8 ps
top registers, mean SS          842.6 ps           1,022.8 ps
tiles' registers, mean SS       837.6 ps           977.4 ps
=============================== ================== ===================

The links were routed on M2 and M4 as in every earlier trial route, and
their wire, not their repeaters, sets the setup misses; the spine's
repeaters see slews up to 542 ps at their inputs. The clock trunk and the
taps' trees were estimated on M5 and routed slower, unevenly between the
taps, so the balance made at the tree (within 5 ps) was lost by 45 ps at SS,
and the top's scan paths between registers of different taps miss hold by
up to 95 ps.

The picture (``top-r4.png``) shows M2 to M6 of the merged GDS, drawn by
KLayout from the GDS: OpenROAD's image writer failed on the final database
(``GUI-0078``) at 0.1 and at 1 um a pixel. The tiles lie along the bottom
edge and the spine fills the rows above them.

Project's own checks on the final netlists:

============================== ======================================
Check                          Result
============================== ======================================
scan shift, top with tiles     pass, 34 chains, 5,120 cycles
flat timing, func setup (SS)   -990.7 ps (long links)
flat timing, func hold (FF)    -95.4 ps (``u_config`` scan paths), cluster inputs -72.6 ps
flat timing, shift setup (SS)  -466.8 ps
flat timing, shift hold (FF)   -95.4 ps
targets, top                   channel 5.184 um, SLVT 20.74% of area
============================== ======================================

The flat timing script first read the constraints before the parasitics and
without the built tree, so the port budgets counted from an ideal clock and
hold read -695.4 ps at every cluster input; it now reads the constraints with
the tree built, between two reads of the parasitics. 509 drivers without
load and 11,904 port nets without wire (see below) stay unannotated.

Sign-off (full run, ``-j 6``, tile views and GDS of tile-r4):

============ ======= =====================================================
Check        Verdict Figure or cause
============ ======= =====================================================
lock, design pass
size         pass    cells inside the tiles are not counted
structure    pass    after the unread byte-address bits were listed
crossings    pass    after the crossings were listed (first run: 2,707 unlisted)
bench        pass    15 of 15 items
coverage     pass
mutants      pass
gatesim      pass    22 of 22 items
equiv        fail    32 tile scan inputs: the layout's AND with scan_en
rtl          fail    96 registers paired wrongly by name (enable words)
placement    pass
grid         pass
parasitics   fail    11,904 port nets without wire (ports on tile pins)
electrical   fail    slew at 2,134 pins (scan_en unbuffered, spine repeaters)
slack        fail    setup -923.6 ps, hold -95.6 ps, recovery -15.9 ps
corners      pass
power        pass
macros       pass
exceptions   pass
clocks       fail    pclk slew 362.1 ps at TT at 13 pins
constrained  fail    32 tile scan outputs untimed (views carry no arc)
sdc          pass
============ ======= =====================================================

The first run was listed without its crossings and the unread APB address
bits, and was stopped after three checks; the run above started at f100b1c.
It ended early as well: with the tile's detailed route (tile-r5, 18 GB)
beside it, the kernel stopped sign-off's own process at 29 GB of memory
while it ran the IR, routing and DRC checks (250 of 717 DRC windows done),
so no report.json and no figures for ``runs/signoff.csv`` came from it.

IR, routing, LVS, levels and goals were then run again alone (``-j 12``, no
other run on the machine). LVS fails on one short (VSS to ``apb_paddr[9]``,
``apb_prdata[10]`` and ``apb_prdata[19]``), among the route's violations at
the left edge; the tile is traced to its pins and not inside.
The routing check had not ended after 52 minutes, on one core and 8.5 GB,
and the IR check had not started; the run was stopped there, so the top's
routing, IR drop and DRC have not been judged by sign-off (see the pending
list).

Complete sign-off run
---------------------

A third run took every check to its end, alone on the machine (``-j 12``,
with ``--record``), in 102 minutes. It started at 22dcba4. The RTL change
of 10ed6fd was made in the working tree while the run was in its function
checks: bench, coverage, gatesim, equiv and rtl had finished before it, and
mutants and levels may have read the changed RTL. Its verdict is SIGNOFF FAIL,
with 17 checks passed.

============ ======= =====================================================
Check        Verdict Figure or cause
============ ======= =====================================================
rtl          fail    passes on its items; fails only on the stale pending row
ir           fail    7.58% (VDD) and 8.60% (VSS) at 446 mW, limit 1.9%
drc          fail    10 markers in 3 rules at the left edge (717 of 3,582 windows)
routing      fail    94 violations, 15 of them shorts to VSS, all at the left edge
lvs          open    one short, VSS to three APB pins, at the left edge
levels       fail    the tile's own run fails, and the RTL changed since it
goals        pass    4 of 4
equiv, parasitics, slack, clocks, electrical, constrained
             open    as in the run above
============ ======= =====================================================

The IR solver draws each tile's current at a single node at the tile's
centre. Those eight nodes are the worst points (47 to 53 mV on VDD), and the
top's own cells are worst right beside them, at 3.4% on VDD and 3.9% on VSS
in the rows just above the tiles. In the rows above 80 um the worst is 2.3%
and 2.9%. The top's M8 and M9 straps are doubled for top-r5 (5 um pitch),
which has not been routed.

The shift mode's setup miss (-466.8 ps) was traced from the timing report.
It is the crossing bound from ``u_apb.request_addr[9]`` through the
configuration block's read-data select, where a BUFx2 drives 84 fF at 562 ps
of slew ahead of an OA222 of 506 ps, to ``u_config.response_rdata[25]``
(1,387 ps against 943 ps). The same path is timed in the functional mode.
The clock slew miss comes from a leaf of the pclk tree that reaches the APB
reset synchronizer 100 um from its buffer.

