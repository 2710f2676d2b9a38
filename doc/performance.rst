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

The token follows the specification. Cycle 0 of a run is the first cycle out
of reset, so the slot counter reads ``c mod 64`` in cycle ``c``. Each entry
holds its pass flag and a token flag. Core ``n`` makes its choice in the cycles
in which the counter reads ``n - 11``, its token entry issues with age 63 when
the counter reads ``n``, and other requests issue with ages that saturate at
62. ``--no-token`` removes the choice and the token issue and leaves every
other rule, the saturation at 62 included, as it is.

Where the rules leave a choice, the model takes the following one:

* An entry whose nack arrives in cycle ``e+9`` blocks younger requests to its
  bank in that cycle's issue choice and can itself be chosen from cycle
  ``e+10``, so a replay costs 11 cycles. A younger request to the same bank
  issued at edge ``e+10`` without the nack would reach the switch one cycle
  after the 9-cycle window has closed and could overtake the nacked one.
* The age of a request is ``min(62, floor(c/8) - floor(a/8))``, with ``a`` the
  acceptance cycle and ``c`` the cycle of the issue choice. The RTL counts the
  same prescaler ticks and may start one tick lower.
* A nack of any cause (disabled output, window or lost arbitration) opens the
  window on its input and output.
* A request accepted in a choice cycle is not yet held, so that choice does
  not see it. Its pass flag is set at acceptance and stays set when that
  choice starts a new pass.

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
Token                  Two requests with age 63 meet at a switch, a token
                       request is nacked other than by a disabled output, or
                       a token entry is not a chain head
Wait bound             With the token, a request is answered more than
                       ``64 (2E - 1) + 27`` cycles after its acceptance, for
                       ``E`` entries (859 cycles at 7). For a request whose
                       path has a disabled output the count starts at
                       ``--enable-at``.
====================== ========================================================

The wait bound is the specification's argument for any entry count. Without
the token the run prints the number of requests over the bound and does not
fail on it.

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
``spin``        Every core reads one word of bank 22 and presents the next
                read in the cycle after each acceptance
``sustained``   A core without a pending request draws one with probability
                0.6 in each cycle, to bank 22 with probability 0.4 and else to
                a uniformly random bank, and keeps it pending until accepted
``sweep``       The stage-3 enables of banks 22 and 55 are cleared before the
                first request. Every core then sends one request to each of
                the 64 banks in its own random order. The enables are set
                again in cycle 12,000.
=============== ===============================================================

Traffic runs for 12,000 cycles, after which ``core_req_ready`` is held low and
the model runs until the block is idle. Rates count the requests accepted in
cycles 3,000 to 11,999, per core that offers traffic (64, or 3 for
``periodic``), because the rate is higher at first while the replay traffic
builds up. The bank rate of ``spin`` counts the requests that reach bank 22 in
the same cycles. Replay and turnaround figures cover every request of the run.
Turnaround is the number of cycles from acceptance to ``core_rsp_valid`` (16
without contention). The wait is the turnaround of a request whose path has
every output enabled. For a request behind a cleared enable it is counted from
the cycle in which the enable is set again.

Results
-------

Each figure below names its run as the model's command line. Every run uses
seed 1 and 12,000 cycles of traffic unless its row gives another seed, and
every run passed its checks. The runs of the first tables are::

    for entries in 6 7 8; do
      for pattern in permutation random hotspot periodic latency; do
        python3 model/icn_model.py --pattern $pattern --entries $entries --seed 1
      done
    done

A run takes 3 to 30 s. The ``latency`` pattern gives a request latency of 7
cycles, a response latency of 7 cycles and a turnaround of 16 cycles at every
entry count, with no nack. That meets the specification's limit of 7 cycles
each way with no margin.

Accepted requests per core per cycle:

======= =============== ========== =========== ============
Entries ``permutation`` ``random`` ``hotspot`` ``periodic``
======= =============== ========== =========== ============
6       0.545           0.302      0.0418      0.162
7       0.636           0.324      0.0420      0.177
8       0.727           0.343      0.0423      0.193
======= =============== ========== =========== ============

The random rate moves little with the seed. The same runs of ``random`` with
``--seed 2`` and ``--seed 3`` give 0.3005 and 0.3020 with 6 entries, 0.3223
and 0.3241 with 7, and 0.3426 and 0.3420 with 8.

Most replays of one request (the permutation has none):

======= ========== =========== ============
Entries ``random`` ``hotspot`` ``periodic``
======= ========== =========== ============
6       6          21          3
7       7          23          3
8       7          24          3
======= ========== =========== ============

Turnaround in cycles, 99.9th percentile and most (the permutation gives 16
and 16):

======= ========== =========== ============
Entries ``random`` ``hotspot`` ``periodic``
======= ========== =========== ============
6       68 / 92    229 / 291   49 / 57
7       71 / 98    251 / 276   49 / 57
8       73 / 96    279 / 323   51 / 57
======= ========== =========== ============

The model's wait bound is 731 cycles with 6 entries, 859 with 7 and 987 with
8, and every wait is far inside it.

Entry count
~~~~~~~~~~~

The specification requires 0.6 requests per core per cycle conflict-free and
0.3 under uniform random traffic. Seven entries is the smallest count that
reaches both, with 0.636 and 0.324, margins of 6% and 8%. Six entries give
0.545 and 0.302 and miss the conflict-free rate. The requirements state their
rates for 6 entries, and no 6-entry design with the link stage reaches them,
because the conflict-free rate of 6 entries is 6/11. The model's default is 7
entries. Only the testbench figures on the RTL are judged against the limits.

Under the periodic pattern a request of core 0 is nacked at most 3 times,
inside the specification's bound of 5, and completes within 57 cycles.

Waits under contention
~~~~~~~~~~~~~~~~~~~~~~

These runs use 7 entries. Each is run as given and again with ``--no-token``.
A core's silence is the longest time in which it held a request on an enabled
path and received no response.

============== ====================================== ======== ======== ==========
Traffic        Run                                    Longest  Requests Longest
                                                      wait     over 859 silence
============== ====================================== ======== ======== ==========
Hot spot       ``--pattern hotspot``                  276      0        85
\              ``--pattern hotspot --no-token``       1,015    9        485
Spinning cores ``--pattern spin``                     472      0        91
\              ``--pattern spin --no-token``          14,794   420      14,404
Sustained hot  ``--pattern sustained``                471      0        82
spot
\              ``--pattern sustained --no-token``     13,200   1,424    8,299
Cleared        ``--pattern sweep``                    365      0        192
enables
\              ``--pattern sweep --no-token``         12,094   228      11,390
============== ====================================== ======== ======== ==========

With the token every wait is inside the bound of 859 cycles. Under ``spin``
bank 22 takes a request in every cycle (bank rate 1.000) and each core gets
one response in 64 cycles. Each of the 448 requests held in the block waits
its turn at the bank, so the waits cluster near 448 cycles. In ``sweep`` the
requests to banks 22 and 55 are answered at most 92 cycles after their enables
return. Seeds 2 and 3 give longest waits of 472 and 472 for ``spin``, 459 and
453 for ``sustained``, and 409 and 403 (96 and 105 after the enables return)
for ``sweep``.

Without the token the model reproduces the starvation. Under ``spin`` bank 22
takes a request in only 18% of the cycles, and a core went 14,404 cycles
without a response. Under ``sustained`` single requests waited over 13,000
cycles. In ``sweep`` the requests behind the cleared enables keep replaying
at the saturated age, and requests on enabled paths that met them at stages 1
and 2 waited until the enables returned in cycle 12,000.

The closest approach to the bound came with more cleared enables, where each
core keeps several entries behind them and every pass spends tokens on them.
``--pattern sweep --disable 128,137,150,165,183,191`` (six stage-3 outputs)
gives a longest wait of 790 cycles, and ``--pattern sweep --disable
150,183,5,70 --seed 4`` (two stage-3 and two stage-1 outputs) 771 cycles.

What limits the rates
~~~~~~~~~~~~~~~~~~~~~

Under the permutation no request is nacked, and the rate is the entry count
over the 11 cycles for which an entry is held (``REPLAY_ENTRIES / 11``). The
link stage adds two of those cycles, one on the request path and one on the
nack path. Under the permutation every token entry is a request already in
flight, which is confirmed before its token cycle, so the token leaves the
rate unchanged.

Under random traffic the rate is set by replays, because each nack costs the
entry another 11-cycle round trip. Four cores share each stage-1 output and
sixteen share each later one, so about half of the attempts lose somewhere on
the path.

Under the hot spot the four banks could take 4 requests a cycle (0.0625 per
core). They are reached through the four links into one stage-3 switch, and
collisions at stage 2 and stage 3 leave about two thirds of that in use.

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
