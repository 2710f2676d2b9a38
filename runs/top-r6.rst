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
where the clock rule still doubles the width. The first attempt was stopped
in its second iteration. A trial at the layers' own width on M6 and M7
(top-r7 trial, from the same tree) read -847.9 ps of setup and -12.7 ps of
hold at global route, against -782.4 and +10.1 ps, so the rule was kept and
the route of top-r6 was run again to its end from the same global route.

Second attempt (12 threads, four iterations, 104 minutes, 36.6 GB at the
peak): 18,006, 1,336, 722, 24 and 3 violations. The last three are Rect Only
markers on M6 at (929.4, 99.3) um, where a clock wire at twice the width
meets a via.

========================== ============ ===============================
Routed and extracted       top-r4       top-r6
========================== ============ ===============================
setup (SS)                 -923.6 ps    -812.8 ps (six-pitch links)
hold (FF)                  -95.6 ps     +5.3 ps
router violations          94           3
tile clock pins, spread    61.8 ps      27.2 ps at SS, 22.8 ps at FF
six-pitch links, worst     1,566 ps     1,492 ps (mean 1,088)
four-pitch links, worst    1,167 ps     1,173 ps (mean 906)
========================== ============ ===============================

Sign-off
--------

Sign-off ran at 1cf3b69's configuration less its last change (``-j 6``,
``--record``, tile-r6's views and GDS), from 20:01. Its own process was
stopped by the kernel for want of memory (27.8 GB) while its routing and DRC
checks ran beside two tile routes, so routing, DRC, LVS and levels have no
verdict and the run has no report. The checks that ended:

============ ======= =====================================================
Check        Verdict Figure or cause
============ ======= =====================================================
equiv        pass    with the scan-port gates in the RTL (top-r4: open);
                     the pending row is stale
parasitics   pass    every port reaches its tile pin by a wire (top-r4:
                     open); the pending row is stale
constrained  pass    the tiles' views carry the scan arcs (top-r4: open);
                     the pending row is stale
gatesim      fail    all 44 runs stop at time 0 on the tile's index
                     assertion, which fired before any reset
crossings    fail    the static entry for the tiles' scan outputs matches
                     nothing now that the RTL gates them
slack        open    setup -812.8 ps (links), recovery -41.0 ps at
                     presetn, shift setup -287.5 ps and shift output
                     setup -775.8 ps; hold met at every corner
electrical   open    5.6 ns of slew at the port buffers of the top's own
                     chains, spine repeaters; capacitance 49.2 fF at two
                     enable registers
clocks       open    port skew 49.9 ps at one register (limit 47.15)
ir           open    3.68% (VDD) and 3.59% (VSS) against 1.9% (top-r4:
                     7.58% and 8.60%)
others       pass    lock, size, design, structure, rtl, coverage, bench,
                     placement, power, corners, grid, mutants, macros,
                     exceptions, sdc
============ ======= =====================================================

The assertion waits for a first reset from 5d6b4f7; rebuilt by hand on
top-r6's routed netlist, the workload and reset_main runs then pass with
every register at one. The crossing entry is removed, and the tree stage
repairs slew with ``scan_en`` free (1cf3b69), which top-r6 predates.

The project's own scripts on top-r6 with tile-r6: scan shift passes on all
34 chains (5,120 cycles), and flat timing reads func setup -860.8 ps and
shift setup -287.5 ps at SS, func hold +4.7 ps and shift hold +5.1 ps at FF.

A second run (``-j 8``, from 22:00) took routing, DRC, LVS, levels,
gatesim and crossings, with the assertion of 5d6b4f7 and without the stale
crossing entry. Gatesim (22 items), crossings and LVS pass; each of the
three checks failed only on its pending row, now removed. Routing has 3
Rect Only markers on M6 on a pclk net at (929.4, 99.3) um. DRC found 118
markers of M6.W.3 and 28 of M7.W.3 (a width may not be an even multiple of
the layer's minimum) on the clock nets that the top routes at twice the
width on M6 and M7, on 787 of 3,933 windows. Levels reads tile-r6's failing
report, which predates the assertion change.

.. image:: top-r6.png
