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

Detailed route (8 threads, 3,992 s with the antenna check and fill):

========= ==========
Iteration Violations
========= ==========
0         21,091
1         4,016
2         3,280
3         148
4         3
5         0
========= ==========

No antenna violation, so no repair round. Extracted (6_final): setup
-30.6 ps at SS (TNS -267.0 ps), hold +4.0 ps at FF and +8.6 ps at SS, no
slew, capacitance or fanout violator, 7,517 um2 of cells (59% of the core).
The worst setup paths run from the stage-2 input registers, now in the link
strip at the top edge, through the stage-2 arbitration (age compare) to the
stage-2 output registers (-30.6, -25.7 at a clock gate's ENA, -19.9 ps); one
runs from a core port (-16.0 ps at ``core_req_addr[99]``). Moving the link
registers to their pins traded the links' misses for these.

The mean register clock arrival from the clock pin is 287.0 ps at SS and
164.2 ps at FF with the pin's driving cell, and 248.7 ps (SS), 189.2 ps (TT)
and 155.6 ps (FF) without it, as the timing views hand it over; the
registers' arrival spans 284.1 to 345.2 ps at the worst corner.

The scan shift simulation on the routed netlist passed on all four chains
(5,120 cycles). The ECO stage was not run on this tile (see the pending
list).

Final stage written again
-------------------------

The first sign-off run read 24,866 markers in its rule check of the routing
(Min_Area on M2 15,656, Corner_Spacing on M3 3,530 and M4 1,957) and 11,453
in the DRC deck (10,540 of them V1.M2.EN.2), and three M2 shapes of the
database were missing from the GDS, while the router had ended with none.
The final stage wrote the database and the DEF after ``extract_parasitics``,
which rewrites every net's wire on the way: the 86,563 patch shapes of the
routed database (54,355 on M2) were gone, and some short stubs were merged
into paths that KLayout shortens by 6 nm when it streams them::

  Joining path ... because of short-edged begin or end segments (layer M2, first point 612036,101052)

Every routing marker lay within 50 nm of a dropped patch on its layer, and
every judged DRC marker within 30 nm of one. The final stage now writes the
database, netlist and DEF ahead of extraction (c78c05c), and the final and
GDS stages were run again on the same routed database, with the sign-off
groups that read the layout run again (``--only``, not the function group):

=================== ==================== ====================
Check               first final          final written again
=================== ==================== ====================
routing             24,866 markers       pass
drc                 11,453 markers       pass (14,952 markers in 14 rules that stock blocks break)
lvs                 3 M2 shapes missing  pass
setup (SS)          -30.6 ps             -30.6 ps
hold (FF)           +4.1 ps              +4.1 ps
IR drop VDD / VSS   0.63% / 0.65%        0.63% / 0.65%
=================== ==================== ====================

Extraction is unchanged, so timing, power and IR drop did not move. The
timing views that the top reads were written from the first final database,
whose parasitics are the same.
