tile-r3: link registers at their pins, and a hold budget for link inputs
=======================================================================

Commit 3a38639, 4 threads, through global route. Three changes follow from
the paths read in tile-r2:

* The link registers, with the buffers and inverters between them and their
  pins, go to a strip of 24 rows (6.48 um) along the top edge, cut into eight
  stretches of about 30 um, each holding the registers whose pins lie above
  it (global placement regions ``link_0`` to ``link_7``, 613 to 683 cells
  each). tile-r2 had them anywhere in the half of the strip of their switch.
* Link inputs count hold from 50 ps after the mean arrival, which the top
  keeps from pin to pin on every link (tile constraints, both modes).
* Clock leaves of 24 sinks within 40 um, against 40 within 60 um, and setup
  repair with ``scan_en`` held low as in the functional mode.

Placed at +1.3 ps (hold +2.1 ps), 6,793 um2, 54%. After the tree, repair
needed 6,549 hold buffers (+6.6% of area), and the worst hold miss before
repair was at an SI pin (-50.8 ps): with smaller clusters, 6,328 of the
10,105 shift paths joined registers on different leaves.

Global route: no overflow, 43.6% of capacity (M2 58.3%, M3 54.1%, M4 46.0%,
M5 23.5%, M6 34.8%). Setup -22.3 ps at one endpoint (a clock gate's ENA in a
stage-2 output register, TNS -46.9 ps), hold +7.95 ps. Against tile-r2
(setup -34.2 ps at SE pins, hold -45.0 ps at 962 link inputs), the link
inputs and outputs are now met on both sides.

The run was not routed: the shift paths' hold buffers are the next thing to
remove (tile-r4).
