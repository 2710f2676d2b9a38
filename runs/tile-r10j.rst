tile-r10j: the token RTL's tile with the cluster inputs held 70 ps throughout
=============================================================================

tile-r10j is the tile of the token RTL (4666129) built from synthesis at
8994cb8, 8 threads, build ``icn_tile10j``, under the constraints that hold
the cluster inputs 70 ps past the mean arrival (f6299a8). The second attempt
at the hold stage on tile-r10h's routed database (``runs/tile-r10i.rst``) was
not run: the build folder that held tile-r10h's databases was lost with the
machine, so the whole tile was built again. With the longer hold in the
constraints from the start, the tree stage's hold repair mends the cluster
inputs itself, and the hold stage at the end of the chain has almost nothing
left to do.

Flow
----

================================= =========================================
Stage                             tile-r10j
================================= =========================================
synthesis                         46,872 cells, 11,408 flip-flops (as
                                  tile-r10)
outline                           270.0 x 60.2 um, 48.0% at floorplan
placement (ideal clocks)          setup -6.1 ps; hold -67.8 ps at the
                                  cluster inputs (no tree yet)
tree stage                        4,342 hold cells at the pins (4,336 and 6
                                  in two passes)
global route (5_1_grt)            no overflow; repair to setup -19.4 ps
                                  (``stage1_return_nack[5]``), 525 hold
                                  cells, hold +4.8 ps; 16 min
detailed route                    24,847, 5,208, 4,364, 251, 19, 7, 7, 0
                                  violations in 78 min (tile-r10: 24,859,
                                  4,955, 4,221, 235, 9, 3, 3, 0)
threshold-voltage stage           166 cells to SLVT; -20.8 to -11.2 ps in its
                                  session
skew stage                        the two nack registers
                                  ``stage1_return_nack[1]`` and ``[5]``
                                  clocked later by a BUFx2 SLVT each, the
                                  issue clock buffer of core 3 moved off the
                                  shared rail (as tile-r10h); +8.1 ps setup,
                                  +2.2 ps hold in its session; router's
                                  markers 876, then 827
hold stage                        2 hold cells (margin 3 ps); router's
                                  markers 830
final stage                       setup +6.1 ps (SS), hold +3.1 ps (FF),
                                  +9.1 ps (SS); 8,805 um2, 56%
================================= =========================================

The router's markers after the skew and hold stages are those that it reads
on any routed database (tile-r10h's stages ended on 901 and 850, and
sign-off's routing check passed there).

The hold stage at adbd947 routed in one step that rips up every net
(``drt::step_dr`` with ripup mode 1) followed by eight single steps at the
router's markers. On this tile, with 2 cells changed, that step stood at
46,011 violations at 90% of the tile after 33 minutes; it was stopped, and
the stage now routes as the skew stage does, one pass of the router and
antenna repair. The stage then took 44 minutes.

Sign-off
--------

``signoff run signoff/icn_tile.toml -D tile_build=build/icn_tile10j``
(icn_tile_r10j, -j 10): **SIGNOFF PASS**, 28 checks passed (frozen, macros,
antenna, rebuilt, levels and faults not applicable).

================================ ===================================
Figure                           icn_tile_r10j
================================ ===================================
setup, func                      +6.1 ps (SS), +46.3 ps (TT), +65.5
                                 ps (FF); shift +4.45 ns (SS)
hold, func and shift             +9.1 ps (SS), +8.0 ps (TT), +3.1 ps
                                 (FF)
clock slew (TT)                  40.8 ps (limit 60)
port skew (SS)                   35.3 ps (limit 47.15)
power, workload window           43.43 mW (internal 27.39, switching
                                 15.97, leakage 0.07; clock 10.76)
IR drop                          VDD 0.474% (3.32 mV), VSS 0.458%
                                 (3.21 mV); 0.593% and 0.573% at
                                 1.25 times
placed cells, cell area          55,980; 8,760 um2, 56.4%
routing, DRC, LVS                pass (router's count 0)
gate-level simulation            24 of 24
mutants                          90% (bar met); survivors: an age
                                 reset inverted in core 1 (the case
                                 that ``make age-reset-proof``
                                 proves equal), the age step's
                                 constant inverted in core 7, bit 2
                                 of ``held_kept | free`` stuck at 1
                                 in core 1
================================ ===================================

The three surviving mutants have no test of their own yet; they are listed
in the README.

.. image:: tile-r10j.png

The picture is the routed tile from the final stage, reduced to 1,600
pixels.

Views for the top
-----------------

The top's tree and global route (top-r14) ran on views written from the
tile after its threshold-voltage stage (``5_3_vt.odb``, extracted with the
final stage's net names, one corner a session), so that the top need not
wait for the skew and hold stages. The final views differ from those in 19
values at SS and 17 at FF by more than 2 ps, all on ``long_out_ret[151]``
and ``long_out_ret[37]``, the inputs of the two nack registers that the skew
stage clocks later (up to 26.1 ps at SS); the mean register arrival is the
same within 0.1 ps (247.7 ps at SS, 156.2 ps at FF from the clock pin).
