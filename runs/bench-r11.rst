bench-r11: the enable map
=========================

A one-line fault in the request switch passed every bench run of
function_r12: at line 125 of ``rtl/icn_req_switch.sv`` the stage-2 enable
index ``{1'(o >> 1) ^ tile_id[0], 1'(o)}`` written with ``|`` for ``^``. In the
four odd tiles, the stage-2 outputs with digits 0 and 1 then take their
enables from bits 2 and 3 of their switch, so clearing the enable of such an
output blocks nothing and clearing bit 2 or 3 blocks two outputs. The enable
runs before it cleared one stage-2 output, in an even tile (output 103), or
every output of a stage at once, where every index reads a cleared bit.

The enable run (``test=enable``) now starts with an enable map
(``enable_map`` in ``tb/icn_tb.sv``). In round r, with the block held and
idle, output digit (m + r + s) mod 4 of switch m is disabled at every stage
s, so four rounds disable every output of every switch once while the other
three outputs of its switch stay enabled. Each core then sends one request on
a path of enabled outputs and one request for each stage that meets a
disabled output at that stage alone. The bank check fails any request that
passes a disabled output, the open request must reach its bank, and the
others must still be waiting after at least six replays; with hold set, the
enables are written back and every request must be answered within the
bounds that count from the enables' first cycle in force.

The bench of ae0a3e5 was built with Verilator as sign-off builds it, on the
RTL of ae0a3e5 and on copies with one line changed. The enable run is the
bench's own; the map-only run is a local copy of the bench with a run that
calls ``enable_map`` alone and prints every error (the bench prints the first
40), so that the map's own checks can be seen apart from the rest of the run:

======================================= ============================= ===============================
RTL                                     enable run                    map-only run
======================================= ============================= ===============================
ae0a3e5                                 BENCH PASS, 29 us             BENCH PASS
line 125 with ``|`` for ``^`` (the      BENCH FAIL; the 40 errors     BENCH FAIL, 142 errors: the bank
fault above)                            printed are requests of       check saw 64 arrivals through
                                        cores 8 to 15 and 25 to 29    disabled stage-2 outputs; the
                                        through disabled stage-2      map found 61 requests at their
                                        outputs in round 0            banks through disabled outputs
                                                                      (rounds 0, 1 and 3) and 17 open
                                                                      requests not at theirs (rounds
                                                                      1 to 3)
stage-3 output 1 read as disabled in    not run                       BENCH FAIL: 40 open requests not
every switch (a bad input for the open                                at their banks (rounds 0 and 1),
requests' check)                                                      bounds overrun, then the
                                                                      watchdog
======================================= ============================= ===============================

A copy with the stage-1 index's ``^`` written as ``|`` was not run: its C++
build had not finished after 36 minutes and was stopped.

Sign-off's function checks on ae0a3e5 (run function_r13, ``--only
lock,design,bench,coverage,mutants``) passed: all 12 bench runs, lines and
branches 100%, mutants 29 of 30 and 19 of 20 caught, with the same two
survivors as function_r12 (a bank port's valid not cleared by reset in tile
1; the issue clock gate's enable stuck at 1). The bench figures are those of
function_r12 (latency 7 and 7, rates 0.6365, 0.316 and 0.6378). The 12 runs
took 28.6 s together, the enable run 7.1 s of it (29 us simulated, 25 us
before the map).
The map comes before the test of banks 22 and 55 disabled in the same run, so
that test starts later and draws other traffic: its longest wait on enabled
paths is 389 cycles and from the enables 753 cycles (405 and 825 in
function_r12), both within the 859-cycle bound.
