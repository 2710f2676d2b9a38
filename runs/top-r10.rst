top-r10: interleaved lanes and the tiles' mean as the clock target
==================================================================

top-r10 follows top-r9 on tile-r9e's views (``build/icn_tile9e/abstract``,
written from tile-r9e's final database one corner a session). It changes two
things, each from a report of top-r9.

Trials on top-r9's tree (icn_top9r's 4_cts.odb, 4 threads)
----------------------------------------------------------

top-r9's global route left the halves of the six-pitch links 41% on M2 and
took them to 950 ps (see ``runs/top-r9.rst``). OpenROAD has no layer range
for one net, so two ways of steering them onto the clock nets' range (M5 to
M7, on which M6 is the only horizontal layer) were tried on the same tree:

- The 10,736 nets of the six-pitch halves marked with signal type CLOCK
  before the route. The router still reported ``GRT-0019 Found 1028 clock
  nets``: it takes clock nets from the timer's clock network, not from the
  signal type. Stopped.
- A clock of the route's own created at the 1,648 drivers of the six-pitch
  halves, which puts their nets in the timer's clock network
  (``GRT-0019 Found 11798 clock nets``), deleted after the route. The halves
  then ran 98% on M6 and took 390 ps on the mean and 486 ps at worst (slack
  +226.6 ps), but M6 overflowed at 1,469,171 gcell edges (M5 350, M7 27, M4
  6, M2 2), with M6 at 70.4% of its resources overall; setup -438.6 ps and
  hold -22.5 ps elsewhere. The same happened in top-c1 and top-r6e.

From the router's lines: the overflow is not a want of M6 overall but of M6
in the six-pitch lanes. Every link's repeaters stand in its own lane of ten
rows (2.7 um), and the eight six-pitch lanes are the lowest 21.6 um of the
spine. Their M4 and M6 tracks hold about 70 of a link's 103 wires, so the
router put the rest on M2, and with M6 alone it could not spread 103 wires
out of a 2.7 um band.

Changes
-------

============================================= ====================================
Change                                        Report that called for it
============================================= ====================================
lane rows interleaved: row k of lane L is     the trials above: each link's wires
row k x 42 + L of the spine's lane rows, so   kept to its own 2.7 um band, 41% of
every stretch of the spine carries wires of   the six-pitch halves on M2, and M6
every span side by side                       overflowing where they were forced
                                              onto it
branch delays balanced to the mean arrival at top-r9 after the tree: the top's
the tiles' registers (the tile view's clock   registers stood 19.0 ps after the
file, 250.2 ps after the tile's clock pin at  tiles' and the core and bank port
SS), not to the tiles' link registers         inputs missed setup by up to 31.8 ps
(265.5 ps)                                    (u_tile_7/core_req_valid[5])
============================================= ====================================

Results
-------

top-r9's record puts the misses after its tree on ``reset_a_q``'s net. The
stage log of icn_top9r says otherwise for the last repair pass: its worst
endpoint there is ``u_tile_7/core_req_valid[5]`` at -31.8 ps, among 838
violating endpoints with a TNS of -2,578.8 ps, and the reset net
(``u_tile_0/rst_n``) led only the earlier passes.

The tree on tile-r9e's views with both changes (icn_top10, 8 threads, 716 s)
met its aim: the top's registers now stand 5.9 ps after the tiles' (894.6
against 888.7 ps at SS), and setup after the tree reads -15.9 ps with a TNS of
-297.2 ps, against -31.8 and -2,581.6 ps on top-r9. Hold reads -32.3 ps, at
the scan input of a configuration pipeline register
(``g_config[0].u_to_tile.g_stage[0].value_q[0]``), where ``repair_timing
-hold`` went from -53.3 to -32.5 ps with 1,944 buffers and stopped
(RSZ-0064); on top-r9 the worst was -36.5 ps at the scan input of
``reset_a_q``. The cause was not traced further here.

The interleaved lanes did not route. Two global routes ran from the same tree
side by side:

- With the six-pitch halves on the route's own clock (as in the trial above),
  on 5 threads in 60 minutes: the halves 98% on M6, 393 ps mean and 470 ps
  worst (slack +237.7 ps), but M6 overflowed at 832,589 gcell edges with 62.1%
  of its resources used, and the four-pitch halves fell to 54% on M2 (666 ps,
  slack +31.1 ps). Setup elsewhere -374.1 ps, hold -0.3 ps.
- With the layers left to the router (the committed stage), on 8 threads:
  after the five extra iterations that follow the first pass, the router
  wrote nothing for 70 minutes and ran on one thread, where top-r9's route
  went on to layer assignment within a minute. It was stopped after 81
  minutes.

The cause read from the layout: interleaved, every wire climbs from its tile
pin to a row anywhere in the 113 um of lane rows (about 56 um on the mean),
where in bands the six-pitch wires climbed at most 21.6 um, so the vertical
demand above each tile's link pins grows several times over. The lanes go
back to bands of their own rows, and the tiles' mean as the branches' target
is kept.

The tree again, lanes in bands
-----------------------------

With the lanes back in bands and the tiles' mean kept as the target, the tree
was built again on icn_top10 (8 threads, 1,000 s beside the detailed route
below), now with the tile's pin-based hold repair (``flow/common/hold.tcl``)
after ``repair_timing -hold``. That repair found 16 and then 3 endpoints
within the 8 ps margin, each with a pin whose setup slack paid for a hold
cell, and added 19 cells:

=================================== =============== =============== ===============
After the tree (SS setup, FF hold)  top-r9          top-r10,        top-r10, bands,
                                                    interleaved     pin hold repair
=================================== =============== =============== ===============
setup WNS                           -31.8 ps        -15.9 ps        -14.3 ps
setup TNS                           -2,581.6 ps     -297.2 ps       -67.7 ps
hold WNS                            -36.5 ps        -32.3 ps        +8.2 ps
top registers, mean at SS           907.9 ps        894.6 ps        889.1 ps
tiles' registers, mean at SS        888.9 ps        888.7 ps        888.6 ps
link stages at SS                   889.2 to        873.6 to        871.9 to
                                    922.5 ps        929.5 ps        902.4 ps
=================================== =============== =============== ===============

Its global route was started at the end of the session and stopped unfinished
after 44 minutes.

Detailed route of top-r9's global route
---------------------------------------

top-r9's global route (icn_top9r, 16 overflows, -345.6 ps) was given to the
detailed router at 12 threads and a cap of ten iterations, by the stage's own
command, for a routed top on the link-stage RTL. Iteration 0 took 73 minutes
and ended at 31,308 violations (top-r8: 18,810). Iteration 1 had reached 40%
at 20,098 violations after 46 minutes, slowed by the runs beside it, when it
was stopped to leave the machine to the session's last checks.

What the lanes need
-------------------

The floorplan sizes the spine from the centre cut: 2,472 wires of the four-
and six-pitch links at 60% of the M4 and M6 tracks need 113.0 um, and the
spine's 42 lanes share those 113.4 um at ten rows (2.7 um) each. That holds
only if the long wires spread over the whole spine, but each link's wires
stay in its own lane. At the router's derated capacity (GRT-0053 on top-r9:
M2 18.4, M4 15.5 and M6 10.6 tracks per um) a lane of 2.7 um holds about 70
wires on M4 and M6 against a link's 103. Each of the 24 lanes of four- and
six-pitch links needs 15 rows (4.05 um) to carry its link on M4 and M6 alone,
and each of the 18 lanes of two-pitch and short links 9 rows on M2, M4 and
M6: 522 rows (141 um) against 420, or about 28 um more spine (a die about
219 um tall) at the router's full derated capacity, more at the floorplan's
60%. The lane heights by span and the spine sized from them are the next
change; they were not run here. The arithmetic is from the tracks and
derates above, not from a route.
