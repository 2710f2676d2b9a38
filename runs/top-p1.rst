top-p1: first top-level placement and a trial global route
==========================================================

The top on the views of the placed 5:1 tile: a strip of 2,096.2 x 176.3 um,
tile pitch 262.7 um, channels of 5.1 um, a spine of 124.5 um sized from 2,472
four- and six-pitch wires at the centre cut. Repeaters were inserted by span
(six-pitch BUFx12f SLVT every 160 um, four-pitch BUFx12f LVT every 140 um,
others BUFx6f LVT every 100 um)::

    setup, ideal clocks: WNS 4.5 ps, TNS 0.0 ps
    hold, ideal clocks: WNS 15.9 ps, TNS 0.0 ps
    placed cells: 54955, of which 49583 spine repeaters (taps and fill aside)
    spine row utilization: 4.1%

Per-link estimates, each on the lowest layer its span may take, against the
635 ps that the tile budgets leave the spine:

==== ====== ====== ========== ========== ==========
Span Layer  Wires  Mean (ps)  Worst (ps) Slack (ps)
==== ====== ====== ========== ========== ==========
6    M6     824    613        630        +250.6
4    M4     1,648  648        686        +197.1
2    M2     2,472  545        606        +278.9
1    M2     3,296  339        485        +257.0
==== ====== ====== ========== ========== ==========

A trial global route ended with 38 overflows, and the router put six-pitch
wires 39% on M2, 40% on M4 and 21% on M6, which gives -655 ps on those links
and -314 ps on the four-pitch ones. OpenROAD has no per-net layer range, and
non-default rules flooded the router. Routing the six-pitch nets alone on M5
to M7 put them on M6 in 18 s, but a later global route in the same session
moved them again. Layer assignment by span is therefore open.

The placed top has 54,955 cells against the plan's 25,000, because a link is
103 wires (not 99) and the strip is longer than planned. At 5:1 the tile is
257.5 um wide and a six-pitch link is about 1.58 mm, which needs about 650 ps
of M6 against the 635 ps left; see tile-p3. The top's two scan chains are not
stitched.

.. image:: top-p1.png
