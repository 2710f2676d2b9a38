top-r5: tiles above the edge, the scan-port gates in the RTL, clock nets widened
==============================================================================

Commit 4bd942a, with tile-r5's views from its routed and extracted database,
written one corner a session with ``scan_en`` free: mean register arrival
from the clock pin 249.6 ps at SS and 156.3 ps at FF. 8 threads throughout,
detailed route capped at four iterations as in top-r4.

Changes over top-r4, each from one of its reports:

======================================== ===================================
Change                                   Report of top-r4 that called for it
======================================== ===================================
tiles 4.32 um (16 rows) above the edge   parasitics: 11,904 port nets without wire
first M5 strap 2.46 um from the left     routing, DRC, LVS: misses at x 0.22 to 0.35 um
AND with scan_en on the tiles' scan      equiv: 32 gates in the layout, not in the RTL;
inputs and outputs, in the RTL           electrical: scan_en unbuffered to those gates
tile views with ``scan_en`` free         constrained: 32 scan outputs untimed
registers over 40 um from their clock    clocks: 362 ps of slew on the pclk leaf
leaf's driver get a buffer
M8 and M9 straps at a 5 um pitch         ir: 3.4% and 3.9% at the top's own cells
clock nets on M5 to M7, twice the width  hold -104.8 ps between taps (trial below)
and spacing
======================================== ===================================

A trial (top-r5t) on tile-r5's tree views went to global route first. With
the clock nets on M4 at minimum width, as before, the trunk's legs took 86 to
116 ps for the same 125 um and the taps' trees differed as much, so that a
counter bit was clocked 188 ps after its neighbour on another tap::

  u_config.nack_counter_q[2][22] (clock 601.3 ps, tap 4)
    -> u_config.nack_counter_q[2][23] (clock 789.3 ps, tap 3)   hold -104.8 ps (FF)

With the clock nets on M5 to M7 at twice the width and spacing the same
database gave:

============================= ============== ==============
Global route, top-r5t         M4, minimum    M5 to M7, 2x
============================= ============== ==============
setup WNS (SS)                -967.5 ps      -953.8 ps
setup TNS                     -931,255 ps    -724,412 ps
hold WNS (FF)                 -104.8 ps      -20.4 ps
hold TNS                      -254,504 ps    -20.4 ps
overflow                      26             17
============================= ============== ==============

The run itself (die 1,988.9 x 183.3 um, 52,401 placed cells, 46,699 of them
spine repeaters, 9,990 um2):

============================= ==========================================
Stage                         Result
============================= ==========================================
placement, ideal clocks       setup +4.9 ps, hold -18.9 ps
tree                          tile pins within 4.7 ps at SS; top registers
                              844.2 ps against 838.5 ps for the tiles'
                              registers after four delay rounds; 5 far-sink
                              buffers; 73 hold buffers, hold +9.8 ps,
                              setup -93.7 ps
global route                  overflow 11; setup -1,015.1 ps (six-pitch
                              links), hold -18.0 ps (TNS -26.4 ps)
============================= ==========================================

The long links still take M2 and M4 for most of their length (six-pitch
guides 39% M2, 40% M4, 21% M6), so their setup miss is top-r4's.

The top's clock skew over its own registers is 116.6 ps at SS after the
tree (top-r4: 35.5 ps). The far-sink buffers add 40 to 70 ps to the four
registers on clk that they serve, all of them configuration enables or
status, and one register that left a tap's net arrives 48 ps early.

Detailed route and final database
---------------------------------

The detailed route (four iterations, 2 h 50 min, up to 35 GB) ended at 685
violations (top-r4: 94), after 18,974, 3,027, 1,897 and 685 at the ends of
its iterations. 654 of them are ``Rect Only`` on M5, and 546 of those lie on
clock nets (the trunk's legs, tap 3's and pclk's trees): M5 takes only
rectangles of its own width, so the clock rule's double width on M5 cannot
be drawn there. Six lie within 5 um of the left edge (top-r4: all 94), and
none at the bottom edge, where every port now has its own wire.

================================ ================ ================
Final, extracted                 top-r4           top-r5
================================ ================ ================
setup (SS)                       -923.6 ps        -918.4 ps
hold (FF)                        -95.3 ps         -20.0 ps (TNS -174.9)
tile clock pins, spread at SS    61.8 ps          34.2 ps
top registers against the tiles' 1,022.8 / 977.4  847.8 / 808.8 ps
skew over the top's clk registers 116.1 ps        173.7 ps
six-pitch links, worst           1,566 ps         1,585 ps
routing violations               94               685
================================ ================ ================

The worst setup paths after the links are the APB crossing into the
configuration block (-470.7 ps against the 943 ps bound). Hold misses are
scan paths between configuration registers on different taps.

Project's own checks on the final netlists with tile-r5's:

============================== ======================================
Check                          Result
============================== ======================================
scan shift, top with tiles     pass, 34 chains, 5,120 cycles
scan shift, tile-r5            pass, 4 chains, 5,120 cycles
flat timing, func setup (SS)   -971.5 ps (top-r4: -990.7 ps)
flat timing, func hold (FF)    -20.2 ps, 2 endpoints (top-r4: -95.4 ps)
============================== ======================================

The shift-mode flat timing and a sign-off run of top-r5 were not run. The
picture (``top-r5.png``, M2 to M6 of the merged GDS) was drawn by
``scripts/layout_picture.py``.

.. image:: top-r5.png

The RTL of 10ed6fd passed sign-off's function checks on their own (lock,
design and bench; then coverage and mutants, ``-j 2``), and the early run on
top-r5's synthesized netlist passed its four checks, ``constrained`` among
them with the new tile views.

