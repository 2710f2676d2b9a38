top-r14: the top on the tile that holds its cluster inputs 70 ps
================================================================

top-r14 is top-r13's flow built again from synthesis at 8994cb8 (the
databases of top-r13 were lost with the machine's build folder), on the
views of tile-r10j, whose cluster inputs are held 70 ps past the mean
arrival (``runs/tile-r10j.rst``). Build ``icn_top14``. The question it
answers is whether the longer hold in the tile closes the 2,124 cluster
inputs that missed hold by up to 10.9 ps at FF on top-r13's global route.

Views
-----

The stages ran as the tile's views came, each with ``make -o`` on the stage
before it so that it did not start again:

========================= ===================================================
Stages                    Tile views
========================= ===================================================
synthesis to scan         the placed tile (``TILE_ABSTRACT_STAGE=placed``,
(6 threads)               ideal clock, 0 ps latency)
tree and global route     the tile after its threshold-voltage stage, its
(6 and 10 threads)        database written with the final stage's net names
                          and extracted by a script outside the tree,
                          ``TILE_ABSTRACT_STAGE=routed``
repair stage and detailed the final tile (``build/icn_tile10j/abstract``)
route (10 and 14 threads)
========================= ===================================================

The tree's two views differ from the final ones only at
``long_out_ret[151]`` and ``long_out_ret[37]`` (``runs/tile-r10j.rst``), and
the mean register arrival that the tree balances to by under 0.1 ps. The LEF
of the placed tile lacks the SLVT implant layers of the routed one; the top
places no cell over a tile. A rebuild with ``make`` alone runs every stage
on the final views.

Figures
-------

========================= ================== ==================
Figure                    top-r13            top-r14
========================= ================== ==================
placed cells              76,601             76,892
spine repeaters           57,379             57,379
cell area (placed)        15,346 um2         15,409 um2
setup at placement        +12.0 ps           +4.9 ps
(ideal)
tree stage                46 min, one core   17.5 min
setup after the tree      -23.9 ps           -25.2 ps (TNS
                                             -14,793.6 ps)
hold after the tree       +6.1 ps            +0.4 ps
tiles' clock pins, SS     820.8 to 827.7 ps  820.8 to 827.7 ps
tiles' link registers, SS 1,081.7 to         1,082.9 to
                          1,088.6 ps         1,089.8 ps
link stages' clock, SS    1,058.5 to         1,057.4 to
                          1,088.0 ps         1,088.0 ps
global route              no overflow,       no overflow,
                          1 h 44 min         1 h 20 min
                                             (10 threads)
setup at global route     -24.6 ps           -80.6 ps (TNS
                                             -1,267.4 ps, 45
                                             endpoints)
after the repair stage    -22.7 ps           +0.3 ps with one
                                             reset repeater
                                             (-18.6 ps with
                                             swaps alone)
hold at global route (FF) -10.9 ps (2,124    +7.2 ps
                          cluster inputs)
========================= ================== ==================

.. image:: top-r14.png

The picture is the placement density of ``3_place.odb``, written by the
placement report stage and reduced to 1,600 pixels, as for top-r13.

The first tree put five BUFx4 ahead of each tile's clock pin, as on
top-r13 (the latest branch 8.2 ps after its target at the fifth).

On the router's parasitics after the swaps (``reports/5_1_repair_links.txt``
of the first repair stage):

===== ====== ========= ========== ==========
Span  Wires  Mean (ps) Worst (ps) Slack (ps)
===== ====== ========= ========== ==========
6     1,648  380       496        +230.8
4     3,296  481       623        +10.8
2     4,944  312       409        +216.5
1     3,296  477       626        +5.0
===== ====== ========= ========== ==========

The six-pitch halves' horizontal guides are 90% on M6, as on top-r13.

Hold is met at the cluster inputs and everywhere else: the worst hold at FF
is +7.6 ps after the swaps (+7.2 ps with the reset repeater), against -10.9 ps at the cluster inputs on top-r13 with the
tile's 50 ps.

The only setup miss after the repair stage's swaps is the reset into tile 7
(``u_tile_7/rst_n``, -18.6 ps; top-r13: ``u_tile_0/rst_n``, -22.7 ps),
read in a session on ``5_1_repair.odb`` with the router's parasitics::

   567.8  clock network delay at reset_a_q (propagated)
   652.7  reset_a_q/QN
  1264.1  nine BUFx16f and a BUFx24 of the reset tree along the spine
  1544.6  rebuffer4427/Y (BUFx12f SLVT), 139.0 ps into 24.9 fF
  1603.7  u_tile_7/rst_n, 180.3 ps of slew at the tile's pin
  1585.1  required (tile 7's clock at 1,485.6 ps, uncertainty 28.0,
          pessimism removal 34.9, the view's setup arc)
   -18.6  slack (VIOLATED)

The last repeater of the run (``rebuffer4427``, at x = 1,932.0 um) stands
126 um from tile 7's ``rst_n`` pin, which lies at the middle of the tile's
top edge (x = 2,058.0 um, M5), and its wire's guides run on M2 (180 ps of
slew at the pin). The repeater before it is 149 um further left. The repair
stage swaps threshold voltage alone and cannot move or add a buffer. A trial
on the same database that moved the last repeater beside the pin, with an
incremental global route, read -152.1 ps: the long M2 wire moved to the
repeater's input (322.5 ps). The run needs a further repeater or a higher
layer on its last 275 um.

A second trial put one BUFx12f (SLVT) at the middle of the 149 um wire,
ahead of ``rebuffer4427``, and read +0.3 ps for the whole top. The repair
stage now does that (``flow/top/grt_repair.tcl``): each tile's ``rst_n``
that misses setup after the swaps gets a repeater at the middle of the
longest wire on its worst path, where that wire is 100 um or longer, and the
changed nets are routed again incrementally. Run on top-r14's global route
it placed one repeater, ahead of ``rebuffer4427/A``:

========================= ================== ==================
Figure                    repair stage,      with the reset
                          swaps alone        repeater
========================= ================== ==================
setup (SS)                -18.6 ps (TNS      +0.3 ps (TNS 0)
                          -18.6 ps)
hold (FF)                 +7.6 ps            +7.2 ps
six-pitch halves          496 ps, +230.8 ps  496 ps, +230.8 ps
four-pitch halves         623 ps, +10.8 ps   628 ps, +11.0 ps
two-pitch halves          409 ps, +216.5 ps  409 ps, +216.4 ps
short links               626 ps, +5.0 ps    629 ps, +2.8 ps
========================= ================== ==================

A first version held the pins to the stage's 5 ps setup margin: its second
round put a repeater on the next longest wire (128 um, ahead of
``wire2204``), which took the pin from the first round's slack back to
-21.8 ps, so the stage now stops at 0.

Detailed route
--------------

The detailed route of the first ``5_1_repair.odb`` started at 04:47 on 14
threads and was stopped after 25 minutes in its first iteration, once the
reset repeater had been found. The route of the repaired database with the
repeater (flow at 32e1c0a) started at 05:12 on 14 threads,
alone on the machine, with the stage's steps (first iteration, then single
router steps, each written to ``route/``).
