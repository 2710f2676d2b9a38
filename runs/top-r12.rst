top-r12: the top of the token RTL, to global route
==================================================

top-r12 is the first top built from the token RTL, with top-r11's flow
(floorplan with lanes by span, the six-pitch halves on a clock of the
route's own in global route) at 25c8f65. It takes tile-r10's views, written
one corner a session from tile-r10's final database before the ECO stage
(``build/views_r10``). The ECO changes the tile's views only at the two
nack inputs, whose capture registers it clocks later. The run went to the
repair stage after global route (``make top-grt-repair``, 8 threads, build
``icn_top12``), from which the detailed route starts.

========================= ================== ==================
Figure                    top-r11            top-r12
========================= ================== ==================
placed cells              72,398             72,823
spine repeaters           53,328             53,740
cell area                 14,110 um2         14,172 um2
setup at placement        +13.1 ps           +7.0 ps
(ideal)
setup after the tree      -68.6 ps           -81.2 ps
hold after the tree       +8.0 ps            +7.5 ps
global route overflow     0                  0
setup at global route     -39.4 ps           -22.1 ps
after the repair stage    +5.1 ps            +3.5 ps
hold after it             -1.0 ps            -0.03 ps
========================= ================== ==================

The top-r11 column is its committed route (icn_top11c6). At global route
the worst six-pitch half reads 544 ps (+170.6 ps) and the worst four-pitch
half 651 ps (+27.3 ps). The repair stage resized 12 cells and left two
endpoints below its margin on the configuration pipelines' reset copies
(``g_config[0].u_to_tile.g_stage[1].reset_q``), the path that missed by
173.5 ps on top-r11 once extracted. The tree stage took 25 minutes and the
global route 103 minutes, beside the tile's ECO.

.. image:: top-r12.png

The picture is the placement density of ``3_place.odb``, written by the
placement report stage and reduced to 1,600 pixels.

Its detailed route was started on 14 threads (``make top-route``, at
1921cc1 with the stamps of 25c8f65's stages). The first iteration ended at
38,642 violations after 2 h 03 min (peak 40.3 GB; top-r11: 44,799), and the
second stood at 34,240 at 10% after 29 minutes without reaching 20%. It was
stopped there, since at that rate the route, extraction and sign-off would
not end within the time left, and top-r13, whose flow takes up the causes
below, needed the memory for its global route (``runs/top-r13.rst``). Not run:
extraction and sign-off. The three causes found on
top-r11's extracted route (the trunk leaving its M6 guides, the six-pitch
halves' wire capacitance, the reset path to the configuration pipelines) are
not yet addressed in this run. Two trials on its databases, in trial scripts
outside the flow, measured fixes for the last two.

Reset path to the configuration pipelines
-----------------------------------------

On ``4_cts.odb``, with the tree stage's estimates, ``reset_a_q`` (placed
mid-die under the ``rst_n`` pin) misses by up to 92.6 ps at ``u_tile_0/rst_n``
and 87.1 ps at tile 0's pipeline copies, TNS -892.9 ps. Three causes add up:
a run of seven single-fanout buffers that setup repair left ahead of tile 0's
copies (129 ps, never removed because repair runs with
``-skip_buffer_removal``), a hold buffer at depth 3 of the shared tree (50 ps
on every load at the left end), and a launch clock 116 ps later than the far
captures, which includes 121 ps of balancing buffers that a register that only
launches the reset does not need.

=========================================== ======== ======== ========
Variant (slack in ps)                       tiles    pipes    worst
                                                              hold
=========================================== ======== ======== ========
as built                                    -92.6    -87.1    +7.5
buffer run removed                          -94.9    +31.0    +7.5
and the tree's hold buffer removed          -42.5    +83.5    -8.9
and the clock pin at its branch's input     +74.0    +200.0   -77.3
and hold cells at the failing pins          +63.9    +189.8   +8.0
=========================================== ======== ======== ========

The last variant adds 19 hold cells at 9 pins with over 240 ps of setup
slack each and moves no other sink by more than 1 ps. It is a candidate for
the tree stage, still to be written into it and read after extraction. The
constraints' port-budget reference is chosen at each session's start and
was ``reset_a_q``'s clock pin in that session, so the edit must come after
the budgets are fixed or in a stage of its own.

Six-pitch halves
----------------

A delay model fitted to top-r11's extracted segments (0.317 fF/um and an
effective 24 ohm/um for M6 in the lanes; a BUFx12f segment of 160 um reads
141 ps into 52.8 fF, against 135 to 148 ps extracted) reads the real chain of
``g_links[7].g_switch[1].g_long[3]`` on ``4_cts.odb`` at 783 to 807 ps,
7% over top-r11's 753 ps extracted. With it, at top-r12's tree clocks:

=============================== =========== ===========
Repeaters (LVT), worst half     six-pitch   four-pitch
=============================== =========== ===========
as now (160 and 150 um)         840 ps      702 ps
110 um, BUFx12f                 779 ps      665 ps
110 um, and INVx4 driving the   742 ps      619 ps
first repeater
90 um, and INVx4                728 ps      596 ps
twice the M6 spacing, 110 um,   496 ps      n/a
and INVx4
=============================== =========== ===========

Larger repeaters are slower here (same input pin, more internal delay), and
closer spacing reaches its limit near 110 um. The four-pitch halves close at
110 um with the stronger first driver (+50 ps). The six-pitch halves close
only with wider wire spacing, which needs about 34 rows a six-pitch lane
instead of 17 (the die about 37 um taller unless other lanes give rows). 110 um
spacing raises the spine's repeaters from 53,740 to about 61,100. None of
this is in the flow yet.
