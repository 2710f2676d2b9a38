Design review
=============

The plan was reviewed before design work by working concrete cases through it:
area and pin counts against the floorplan, timing budgets across boundaries
and corners, the clock and power plans, and the design's own hazards. Each
fault that could be shown is a row below, with the case that fails, its
severity, the fix taken into the specification, and the test or run that
covers it. Rows R11 and R12 come from a second reading of the plan and the
requirements, and rows R13 to R15 from a reading of the revised plan, which
adds a register stage to every stage-1 to stage-2 link, against the
requirements and the results of the first full pass. Row R16 is the fault
that the token (specification, Token) mends, and rows R17 to R20 come from a
reading of the token rules against the requirements, worked by hand and
checked on a cycle model of the rules as written.

Cases that were worked through without a fault: the routing digits and link
targets, core 0 to bank 63 and back (response in cycle 14), both 6-cycle
latencies, nack alignment and identification by arrival cycle, response
steering from delayed grants, write-then-read order with either request
nacked, the conflict-free permutation at 0.67, edge pin counts against M5
tracks, the port paths at 380 ps, cross-tile hold at FF, and uniform random
throughput (about 0.37). The split of the IR limit between the levels could
not be judged from the plan, because tile power density was too uncertain.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - Core 0 streams to bank 0 with six entries. The first request loses at
       stage 3 to a single read from core 4. The five followers are nacked by
       the window and renew it, each replay round passes only the head, and
       the stream stays near 0.11 requests per cycle instead of 0.67. The open
       window also nacks other cores' followers on that input.
     - High
     - After a nack the core port replays only the oldest request to that
       bank (the lead) and holds every younger one until the lead is
       confirmed, so the followers arrive after the window has closed.
     - Pipeline model, one core streaming to one bank with one collision.
       Testbench run ``test=same_bank`` measures the stream's rate.
   * - R2
     - Cores 1 and 2 share a stage-1 switch with core 0 and stream to banks 1
       and 2 in even and odd cycles. Core 0's read of bank 8 reaches stage 1
       in an odd cycle and loses, and its replay returns in an odd cycle
       again, for ever. The same holds at stage 3 under a hot spot.
     - High
     - Saturating replay count with highest-count-first arbitration, and a
       reservation of the output for the input of a request nacked at count
       3. The models show a bound on replays.
     - Both protocol models with three requesters and a periodic competitor.
       Testbench run ``test=hotspot`` with the periodic pattern, asserting a
       bound on the response time of every request.
   * - R3
     - ``rst_n`` falls in cycle 7 after a write was accepted with tag 5. The
       entry is cleared, no response returns, and the core cannot tell whether
       the write was done. With asynchronous assertion, ``bank_req_valid`` and
       ``core_rsp_valid`` could also fall inside the clusters' setup window.
     - High
     - Synchronous reset of every register but the synchronizers. The
       specification states that a main reset alone discards requests in
       flight, and ``hold`` with ``idle`` allows a drained reset.
     - Testbench run ``test=reset`` (main reset alone in mid-traffic, no
       output change between edges, first access after reset) and
       ``test=apb`` (reset after ``hold`` and ``idle``, every request
       answered).
   * - R4
     - The kit's scan flip-flops have no reset pin, and its flip-flop with
       asynchronous set and reset has no scan version, so every register with
       an asynchronous reset would fall off the chains.
     - Medium
     - Synchronous reset everywhere except the synchronizers, which stay off
       the chains and are bypassed in ``test_mode``.
     - Scan swap in the placed database; the floorplan and scan check counts
       non-scan flip-flops (only the synchronizers may remain).
   * - R5
     - An output is disabled over APB while six of a core's requests are
       routed through it. They replay without end, the core's ready stays low
       for every bank, and the requests get no response until the output is
       enabled again.
     - Medium
     - The specification states the outcome: replay until enabled, then
       exactly one response each. Enables are changed with the block held and
       idle.
     - Testbench run ``test=apb``: disable an output under traffic, check the
       stall and the nack counters, enable it, check every request answered
       exactly once.
   * - R6
     - While ``rst_n`` is held low, an APB read of a nack counter waits for an
       acknowledge that never comes, and ``apb_pready`` stays low. A reset that
       cuts the acknowledge short can also let a write issued before the reset
       land after it.
     - Medium
     - The main reset state is synchronized into ``pclk``. During a main reset
       an access completes at once with ``apb_pslverr``. Either reset returns
       both ends of the handshake to idle, and a write that had crossed takes
       effect with its own data.
     - Testbench run ``test=reset``: APB access during a main reset, and each
       reset in each phase of the handshake.
   * - R7
     - The six-pitch link from tile 0 to tile 6 (1.4 mm) has about 690 ps of
       wire after clock-to-output, OCV and uncertainty, or 0.49 ns per mm. M6
       with LVT repeaters gives 574 ps and passes. M6 with RVT (700 ps), M4
       (770 ps or more) and M2 fail, and a 100 um spine forced 141 four-pitch
       wires onto M2.
     - High
     - The spine script assigns layers by span. The spine grows to about
       120 um and the block to about 1,760 x 170 um.
     - Top-level placement and global route: slack per link by span, layer
       use at the centre cut, overflow.
   * - R8
     - The rule to set the entry count nearest 28,500 cells would pick 5
       entries once the tile synthesizes above about 29,050 cells at 6. Five
       entries give 0.56 requests per cycle, under the required 0.6.
     - High
     - ``REPLAY_ENTRIES`` is set within 6 to 8. Where the tile stays off the
       estimate, the planned size is corrected in the documents.
     - First synthesis cell count in the run records; testbench figure
       ``permutation_rate`` at the chosen count.
   * - R9
     - The 80 links span 192 tile pitches (4.1 m of wire) and need about
       21,600 repeaters, so the top comes near 25,000 placed cells against its
       estimate of 14,000.
     - Medium
     - The top's size in the specification counts the repeaters, and the
       spine keeps placement rows for them.
     - Top placement cell count and spine row utilization in the run records.
   * - R10
     - A 59-bit request link is enough only if each stage replaces its spent
       route digit with a source digit.
     - Low
     - Written into the specification. The link carries 65 bits, including
       the 6-bit age that replaced the planned replay count.
     - Testbench check of ``bank_req_source`` for every core and bank pair in
       the permutation and random runs.
   * - R11
     - The 380 ps port budgets need a clock reference. The clock reaches the
       tiles' port registers about 0.45 ns after the ``clk`` pin. Counted from
       the pin, outputs keep only about 90 ps for their own path, and inputs
       that change at 0 ns need large hold delays. Counted from the registers'
       arrival, the block passes only if the clusters clock their port
       registers equally late, and nothing told them to.
     - High
     - Port delays count from the mean clock arrival at the port registers
       (``at_mean_arrival`` in the constraints). The insertion delay at the
       port registers and its tolerance, per corner, are stated in the
       integration notes as a requirement on the clusters.
     - Constraints of both levels. The insertion delay per corner is measured
       on the built clock tree and recorded in the integration notes. After
       the top's tree (top-r4), the clock's 5% variation on the top's
       reference register and on each tile's pin took 44 ps of hold at every
       cluster input, so the tile's constraints held its cluster inputs
       50 ps longer than the specification's budget asks (tile-r5). On
       top-r13's global route 2,124 inputs still missed hold by up to
       10.9 ps, and the tile now holds them 70 ps longer. The tile's tree
       stage mends that hold (tile-r10j, signed off), and on its views
       top-r14's global route meets hold at every cluster input (+7.2 ps
       at FF, not yet detail-routed).
   * - R12
     - If the APB reset synchronizer's output drove the APB registers
       directly, its asynchronous assertion could reach the crossing's data
       registers in one ``pclk`` cycle and its request register in the next.
       The ``clk`` side would then see a request with cleared data and write
       zeros into an enable word, so every request through those outputs
       would be nacked after an APB-only reset.
     - High
     - The synchronizer output passes two more ``pclk`` registers and only the
       last one resets the APB registers, so assertion is timed and reaches
       every APB register in one cycle. The crossing's data registers have no
       reset, so a reset can only lower the request.
     - Testbench run ``test=reset`` (APB reset in each cycle of a register
       write, enable words read back afterwards) and the crossing check of
       sign-off.
   * - R13
     - The revised plan still gave a 7-cycle ordering window. Core 0 issues
       R1 to bank ``b`` at edge 1 and R2 (head bit 0) at edge 9. Stage 3 nacks
       R1 in cycle 6 and the window covers cycles 7 to 13. R2 reaches stage 3
       in cycle 14, wins and reaches the bank in cycle 15, while R1's replay,
       issued at edge 12, arrives in cycle 18, so the bank sees R2 first.
     - High
     - The window is 9 cycles, stated once: a request issued at edge ``e``
       learns of its nack in cycle ``e+9``.
     - The pipeline protocol model at the 11-cycle round trip passes order,
       data, one response per request, deadlock and the replay bound, and
       fails on order with the window one cycle short (``make model``, runs
       ``age`` and ``short_window``). Testbench run ``test=window``: a
       same-bank train with a collision forced at stage 1, 2 and 3 and a
       follower in every cycle of the window and the one after, order and
       data checked at the bank (passes on the RTL of 0f50105, bench_r9; fails
       with the window set to 7).
   * - R14
     - The size rule still picked the count nearest the estimate, 6 entries,
       which give 6/11 = 0.55 requests per cycle on the permutation at the
       11-cycle hold, under the required 0.6.
     - Medium
     - ``REPLAY_ENTRIES`` is the smallest count from 7 to 8 at which the
       bench meets both rates. The requirements state the rates for 6
       entries, and no 6-entry design with the link stage reaches them.
     - Reference model at 7 entries: 0.636 conflict-free and 0.320 uniform
       random (6 entries: 0.545 and 0.295). Bench at 7 entries:
       ``permutation_rate`` 0.6365 and ``random_rate`` 0.3085 (bench_r9).
   * - R15
     - The plan added about 5,500 cells at the top for 4,944 link-stage
       flip-flops, each of which needs an inverter on the kit's ``DFFHQN``,
       plus clock buffers, about 10,000 cells.
     - Low
     - The top's planned size is raised by about 10,000 cells, and links are
       65 + 38 = 103 wires throughout.
     - Top synthesis: 15,095 cells, 77% of their area in flip-flops. Top
       placement on tile-r8's views: 68,253 placed cells, 49,103 of them
       link repeaters (top-r9 trial, ``runs/``); on tile-r9e's views with the
       lanes by span, 72,398 placed cells, 53,328 of them spine repeaters
       (top-r11, ``runs/``).
   * - R16
     - Age priority left waits unbounded. A replay comes exactly 11 cycles
       after the attempt before it, so requests that meet once meet at every
       attempt, and beyond 504 cycles every request ties and the round-robin
       pointers along a path move together. With all 64 cores spinning on one
       word of bank 22, 27 cores had no read answered after 6,000 cycles and
       the bank took one request per 11 cycles. Under a lasting hot spot a
       request waited over 5,000 cycles. With the enables of banks 22 and 55
       cleared, 117 requests on enabled paths were nacked at every attempt.
     - High
     - The token: one core in each cycle issues its chosen entry at age 63,
       which every stage grants. Normal ages saturate at 62. The bound is 859
       cycles from acceptance to response.
     - Testbench, all within 859 cycles and each failing on the RTL before
       the token: ``test=hotspot`` with every core spinning on one word of
       bank 22 (longest wait 469 cycles, 11.00 bank requests in 11 cycles),
       ``test=random`` with a sustained hot spot on bank 41 (473 cycles) and
       ``test=enable`` with banks 22 and 55 disabled (405 cycles on enabled
       paths, 825 cycles after ``W+4`` for the held requests), run
       bench_r10. Reference model patterns ``spin``, ``sustained`` and
       ``sweep`` with and without the token, and the pipeline protocol model
       runs ``token_saturated`` (passes) and ``saturated_no_token`` (fails as
       intended).
   * - R17
     - The interface still said that ages saturate at 63. A design that
       followed it lets a request stuck behind a disabled output tie with a
       token request at age 63 and win on round robin. With bank 0 disabled
       and traffic to banks 1 to 15, a cycle model of the rules nacked 4,515
       token requests on enabled paths in 12,000 cycles and waited 1,135
       cycles.
     - Medium
     - The interface states saturation at 62 and the token's age 63. The
       switches assert that one request at most carries age 63 in a cycle and
       that it is granted at every enabled output.
     - The switch assertions in every testbench run (bench_r10), seen to fire
       on two token requests in one cycle and on a reversed age comparison
       (``scripts/token_assert.sh``, in CI).
   * - R18
     - The rules did not tie the choice to the request. If the choice is kept
       as an entry index, a request that takes the entry after the chosen one
       is released is issued with the token and overtakes an older waiting
       request of its core to the same bank (35 order faults in 20,000 cycles
       of uniform random traffic in the cycle model).
     - Medium
     - The choice names the request and is dropped when it is released. The
       core port clears its token entry with the release.
     - The order check at the bank in every testbench run (bench_r10). The
       core port asserts that its token entry is ready whenever it is issued,
       and the assertion fires on a copy that chooses an entry behind an
       older one to its bank (``scripts/token_assert.sh``).
   * - R19
     - The issue slot of a token cycle without a token entry was not defined.
       Read as reserved, it delays a request accepted in that cycle on the
       conflict-free pattern to 8 cycles to its bank.
     - Low
     - Such a cycle issues as any other, including a request straight from
       the core.
     - Testbench runs ``test=latency`` (7 cycles each way) and
       ``test=workload`` (``permutation_rate`` 0.6365), bench_r10.
   * - R20
     - The interface gave no bound, no start value of the slot counter and no
       visible start for the bound after an enable is set again.
     - Low
     - The interface gives the bound, counted from cycle ``W+4`` of the write
       that sets the enable. The specification gives the counter's start (0
       in the first cycle after the main domain leaves reset).
     - Testbench run ``test=enable``, which checks the held requests against
       859 cycles from ``W+4`` (bench_r10).

