tile-r10k: tile-r10j built again from synthesis
===============================================

tile-r10k is the tile of the token RTL (4666129) built from synthesis with
the committed flow at 4df7296, 8 threads, build ``icn_tile10k``, since the
machine's build folder no longer held tile-r10j's databases and the top needs
the tile's final database and views. The tile's flow at 4df7296 does what it
did at 403f994 (tile-r10j): the one change since, the ECO stages' route
moved into a procedure that both share (``eco_detailed_route``), runs the
same commands.

``make TILE_BUILD=build/icn_tile10k tile-gds`` ran from 07:40 to 10:59, beside
the top's first stages and a route trial on this tile's global route
(``runs/route-steps.rst``).

Every figure that the stages print is the one that tile-r10j printed:

================================= ==========================================
Stage                             tile-r10k (the same as tile-r10j)
================================= ==========================================
synthesis                         46,872 cells
placement (ideal clocks)          setup -6.1 ps; hold -67.8 ps
global route                      repair to setup -19.43 ps
detailed route                    24,847, 5,208, 4,364, 251, 19, 7, 7, 0
                                  violations in 77 minutes
threshold-voltage stage           166 cells to SLVT; -20.83 ps, hold
                                  +3.12 ps in its session
skew stage                        ``stage1_return_nack[1]`` and ``[5]``
                                  clocked later by a BUFx2 SLVT each, the
                                  issue clock buffer of core 3 moved off the
                                  shared rail; 6 nets routed again
hold stage                        2 hold cells; router's markers 830
final stage                       setup +6.1 ps (SS), hold +3.1 ps (FF),
                                  +9.1 ps (SS); 8,805 um2, 56%
views (one corner a session)      mean register clock arrival 247.6 ps at
                                  SS, 156.2 ps at FF after the
                                  threshold-voltage stage (tile-r10j's final
                                  views: 247.7 and 156.2 ps)
================================= ==========================================

Sign-off
--------

``signoff run signoff/icn_tile.toml -D tile_build=build/icn_tile10k --out
build/signoff/icn_tile_r10k -j 8`` (icn_tile_r10k, signoff 1.6d, at 4df7296):
**SIGNOFF PASS**, 28 checks passed (frozen, macros, antenna, rebuilt, levels
and faults not applicable), in 24 minutes beside the top's global route.
Its figures are tile-r10j's:

================================ ===================================
Figure                           icn_tile_r10k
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
                                 (3.21 mV)
placed cells, cell area          55,980; 8,760 um2, 56.4%
routing, DRC, LVS                pass (router's count 0)
gate-level simulation            24 of 24
mutants                          90% (bar met); the same three
                                 survivors as tile-r10j: the age
                                 reset inverted in core 1, the age
                                 step's constant inverted in core
                                 7, bit 2 of ``held_kept | free``
                                 stuck at 1 in core 1
================================ ===================================

The tile's views for the top were written from this database, one corner a
session (``make tile-abstract``, ``build/icn_tile10k/abstract``). The top's
tree and global route (top-r15) ran on views written after the
threshold-voltage stage (``abstract_vt``, from ``5_3_vt.odb`` with the nets
named as the final stage names them and the skew stage's extraction of the
same database), as top-r14's did; they differ from the final views in 19
values at SS and 17 at FF by more than 2 ps, and the mean register arrival by
0.1 ps at SS.
