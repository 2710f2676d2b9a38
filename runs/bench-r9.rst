bench-r9: the bench on the link-stage RTL, and the hot-spot wait
=================================================================

The RTL with a register stage on every stage-1 to stage-2 link (4f5d0b8,
0f50105) was run through sign-off's bench check with the bench of 3f8454d,
which adds the window run and the configuration pipeline's cycle checks
(``signoff run signoff/icn_top.toml --only lock,design,bench``, run bench_r9).
Eleven of twelve runs pass.

================================ =============== ===============
Figure                           before (6       bench_r9 (7
                                 entries, 9-cycle entries, 11-cycle
                                 hold)           hold)
================================ =============== ===============
``request_latency``              6               7
``response_latency``             6               7
``permutation_rate``             0.667           0.6365
``random_rate``                  0.3185          0.3085
``stream_rate``                  n/a             0.6356
longest wait, ``test=hotspot``   835 cycles      1,765 cycles
                                 (bound 960)     (bound 1,120)
================================ =============== ===============

``test=window`` forces a collision at stage 1, 2 and 3 with a follower in
every cycle of the 9-cycle window and in the cycle after it, 30 rounds, and
checks order and data at the bank and the nack counters. It passes, and with
``WINDOW_CYCLES`` set to 7 in a copy of the RTL it fails 24 times at positions
8 and 9 of every stage::

  ERROR at 1676.654 ns, cycle 1778: bank 16 received core 14 tag 2 ahead of the
  older core 14 tag 1 write to bank 16 word 224 accepted in cycle 1763

The hot-spot run
----------------

``test=hotspot`` fails with 37 errors, all at bank 21::

  ERROR at 1448.448 ns, cycle 1536: core 2 tag 11 write to bank 21 word 40
  accepted in cycle 410 has not reached its bank after 1126 cycles

A copy of the bench that logged every request at the three switch outputs on
the way to bank 21 was checked cycle by cycle up to cycle 2,700 (5,903
arbitration cycles, 5,573 issues). Every grant went to a request of the
highest age present, every equal-age tie followed the round-robin pointer, a
non-head request was nacked exactly when a nack had hit the same input and
output in the 9 cycles before, every age and head bit matched the entry's
state, and every replay came 11 or more cycles after the attempt before it.
The RTL therefore keeps the specification's rules on this run.

The wait comes from timing. The bench starts all 64 cores in one cycle, and
both a replay and the follower of a confirmed lead come exactly 11 cycles
after the attempt before it, so a core's queue to one bank stays in the same
cycle of the round trip. About half of bank 21's attempts stay in the first
cycle's slot for the whole run, and at cycle 1,209, 107 of the 114 requests
still waiting sit in that slot, which drains at one request per trip. Before
the link stage the trip was 9 cycles, under the bench's 10 cycles for each
entry. The reference model under the same traffic (48 seeds) waits at most
1,644 cycles at 7 entries and exceeds 1,120 in 14 seeds.

A variant in which a confirmed lead stops blocking its bank in its
confirmation cycle, so that its follower issues one edge earlier and the
queues move between slots, passed every protocol model run and cut this run
to 1,006 cycles. On the bench (bench_r9c) it made ``test=apb`` wait 2,238
cycles against its bound of 2,000 and left 26 requests of ``test=reset_both``
unanswered 1,000 cycles after traffic stopped, so it was not adopted. The
miss is listed in ``signoff/pending``. Sign-off measures coverage and draws
mutants only when every run passes with no mutant on, so neither was
measured on this RTL (function_top_r9b: both OPEN on their pending rows).
