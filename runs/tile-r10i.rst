tile-r10i: longer hold at the cluster inputs
============================================

On top-r13's global route and its repair stage, 2,124 of the top's 5,760
cluster inputs missed hold at FF by up to 10.9 ps (TNS -6,108.4 ps), every
one of them a core or bank port wired straight to its tile's pin. The worst
reads as follows (a session on ``5_1_repair.odb`` with the router's
parasitics):

::

  432.6  clock network delay (propagated), input external delay 0
    5.4  core_req_wdata[1179] (in) -> u_tile_4/core_req_wdata[155]
  367.9  clock network delay at u_tile_4/clk, uncertainty 8.0
   73.0  library hold time (the tile's view)
  -10.9  slack (VIOLATED)

The tile's constraints held its cluster inputs 50 ps past the mean arrival
to leave the top room for its clock variation, and that is no longer
enough. The rows under the tiles carry wires only, so the top has no room
for buffers at its ports, and the ports' setup slack (at least 64 ps at the
tile pins) leaves room for delay inside the tile. Two other fixes were read
on the same database and set aside. SLVT twins for the five delay buffers
ahead of each tile's clock pin bring the pins 24 ps earlier at SS and take
hold to -3.8 ps, but setup to -43.1 ps. A buffer at every input port would
need rows under the tiles and a new top floorplan.

The tile's constraints now hold the cluster inputs 70 ps past the mean
arrival, and a new stage on the routed tile (``make tile-hold``,
``flow/tile/hold_eco.tcl``) mends the hold that this leaves short with hold
cells at the pins, after tile-r10h's skew stage. On tile-r10h's final
extraction the new constraint reads -15.9 ps of hold at 1,637 endpoints.

First attempt (tile-r10i, f6299a8)
----------------------------------

Hold margin 1 ps, the common guard of 10 ps of setup slack above the hold
cell's table delay, and the router's own first two iterations (4 threads,
beside the top's detailed route). Figures from the stage log, the final
stage and a partial sign-off run (``--only routing,drc,lvs,slack,electrical``,
icn_tile_r10i_layout):

============================== ===================
Figure                         tile-r10i
============================== ===================
hold cells                     853 in 7 rounds
nets routed again              1,454
router's violations            2,211, then 1,001
setup, final stage (SS)        -16.9 ps
hold, final stage (FF)         -2.9 ps
sign-off setup (func, SS)      -26.0 ps, 25 endpoints
sign-off hold (func, FF)       -2.0 ps, 5 endpoints
sign-off routing               15 of 19 rules fail
                               (46 M2 shorts)
sign-off LVS                   51 shorts
sign-off DRC                   3 of 4 items pass
sign-off electrical            pass
============================== ===================

The setup miss is ``core_req_valid[5]`` into ``g_core[5].u_core_port``: two
hold cells stand in a row behind an AND2x2 with twelve loads, and the first
takes 70.0 ps at 115.9 ps of input slew, twice the 34.8 ps in the hold cell
table that the guard reads. In the stage's own session the slack did not
move (+2.95 ps before and after), because the new nets had no parasitics
until they were routed. The shorts lie among the changed nets (for example
``core_req_strb[13]`` to ``core_req_wdata[112]``, and VSS to a hold cell's
net). The router's full iterations rip up every net in each region, so each
took about 40 minutes beside the top's route.

Second attempt
--------------

A guard of 40 ps and a margin of 3 ps: on tile-r10h's final extraction this
takes 1,205 hold cells in 7 rounds and leaves one path without a safe pin
at -2.66 ps. It was not run on tile-r10h, whose databases were lost with the
machine's build folder. The tile was built again from synthesis with the
longer hold from the tree stage on (tile-r10j, ``runs/tile-r10j.rst``), where
the hold stage adds 2 cells.
