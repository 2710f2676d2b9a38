Integration notes
=================

Heathfield-ICN is delivered as one hardened block, ``icn_top``, with the eight
tiles inside it. The clusters abut its bottom edge, where all 128 core and bank
ports lie, and the package feeds it from a bump array over its whole area. The
hand-off views are the GDS, the LEF abstract, Liberty at the SS, TT and FF
corners, the netlist, the SPEF and the SDC of each mode, and two files for the
neighbours, the pin order for the clusters and the bump map for the package.

The placement below is that of top-r14 and of top-r15, the same flow built
again (their placement pictures are equal pixel for pixel), the token RTL's
top as the flow now builds it (top-r13's floorplan), which has been routed
globally but not in detail. The tile's figures come from tile-r10j, the
signed-off tile of the token RTL, built again as tile-r10k with the same
figures, whose cluster inputs are held 70 ps past the mean arrival. Other measured figures on this page
name their run; those of top-r8 and top-r11 come from tops of the RTL before
the token, and none describes a final database of the top. The last section
lists what has still to be run.

Placement
---------

The block is a strip, 2,196.3 x 263.8 um on top-r13 to top-r15 (builds
icn_top13 to icn_top15), whose six-pitch lanes have twice the rows of top-r11's
(2,182.2 x 225.2 um, build icn_top11c6). Its
bottom edge carries the core and bank ports in the clusters' pin order, so
each tile's sixteen ports lie on its own stretch of that edge. ``clk`` and
``rst_n`` enter at the middle of the top edge. The APB pins (``pclk``,
``presetn`` and ``apb_*``) and every test pin (``scan_en``, ``test_mode``,
``scan_in[35:0]`` and ``scan_out[35:0]``) are on the left short edge, 157
pins in all, with the APB block and both ends of the register-access crossing
in a region at the left end of the spine. Signals use M1 to M7 inside the
block, and M8 and M9 carry power only.

Clocking requirements on the clusters
-------------------------------------

The core and bank port budgets, 380 ps of input and output delay, count from
the mean arrival of ``clk`` at the block's registers, which the top's
constraints take as the reference of every port. The clock reaches the tiles'
port registers through the top's balanced trunk and each tile's own tree, and
the top's own registers are balanced to the tiles' mean. A cluster clocks the
registers that drive and capture these ports at the same mean arrival, within
the tolerance below, at every corner.

======= ================================= ===========
Corner  Mean arrival of ``clk`` at the    Tolerance
        block's registers, from the
        ``clk`` pin
======= ================================= ===========
SS      732.0 ps                          +-47 ps
TT      578.7 ps                          +-47 ps
FF      490.0 ps                          +-47 ps
======= ================================= ===========

The arrivals are the top's sign-off figures (run icn_top_r8b on top-r8 with
tile-r8's views). The specification bounds every port register of the block
within 5% of the period of that mean, 47.15 ps, and the block's sign-off times
its share of each port path with its registers where they stand. A cluster
register that stands ``d`` ps from the mean moves its own share by ``d``. When
it launches late or captures early, its 380 ps shrink by ``d``, and in the
other direction it needs ``d`` ps of hold delay of its own, because the block
is timed with the clusters' data changing no earlier than the mean (input delay
``-min 0``) and keeps its own outputs only until the mean (output delay ``-min
0``). The clusters are therefore held to the same 5% of the period as the
block, which leaves them at least 333 ps for their side of a port path. The
tolerance holds at each corner separately, so a cluster tree has to track the
block's insertion from 490 ps at FF to 732 ps at SS.

The timing views split the arrival into its parts. The figures below come from
``make views`` on top-r8 (commit b9bdc92). They are late arrivals under the
constraints' 5% derate with an ideal edge at the ``clk`` pin, and the top's
registers read 23 to 32 ps later than in sign-off. The two were not reconciled
further.

================================= ========== ========== ==========
Arrival (views, top-r8)           SS         TT         FF
================================= ========== ========== ==========
Tiles' clock pins, mean           489.9 ps   394.1 ps   339.0 ps
Tiles' clock pins, first to last  469.4 to   375.7 to   322.0 to
                                  500.0 ps   402.9 ps   347.1 ps
Tile's registers after its pin    259.0 ps   196.5 ps   161.2 ps
Tiles' registers, mean            748.9 ps   590.6 ps   500.2 ps
Top's registers, mean             763.5 ps   605.1 ps   513.3 ps
================================= ========== ========== ==========

``make views`` on the routed top-r11 (icn_top11c6, with tile-r9e; commit
1a2ae71) gives the arrivals below. That top misses timing (see the open items),
and its extracted trunk spreads the tiles' clock pins over 80 ps at SS, so the
figures describe the best routed top and not a signed-off one.

================================= ========== ========== ==========
Arrival (views, top-r11)          SS         TT         FF
================================= ========== ========== ==========
Tiles' clock pins, mean           663.8 ps   554.8 ps   491.7 ps
Tiles' clock pins, first to last  622.6 to   516.6 to   455.4 to
                                  702.6 ps   590.5 ps   525.4 ps
Tile's registers after its pin    250.2 ps   191.2 ps   157.9 ps
Tiles' registers, mean            914.0 ps   746.0 ps   649.6 ps
Top's registers, mean             909.1 ps   750.2 ps   659.0 ps
================================= ========== ========== ==========

The views of both levels took 12 minutes at 2 threads, the top's timing models
138 to 148 s a corner; the pin order lists 11,904 pins and the bump map 172
bumps.

Inside a tile, the tile's sign-off (icn_tile_r8c) puts every port register
within 42.7 ps (SS), 33.9 ps (TT) and 28.9 ps (FF) of the tile's mean. At the
block the tiles' clock pins spread over 30.6 ps at SS, and the tiles' mean
stands 14.6 ps before the top's. The top's sign-off times each port path with
those arrivals, but no check reports the tiles' port registers against the
block's reference, so the block's own spread at that reference is not shown
to be within the 5% bound.

Resets and bring-up
-------------------

``rst_n`` and ``presetn`` are asynchronous inputs, active low, each
synchronized inside the block. Both clocks run while either reset is low. The
minimum low time of each reset, the ``clk`` edge at which a main reset takes
effect, when each domain leaves reset and the edge at which ``core_req_ready``
first rises are given in the interface, Resets.

At power-up, hold both resets low for at least their minimum low times with
both clocks running. The interface sets no order for their release. An APB
access while the main domain is in reset, and for a few ``pclk`` cycles after
it leaves reset (see the interface, Resets), can end with ``apb_pslverr`` and
no effect, so bring-up software repeats an access that ends with an error.

A main reset alone discards every request in flight, and a request whose
response has not returned gets none. Assert ``rst_n`` together with the cores'
reset, or set ``hold`` and wait for ``idle`` first. The output enables are a
test and bring-up control, cleared only while ``hold`` is set and ``idle``
reads 1.

Register access and configuration latency
-----------------------------------------

A register access crosses from ``pclk`` into the ``clk`` domain and back, so a
transfer to a listed register holds ``apb_pready`` low for several ``pclk``
cycles, and a write takes effect at the tiles a fixed number of ``clk`` cycles
after it is performed. The length of each kind of transfer, the edges ``W`` and
``R`` at which a write and a read are performed, and the cycles in which each
effect of a write and each value returned by a read fall are given in the
interface, APB registers. Every effect of a write is in force before
``apb_pready`` rises, and a ``STATUS`` read that follows a write setting
``hold`` sees every request accepted before ``hold`` took effect.

Cores and banks
---------------

The cycles in which a request that meets no other request reaches its bank
and its response reaches the core are given in the interface, Latency. A bank
sees at most one request per cycle on its port and must return read data a
fixed number of cycles after the request cycle, with no handshake; the block
samples ``bank_rsp_rdata`` only in that cycle (see the interface, Bank port
protocol).

Power
-----

The peak workload is the bench's conflict-free permutation (``+test=workload``),
in which every core offers a request in every cycle, writes and reads
alternate, and the write data inverts from one cycle to the next. Sign-off's
power check takes its activity from that run's measuring window, the 2,000
cycles between the times that the bench prints as ``workload_start_ns`` and
``workload_end_ns``, mode ``func`` at TT. The figures below are those of the
tile's run icn_tile_r8c on tile-r8 and the top's run icn_top_r8b on top-r8,
added by ``make ir-budget`` at commit 389b063. They precede the link stage,
whose registers are not in them, and were averaged over the whole workload
run, whose resets, warm-up, drain and register reads hold about 23% of its
time and 7% of its toggles. Their data-net activity is therefore about 18%
under the peak workload's.

================================== ============= =================
Power (icn_tile_r8c, icn_top_r8b)  Workload      1.25 times
================================== ============= =================
One tile                           34.67 mW      43.34 mW
Of which its clock network         9.34 mW       11.67 mW
Eight tiles                        277.36 mW     346.71 mW
Top's own cells                    173.90 mW     217.37 mW
Of which link repeaters            171.23 mW     214.04 mW
Of which its clock network         1.06 mW       1.33 mW
Block                              451.26 mW     564.08 mW
================================== ============= =================

On the signed-off tile of the token RTL (tile-r10j), with power from the
window, one tile draws 43.43 mW at the workload (10.76 mW of it in its clock
network) and drops 0.474% on VDD and 0.458% on VSS, 0.593% and 0.573% at
1.25 times (run icn_tile_r10j). The top has not been routed on that tile, so
the block's power and the sum of the drops are not measured on it.

The tile's reports do not separate its link registers from its other cells.
The top's link repeaters are its ``spine_repeater_*`` cells. Link stage
registers are counted apart once the top has them.

IR drop
~~~~~~~

The specification's limit is 3% of the 700 mV supply at 1.25 times the
peak-workload power. Static drop scales with current, so ``make ir-budget``
scales each level's worst drop at the workload by 1.25 and adds, per rail, the
tile's own worst drop to the top's drop at the tiles' supply pins. The top's
voltage files give a node for each tile, and the budget takes the worst of
them.

==================================== ========= =========
Drop, % of 700 mV                    VDD       VSS
==================================== ========= =========
Tile, worst (icn_tile_r8c)           0.400     0.379
Top, at the tiles' nodes             3.311     3.431
(icn_top_r8b)
Top, at its own cells (icn_top_r8b)  1.990     2.559
Sum at the workload                  3.710     3.809
Sum at 1.25 times the workload       4.638     4.762
==================================== ========= =========

The block fails the limit on both rails, by 1.64 points on VDD and 1.76 on VSS.
The top alone is over its 1.9% share at the workload, and the tile is within
its 0.5%. The sum is pessimistic in two ways and optimistic in one. The top's
analysis draws each tile's whole current at one node at the tile's centre, not
over its M6 straps, so its figure at that node holds a local drop that the
tile's supply pins may not see. The tile's worst point and the top's worst
tile are added as if they coincided. The activity comes from a run without
cell delays, so glitch power is left out. The bench offers new write data in
every cycle, but the core ports accepted 0.667 requests per cycle in these
runs, so the data inside the block inverts only between requests accepted in
consecutive cycles.

Bump map and supply straps
~~~~~~~~~~~~~~~~~~~~~~~~~~

Bumps stand on a 50 um array centred on the block, 41 columns by 3 rows with
the first at (34.127, 42.745) um, VDD and VSS alternating in a checkerboard (62
VDD, 61 VSS, from ``make views`` on top-r8). Each bump has a 20 um landing on
the M9 mesh. The M9 and M8 straps are 1.6 um wide on a 5 um pitch per net, so
every landing covers four M9 straps of its net, and sign-off's IR check feeds
each of them at nine points 2.5 um apart along the landing. M7 straps, 0.544 um
wide on a 5.4 um pitch, carry the current down onto the tiles' M6 straps, which
are the tiles' supply pins, and onto the M6 and M5 straps and M1 and M2 rails
of the top's own rows. The bump stage of ``make views`` fails when the straps
of the final database give other feed points than the sign-off configuration,
so the IR result always belongs to the bump map that is handed over.

Views
-----

``make views`` writes the views of both levels from the final databases as
they stand and rebuilds no level, so it follows ``make signoff``. The build
folders are ``TILE_BUILD`` and ``TOP_BUILD``, and the views land in
``build/views/icn_tile`` and ``build/views/icn_top``. Each file comes from a
stage that is redone only when the content of its inputs changes. OpenROAD
runs at 2 threads.

=================================== ============================================
File                                Content
=================================== ============================================
``icn_top.gds``                     The final GDS, with the tiles' layout
``icn_top.lef``                     Abstract written with the SS model
``icn_top_slow.lib``,               Timing model per corner (SS, TT, FF), each
``icn_top_typical.lib``,            written by an OpenROAD process of its own
``icn_top_fast.lib``
``icn_top_<corner>_clock.txt``      Mean clock arrivals of the corner
``icn_top.v``                       The final netlist
``icn_top.spef``                    Parasitics of the final stage
``icn_top.func.sdc``,               The constraints of each mode as written for
``icn_top.shift.sdc``               the design
``icn_top.views.sdc``               The constraints that the timing models were
                                    written with
``icn_top.pin_order.csv``           Core and bank pins in order along the
                                    bottom edge
``icn_top.bumps.csv``               Bumps with their net and landing
=================================== ============================================

The timing models are written without the constraints' input driving cell,
which the model would count into every arc, and with ``scan_en`` free, so
they carry the arcs of both modes and the integrator's own constraints choose
between them. The tile's models come from the same script that the top's flow
uses for its tile views, and the top's models read the tile's model of the same
corner. The kit's extraction rules hold one corner, so one SPEF serves SS, TT
and FF, and the corners differ only in their cell libraries.

Build every view with::

  make views TILE_BUILD=build/icn_tile TOP_BUILD=build/icn_top

The tile's folder holds the same files named ``icn_tile``, without the pin
order and the bump map. On tile-r8 and top-r8 the tile's views took 3 min 13 s
at 1.35 GB and the top's about 4 min at 2.9 GB, of which each corner's timing
model took 64 to 96 s.

The mode constraints source a procedure library of the sign-off tool to place
the port budgets at the mean clock arrival. An integrator without that tool
sets the reference from the arrivals in the first table of this page.

Open items
----------

The tile of the token RTL is signed off (tile-r10j); the top is not. ``make
views`` has been run on the best routed top of the RTL before the token
(top-r11, above); the top's power, the IR sum and the tolerance table still
come from top-r8. The routed top-r11 missed setup by 173.5 ps and hold by
44.8 ps, and the link-skew check failed at every corner, because the detailed
router moved parts of the clock trunk off its M6 tracks, the six-pitch halves'
packed wire was a third slower than estimated, and the reset path to the
configuration pipelines launched late (``runs/top-r11.rst``). top-r13's flow
takes up the trunk and the reset path, and gives the six-pitch halves lanes of
twice the rows; the wider spacing meant for those lanes is not applied, since
neither router could route with it in time (``runs/top-r13.rst``). top-r15,
the same flow built again on tile-r10k (tile-r10j built again, with the same
figures), has been run to global route and its repair stage (no overflow,
setup -1.1 ps with one repeater on the reset run into tile 7, hold +7.2 ps,
on the router's parasitics); its detailed route, which runs in one piece, has
not been run to the end (``runs/top-r15.rst``). ``make signoff`` runs ``make ir-budget`` on the final
databases, and ``make views`` follows it.

On top-r8 the block fails the IR limit by more than 1.6 points on both rails,
before the link stages add their registers to the spine. The top's share is
the larger part, most of it at the tiles' nodes.

No check bounds the tiles' port registers against the block's reference
arrival. The top's sign-off times the port paths, but the spread of the tiles'
clock pins adds to each tile's own port skew there.

The mode constraints depend on the sign-off tool's procedure library, as the
views section says.

Every top floorplan run rewrites the feed points in the sign-off configuration
from its own power grid. The bump stage of ``make views`` therefore passes only
when that configuration and the final database come from the same floorplan.
