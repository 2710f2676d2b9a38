top-r12: the top of the token RTL, to global route
==================================================

top-r12 is the first top built from the token RTL, with top-r11's flow
(floorplan with lanes by span, the six-pitch halves on a clock of the
route's own in global route) at 25c8f65. It takes tile-r10's views, written
one corner a session from tile-r10's final database before the ECO stage
(``build/views_r10``). The ECO changes the tile's views only at the two
nack inputs, whose capture registers it clocks later. The run went to the
repair stage after global route (``make top-grt-repair``, 8 threads, build
``icn_top12``), so that the next session can start the detailed route from
it.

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

Not run: detailed route, extraction and sign-off. The three causes found on
top-r11's extracted route (the trunk leaving its M6 guides, the six-pitch
halves' wire capacitance, the reset path to the configuration pipelines) are
not yet addressed in this run.
