top-r9: link stages in the spine, APB and test pins on the left edge
====================================================================

top-r9 is the first top on the link-stage RTL (4f5d0b8, 0f50105). Every long
link has a register stage in the spine, the configuration reaches the tiles
through three-stage pipelines, and the APB and test pins are on the left
short edge. A trial on tile-r8's views (icn_top9, icn_top9b, 4 to 5 threads)
developed the scripts stage by stage; the run on tile-r9's views (icn_top9r,
4 threads, the scripts of 0496bb1) went to global route. Neither has
been through detailed routing or sign-off.

Changes, each from a report:

============================================= ====================================
Change                                        Report that called for it
============================================= ====================================
a register stage on every stage-1 to stage-2  top-r8 sign-off: -778.1 ps on
link (RTL)                                    six-pitch links, 915 ps at best on
                                              M6 (top-r6e)
synthesis keeps every pipeline, link-stage    trial: Yosys merged all eight
and reset-stage flop apart                    tiles' hold pipelines into tile 0's
                                              (891 of 912 flops), the 48 reset
                                              copies into one, and reset_top_q
                                              into tile 7's copy (-1,407 ps)
APB and all 36 chains' scan pins on the left  requirements: APB and test pins on
edge; register block at the spine's left end  a short edge (top-r8 had them on
                                              the top edge)
free cells seeded at the mean of their placed trial: global placement stopped
neighbours before global placement            after one iteration with every free
                                              cell at the core's centre (-935 ps)
link stages halfway along their own lane,     trial: setup repair in placement
repeaters per half link, placement repair     took 592 repeaters out of their
removes no buffer                             lanes
configuration pipeline stage s at (s+1)/4 of  a far tile's pins are 2 mm from the
the way, in ten rows under the top edge       register block
a branch buffer for each link stage and       trial: with one tree a tap the link
pipeline stage, balanced to the tiles'        stages spread over 848.8 to 949.1 ps
link-register latency                         at SS
main reset synchronizer and reset_a_q under   trial: left free they followed the
the rst_n pin                                 register block; tile 7's reset pin
                                              missed by 410.7 ps after the tree
M5 and M6 pairs every 5.4 um in the spine     ir-spread on top-r8: the top's own
                                              cells 2.50% on VSS, first VSS strap
                                              9 um above the tiles
============================================= ====================================

Figures
-------

The picture (``runs/top-r9.png``) is the placement density of icn_top9r: the
spine's repeater lanes above the eight tiles, densest over the middle tiles,
where the links cross.

=================================== =============== =============== ===============
Stage                               top-r8          trial (tile-r8  top-r9 (tile-r9
                                                    views)          views)
=================================== =============== =============== ===============
die                                 2,061.6 x 185.5 2,068.3 x 188.2 2,182.2 x 191.2
                                    um              um              um
placed cells (repeaters)            53,186          67,913 (49,103) 71,765 (52,879)
setup at placement (ideal clocks)   n/a             +9.2 ps         +12.1 ps
worst half link at placement        613 ps (whole   400 ps          419 ps
(three pitches, M6 estimate)        link)
setup after the tree                -759.2 ps (GRT) -25.8 ps        -31.8 ps
hold after the tree                 +10.4 ps (GRT)  -30.8 ps (shift -36.5 ps
                                                    paths)
link stages, arrival at SS          n/a             862.9 to 898.1  889.2 to 922.5
                                                    ps              ps
tiles' link registers, at SS        n/a             881.5 to 887.7  900.8 to 906.8
                                                    ps              ps
tile clock pins, spread at SS       5.1 ps          6.2 ps          5.9 ps
global route                        5 overflows,    14 overflows,   16 overflows,
                                    -759.2 ps       -513.5 ps (not  -345.6 ps, hold
                                                    examined)       -13.5 ps (55
                                                                    min)
=================================== =============== =============== ===============

After the tree every setup miss lies on reset_a_q's net, from the main reset's
first stage under the rst_n pin to the configuration pipelines' reset copies
at the left end and to tile 0's reset pin: one register resets 104 copies and
eight tiles in one cycle across the strip. ``make link-skew`` on the trial's
tree reads -38.5 to +55.6 ps at SS and -27.9 to +35.3 ps at FF, inside the
specification's 150 ps early and 60 ps late; on the first tree, one tree a
tap, it failed at -60.5 and +78.9 ps. The scan chains stitch as three bands
of 2,119 clk flops and one of 80 pclk flops, and the top's floorplan check
passes on the stitched database and fails on top-r8's (5 misses).

At global route the half links lost the layers that placement assumed. The
link report of icn_top9r (``reports/5_1_links.txt``)::

  span  wires    mean (ps)  worst (ps)  slack (ps)  horizontal guides M2/M4/M6
  6     1648           623         950      -196.0  41%/35%/24%
  4     3296           460         663         3.5  45%/39%/16%
  2     4944           280         433       241.7  53%/39%/8%
  1     3296           333         515        63.1  49%/42%/8%

The stage leaves layer choice to the router's resistance-aware assignment
of the 30% most critical nets, as for top-r8's whole links, and that kept only
24% of the six-pitch links' halves on M6 and 41% on M2 (M2 at 60.2% of its
resources, M6 at 31.7%). A three-pitch half with that much M2 takes up to 950
ps against 943. The next run sets each half link's layers by its span before
the route (M6 for the halves of six-pitch links, M4 and M6 for four-pitch
links), which the spine's M6 use leaves room for.

Not done: repair of long nets on the router's layers after global route (the
incremental reroute stopped with GRT-0232 in the trial, so the repair is out
of the stage again), detailed routing, extraction, sign-off, flat timing,
scan shift of the top and the SLVT share.
