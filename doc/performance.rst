Performance
===========

The throughput, latency and replay figures on this page come from the
cycle-level reference model ``model/icn_model.py`` (Python 3, standard library
only). The RTL testbench measures the same figures separately on the RTL and
the netlists, and only the testbench figures are judged against the
specification's limits.

Reference model
---------------

The model holds the 64 core ports with their replay entries, the 48 request
switches of the eight tiles, the 64 bank ports and the mirrored nack and
response paths. It advances them one ``clk`` cycle at a time with the register
boundaries of the pipeline, so a request accepted in cycle 0 reaches its bank
in cycle 7 and its response leaves the core port in cycle 16. Every stage-1 to
stage-2 link has its link stage, in both directions, so stage 2 decides in
cycle 4 and a nack reaches the core port 9 cycles after its request was issued.
The switch connections are built from the tile link numbering (relative digits,
long and short link indices and the top-level wiring) and are compared with the
butterfly digits before a run starts. Each switch rewrites the route field as
the RTL does, and stage 3 forms ``bank_req_source`` from it. Nacks and
responses return through per-input grant delay lines of the RTL's lengths, so a
wrong delay shows up as a misplaced nack or response.

The model carries no data, addresses or tags, and it leaves out APB, resets,
clock gating and test logic. Output enables can be cleared for a run from the
command line (``--disable`` with enable indices, ``--enable-at`` with the cycle
at which they return).

Where the rules leave a choice, the model takes the following one:

* An entry whose nack arrives in cycle ``e+9`` blocks younger requests to its
  bank in that cycle's issue choice and can itself be chosen from cycle
  ``e+10``, so a replay costs 11 cycles. A younger request to the same bank
  issued at edge ``e+10`` without the nack would reach the switch one cycle
  after the 9-cycle window has closed and could overtake the nacked one.
* The age of a request is ``min(63, floor(c/8) - floor(a/8))``, with ``a`` the
  acceptance cycle and ``c`` the cycle of the issue choice. The RTL counts the
  same prescaler ticks and may start one tick lower.
* A nack of any cause (disabled output, window or lost arbitration) opens the
  window on its input and output.

Checks
~~~~~~

Every run checks the following and ends with ``MODEL FAIL`` and exit status 1
when one of them is violated.

====================== ========================================================
Check                  Fails when
====================== ========================================================
Order                  A request reaches its bank, or its response reaches the
                       core, before an older request of the same core to the
                       same bank
One response           A request is answered twice, or is unanswered once the
                       block is idle after traffic stops
Nack return            A nack reaches a core port that issued nothing 9 cycles
                       before, or two nacks meet on one return wire
Routing                The bank or the ``bank_req_source`` formed from the
                       route field differs from the request's own
Progress               The block is not idle 20,000 cycles after traffic stops
Replay bound           A request of the periodic pattern is nacked more than 5
                       times (the specification's bound), or any request more
                       than ``--replay-bound`` times where that option is given
====================== ========================================================

Traffic patterns
~~~~~~~~~~~~~~~~

=============== ===============================================================
Pattern         Traffic
=============== ===============================================================
``permutation`` Core ``c = (c2, c1, c0)`` requests bank ``(c0, c2, c1)`` in
                every cycle (conflict-free)
``random``      Every core keeps a request to a uniformly random bank pending
                and draws a new bank after each acceptance
``hotspot``     As ``random``, over banks 0 to 3
``periodic``    Core 1 requests bank 1 in even cycles, core 2 requests bank 2
                in odd cycles, and core 0 reads bank 8 whenever it holds no
                entry
``latency``     One request in the block at a time, 16 cycles apart, each core
                in turn to a spread of banks
=============== ===============================================================

Traffic runs for 12,000 cycles, after which ``core_req_ready`` is held low and
the model runs until the block is idle. Rates count the requests accepted in
cycles 3,000 to 11,999, per core that offers traffic (64, or 3 for
``periodic``), because the rate is higher at first while the replay traffic
builds up. Replay and turnaround figures cover every request of the run. Turnaround is
the number of cycles from acceptance to ``core_rsp_valid`` (16 without
contention).

Results
-------

The figures below were produced by the model of commit 696d545 with seed 1 and
12,000 cycles of traffic, by::

    for entries in 6 7 8; do
      for pattern in permutation random hotspot periodic latency; do
        python3 model/icn_model.py --pattern $pattern --entries $entries --seed 1
      done
    done

Each run takes 2 to 13 s. Every run passed its checks. The ``latency`` pattern
gives a request latency of 7 cycles, a response latency of 7 cycles and a
turnaround of 16 cycles at every entry count, with no nack. That meets the
specification's limit of 7 cycles each way with no margin.

Accepted requests per core per cycle:

======= =============== ========== =========== ============
Entries ``permutation`` ``random`` ``hotspot`` ``periodic``
======= =============== ========== =========== ============
6       0.545           0.295      0.0235      0.129
7       0.636           0.320      0.0257      0.139
8       0.727           0.341      0.0291      0.149
======= =============== ========== =========== ============

The random rate moves little with the seed. The same runs of ``random`` with
``--seed 2`` and ``--seed 3`` give 0.294 and 0.296 with 6 entries, 0.319 and
0.322 with 7, and 0.341 and 0.340 with 8.

Most replays of one request (the permutation has none):

======= ========== =========== ============
Entries ``random`` ``hotspot`` ``periodic``
======= ========== =========== ============
6       8          55          4
7       8          79          4
8       8          87          4
======= ========== =========== ============

Turnaround in cycles, 99.9th percentile and most (the permutation gives 16
and 16):

======= ========== =========== ============
Entries ``random`` ``hotspot`` ``periodic``
======= ========== =========== ============
6       71 / 105   687 / 1003  64 / 64
7       73 / 104   939 / 1214  64 / 64
8       82 / 104   1171 / 1511 64 / 64
======= ========== =========== ============

Entry count
~~~~~~~~~~~

The specification requires 0.6 requests per core per cycle conflict-free and
0.3 under uniform random traffic. Seven entries is the smallest count that
reaches both, with 0.636 and 0.320, a margin of about 6% on each. Six entries
give 0.545 and 0.295 and reach neither. The requirements state their rates for
6 entries, and no 6-entry design with the link stage reaches them, because the
conflict-free rate of 6 entries is 6/11. The model's default is 7 entries. Only
the testbench figures on the RTL are judged against the limits.

Under the periodic pattern a request of core 0 is nacked at most 4 times,
inside the specification's bound of 5, and completes within 64 cycles. The
hot spot has no bound. With 7 entries one request was nacked 79 times and
waited 1,214 cycles. In these runs the worst case grows with the entry count,
because more requests contend for the same four banks.

What limits the rates
~~~~~~~~~~~~~~~~~~~~~

Under the permutation no request is nacked, and the rate is the entry count
over the 11 cycles for which an entry is held (``REPLAY_ENTRIES / 11``). The
link stage adds two of those cycles, one on the request path and one on the
nack path.

Under random traffic the rate is set by replays, because each nack costs the
entry another 11-cycle round trip. Four cores share each stage-1 output and
sixteen share each later one, so about half of the attempts lose somewhere on
the path.

Under the hot spot the four banks could take 4 requests a cycle (0.0625 per
core). They are reached through the four links into one stage-3 switch, and
collisions at stage 2 and stage 3 leave less than half of that in use.

Earlier arbitration rules
~~~~~~~~~~~~~~~~~~~~~~~~~

The first rules used a two-bit replay count with a reservation of an output for
the input of a request nacked at count 3. The same model and command gave these
figures with 6 entries, before the replay cost was corrected from 8 cycles to
9 and before the link stage (with 9 cycles, age priority gave 0.331, 8 and
471). They have not been rerun with the 11-cycle round trip:

=================================== ============ =========== ==============
Rule                                ``random``   Most random Most hot-spot
                                    rate         replays     turnaround
=================================== ============ =========== ==============
Reservation idles the output until  0.227        88          2,589
the owner returns
Reservation only while the owner's  0.331        18          8,182
request is present, handed to
waiting inputs in turn
Age priority, no reservation        0.331        10          1,225
=================================== ============ =========== ==============

The first rule fails the required 0.3. The second meets it, but one request
could wait over 8,000 cycles under a hot spot, because the reservation was
held by an input rather than a request, so other requests of the same input
used it. With 4 and 7 entries the first rule also starved core 0 of the
periodic pattern until traffic stopped.
