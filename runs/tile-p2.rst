tile-p2: placement after age priority, and the tile index register
==================================================================

Age priority widened every link word to 65 bits. The first placement of that
RTL (tile-p2a) missed badly::

    setup wns -104.1 ps, tns -130786.5 ps (slow)
    tile_id[0] (input)  g_switch[1].u_stage2/g_output[2].u_output_reg/u_gate/u_icg/ENA  -104.07

Every failing path started at ``tile_id``, which the constraints give a
half-period input budget, and ran through the route decode of each switch.
The index is tied at the top, so the RTL now registers it at the pin (commit
06727e8). The next run met the target:

========== ========== ========== ======= ==========================
Run        WNS (ps)   TNS (ps)   Hold    Cells
========== ========== ========== ======= ==========================
tile-p2a   -104.1     -130,787   +2.0    40,958 synthesized
tile-p2    -9.7       -47.6      +1.9    40,958 synthesized, 43,250
                                         placed, 1,291 taps
========== ========== ========== ======= ==========================

The remaining worst paths end at link pins (stage-2 response nack to
``long_in_ret``, -9.7 ps). The die is 257.5 x 51.6 um at 4.99:1, 52.0% at the
floorplan and 54% placed. SLVT is not used. Early sign-off on the placed
database gave SIGNOFF PARTIAL with lock, placement, exceptions, constrained
and sdc passing. Scan flops are swapped but the chains are not stitched.
