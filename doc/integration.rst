Integration notes
=================

Heathfield-ICN is delivered as one hardened block, ``icn_top``, with the eight
tiles inside it. The hand-off views are the GDS, the LEF abstract, Liberty at
the slow and fast corners, the netlist, the SPEF and the SDC of each mode,
together with two files written for the neighbours: the pin order for the
clusters and the bump map for the package.

Placement
---------

The block is a strip of about 2,096 x 176 um. Its bottom edge faces the
clusters and carries all 128 core and bank ports in the clusters' pin order,
so each tile's sixteen ports lie on its own stretch of that edge. The clusters
abut the block there. ``clk`` and ``rst_n`` enter at the middle of the top
edge, and the APB pins (``pclk``, ``presetn`` and ``apb_*``) on the same edge
within 50 um to the left of ``clk``. The test pins sit on the left short
edge, but for ``scan_in`` and ``scan_out`` 32 and 33 (the top's own chains),
which enter at the top edge right of ``rst_n``. Signals use M1 to M7
inside the block, and M8 and M9 carry power only.

Clocking requirements on the clusters
-------------------------------------

The core and bank port budgets (380 ps of input and output delay) count from
the mean arrival of ``clk`` at the block's port registers, not from the
``clk`` pin. The clock reaches those registers through the top's balanced
trunk and each tile's own tree. A cluster must clock the registers that drive
and capture these ports at the same mean arrival, within the tolerance below,
or its share of each port path shrinks by the difference.

================ ============================ ===========================
Corner           Mean clock arrival at the    Tolerance
                 block's port registers
================ ============================ ===========================
SS, 0.63 V,      977 ps after the ``clk``     +-20 ps
100 C            pin
FF               693 ps after the ``clk``     +-20 ps
                 pin
================ ============================ ===========================

The figures come from the routed and extracted top (top-r4) with the routed
tile's views (tile-r4): the trunk reaches the tiles' clock pins at 728.7 ps
(SS) and 537.2 ps (FF), and each tile's registers follow 248.7 ps (SS) and
155.6 ps (FF) later. In that run the tiles' pins still spread over 61.8 ps at
SS, and the top's own registers stood 45 ps later than the tiles', so the
tolerance is not yet met by the block itself (see the pending list).

Resets and bring-up
-------------------

``rst_n`` and ``presetn`` are asynchronous inputs with the minimum lengths
given in :doc:`interface`. Assert ``rst_n`` together with the cores' reset, or
set ``hold`` and wait for ``idle`` first, because a main reset alone discards
the requests in flight. The output enables are a test and bring-up control,
changed only while ``hold`` is set and ``idle`` reads 1.

Banks
-----

A bank sees at most one request per cycle on its port and must return read
data exactly two cycles after the request cycle, with no handshake. The block
samples ``bank_rsp_rdata`` only in the cycle that follows a request by two
cycles.

Power
-----

The bump map places VDD and VSS bumps on a 50 um array over the whole block,
alternating in a checkerboard. The IR limit of 3% at 1.25 times the
peak-workload power is shared between the top (1.9% at the workload power)
and the tiles (0.5%).
