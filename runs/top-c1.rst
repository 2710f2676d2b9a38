top-c1: scan chains and clock trunk of the top, and a trial of link layers
==========================================================================

Built from commit 0f2f10a's scripts with the tile views of the tile's first
clock tree (``TILE_ABSTRACT_STAGE=cts``), on 3 threads.

The top's own flops form two chains: 406 ``clk`` flops on chain 32 and 80
``pclk`` flops on chain 33, with the synchronizers left out. The scan shift
simulation passed on all 34 chains of the stitched top with the stitched tile
netlist, once the spine repeaters had been renamed in a copy (Verilator stops
on 49,583 repeaters named like their nets; the spine script still names them
so).

The trunk runs from ``clk`` to the eight tile clock pins with 26 buffers. The
project's clock report gave:

=========================== ============ ============
Figure                      SS           FF
=========================== ============ ============
Tile clock pins             585.1 to     spread 4.0 ps
                            589.8 ps
Top ``clk`` flops, mean     734.5 ps     507.5 ps
Top ``clk`` flops, skew     35.5 ps      23.4 ps
Top ``pclk`` flops, mean    563.1 ps     368.0 ps
=========================== ============ ============

After repair on the tree the top stood at setup -114.2 ps (worst
``scan_out[32]``, which the functional SDC times at half a period from flops
750 to 1,300 um from the left-edge pin) and hold -73.5 ps (worst
``u_tile_0/core_req_addr[34]``, a core port that lands directly on a tile pin
whose net the flow may not buffer).

Six-pitch links as clock nets
-----------------------------

The global router has no layer range for one net, but clock nets have a range
of their own. With the six-pitch link nets marked as clock nets and the clock
range set to M5 to M7, their horizontal guides moved from 39/40/21% on
M2/M4/M6 to 1/1/99%, and their slack on the placed top went from -655 to
+51 ps. In the real route of the tree's database the same step overflowed M6
by 1,280,626 (at most 18 a edge), so it was taken out again. Rerouting the
four- and six-pitch nets incrementally with a raised layer range changed
nothing. Layer assignment by span stays open.
