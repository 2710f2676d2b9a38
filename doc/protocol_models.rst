Protocol models
===============

The ordering and replay rules of the request path are checked by two Murphi
models.
``model/pipeline.m`` follows the pipeline cycle by cycle with its tables.
``model/messages.m`` follows the same protocol message by message, with no
timing. Both are run by ``model/run_models.sh`` (``make model``), which
preprocesses each model with ``cpp``, generates the verifier with ``rumur``,
compiles it with ``cc -O2 -mcx16`` and runs it with 2 threads. Generation,
compilation and the check each stop after five minutes (``timeout``). The
script fails when a limit is reached, when a run that must pass finds an error,
and when a run that must fail passes or fails on another check than the named
one. The build goes to ``build/model``. Each run is selected by
preprocessor defines, so the failing variants below are run from the same
files. The models are not part of CI.

Pipeline model
--------------

Network
~~~~~~~

The model is the smallest network in which requests collide at two stages.

============== ========================================= ==================================
Model part     Contents                                  Stands for
============== ========================================= ==================================
Cores 0 and 1  Core ports on the two inputs of one       Cores of one stage-1 switch that
               stage-1 output                            route on the same ``b2``
Core 2         Core port that enters stage 3 directly    A core of another stage-1 switch
               on its input 1                            that reaches the same stage-3
                                                         switch (another ``c1``)
Periodic       Source on stage-3 input 2 that presents   A stream on a third stage-3 input
source         a request to bank 0 every 8 cycles and    that returns faster than a replay
               replays it until it is granted
Stage 1        One output, inputs 0 and 1                Any stage-1 output
Stage 3        One output per bank, inputs 0 to 2        Any stage-3 switch
Banks          One bank of one 1-bit word (two in        The banks of one stage-3 switch
               ``token_disabled``)
Stage 2        No contention, a delay only               Stage 2, whose collisions have the
                                                         same form as those of stage 3
============== ========================================= ==================================

The cycle numbers are those of the specification, counted from the issue edge
``e`` of a request. Stage 1 decides in cycle ``e``, stage 3 in cycle ``e+5``,
the bank performs the access in cycle ``e+6`` and the nack arrives at the core
port in cycle ``e+9``. The link stage between stage 1 and stage 2 is one of the
delay cycles on both paths. One rule firing is one clock edge, followed by a
second firing that takes the requests accepted in the cycle just evaluated, so
that the work of an edge is done once and not once per arrival pattern.

Contents
~~~~~~~~

Each core port holds a replay buffer of 2 entries for core 0 and 1 entry for
cores 1 and 2. An entry holds its state (free, waiting or flying), bank, write
flag, data, age, replay count, lead flag, pass flag, token flag and three
checking fields (the number of nacks it has had, whether it has reached its
bank and the number of token choices it has waited through). Held entries are
kept in
acceptance order, which stands for the age order of the RTL. The free-entry
choice of the RTL does not change the protocol, so it is not modeled. A
10-stage shift register (the issue register and the 9-deep in-flight register)
holds the issued entry, its head bit, its age at issue and a nacked flag. The
nack for the request issued at edge ``e`` is the flag that leaves the register
in cycle ``e+9``.

The issue choice, the bypass of an accepted request into the issue register,
the head bit, the lead rule and ``core_req_ready`` are those of the
specification. Each switch output has an arbiter, and each input and output
pair of a switch has an ordering window of 9 cycles that every nack on the pair
renews. The window's length is the define ``WINDOW_LENGTH``. The arbiter grants
the oldest request and uses round robin among equal ages, with a pointer that
moves past every winner. An entry counts the wraps of the age prescaler from
the acceptance of its request, and the request carries that count at issue,
saturated one below the top age. For the comparison with the earlier scheme
the arbiter can instead use a replay count with a reservation, selected by
defines.

Token
~~~~~

A slot counter of 24 cycles (``SLOT_COUNT``) stands for the tiles' 6-bit
counter, and its low three bits are the age prescaler. The model's cores 0, 1
and 2 stand for cores 0, 1 and 4 of the block and hold the token when the
counter reads 0, 1 and 4. Each makes its choice ``TOKEN_LEAD_CYCLES`` (11)
cycles earlier, when the counter reads 13, 14 and 17. The choice, the pass
flags, the exclusion of the token entry from normal issue and its issue in the
token cycle are those of the specification. The token request carries the top
age ``AGE_LIMIT`` (7 in most runs), and every other request, the periodic
source's included, carries at most one less. The periodic source holds no
token.

A token request is confirmed 21 cycles after its choice. The specification's
argument needs that before the core's next choice, which in the block comes 64
cycles later, so the model's period is the smallest multiple of 8 above 21.
With a period of 16 a chosen entry would still be in flight at the next choice
and could take it again.

The defines ``USE_TOKEN`` (on wherever ages arbitrate), ``USE_PASSES``,
``AGE_SATURATION``, ``HOLD_LIMIT`` (the wrap count at which a held request
fails the run, by default ``AGE_LIMIT``) and ``USE_DISABLED_BANK`` (the
stage-3 output of bank 1 grants nothing for the whole run) select the token
runs below.

Idle fields (a free entry's payload, an empty shift-register slot, an unused
reservation owner) are undefined, so they do not multiply the states.

Properties
~~~~~~~~~~

================================= =================================================
Property                          Checked as
================================= =================================================
Order per core and bank           A request reaches its bank only after every older
                                  request of its core to that bank
Data                              A read of core 0 returns the value of core 0's
                                  last earlier write to that bank. Every write of
                                  core 0 inverts the word, so a write out of order
                                  always shows. The other cores only read.
One response per request          A request reaches its bank at most once, a
                                  nacked request has not reached it, and an entry
                                  is released only after its request reached it
No deadlock                       Rumur's deadlock detection (stuttering), no
                                  circular wait among the waiting entries of a core
                                  port, and the bounds below
Replays per request               The number of nacks of any request on an enabled
                                  path, the periodic source's included, stays under
                                  a limit
Waiting                           An entry on an enabled path waits for the issue
                                  slot at most 40 cycles at a time (70 in the
                                  replay-count runs)
Completion                        With age arbitration, no request is held through
                                  ``HOLD_LIMIT + 1`` wraps of the prescaler. At
                                  the default of 7, every request completes within
                                  64 cycles of its acceptance.
Token request                     A request with the token's age is never nacked,
                                  except by the disabled output
Token entry                       In its token cycle a token entry that is still
                                  held is eligible
Token wait                        A request on an enabled path is chosen at the
                                  latest at its core's ``2E - 1``\ th choice while
                                  it is held, for ``E`` entries (the third for
                                  core 0 with 2 entries, the first for the others)
Pipeline tables                   Every flying entry has one shift-register slot,
                                  every slot points at a flying entry, and at most
                                  one request reaches a bank in a cycle
================================= =================================================

The three token properties together give the model's form of the specification's bound. A
request on an enabled path has its token request issued at most
``24 (2E - 1) + 11`` cycles after its acceptance and granted at every stage,
so it reaches its bank within 90 cycles with 2 entries and 42 with 1. The
completion check measures the same waits directly, in prescaler wraps.

Size of the runs
~~~~~~~~~~~~~~~~

The full network of the table above does not finish within five minutes on
2 threads. With the 9-cycle round trip that preceded the link stage, it had
explored over 10,950,000 states after 300 s without the periodic source, and
over 11,130,000 states after 600 s on one thread with it, with about 266,000
states still queued. The 11-cycle round trip about doubles the state count of
every run below, and the full network has not been tried again. The count is
driven by core 0's second entry together with both competitor cores. With any
one of the three left out, a run has about one million states. The checking
counters are not the cause, because the one-entry run gives the same state
count without the replay and wait counters, and a limit of 3 requests in all
for core 0 did not bound the periodic run either. Both findings date from the
9-cycle round trip.

Each run of the script therefore leaves one of them out:

======================= ========= ======== ======== ======== ==========================
Run                     Core 0    Core 1   Core 2   Periodic Collisions
                        entries                     source
======================= ========= ======== ======== ======== ==========================
``age``                 2         idle     yes      no       Stage 3
``age_periodic``        2         idle     yes      yes      Stage 3, three inputs
``age_periodic_pair``   2         yes      idle     yes      Stage 1 and stage 3
``age_periodic_single`` 1         yes      yes      yes      Stage 1 and stage 3
======================= ========= ======== ======== ======== ==========================

Order and data are checked in the first three runs, where core 0 has two
requests in flight to one bank. The replay and completion bounds and the token
properties are checked in all four. The case that no run covers is the second
entry of core 0 while cores 1 and 2 are both active. The slot counter has three
times the states of the prescaler, and these runs have about three times the
states that they have with ``USE_TOKEN=false``.

With the top age at 7, ages rise to 6 before they saturate, so in these runs
most meetings are decided by age. Three more runs set ``AGE_LIMIT=1``. Every request other than a token request then
issues at age 0, which stands for requests that have all saturated at 62, and
the arbitration is round robin except for the token:

======================= ============================================ ===================================
Run                     Network                                      Checks
======================= ============================================ ===================================
``token_saturated``     As ``age_periodic_single``, core 0 reading   At most 3 nacks and 6 wraps,
                        only                                         token properties
``saturated_no_token``  ``token_saturated`` without the token        Fails: more than 6 wraps
``token_disabled``      Core 0 with 2 entries to banks 0 and 1, the  At most 9 nacks and 12 wraps on
                        stage-3 output of bank 1 disabled, core 0    enabled paths, token properties
                        reading only, core 1 idle, no periodic
                        source
======================= ============================================ ===================================

The wrap limits of 6 and 12 are the most that a request can see while held
for the 45 and 93 cycles that the token wait allows with 1 and 2 entries.
In ``token_disabled`` a request to bank 1 is never granted and takes a token in
every pass, so the token wait of core 0's request to bank 0 rests on the pass
flags. The same run with ``USE_PASSES=false`` (the oldest chain head chosen at
every choice) also passes, because with one competitor at stage 3 round robin
alone lets the request through within its bound. No failing variant without
passes was found at the model's size.

``short_token_lead`` is ``age`` with a choice 10 cycles ahead of the token
cycle instead of 11, and must fail on the token entry.

``owner_reservation`` keeps the full network, but core 0 only reads
(``USE_CORE0_WRITES=false``). A write differs from a read only in its data, so
the arbitration, the nacks and the waits are those of the full network with
writes, and only the data check is lost. Writes add the data bits of the
words, the entries and the reference copy to the state. With them and the
9-cycle round trip, the same network (as ``input_reservation``) had 2,700,000
states and a growing queue after 150 s on one thread.

Results
~~~~~~~

``bash model/run_models.sh`` with 2 threads and rumur 2025.02.02 gave the
following results (the models as described on this page, with the token). A
run marked "fails" is a deliberate check that the model can fail, and it
passes the script when the named property fails. Such a run stops at its
first error, so its state count varies from run to run with the threads'
timing. Every run ended within five minutes, and the whole script took about
18 minutes. The script's verdict was "all model runs as expected".

======================= ================================================ =========== ============ ======= ==========================
Run                     Configuration                                    States      Rules fired  Time    Result
======================= ================================================ =========== ============ ======= ==========================
``age``                 Age arbitration and token, core 1 idle, at most  2,946,568   3,361,592    108 s   Pass
                        3 nacks
``age_periodic``        Age arbitration and token with the periodic      2,815,383   3,226,368    102 s   Pass
                        source, core 1 idle, at most 5 nacks
``age_periodic_pair``   As ``age_periodic`` with core 2 idle instead     2,906,844   3,305,754    108 s   Pass
``age_periodic_single`` Periodic source, all cores, one entry for core   1,276,234   1,471,594    47 s    Pass
                        0, at most 5 nacks
``owner_reservation``   Replay count saturating at 1, owner-present      4,871,685   5,642,003    191 s   Pass
                        reservation by source, periodic source, core 0
                        reading only, at most 6 nacks, no token
``no_window``           ``age`` with all cores, without the ordering     15,077      15,076       1 s     Fails: order
                        window
``short_window``        ``age`` with all cores, with a window of         759,121     836,107      25 s    Fails: order
                        8 cycles
``no_nack_bypass``      ``age`` with all cores, with the nack seen by    1,916,927   2,136,014    64 s    Fails: order
                        the issue choice one cycle late
``round_robin_only``    Round robin alone (no age, no count, no token),  375,000     424,501      11 s    Fails: more than 8 nacks
                        periodic source, one entry for core 0 that only
                        reads, at most 8 nacks
``token_saturated``     Token with saturated ages, periodic source, one  373,385     431,251      12 s    Pass
                        entry for core 0 that only reads, at most 3
                        nacks and 6 wraps
``saturated_no_token``  ``token_saturated`` without the token            166,085     188,726      6 s     Fails: more than 6 wraps
``token_disabled``      Token with saturated ages, bank 1 disabled,      2,463,207   2,788,239    93 s    Pass
                        core 0 with 2 entries reading banks 0 and 1,
                        core 1 idle, at most 9 nacks and 12 wraps
``short_token_lead``    ``age`` with the choice 10 cycles ahead          647,734     720,071      23 s    Fails: token entry not
                                                                                                          eligible
``messages``            Message model, any contender may win             1,053,856   4,433,112    22 s    Pass
``messages_periodic``   Message model, age arbitration, periodic core 2, 3,000,968   12,785,884   80 s    Pass
                        no reads of bank 1, at most 3 nacks
======================= ================================================ =========== ============ ======= ==========================

The slot counter about triples the states of the age runs. Every replay limit
of the table holds with the token, and so does the completion bound of 64
cycles. How close the token runs come to their limits was not run: the same
runs without the token reach 3 nacks in ``age_periodic`` and 2 in
``age_periodic_pair`` and ``age_periodic_single`` (see `Runs outside the
script`_), inside the specification's bound of 5. ``short_window`` shows that
the window cannot be shorter than 9 cycles, ``round_robin_only`` and
``saturated_no_token`` that round robin alone lets a request wait past any
bound, ``token_saturated`` that the token bounds the same waits, and
``short_token_lead`` that the choice must come 11 cycles ahead (see
`Counterexamples`_).

Runs outside the script
~~~~~~~~~~~~~~~~~~~~~~~

These runs took longer than five minutes or were made to find a bound, and the
script does not repeat them. Each uses the script's commands (``cpp``,
``rumur --threads 2 --deadlock-detection stuttering``, ``cc -O2 -mcx16``, a
limit of 300 s) with the defines of the named run and the change given. The
runs in the first table were made with the models of commit c4a88bf, so with
the 11-cycle round trip. None of the runs in this section has the token, so
each stands for its run with ``USE_TOKEN=false``.

============================================================ ============ ======= ==================================
Configuration                                                States       Time    Result
============================================================ ============ ======= ==================================
``age_periodic`` with a limit of 3 nacks                     906,713      26 s    Pass
``age_periodic`` with a limit of 2 nacks                     559,940      16 s    Fails: 3 nacks
``age_periodic_pair`` with a limit of 2 nacks                1,087,980    32 s    Pass
``age_periodic_single`` with a limit of 2 nacks              618,676      16 s    Pass
``round_robin_only`` with age arbitration and a limit of 3   164,980      4 s     Pass
nacks
``age_periodic`` with the periodic source every 11 cycles    over         300 s   Not finished
(``PERIODIC_PERIOD=11``)                                     10,200,000
``round_robin_only`` as it was before the link stage (full   over         300 s   Not finished
network, limit of 3 nacks)                                   10,110,000
============================================================ ============ ======= ==================================

The last run also did not finish in 300 s (over 10,510,000 states) with the
models as they were before the link stage, although an earlier run with those
models had failed as intended at 1,986,723 states in 50 s. A failing run ends
at the first error its threads reach, and this one could end late, so it was
cut to one entry for core 0, with reads only, and a limit of 8 nacks. It now
fails in seconds.

The runs in the next table were made before the link stage, with the 9-cycle
round trip, and have not been repeated with 11 cycles. The first three were
made with an earlier state of the pipeline model in which a nacked entry could
replay one cycle after its nack arrived, and the full-size periodic run before
the head bit ignored an entry confirmed in the same cycle. The message model
has not changed since, so its rows still hold.

============================================================ ============ ======= ==================================
Configuration                                                States       Time    Result
============================================================ ============ ======= ==================================
Replay count saturating at 3, reservation by input that      6,037,461    69 s    Pass with a limit of 3 nacks, so
idles its output (the plan's rule), two banks for core 0,                         the reservation, which needs a
no periodic source                                                                fourth nack, is never used
Count saturating at 1, the plan's rule, periodic source,     36,020,074   419 s   Fails: more than 8 nacks
limit of 8 nacks
Count saturating at 1, reservation by source that idles its  55,973,120   1,361 s Fails: more than 8 nacks
output, periodic source, limit of 8 nacks
Age arbitration, full network, periodic source, limit of     over         600 s   Not finished (one thread)
5 nacks                                                      11,130,000
Age arbitration, full network, no periodic source            over         300 s   Not finished
                                                             10,950,000
``input_reservation`` with core 0 reading only               2,797,344    82 s    Pass, so the run no longer
                                                                                  fails
``input_reservation`` with one entry for core 0              504,556      27 s    Pass
``input_reservation`` with core 2 idle                       352,876      21 s    Pass
Message model, age arbitration, 2 entries for core 1         over         300 s   Not finished
                                                             35,970,000
``messages_periodic`` with core 0's reads of bank 1          12,787,664   137 s   Pass
The same with a limit of 2 nacks                             8,998,338    93 s    Fails: 3 nacks
``messages_periodic`` with a limit of 2 nacks                2,530,092    101 s   Pass
============================================================ ============ ======= ==================================

The times were taken with 1 to 4 threads on a shared machine and are only a
guide.

What the model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~

* Stage-2 collisions and the fourth input of every switch. A radix-2 arbiter
  sees one loser per cycle where a radix-4 one sees up to three, which is why
  the replay-count runs saturate the count at 1 instead of 3.
* More than 2 entries per core, and more than one entry for cores 1 and 2.
* The second entry of core 0 while cores 1 and 2 are both active (see
  `Size of the runs`_).
* The response path. Responses follow the grant delay lines with a fixed
  latency, so a request that reached its bank once has one response. The
  message model covers the response steering.
* Output enables other than that of ``token_disabled``, ``hold``, resets,
  tags and addresses.
* Writes by cores 1 and 2, so the case of a word written by another core
  between two accesses of core 0 is not exercised.
* A periodic source at the replay period. The source returns every 8 cycles,
  and a run with it at 11 cycles did not finish within five minutes.
* Core 0's second entry and writes in ``round_robin_only``, which fails
  without them.
* With age arbitration and the periodic source, the source starts in one
  phase of the prescaler. The cores start in any cycle, so every phase between
  the cores and the source is covered.
* Ages that saturate after a long wait. Most runs stop with an error when a
  request is held through 8 wraps of the prescaler, while the RTL saturates the
  age at 62 after 496 cycles. The runs with ``AGE_LIMIT=1`` stand for requests
  that have all saturated, but not for a mix of saturated and younger ones.
* The token's scale. The slot counter has 24 cycles and three holders, not 64
  and 64, and a core makes at most 3 choices before its request must be
  chosen, not 13. The bound of 859 cycles itself is checked only by the
  reference model.
* A token for the periodic source, and an output whose enable is set again.
  ``token_disabled`` holds bank 1 disabled for the whole run.

Counterexamples
~~~~~~~~~~~~~~~

The traces of ``saturated_no_token`` and ``short_token_lead`` are those of
runs with the script's defines. The traces of ``no_window``, ``short_window``
and ``no_nack_bypass`` were found without the token. With the token these runs
fail on the same check, and their traces were not examined. A failing run
stops at the first error its threads reach, so another run may give another
trace of the same kind.

``no_window``
  Core 0 accepts two reads of bank 0 in consecutive cycles. The first loses at
  stage 3 to a read of core 2. Without the window the second, one cycle behind
  and not a head, is granted and reaches the bank first.

``short_window``
  The window is 8 cycles, one short. Core 0's read A of bank 0 is issued at
  edge ``e`` and loses stage 3 in cycle ``e+5`` to a read of core 2, which
  opens the window for cycles ``e+6`` to ``e+13``. Core 0 accepts a second read
  B of bank 0 in cycle ``e+8``, which bypasses into the issue register at edge
  ``e+9`` as a non-head, because A's nack only arrives in cycle ``e+9``. B
  reaches stage 3 in cycle ``e+14``, one cycle after the window has closed,
  and reaches the bank before A's replay, which was issued at edge ``e+11``.
  With the 9-cycle window B is nacked in cycle ``e+14``.

``no_nack_bypass``
  Core 0 sends A and B to bank 0 in consecutive cycles. A passes, and B loses
  stage 1 to a read of core 1. In cycle ``e+9``, when B's nack arrives, core 0
  accepts C to bank 0. If the issue choice does not see that nack, B still
  counts as flying, and C is issued at edge ``e+10`` while B replays at edge
  ``e+11``. C reaches stage 1 10 cycles after B's nack, when the window has
  just closed, and overtakes B.

``saturated_no_token``
  Core 1's read of bank 0, accepted in cycle 1, loses four attempts to the
  new reads of cores 0 and 2 and to the periodic source, all at age 0. It is
  still held when the prescaler wraps for the seventh time, in cycle 55. With
  the token, core 1's choice in cycle 14 takes this request and issues it with
  age 1 in cycle 25, and every stage grants it.

``short_token_lead``
  The choice comes 10 cycles before the token cycle. Core 0's read of bank 0
  is nacked and replays from cycle 14, which is also its choice cycle, so it
  is chosen while the replay is in flight. The result of that replay arrives
  in cycle 24, its token cycle, and the entry is not eligible. With a lead of
  11 cycles every attempt made up to the choice has its result before the
  token cycle.

``round_robin_only``
  Core 2 reads bank 0 and is nacked at stage 3 every 11 cycles. Core 1 sends a
  new read of bank 0 every 11 cycles, issued at the same edge as core 2's
  replay, so both reach stage 3 in the same cycle on inputs 0 and 1. Between
  two of these meetings the periodic source on input 2 is granted alone at
  least once, because its period of 8 cycles is shorter than the replay, and
  that moves the pointer to input 0. Core 1 therefore wins every meeting, and
  core 2's ninth nack arrives in cycle 98, where the run stops. Nothing in the
  pattern ends it, so core 2 is never granted. Age arbitration in the same
  network keeps every request within 3 nacks.

``input_reservation``
  This trace was found while a replay took 8 cycles. With the 9-cycle replay
  the same rule passed with a limit of 6 nacks, so the run is no longer in the
  script, and it has not been run with the 11-cycle round trip. The reservation
  is kept for an input and lets other inputs through while its owner is away.
  The trace enters a loop of 24 cycles in which core 1's request to bank 0 is
  nacked every 8 cycles. Core 1 and core 0 replay in the same cycles, so core 0
  wins stage 1 and stage 1 is reserved for core 1. Four cycles later core 0's
  request takes the stage-3 output that was reserved for input 0 on behalf of
  core 1, because it arrives on the same input. In the next two rounds core 1
  passes stage 1 but loses stage 3 to core 2 and then to the periodic source,
  which by then holds the reservation, and core 1's nack reserves stage 3 for
  input 0 again.

The plan's rule
  With the count saturating at 1, the reservation by input that idles its
  output lets a request exceed 8 nacks. The trace shows the same stealing of a
  stage-3 reservation by the other core of the same stage-1 switch. The run
  takes longer than five minutes and is not in the script. It dates from the
  8-cycle replay and has not been repeated since. Keeping the owner by
  source and letting other inputs through while the owner is away gives a
  bound of 6 nacks in the same network. Keeping the owner by source but idling
  the output still exceeds 8 nacks, because stage 1 and stage 3 are then
  reserved for different cores at the same time.

Message model
-------------

The message model has the same three cores, two stages and bank ports as the
pipeline model but no clock. Requests, replays, grants, nacks and responses are
messages in queues between the core ports, the switches and the banks, and any
interleaving of their delivery is explored. A request meets the other requests
that are at the heads of the switch inputs when the switch acts. The ordering
window is opened by a nack and closed by a window-end message that the core
sends when the nack arrives, so it follows every request that the core sent
before it, which stands for the fixed round trip of the pipeline. A message
that its receiver does not expect (a result for an entry that is not in
flight, a second result for one issue, a response that no request is owed, a
window end without an open window) fails an assertion.

Core 0 has 2 entries, writes bank 0 and reads banks 0 and 1. Cores 1 and 2
have 1 entry each and read bank 0. Ages count nacks and saturate at 3. The
model checks order per core and bank, the data of core 0's reads, one response
per accepted request and, in the periodic run, at most 3 nacks for every
request of cores 0 and 1. Rumur's deadlock detection is on.

The model has no clock, so the link stage changes none of its rules. The round
trip appears only in the age, which the model raises by one unit per nack. A
replay of 11 cycles raises the age of the RTL by one or two units of 8 cycles,
as a replay of 9 cycles did, so the model is the same as before the link stage
and gives the same state counts.

The message model has no token. The token is a rule about cycles, and its
ages, passes and slot counter have no meaning without a clock.

With 2 entries for core 1 and age arbitration, the model did not finish within
five minutes (over 35,970,000 states). Core 1 has 1 entry in every run, which
still lets it collide with core 0 at stage 1. The script makes two runs:

===================== ======================= ===============================================
Run                   Defines                 Contents
===================== ======================= ===============================================
``messages``          ``ARBITER=2``           Any contender may win at either stage. This
                                              contains age and round robin arbitration, and
                                              no rule's guard reads a pointer, so order, data,
                                              one response and freedom from deadlock hold for
                                              every arbitration.
``messages_periodic`` ``PERIODIC=1``,         Age arbitration, and core 2 stands for a
                      ``CORE0_BANK1=false``   periodic stream whose requests stay at age 0.
                                              Core 0 does not read bank 1.
===================== ======================= ===============================================

Without core 0's reads of bank 1 the periodic run has about a quarter of the
states, but it no longer reaches its bound. With those reads a request is
nacked 3 times (a read of bank 1 by core 0 that loses stage 1 to core 1 three
times). Without them no request is nacked more than twice, and a run with a
bound of 2 passes. The 3-nack case is kept as a run outside the script.

Decisions
---------

The following rules were fixed while writing the models, and the RTL must
follow them.

* The nack that arrives in cycle ``e+9`` is used by the issue choice of that
  cycle. The nacked entry is then waiting and, when it is the oldest entry to
  its bank, already the lead, so a younger request to that bank is not issued
  at edge ``e+10``. The entry itself is eligible from the next cycle and
  replays at edge ``e+11`` at the earliest. Without the early block, order
  fails (``no_nack_bypass``).
* The head bit ignores an entry confirmed in the same cycle, for a new request
  that bypasses into the issue register as for a replay, because that entry
  has already reached its bank.
* An entry released at edge ``n`` is counted for ``core_req_ready`` from
  cycle ``n`` on, and a request accepted in cycle ``n`` takes an entry that was
  already free in that cycle.
* The window lasts 9 cycles, the time from a request's issue to the arrival
  of its nack at the core port. With 8 cycles order fails (``short_window``).
* Every nack renews the window of its input and output pair, a window nack
  included, and a window nack happens before arbitration, so the nacked
  request takes no part in it.
* Outputs arbitrate by age: the oldest request wins, round robin among equal
  ages, with the pointer moving past every winner, and no reservation. The age
  counts the wraps of a prescaler common to every tile since the request was
  accepted, and the request carries the age it had at issue. In the reduced
  network this gives at most 3 nacks per request against a periodic source
  (the specification allows 5) and completion within 64 cycles.
* The token entry is chosen 11 cycles (``RESULT_DELAY + 2``) before its token
  cycle. An attempt issued in the choice cycle then has its result in the
  cycle before, so the entry is out of flight when its token cycle comes. With
  10 cycles the token can find its entry in flight (``short_token_lead``).
* Between its choice and its token cycle the token entry blocks younger
  entries to its bank as any waiting entry does, and in its token cycle it is
  the only eligible entry, so no new request bypasses into the issue register
  in that cycle.
* If a replay count with a reservation were used again, the reservation must
  be kept for the source core of the nacked request, derived from the input
  and the source digits, and not for the input. It is cleared when that core's
  request at the top count is granted there, and the output grants other
  requests by count and round robin while the owner is not present. With the
  8-cycle replay both parts were needed: by input the owner was taken over by
  other cores of the same input (``input_reservation``), and an output that
  idles while its owner is away let two stages hold reservations for different
  cores.

Bench cases
-----------

Each counterexample is a directed testbench case on the full block. Cycle
``n`` is the acceptance cycle of the first request. Core ``c`` and bank ``b``
are written as base-4 digits as in :doc:`interface`.

=================== ==============================================================
Case                Pattern and check
=================== ==============================================================
Window              Core 0 writes bank 0 in cycle ``n`` and reads it in cycle
                    ``n+1``. Core 4 (same stage-3 switch, other ``c1``) reads bank
                    0 in cycle ``n``. Run it twice, with one earlier request from
                    core 0 or core 4 to bank 0 to set the stage-3 pointer either
                    way. Bank 0 must see core 0's write before its read, and the
                    read must return the written data.
Nack in issue       Core 0 sends A and B to bank 0 in cycles ``n`` and ``n+1``.
choice              Core 4 reads bank 0 in cycle ``n+1`` so that B loses stage 3
                    in cycle ``n+7``. Core 0 presents C to bank 0 in cycle
                    ``n+11``, when B's nack arrives. Bank 0 must see A, B, C in
                    that order, and C must not be issued at edge ``n+12``.
Short window        Core 0 reads bank 0 in cycle ``n``, and core 4 reads it in
                    the same cycle so that core 0's read loses stage 3 in cycle
                    ``n+6``. Core 0 reads bank 0 again in cycle ``n+9``, which
                    reaches stage 3 in cycle ``n+15``, the last cycle of the
                    window. Bank 0 must see core 0's reads in order. Run it
                    with each setting of the stage-3 pointer.
Periodic            Core 4 reads bank 0 and keeps replaying. Core 8 (a third
competitor          stage-3 input) reads bank 0 every 8 cycles, replaying until
                    granted. Core 1 sends a new read of bank 0 every 11 cycles,
                    timed to meet each of core 4's attempts at stage 3. Core 4
                    must complete with at most 3 replays.
Reservation by      Cores 0 and 1 (one stage-1 switch) each keep one request to
input               bank 0 replaying in the same cycles, core 4 issues a new read
                    of bank 0 every 24 cycles, and core 8 (a third stage-3 input)
                    reads bank 0 every 8 cycles, replaying until granted. Every
                    request must complete. The largest replay count is recorded
                    (the model gives 3 for its reduced network).
=================== ==============================================================
