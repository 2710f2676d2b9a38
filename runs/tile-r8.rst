tile-r8: useful skew within the port-skew bound, a checked threshold-voltage ECO
==============================================================================

tile-r7 signed off but for port skew: 301 of its 7,292 port registers stood
up to 78.1 ps after the registers' mean clock arrival at SS, against the
specification's 47.15 ps (5% of the period), because the useful-skew step
had delayed the clock gates of output registers that drive the bank and link
ports by up to two BUFx4.

tile-r8 is tile-r7's placed database (same synthesis, floorplan and placement)
taken again through the tree, global and detailed route, the ECO and the GDS,
8 threads throughout, with two changes:

============================================ ==================================
Change                                       Commit
============================================ ==================================
useful skew and the ECO's clock-leaf swap    548581e
hold a port register (on a path from a data
input or to an output) within the bound less
a 10 ps margin of the registers' mean arrival
each ECO swap is timed before it stays; hold c92819f, f659809
paths below the floor put swaps back one at
a time; the last hold path gets a later
launch clock
============================================ ==================================

Stages
------

================================ ============= =============
Stage                            tile-r7       tile-r8
================================ ============= =============
useful-skew buffers, tree        30            19 (19 held
                                               back by the
                                               bound)
useful-skew buffers, global      76            28 (17 held
route                                          back)
setup at global route (SS)       -10.37 ps     -5.92 ps
hold at global route (FF)        +7.44 ps      +6.30 ps
detailed route                   0 violations  0 violations
                                               (20,711, 4,095,
                                               3,472, 205, 8,
                                               0; 53 minutes,
                                               18.9 GB)
setup, extracted, before the ECO -5.1 ps       -14.59 ps
hold, extracted, before the ECO  +4.1 ps       +0.24 ps
================================ ============= =============

The ECO
-------

The ECO of tile-r7 swapped every cell on the paths within 2 ps of failing to
its SLVT twin, round by round, and then put back every swap on a hold path
below 1 ps. On tile-r8 that took setup from -14.59 to -27.38 ps and hold to
-23.09 ps before any swap was put back, and ended at -6.74 ps of setup and
-4.08 ps of hold (first run). Each swap is now timed before it stays: it must
raise the slack at its path's endpoint, and neither the worst setup nor the
worst hold slack may fall below its value before the swap or the floor.

================================ ============== ============== ==============
ECO run                          checked swaps  the same,      with a later
                                 (ECO session)  at sign-off    launch clock
                                                (icn_tile_r8)  (ECO session)
================================ ============== ============== ==============
cells to SLVT                    29             29             29
clock leaves to RVT              1              1              1
launch-clock buffers to RVT      0              0              1
setup (SS)                       +2.07 ps       +3.3 ps        +2.74 ps
hold (FF)                        +0.24 ps       -0.17 ps       +3.31 ps
================================ ============== ============== ==============

Sign-off read the one hold path 0.41 ps below the ECO session's figure
(``g_switch[1].g_stage2_input[2]...addr_q[5]`` to the stage-2 output
register), so the ECO's last step looks at paths with less than 2 ps of hold:
it tries the buffers of the path's launch clock from the root down, and swaps
one to RVT where the path's hold rises and the worst setup stays. The branch
buffer ``clkbuf_4_14__f_clk_regs`` (BUFx24) took the path from +0.24 to
+3.31 ps.

Sign-off
--------

``signoff run signoff/icn_tile.toml -D tile_build=build/icn_tile8``:

- icn_tile_r8 (checked swaps): slack fails on one hold path by 0.17 ps in
  both modes (setup +3.3 ps); clocks fails only on its pending row (port skew
  42.9 ps).
- icn_tile_r8b (ECO with the later launch clock): 26 checks pass; clocks
  fails only because nothing failed under its pending row any more. Setup
  +2.5 ps, hold +2.9 ps, port skew 42.7 ps at SS (33.9 at TT, 28.9 at FF)
  against 47.15 ps, clock slew 51.3 ps against 60 ps, IR drop 0.400% at
  34.67 mW. The row was removed.
- icn_tile_r8c (the same database, without the row): **SIGNOFF PASS**, 27
  checks passed, 7 not applicable (frozen, macros, antenna, rebuilt, levels,
  goals, faults). Setup +2.5 ps and hold +2.9 ps at every corner and mode,
  port skew 42.7 ps, clock slew 51.3 ps, IR drop 0.400% at 34.67 mW, 47,644
  placed cells, 55.6% utilization.

Own checks on tile-r8: scan shift passes on the four chains (2,525 to 2,528
flops, 5,120 cycles); the targets script reads utilization 55.6%, aspect
ratio 4.50:1 (253.9 x 56.4 um), SLVT 0.07% of area and 0.06% of cells, and
IR drop 0.499% at 1.25 times the workload's power (0.400% at 34.67 mW),
against 0.625%. The figures in ``runs/signoff.csv`` are still tile-r7's: no
run of tile-r8 was made with ``--record``.

.. image:: tile-r8.png
