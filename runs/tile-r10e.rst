tile-r10e and tile-r10h: the ECO on the routed tile
===================================================

tile-r10 (the token RTL, 4666129) routed to 0 violations but missed setup by
2.1 ps in its final stage (-7.6 ps in sign-off) on the long links' return
inputs to the nack registers, and its VSS drop read 0.542% against the
tile's 0.5% share (see :doc:`tile-r10`). Both are mended on the routed
database by a new stage between the threshold-voltage ECO and the final
stage (``make tile-skew``, ``flow/tile/skew_eco.tcl``, at 25c8f65 and
later). tile-r10's stages up to the threshold-voltage ECO are reused, so the
netlist is the one synthesized from 4666129; the RTL has changed since only
under ``ifndef SYNTHESIS``, and sign-off's equivalence check of the current
RTL against it passes.

Causes and edits
----------------

Routed and extracted, the nack registers' loop has room. The input side of
``stage1_return_nack[5]`` reads -2.1 ps and its outputs into the core ports'
issue choice +23.3 ps; for ``stage1_return_nack[1]`` +3.6 and +25.6 ps. At
global route the same loop had looked about 12 ps short. The stage puts a
clock buffer ahead of each register whose input misses while its outputs
have time to spare, and keeps the buffer that leaves the larger shortfall
smallest (slow corner, before routing):

=========================== ============ ============ ============
register                    cell         input (ps)   outputs (ps)
=========================== ============ ============ ============
stage1_return_nack[5]       none         -2.1         +23.3
                            BUFx2 RVT    +22.1        -3.8
                            BUFx2 LVT    +15.4        +4.3
                            BUFx2 SLVT   +11.3        +9.2 (kept)
                            BUFx6f SLVT  +8.9         +12.3
stage1_return_nack[1]       none         +3.6         +25.6
                            BUFx2 SLVT   +13.9        +13.1 (kept)
=========================== ============ ============ ============

Sign-off's drop map of tile-r10 put the worst VSS node (3.80 mV, against
3.5 mV for 0.5%) on the rail that two BUFx24 leaves of core 3's issue clock
share, one above the other; the next worst node of the tile read 3.16 mV.
The stage moves ``clkbuf_3_2__f`` of that tree to the nearest place clear of
other large clock buffers by a row and six sites, (98.442, 23.490) um after
legalization. Note that 662 pairs of large clock buffers touch in the same
way across the tile, and only this one was over the share.

The route after the edits
-------------------------

The first attempt extracted the database in the ECO's own session and then
routed it again. The detailed route counted 887,176 violations at 40% of its
first pass, on markers of patch size on M2, and was stopped. Extraction
drops the router's patch shapes from every wire, which is likely what
stopped the earlier ECO routes of tile-r2 and tile-r6 too. The parasitics
now come from a session of their own (``flow/common/eco_extract.tcl``).

Read again, the routed tile shows the router 953 markers of its own after
the first pass (850 of them metal spacing on M1 and M2, many between clock
nets and the rails), against 0 at the end of the tile's route. Its second
pass took as long as the first (about 25 minutes) and left 854. The stage
therefore stops after two passes and leaves the rest to sign-off's checks.

=========================== ================ ================
Run                         tile-r10e        tile-r10h
=========================== ================ ================
hold margin of the ECO      4 ps             1 ps
skew buffers                2                2
hold buffers                16               0
cells new or moved          19               3
nets routed again           38               6
router's markers after two  854 (3 shorts,    850 (metal
passes                      1 cut short)     spacing only)
final stage, setup (SS)     +2.9 ps          +2.9 ps
final stage, hold (FF)      +3.8 ps          +1.3 ps
=========================== ================ ================

Sign-off of tile-r10e (icn_tile_r10e)
-------------------------------------

Setup passed at every corner in both modes, worst +6.9 ps at SS (func), and
the two nack registers read +7.4 ps and better. Hold passed, worst +3.8 ps
at FF. LVS failed on two shorts, each between a net of a new hold buffer and
a neighbour (``hold_pin_net_111870`` to ``_31_`` in stage 2's response
register, ``hold_pin_net_711876`` to ``net7738``), which the router's report
listed too (3 shorts and a cut short). DRC, equivalence, bench, coverage,
electrical, corners, crossings and grid passed.

tile-r10h repeats the stage with hold repaired only where it would fail,
which on this database adds no hold buffer.

Sign-off of tile-r10h (icn_tile_r10h)
-------------------------------------

SIGNOFF PASS, 28 checks passed, 6 not applicable (run at 8e18565, with
``runs/signoff.csv`` holding tile-r10e's figures, each within 2%):

=========================== ==================================
Check                       tile-r10h
=========================== ==================================
setup, func (SS, TT, FF)    +6.9, +42.7, +58.8 ps
setup, shift (SS)           +4.45 ns
hold (FF, SS, TT)           +1.3, +3.5, +7.7 ps
IR drop (VDD, VSS)          0.476%, 0.451% (3.33, 3.16 mV)
power at the workload       42.80 mW
clock slew, port skew       44.0 ps, 34.2 ps
cell area, placed           8,661.7 um2, 55.8%
routing, DRC, LVS           pass
gate-level simulation       24 of 24
=========================== ==================================

The router's 850 metal-spacing markers are not failed by sign-off's routing
or DRC checks. The ECO's stages before it are tile-r10's, made at 4666129;
the views for the top were then written from its final database one corner
a session (``make tile-abstract``, build ``icn_tile10h``).

.. image:: tile-r10h.png

M2 to M6 of tile-r10h, from its GDS (``scripts/layout_picture.py``).
