tile-r4: scan chains walked leaf by leaf after the tree
=======================================================

Same floorplan and placement as tile-r3 (the stages up to placement were
unchanged and not rerun). After the tree, each chain keeps its registers,
length and ends and is walked again leaf by leaf: the leaves in the order of
their registers' mean place along the old snake, the registers of one leaf in
their old order (``flow/tile/scan_reorder.tcl``). The changes of leaf along
the chains fell from 6,328 to 1,019.

============================== ============ ============
After the tree                 tile-r3      tile-r4
============================== ============ ============
hold endpoints before repair   6,588        3,907
worst hold before repair       -50.8 ps     -39.9 ps
hold buffers                   6,549        3,064
area added by hold repair      +6.6%        +3.1%
setup after repair             +5.3 ps      +5.1 ps
============================== ============ ============

Global route: no overflow, 43.6% of capacity (M2 59.2%, M3 53.6%, M4 49.9%,
M5 23.5%, M6 37.8%). Setup +5.0 ps after repair, -20.8 ps in the stage's
closing report after the incremental route and legalization (TNS -25.9 ps),
hold +7.1 ps.
