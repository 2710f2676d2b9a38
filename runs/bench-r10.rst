bench-r10: the token, and the three starvation tests
===================================================

Before the token, age priority did not bound a wait. A replay came exactly 11
cycles after the attempt before it, so requests that met once met at every
attempt, and past the saturated age the round-robin pointers along a path
moved together. The token (specification, Token) gives one core in each cycle
a request at age 63, which every stage grants, and the specification bounds
every wait on an enabled path to 859 cycles. The RTL is that of 4666129; the
bench is that of 4e1f7a0 with the assertion harness of 24b05ab.

Three tests were added, one for each way the old RTL starved a request, and
the bench's own bounds gave way to the specification's 859 cycles in every
run. Each new test fails on the RTL before the token (098a8bd) and passes on
the token RTL. The token RTL's figures are those that sign-off's bench runs
printed (run bench_r10). Those before the token come from a local build of
the same bench on the RTL of 098a8bd, with each test run alone, because in
the bench's own runs an earlier test of the same run fails first.

============================== ====================== ======================
Test (run)                     before the token       token RTL
============================== ====================== ======================
every core spinning on word    48 cores without a     longest wait 469
176 of bank 22 (hotspot)       read answered after    cycles; 11.00 bank
                               2,000 cycles; 1.00     requests in 11 cycles
                               bank request in 11
                               cycles; 501 errors
sustained hot spot, 0.6        longest wait 4,544     473 cycles
offered, 40% to bank 41        cycles; 731 errors
(random)
banks 22 and 55 disabled,      124 requests on        405 cycles on enabled
every core to every bank       enabled paths          paths; held requests
(enable)                       unanswered after 3,000 answered within 825
                               cycles; 182 errors     cycles of ``W+4``
four-bank hot spot, each       1,765 cycles (bench_r9) 236 cycles
request to bank 0, 21, 42 or
63 at random (hotspot)
============================== ====================== ======================

Sign-off's bench check on the token RTL (run bench_r10, ``--only
lock,design,bench``) passed all 12 runs and failed only on the pending row of
the hot-spot run, which nothing failed under any more, so that row and the
three that followed from it were removed. The function run that followed
(function_r10) and the runs after the mutant tests below (function_r11,
function_r12) gave:

=========================== ========= ============ ============ ============
Figure                      bench_r9  function_r10 function_r11 function_r12
=========================== ========= ============ ============ ============
``request_latency``         7         7            7            7
``response_latency``        7         7            7            7
``permutation_rate``        0.6365    0.6365       0.6365       0.6365
``random_rate``             0.3085    0.316        0.316        0.316
``stream_rate``             0.6356    0.6378       0.6378       0.6378
run time of the 12 runs     about 14  about 28 s   about 35 s   about 35 s
                            s
coverage                    not       pass         pass         pass
                            measured
mutants caught, all drawn   not drawn 26 of 30     28 of 30     29 of 30
mutants caught, control     not drawn 17 of 20     18 of 20     19 of 20
=========================== ========= ============ ============ ============

The window, apb and enable runs predicted arbitration exactly and failed on
the token RTL at first (3, 365 and 40 errors). They now compute each core's
token cycles from the slot counter's start and predict that a choice made in
the cycle before an attempt or during it moves the replay to the token issue,
12 cycles after the choice. The apb run's check that counters grow in whole
multiples became an exact prediction per request. One check is weaker: the
enable run's age rounds used to make the younger request exactly 11 age units
younger than the older one; the token moves the older request's replays, so
the younger one is now timed to meet the older one's first attempt after the
enable, 0 to 3 replays later. Each round still fails unless some meeting is
won by age (21 to 23 are, and 8 to 11 by the token).

The switch and core-port assertions that the token adds were quiet in every
run. ``scripts/token_assert.sh`` shows them firing on two token requests in
one cycle, on a core port that chooses an entry behind an older one to its
bank, and on a switch whose age comparison is reversed.

Mutants
-------

function_r10 passed the mutation check's bars but left seven survivors.
Tests were added for five of them (fe57d04, run function_r11), and two of
those were moved into entry 1 (run function_r12):

============ ============================================== ==================
Mutant       Change                                         After the tests
============ ============================================== ==================
21           one blocker term of a stage-1 arbiter in tile  caught: the four
             1 stuck at 1, so an input is never granted     cores of that
             at that output                                 switch meet at
                                                            every output
27           a window counter bit of stage-2 switch (1,0)   caught: a window
             read as 0, so the window reads closed at       pass with a
             counts 2, 3, 6 and 7                           follower at every
                                                            position there
96           entry 6 of core 10 keeps its old age when it   caught: a request
             takes a new request                            in that entry
                                                            after a long wait
                                                            meets an older one
29           core 57's token request carries age 61 when    caught: core 57's
             its token entry is entry 1                     read taken behind
                                                            a filler meets a
                                                            saturated request
104          entry 1 of core 25 keeps its old age when it   caught: the entry
             takes a new request                            is taken in a
                                                            cycle where ages
                                                            step
95           the issue clock gate's enable stuck at 1       survives; it loads
                                                            the issue register
                                                            in cycles without
                                                            an issue and
                                                            changes no output
11           a bank port's valid not cleared by reset in    survives, as
             one bank port of tile 1                        before the token
============ ============================================== ==================

The first tests for 29 and 104 caught copies of the RTL in which the change
was made for every entry of the named core port, but sign-off's mutants
change entry 1 only. The mutant of 104 still clears the age on allocation
and only lets it step in the same cycle, so the stale age survives only when
the entry is taken in a cycle in which ages step. Both tests were moved to
that case and fail on a build of sign-off's mutated design with that mutant
on.

The switch and core-port assertions fired at time 0 when registers powered
up at random (``+verilator+rand+reset``). They now wait for a first reset,
and the latency, workload and enable runs pass from random starts 1 and 2.
