Release runs
============

``signoff run --release`` applies the release bars, under which nothing may be
open: a failing check fails even when ``signoff/pending`` lists it. Release
1.0 has not been cut, because neither level passes these bars yet. The runs so
far:

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Commit and build
     - Verdict
     - Failed checks
   * - tile
     - icn_tile_r9e_release
     - 8e2ea68; tile-r9e (``build/icn_tile9e``), the tile's final database
       after the second threshold-voltage ECO
     - SIGNOFF FAIL: 24 checks passed; frozen, macros, antenna, rebuilt,
       levels and faults not applicable
     - bench, coverage, mutants and gatesim, all on the bench's hot-spot run
       (``+test=hotspot``: requests to bank 21 wait 1,126 cycles and more
       against the bench's bound of 1,120; see ``runs/bench-r9.rst``).
       Coverage and mutants are not measured while that run fails.

The tile's figures in that run equal those of its sign-off run icn_tile_r9e:
setup +0.4 ps, hold +2.1 ps, IR drop 0.384%, power 35.93 mW, die 15,922.5 um2.
No release run of the top has been made: the top has no routed database on
the final tile's views yet.

A release also needs ``make signoff`` from a clean checkout with ``build/``
empty, which rebuilds both levels from RTL (about three hours for the tile and
five for the top on this machine before sign-off). That run has not been
made.
