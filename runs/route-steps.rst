route-steps: going on with a detailed route from a written database
===================================================================

The top's detailed route takes longer than a run can last without a stop,
and from e48ef12 the top's route stage ran in steps: the router's first
iteration alone, written to a database, then one router step at a time,
each resumed from the database that the step before wrote. No step after
the first iteration had run on a top. This trial asked on a tile whether
either way of going on from a written database serves: a single router step,
as that stage took it, or a whole second run of the router.

It ran on tile-r10k's global route (``build/icn_tile10k/5_1_grt.odb``, the
tile of the token RTL built at 4df7296, the same flow as tile-r10j), in
sessions of a trial script outside the tree, beside the tile's own detailed
route on 8 threads.

========= ========================================== ========================
Session   What it ran                                Result
========= ========================================== ========================
A         ``detailed_route -droute_end_iter 0`` on   24,847 violations (the
(4        the global route, as the stage's step 0,   tile's own route: 24,847
threads)  then ``write_db``                          after its first
                                                     iteration, 5,208 after
                                                     its second); 41 minutes
B         A's database read in a new session,        the router's count reads
(4        ``detailed_route -single_step_dr``, then   0 violations; pin access
threads)  ``drt::step_dr`` with the stage's step-1   took 11 minutes, and the
          arguments and ``drt::step_end``, as the    log shows no routing
          stage's resumed step                       pass after it
C         A's database read in a new session, a      stopped in its first
(3        whole run of ``detailed_route``            iteration: DRT-1231, a
threads)  (``-droute_end_iter 64``)                  pin without an access
                                                     point, at three pins
                                                     (the D pins of
                                                     ``nack_count[0]`` and a
                                                     core port's
                                                     ``store_q[35]``, and the
                                                     SI pin of a stage-2
                                                     arbiter's
                                                     ``pointer_q[0]``), 26
                                                     minutes after the
                                                     session began, past 20%
                                                     of the iteration, with
                                                     the machine short of
                                                     memory then
========= ========================================== ========================

A further session, C3 (6 threads), read A's database, destroyed the wires
of the three nets whose pins C had named, and ran the router again: it went
past those pins and stopped at 40% of its first iteration (9,178 violations,
8 minutes into the iteration) on a fourth pin without an access point, the
SI pin of core 7's ``store_q[30]``. Each such stop is found only when the
router reaches the pin, so a resume that clears them one run at a time
cannot tell in advance how many runs it needs.

A stage in steps would therefore have written B's count, 0, for a database
that still held the first iteration's violations, and ended the route there
as finished. Two runs of the router's own DRC check (``drt::check_drc``) on
A's and B's databases, which would have counted what B left, were stopped:
the check over the whole tile passed 21 GB and over a fifth of it 23 GB, and
the machine ran out of memory (one of them was killed by the kernel). So
what B's database holds was not counted, only what the router reported.

From a database written after two iterations the second run did go on. A2
(8 threads) ran the router on the global route with ``-droute_end_iter 1``:
24,847, then 5,208 violations, as the tile's own route, in 50 minutes. C2 (14
threads, alone on the machine) read A2's database and ran the router again:
pin access took 10 minutes, its first iteration ended at 5,505 violations
(about 10 minutes) with no DRT-1231, and it was
stopped halfway through its second iteration, for want of time, with no
count after it. The earlier tile trial in ``runs/top-r13.rst`` went the same
way (5,282 after the second run's first iteration). A route in pieces whose
first piece runs at least two iterations may therefore go on, at the cost of
the pin access and one more first iteration for each piece; that was seen on
a tile only, and not to the end of a route.

Outcome: the top's route stage runs the router in one piece again, from the
repaired global route to its end (``flow/top/detail_route.tcl``), with the
router's violations written after each iteration. A top whose route does not
end within a run has no routed database. A stage in pieces of two or more
iterations is not in the flow: it would need a route of the top carried
through it to its end first.
