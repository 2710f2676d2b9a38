tile-p1: first synthesis and placement of the tile
==================================================

The first full-size tile, with the planned arbitration (replay count and
reservation) and six replay entries, through ORFS synthesis and the project's
floorplan, pin, scan-swap, grid and placement stages.

Synthesis gave 40,976 cells and 9,719 flip-flops against the planned 28,500
cells and 8,300 to 8,900 flip-flops. About 8,800 of the cells are inverters,
most of them on the outputs of the kit's QN-only flip-flops, and 2,389 are
buffers. The entry count stays at 6, the lowest of the used range, and the
planned size in the specification is corrected to about 41,000 cells a tile.

The floorplan at 52% and 5:1 gave a die of 255.7 x 51.3 um. Placement ended at
55% with WNS -36 ps and TNS -756 ps at SS, inside the 5% target::

    setup wns -36.0 ps, tns -756.0 ps (slow)
    hold wns 1.9 ps, tns 0.0 ps (fast)
    ...valid_q ... nack_count[10]$_SDFF_PN0_/D   -36.05

The worst paths ran into the tile's nack counters and through the stage-2
crossbar select.

.. image:: tile-p1.png
