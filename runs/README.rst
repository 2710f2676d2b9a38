Runs
====

Each row is a flow run that decided something. Timing is at SS with 5% OCV and
the specification's uncertainty, ideal clocks (no tree has been built yet);
hold is at FF. Area is placed standard-cell area.

========= ========== ============ =========== =========== ======== ========== ===== =========================
Run       Commit     Stage        WNS (ps)    TNS (ps)    Hold     Overflow   DRC   Area
========= ========== ============ =========== =========== ======== ========== ===== =========================
tile-p1   464f946    placed       -36.0       -756        +1.9     not run    n/a   6,821 um2, 55%, 5:1
tile-p2a  3383a34    placed       -104.1      -130,787    +2.0     not run    n/a   6,900 um2, 54%, 5:1
tile-p2   06727e8    placed       -9.7        -47.6       +1.9     not run    n/a   6,813 um2, 54%, 5:1
top-p1    540f7bc    placed,      +4.5        0           +15.9    38 (trial  n/a   10,593 um2, strip 2,096 x
                     trial GRT                                     global                176 um
                                                                   route)
tile-p3   540f7bc    failed in    not reached                                      4.2:1 trial
          + 4.2:1    global
                     placement
========= ========== ============ =========== =========== ======== ========== ===== =========================

Records: :doc:`tile-p1`, :doc:`tile-p2`, :doc:`top-p1`, :doc:`tile-p3`.

The supply check of the floorplan script failed on its first run in CI
(10,996 supply pins of repair buffers without their supply net on the tile's
globally placed database). The placement stages of both levels now connect
new cells to the supplies before writing, and the check then passed with 0
loose pins. The top's placement of top-p1 predates that fix.
