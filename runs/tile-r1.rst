tile-r1: first clock tree, global and detailed route of the 4.5:1 tile
======================================================================

Commit 21d3211 (link input registers ungated), placement density 0.75, clock
clusters of 40 sinks within 60 um with ``-balance_levels``. Placed at -6.0 ps
(TNS -43.0 ps).

After the tree and its repair::

    final |  8 | 640 | 38 | ... | -10.472 | -3206.1 | -48.7 | 77 | g_switch[1].g_stage2_return[3].u_return_reg/valid_q/D
    final |  0 | 392 hold buffers | ... | -52.797 | -28873.184 | g_switch[1].g_stage2_input[2].u_input_reg/age_q[5]/D
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Global route finished with no overflow (M2 52.6%, M3 48.8%, M4 42.5%, M5
13.7%, M6 27.1% of capacity). Setup after repair was -34.0 ps, all of it at
clock-gate SE pins: the flow leaves ``scan_en`` free so that shift paths get
hold repair, and sign-off holds it constant in both modes. Hold stayed at
-40.9 ps.

Hold at link inputs
-------------------

The worst hold paths run from a link input, whose minimum input delay is 0
against the mean register clock arrival, to a register on a late leaf::

    164.5   reference register clock (clkbuf_leaf_23, 28.6 ps leaf)
    179.4   data arrival at g_switch[1].g_stage2_input[3].u_input_reg/age_q[3]/D
    212.6   capture clock (clkbuf_leaf_45, 52.6 ps leaf, flop upsized to SDFHx4)
    -47.2   slack

A trial repair on the routed database with no margin and half the cells
allowed as buffers inserted 642 buffers and stopped at the same -56.7 ps for
more than 1,500 iterations. A script that puts an HB delay cell at each
failing D pin crashed OpenROAD on this database and was not taken further.
The causes to work on are the leaf skew (a 52 ps leaf against a 29 ps one) and
the repair that cannot buffer these paths.

Detailed route
--------------

The first pass of detailed routing ended with 22,938 violations, most on M2::

    Viol/Layer     M1   V1    M2    V2    M3   V3    M4   V4   M5   V5   M6
    EOL             0    0  1364     0   245    0   102    0    8    0    0
    Metal Spacing 100    0   529     0  1192    0   314    0   58    0   35
    Short           0    1  1973    80   524   16   278   43   44    6    9
    eolKeepOut      0    0  7143     0   816    0   508    0   36    0    0

Each optimization pass took about 15 minutes on 8 threads. Global routing now
reserves 0.5 of M2 and 0.4 of M3 (0.15 above), so that long wires move to M4
to M6, from tile-r2 on.

This database was placed from the unstitched global placement: detailed
placement opened ``3_3_gpl.odb`` instead of the stitched database, which the
scan shift simulation showed (all four chains failed on the placed netlist).
Fixed in commit 608e7e7; tile-r2 carries the chains.
