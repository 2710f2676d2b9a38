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

A stage in steps would therefore have written B's count, 0, for a database
that still held the first iteration's violations, and ended the route there
as finished. Two runs of the router's own DRC check (``drt::check_drc``) on
A's and B's databases, which would have counted what B left, were stopped:
the check over the whole tile passed 21 GB and over a fifth of it 23 GB, and
the machine ran out of memory (one of them was killed by the kernel). So
what B's database holds was not counted, only what the router reported.

The earlier tile trial in ``runs/top-r13.rst``, where a second run on a
database written after two iterations went on through its first iteration
(5,282 violations in 17 minutes), was not repeated here; C shows that such a
run can stop on pins whose access the first run's wires took.

Outcome: the top's route stage runs the router in one piece again, from the
repaired global route to its end (``flow/top/detail_route.tcl``), with the
router's violations written after each iteration. A top whose route does not
end within a run has no routed database.
