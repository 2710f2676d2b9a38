tile-p4: a 4.5:1 tile
=====================

At 5:1 the six-pitch link was about 1.58 mm (top-p1). A 4.5:1 tile is 244.2 x
54.3 um at 52%, which brings the tile pitch from 262.7 to about 249.4 um and
the six-pitch span to about 1.50 mm.

On the netlist of commit 053d740 it placed at a density of 0.60::

    setup wns -19.7 ps, tns -89.3 ps (slow)
    hold wns 1.9 ps, tns 0.0 ps (fast)

With the netlist of commit 039fae3 the same settings stopped in global
placement, and so did densities of 0.58 and 0.66::

    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, ...

Overflow stayed near 0.90 for over 1,500 iterations before the step length
broke. Each unit region had finished its own placement, and the placer's
report for them shows why the whole could not::

    [INFO GPL-1016] Region 'middle_1' placement finished at iteration 360
    [INFO GPL-1004] Minimum Feasible Density        0.7000 (cell_area / free_area)

The floorplan stage sizes the bands to 0.60 of their rows, but taps and rails
leave less free area, so the middle bands need at least 0.70. A target below
that cannot be met inside them. The 4.2:1 failure of tile-p3 (at 0.62)
probably had the same cause; its region densities were not recorded. The
target density is now 0.75, with which global placement finished in 223 s.
