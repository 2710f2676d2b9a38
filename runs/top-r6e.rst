top-r6e: layer assignment of the long links, three global routes on one tree
===========================================================================

An early top, built with views of tile-r6's placed database (ideal clocks in
the tile, so its timing at the tiles' pins and its hold mean nothing), went
through the tree with the flow of the working tree after 1c3c0e1 and was
routed globally three times from the same tree database, 6 threads each. Only
the long links' figures, the overflow and the layer shares are read from it.
The tile is 253.3 x 56.4 um here (floorplan at 48%), so the strip and its
links are about 4% longer than top-r5's.

=============================== ============ ============== ===============
Global route                    as top-r5    resistance-    six-pitch nets
                                             aware, 30%     on the clock
                                             critical       layer range
=============================== ============ ============== ===============
six-pitch horizontal guides     39/40/21%    31/34/35%      1/1/99%
M2/M4/M6
six-pitch links, mean / worst   1,119 /      1,015 /        677 / 915 ps
                                1,650 ps     1,540 ps
six-pitch slack (SS)            -987.9 ps    -929.6 ps      -350.2 ps
four-pitch slack (SS)           -670.4 ps    -658.8 ps      -667.4 ps
overflow                        20           18             1,309,376
                                                            (M6 1,308,975)
M6 usage                        31.7%        36.8%          67.1%
=============================== ============ ============== ===============

The third route marks the 9,064 six-pitch link nets as clock nets, whose
layer range is M5 to M7, without the clock nets' double spacing. It puts the
links on M6 as planned, but M6 in the spine cannot hold them with the other
nets that the router leaves there, as in top-c1. Even there the worst
six-pitch link takes 915 ps (mean 677 ps) against the 635 ps that the spine
has, so M6 alone does not close these links at this length: they need a
faster repeater scheme or a register stage of their own, which changes the
architecture (see the pending list).

The resistance-aware route is kept for top-r6 (``flow/top/global_route.tcl``):
it gains 58 ps on the six-pitch links and routes with less overflow.
