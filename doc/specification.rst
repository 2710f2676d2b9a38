Specification
=============

Heathfield-ICN is the shared-L1 interconnect of one group of 64 cores. It
connects the cores to 64 word-interleaved SRAM banks through a three-stage
butterfly of radix-4 switches and returns each response along the path that its
request took. The banks sit in the neighbouring compute clusters, so the block
holds no memory. It runs at 1.06 GHz (943 ps) in ASAP7 and is built as eight
identical hardened tiles (``icn_tile``, instances ``u_tile_0`` to ``u_tile_7``)
under a top level (``icn_top``) that holds the cross-tile links, the APB
register block and the reset and configuration distribution.

The ports, the register map and the ordering rules seen by the clusters are
given in :doc:`interface`. This page gives the function and pipeline behind
them, the clocks and resets, and the floorplan, timing and power plans with
their derivations.

Routing
-------

Write core ``c`` and bank ``b`` as three base-4 digits, ``c = (c2, c1, c0)``
and ``b = (b2, b1, b0)``. A request crosses three stages of sixteen 4x4
switches:

======= ==================== ================= ==================================
Stage   Switch               Inputs            Routes on digit, to
======= ==================== ================= ==================================
1       ``(c2, c1)``         cores ``c0``      ``b2``: stage-2 switch
                                               ``(b2, c1)``, input ``c2``
2       ``(b2, c1)``         ``c2``            ``b1``: stage-3 switch
                                               ``(b2, b1)``, input ``c1``
3       ``(b2, b1)``         ``c1``            ``b0``: bank ``b``
======= ==================== ================= ==================================

Every core reaches every bank on exactly one path. The permutation
``b = (c0, c2, c1)`` uses every switch output exactly once per cycle, so it is
conflict-free and sets the peak rate.

Tile ``t`` holds cores and banks ``8t`` to ``8t+7``, their core and bank
ports, and two switches of each stage: stage-1 switches ``(t>>1, 2(t&1)+k)``,
stage-2 switches ``(t>>1, 2(t&1)+k)`` and stage-3 switches
``(t>>1, 2(t&1)+k)`` for ``k`` = 0 and 1. A stage-1 switch keeps one output in
its tile and sends three to tiles ``t^2``, ``t^4`` and ``t^6`` (long links). A
stage-2 switch keeps two outputs and sends two to tile ``t^1`` (short links).
The top therefore carries 80 links: 48 long and 32 short.

Each tile receives its index on ``tile_id`` and numbers switch ports relative
to it, by XOR of the route digits with its own index bits, so the eight tiles
are one design with no position-dependent logic. The core port forms the full
6-bit source from ``tile_id`` and its own index. Each switch replaces the route
digit that it spends with a source digit that the next stage cannot derive
from its input index. A request therefore carries six bits of route and source
at every stage, and the stage-3 switch delivers the requester's index on
``bank_req_source``.

Link words
~~~~~~~~~~

A link is a forward request word and a return word. Both are registered at both
ends, with no logic between the sending register and the receiving one. Every
stage-1 to stage-2 link has a link stage (``icn_link_stage``) in the middle,
one register on each word with no logic and no clock gate. Only the request's
``valid`` and the return word's ``valid`` and ``nack`` take a reset. For a long
link it stands in the spine at the top, and for the local link of each stage-1
switch it stands inside the tile. Stage-2 to stage-3 links span one tile pitch
at most and have none.

================ ======= =====================================================
Forward field    Bits    Content
================ ======= =====================================================
``wdata``        31:0    Write data
``strb``         35:32   Byte strobes
``write``        36      Write flag
``tag``          40:37   Core's tag
``addr``         50:41   In-bank word address
``route``        56:51   Route digits still to spend, and source digits
``valid``        57      Request present
``head``         58      No older request of this core to this bank is held
``age``          64:59   Age of the request in units of 8 cycles, saturating
                         at 62, or 63 for the token request
================ ======= =====================================================

================ ======= =====================================================
Return field     Bits    Content
================ ======= =====================================================
``rdata``        31:0    Read data
``tag``          35:32   Tag
``valid``        36      Response present
``nack``         37      Set at the pins of the tile that drives the return
                         word in cycle ``n`` when the request that the other
                         tile drove onto the forward word in cycle ``n-6``
                         (stage-1 to stage-2 link) or ``n-2`` (stage-2 to
                         stage-3 link) was nacked
================ ======= =====================================================

Pipeline
--------

Cycle numbers count from the cycle in which the core port accepts a request
(cycle 0). Tile A holds the core, tile B the stage-2 switch and tile C the bank.
Paths that stay inside a tile take the same registers, so every request has
the same latency.

======= ============================================ =========================
Edge    Register                                     Place
======= ============================================ =========================
1       Issue register and replay entry              Core port, tile A
2       Stage-1 output (drives the link stage)       Tile A, top edge
3       Link stage, forward word                     Spine, near the middle
                                                     of the link (tile A for
                                                     the local link)
4       Stage-2 input                                Tile B, top edge
5       Stage-2 output (drives the short link)       Tile B
6       Stage-3 input                                Tile C, top edge
7       Stage-3 output, driving the bank port        Tile C, bottom edge
10      Bank-port register (read data, valid, tag)   Tile C, bottom edge
11      Stage-3 response mux output                  Tile C
12      Short-link return input                      Tile B
13      Stage-2 response mux output                  Tile B, top edge
14      Link stage, return word                      Spine (tile B for the
                                                     local link)
15      Long-link return input                       Tile A, top edge
16      Stage-1 response mux output, core port       Tile A, bottom edge
======= ============================================ =========================

The bank sees the request in cycle 7 and answers in cycle 9. The core sees the
response in cycle 16. Both directions take 7 cycles, which is the limit, so
neither path can take another register.

Each switch decides grant and crossbar select in one cycle: stage 1 in cycle 1,
stage 2 in cycle 4 and stage 3 in cycle 6. Every switch input has a one-bit
nack on the mirrored path, with one fixed latency from every stage. Stage 3
registers its nacks at edge 7. In cycle 7 tile B steers each returning nack to
the stage-2 input that was granted that output in cycle 4, ORs its own
stage-2 nacks delayed from cycle 4, and registers the result at edge 8. The
link stage registers it at edge 9. Tile A registers it at edge 10 and, in
cycle 10, steers it to the stage-1 input granted in cycle 1 and ORs its own
stage-1 nacks. The OR is safe because a request nacked at one stage never
reaches the next, so two nacks never share a wire in one cycle.

The core port therefore knows in cycle 10 whether the request issued at edge 1
was granted by every stage. A confirmed entry is released at edge 11,
``core_req_ready`` can rise in cycle 11 and the entry takes a new request at
edge 12. An entry is held for 11 cycles, so the conflict-free rate is
``REPLAY_ENTRIES / 11``. That is 0.55 with 6 entries, 0.64 with 7 and 0.73
with 8, against the required 0.6 (see Size).

The response switches have no arbitration. Each keeps, for every input, a
delay line of the output that the input was granted and whether it was
granted, long enough to steer the nack and then the response. The delays are
counted from the grant cycle:

======= ========== ================ ============== ============== ==============
Stage   Grant in   Nack steered in  Nack delay     Response       Response delay
        cycle      cycle            (cycles)       steered in     (cycles)
                                                   cycle
======= ========== ================ ============== ============== ==============
1       1          10               9              15             14
2       4          7                3              12             8
3       6          (own nack only)  0              10             4
======= ========== ================ ============== ============== ==============

A request nacked downstream returns a response word with valid low, so a stage
that granted it passes nothing to the core.

Core port
---------

The core port holds ``REPLAY_ENTRIES`` entries (7, used range 7 to 8, see
Size). An entry holds the request, its bank, its age, its state and its age
order. An accepted request takes a free entry at edge 1 and, when no older
entry is eligible, goes straight into the issue register at the same edge.

At most one request is issued per cycle. An entry is eligible when it is not in
flight, every older entry to the same bank is in flight, no older entry to
the same bank is a lead (below), and it is not a token entry waiting for its
token cycle (see Token). The oldest eligible entry wins the issue slot,
whether it is new or a replay. In the core's token cycle its token entry wins
the slot instead. The head bit of an issued request is 1 when no
older entry to the same bank is held, not counting an entry that is released
at the same edge.

A nine-deep shift register (``RESULT_DELAY`` = 9) remembers which entry was
issued at each edge. The nack bit that arrives in cycle ``e+9`` belongs to the
request issued at edge ``e``. Without a nack the entry is released at the next
edge. With a nack it returns to waiting. The nack already blocks younger
requests to the same bank in the issue choice of its arrival cycle, so none of
them is issued at edge ``e+10`` without knowing of it. Such a request would
reach the nacking switch one cycle after its window has closed and could
overtake the nacked one. The nacked entry itself is eligible from the next
cycle, so a replay is issued 11 cycles after the attempt before it, which keeps
the nack off the issue multiplexer's select. Results arrive in issue order, so
when a nack arrives every older request to the same bank already has its
result. If the nacked entry is then the oldest entry to its bank, it becomes
the lead. The lead replays as soon as it wins the issue slot, and every younger
entry to that bank, new or replayed, waits until the lead is confirmed. When
the confirmation of a lead issued at edge ``e`` arrives in cycle ``e+9``, the
younger entries become eligible in cycle ``e+10``, so the next of them is
issued at edge ``e+11``, 11 cycles after the lead's attempt.

``core_req_ready`` is a register. It is high in cycle ``n`` when an entry is
free after edge ``n``, ``hold`` is clear and the main domain is out of reset.

Ordering and replay
-------------------

Requests of one core to one bank take one path and must reach the bank in
acceptance order. A nack alone would break that order, because a younger
request one cycle behind can win where the older one lost. The head bit, the
ordering window and the lead rule keep it:

* After any nack on input ``i`` for output ``o``, a switch nacks every request
  on that pair whose head bit is 0 for the next 9 cycles (``WINDOW_CYCLES``).
  These nacks renew the window. Head requests always arbitrate.
* A request issued at edge ``e`` learns of its nack in cycle ``e+9``, so the
  requests issued at edges ``e+1`` to ``e+9`` cannot know of it. They reach
  the nacking stage in the 9 cycles after it, inside its window, so they are
  nacked too. Requests issued from edge ``e+10`` on see the nack and wait
  behind the lead.
* Because only the lead replays until it is confirmed, the younger requests
  reach the switches after the window has closed. A stream to one bank that
  meets one collision therefore recovers after one extra round trip instead of
  passing one request per round trip.

Each output has an arbiter. It grants the oldest request and uses round robin
among requests of equal age. The age is counted in each replay entry from the
cycle in which the request was accepted, in units of 8 cycles, and saturates at
62. It is taken into the request when the request is issued and travels with
it. Age 63 is kept for the token request (below). The ages of a switch's four
inputs are compared once per cycle, and each output's arbiter uses the same
comparisons. The arbitration never idles an output that has a candidate.

Age priority shortens waits but does not bound them. Requests of equal age,
and all requests older than 496 cycles, share an output by round robin, and a
replay comes exactly 11 cycles after the attempt before it. Requests that meet
once therefore meet again at every attempt, and the pointers of the switches on
their path move together, so one of them can lose every meeting. Requests
behind a disabled output replay at the saturated age and meet the same
requests at every attempt.

Token
~~~~~

The token bounds every wait. Each tile counts cycles in a 6-bit slot counter.
It reads 0 in the first cycle after the main domain leaves reset, the cycle
before ``core_req_ready`` first rises, and every tile leaves reset in the same
cycle, so the counters agree. Core ``n`` (``n = 8t + p`` for port ``p`` of tile ``t``)
holds the token in every cycle in which the counter reads ``n``, one cycle in
64. In that cycle it issues its token entry, if it has one, with age 63. No
other request issued at that edge carries age 63, and requests meet at a switch
only requests issued at the same edge, so the token request is the oldest at
every output that it reaches. All three stages grant it unless one of its
outputs is disabled.

The token entry is chosen 11 cycles earlier, in the cycle in which the counter
reads ``n - 11`` (modulo 64). It is the oldest chain head whose pass flag is
clear, where a chain head is a held entry with no older held entry to the same
bank, not counting an entry released at the same edge. A request's pass flag
is set when it is accepted and when it is chosen. When no chain head has a
clear flag, every flag is cleared before the choice, which starts a new pass.
The token entry is not eligible for a normal issue from the cycle after its
choice to its token cycle. An attempt that it made before has its nack by
then, so the entry is eligible in its token cycle unless that attempt was
confirmed. The choice names the request, not its entry. It is dropped when
the request is released, so a request that takes the entry later is never
the token entry. In a token cycle with no token entry the issue slot is taken
as in any other cycle, by the oldest eligible entry or by an accepted request
straight from the core. A main reset clears the choice and the pass flags
with the entries.

In one pass each entry is chosen at most once, oldest first, so an entry behind
a disabled output takes one token per pass and cannot keep the other entries
of its core from theirs. A request accepted during a pass waits for the next
pass, so every pass ends.

The bound follows from the choices of the core of a request R, accepted in
cycle 0, where E is ``REPLAY_ENTRIES``:

* The first choice with R held comes in cycle 64 at the latest, and the
  others follow every 64 cycles.
* At most E-1 other entries are held in cycle 1. Until the next pass begins,
  every entry with a clear flag is one of them, so a new pass begins at
  choice E at the latest.
* In the new pass, the head of R's chain has a clear flag until it is chosen,
  so every choice goes to an entry older than R, or to R, and the pass does not
  end before R is chosen. The head of R's chain is confirmed at its token
  cycle, and the next entry of the chain becomes its head. R is chosen at
  choice 2E-1 at the latest, in cycle 64(2E-1).
* R is issued with the token at the end of cycle 64(2E-1)+11 and its response
  reaches the core in cycle 64(2E-1)+27.

With the delivered 7 entries, that is at most six other entries, a new pass at
the seventh choice, R chosen at the thirteenth, in cycle 832, issued at the end
of cycle 843, and its response in cycle 859; with 8 entries, R is chosen at the
fifteenth choice and its response comes in cycle 987.

A request whose path uses only enabled outputs therefore has its response at
most 64(2E-1)+27 cycles after its acceptance (859 at 7, 987 at 8). For a
request held when the last disabled output on its path is enabled again, the
same bound counts from the cycle in which the new enable is in force at every
switch (cycle ``W+4`` of the write, see the interface, APB registers). The
token changes no rule of order. The token request is a chain head, so its head
bit is 1, and the younger requests of its chain wait for it as for any lead.

The plan used a two-bit replay count with a reservation of an output for the
input of a request nacked at count 3. The reference model showed that a
reservation which idles its output until the owner returns cuts the uniform
random rate to 0.23, under the required 0.3, and that with an owner-present
reservation a single request could still wait over 8,000 cycles under a hot
spot, because ownership was taken by other requests of the same input. Age
priority needs four more wires per link and no reservation state. The figures
of both schemes are given in :doc:`performance`.

Replay bounds
~~~~~~~~~~~~~

============================ ==============================================
Traffic                      Bound
============================ ==============================================
Uncontended                  No replay, 7 cycles each way
Any traffic, every output on Response at most 64(2E-1)+27 cycles after
the path enabled             acceptance, where E is ``REPLAY_ENTRIES`` (859
                             at 7, 987 at 8; token, above)
Periodic competitor (one     At most 5 replays
request against streams that
take the output in alternate
cycles)
============================ ==============================================

The waits that the reference model and the testbench measure under uniform
random traffic and hot spots are given in :doc:`performance`.

The protocol models check these rules before the RTL is written. Their scope,
results and the decisions taken from them are given in
:doc:`protocol_models`.

An output whose enable is 0 grants nothing and nacks everything, so requests
routed through it replay until it is enabled again.

Register block and crossings
----------------------------

The registers live in the ``clk`` domain (``icn_config``). The APB side
(``icn_apb``) holds an access in registers on ``pclk`` and passes it over a
four-phase handshake. The APB side loads the address, write data and write
flag into holding registers, which have no reset, and raises a request in the
next cycle. The ``clk`` side synchronizes the request, performs the access once
on its rising edge, loads the read data (a nack counter's value is copied
there) into its own holding register and raises an acknowledge. The APB side
synchronizes the acknowledge, completes the access, samples the read data and
lowers the request, and the ``clk`` side lowers the acknowledge when it sees
the request low. The held data is stable for at least two cycles of the
receiving clock before the synchronized control reaches it, so the data paths
are bounded by one main-clock period in the constraints.

The eight tiles report their nacks per stage and cycle on ``nack_count``. The
top adds them in a pipelined adder tree into three 32-bit counters.

Configuration pipeline
~~~~~~~~~~~~~~~~~~~~~~

The register block can stand up to the length of the strip (about 2 mm) from a
tile, so ``hold`` and the enables travel to each tile, and ``idle`` and
``nack_count`` back from it, through three ``clk`` register stages
(``icn_pipeline``) in each direction. The stages are placed along the spine
between the register block and the tile. Each stage resets to the values
that the register block and the tile take in reset (``hold`` 0, enables 1,
``idle`` 1, counts 0), from a copy of the second reset stage beside it (below).

==================================== ============== ========================
Pipeline of tile ``t``               Bits           Stage next to the source
==================================== ============== ========================
``g_config[t].u_to_tile``            25: ``hold``   ``g_stage[0]``, at the
                                     and 24         register block
                                     enables
``g_config[t].u_from_tile``          13: ``idle``   ``g_stage[0]``, at the
                                     and 12 bits of tile
                                     ``nack_count``
==================================== ============== ========================

Edge ``W`` is the ``clk`` edge at which a write changes ``CONTROL`` or an
``ENABLE`` register (it also raises the acknowledge). The new value passes the
pipeline stages at edges ``W+1`` to ``W+3`` and the tile's own ``hold`` and
enable registers at edge ``W+4``. The switches arbitrate with the new enables
from cycle ``W+4``, and ``core_req_ready``, a register fed by ``hold``, follows
at edge ``W+5``.

In the other direction each tile registers ``idle`` from its state of the
cycle before. A ``STATUS`` read whose access is performed at edge ``R`` returns
the tiles' state of cycle ``R-6``: the tile's register, three pipeline stages
and the register block's ``idle`` register take five edges, and the access
samples that register in the cycle before ``R``. A nack decided by a switch in
cycle ``c`` is in its counter from cycle ``c+8`` (two tile registers, three
pipeline stages, two adder stages and the accumulator).

After a write that sets ``hold`` at edge ``W``, the last request is accepted in
cycle ``W+4`` and held from edge ``W+5``, so a ``STATUS`` read performed at
edge ``W+11`` or later cannot miss it. The next register access is performed
at least four ``pclk`` cycles (40 ns, 42 ``clk`` cycles) after ``W``, because
the acknowledge of the write and the request of the next access each pass a
two-stage synchronizer and the APB transfer around them, so a ``STATUS`` read
after a ``hold`` write never reports a state from before ``hold`` reached every
tile.

Clocks and resets
-----------------

``clk`` is distributed by a balanced trunk from the middle of the top edge to
each tile's clock pin at the middle of its top edge, so the tiles' own trees
start within 10 ps of each other. The trunk runs in four rows of its own just
above the tiles, whose M6 the global route keeps for it. Each tile's clock pin
hangs behind the same chain of buffers after its tap, as long as the latest
of the spine's branches needs to match the tiles' registers (five on run
top-r13, whose taller spine put the highest branches 151 ps late without
them). The top's own ``clk`` registers hang on taps
beside the tiles' clock pins, behind a chain of buffers that the flow lengthens
until their mean arrival matches that of the tiles' registers (a tile's mean
latency from its clock pin, handed over with its timing views), so that the
port budgets, which count from the top's registers, fit the tiles' port
registers as well. The link stages and the configuration pipelines stand in
the spine, away from those taps. They take ``clk`` from the trunk through
branches of the same buffer types whose insertion delay matches that of the
tiles' link registers (about 330 ps at SS), so that the skew on either half of
a link tracks across corners. ``pclk`` clocks only the APB side of the
register block.

Each link stage hangs on a branch buffer of its own below the nearest trunk
tap, delayed until its arrival matches the tile's mean latency at its long-link
registers, which the flow measures on the routed tile (274.7 ps at SS and
171.8 ps at FF on tile-r8). The skew on a half link is the capturing
register's clock arrival minus the launching one's, between a link stage and
a tile's link register. An early capture costs setup: after the tree the worst
half link kept 224 ps of setup slack at SS, and with 75 ps kept for routing a
capture may come up to 150 ps early. A late capture costs hold, which is
tightest at FF. A stage's output reaches the tile's pin no sooner than 139 ps
after the stage's clock, the tile counts hold at its link inputs from 50 ps
after its registers' mean arrival, the hold uncertainty is 8 ps, and the 5%
derate on the 344 ps of clock path that the stage and the tile do not share
takes 17 ps, which leaves 64 ps. The budget is therefore 150 ps early and 60 ps
late at SS, TT and FF, and ``make link-skew`` (part of ``make signoff``) fails
on any half link outside it. The figures rest on the tree's placement
parasitics (top-r9 trial) and are measured again on each extracted top.

``rst_n`` is synchronized once at the top (``icn_reset_sync``: asynchronous
assertion, synchronous release) and distributed through two balanced register
stages. The first (``reset_a_q``) is at the top. The second has a copy beside
each tile's reset pin, one for the register block (``reset_top_q``), one inside
each link stage (``u_link_stage.reset_q``, and ``u_local_link.reset_q`` in the
tiles) and one inside each configuration pipeline stage
(``g_stage[s].reset_q``), so every tile, link stage and pipeline stage enters
and leaves reset in the same cycle and no reset net spans the strip in one
cycle. The copies share their input, so synthesis must keep them as separate
registers instead of merging them into one that drives the whole strip. Every
register of the main domain that needs a reset takes the second stage as a
synchronous reset. ``presetn`` is
synchronized in the APB block and passed through two more ``pclk`` registers,
and only the last one resets the APB registers. Assertion is therefore timed
and reaches every APB register in one cycle, so a reset cannot catch the
request and the data of the crossing in different states. The main domain's
reset state is synchronized into the ``pclk`` domain, so the APB side can end
an access with an error while the registers are in reset.

The minimum reset lengths in :doc:`interface` follow from these chains. A main
reset takes effect at the third ``clk`` edge after ``rst_n`` falls and must
also reach the APB side, through a two-stage synchronizer and one register, at
the third ``pclk`` edge. Five ``pclk`` cycles cover that with one cycle of
margin for synchronizer resolution, and 48 ``clk`` cycles (45 ns) are always
shorter than five ``pclk`` cycles at 100 MHz. An APB reset takes effect at the
third ``pclk`` edge and lowers the request. The ``clk`` side then lowers the
acknowledge within three ``clk`` cycles.

Because the link stages and the configuration pipeline stages clear at the
same edge as the tiles, a main reset of any length, down to one edge in
``test_mode``, leaves no request, response, nack, count or configuration from
before it. The minimum reset lengths are therefore unchanged.

Test
----

Every flip-flop except those of the reset synchronizers is a scan flip-flop.
The flow maps flip-flops to ``DFFHQN`` and swaps them for ``SDFH`` in the
placed database, because the kit's scan flip-flops have no reset pin. That is
why every register that needs a reset takes a synchronous one. There are 36
chains. No chain mixes clock domains or ends on a synchronizer's first stage.

========== ======================================================= ===========
Chains     Registers                                               Flip-flops
========== ======================================================= ===========
0 to 31    Tile ``t`` on chains ``4t`` to ``4t+3``                 about 2,800
                                                                   each
32 to 34   The top's ``clk`` registers (link stages,               2,119 each
           configuration pipelines, register block, nack adders    (top-r9)
           and reset stages) in three bands of equal count
35         The ``pclk`` registers of the APB side                  80
========== ======================================================= ===========

In ``test_mode`` the synchronizer outputs are replaced by the reset pins. The
last register of each chain reaches its ``scan_out`` through an AND with
``scan_en``, so that the scan outputs stay low outside shift, as the RTL ties
them, and the functional mode times no path from a chain's end to the scan pins
on the left edge, which can lie up to 2 mm away. For the same reason the top
passes each tile's scan inputs and outputs through an AND with ``scan_en`` in
its RTL.

Clock gates (``icn_clock_gate``, the kit's ICG behind a wrapper) gate the
replay entries on their load enable and the wide pipeline registers on valid.
``scan_en`` is their test enable. Registers at link inputs are not gated: a
link word's valid reaches the tile at the end of the link budget, later than a
clock gate can take its enable, so these registers capture every cycle. The
link stages and the configuration pipelines are not gated for the same
reason.

Size
----

``REPLAY_ENTRIES`` is the parameter that moves size most. The requirements
accept 4 to 8 entries and state the required rates for 6. With the link stage
an entry is held for 11 cycles, so 6 entries give 6/11 = 0.55 requests per
cycle on the conflict-free permutation, under the required 0.6, and no 6-entry
design with the link stage can reach 0.6. The count is therefore the smallest
from 7 to 8 at which the testbench meets both required rates. At 7 it measured
0.6365 conflict-free and 0.3039 uniform random (runs ``test=workload`` and
``test=random`` of sign-off's bench check on the RTL of commit 4f5d0b8, and
the same figures on that of 0f50105), so ``REPLAY_ENTRIES`` is 7 and the used range is 7 to 8. The uniform random rate
is only 0.004 above its limit. Every count is above the planned 28,500 cells
per tile, so the planned size is corrected here instead.

At 6 entries and before the link stage, the first synthesis gave about 41,000
cells and 9,700 flip-flops per tile (run tile-p1). About 8,800 of the cells are
inverters, most of them on the outputs of the kit's flip-flops, which have only
an inverted output, and about 2,400 are buffers. The planned size was therefore
corrected to about 41,000 cells per tile. The top's placed count is about
55,000 cells, of which about 49,600 are link repeaters (run top-p1), because
each link is 103 wires and the strip is about 2,100 um long. The block is then
about 383,000 placed cells, not 242,000.

Yosys's generic synthesis (``synth -top icn_tile``, not mapped to the kit)
counts 11,195 flip-flops per tile in the RTL of commit 4f5d0b8, against 10,029
in the same synthesis of the RTL before the link stage. The 1,166 more are
the seventh entry of each core port (736 with the wider order and dependency
masks of the other entries), the two local link stages (206), one more bit in
each of the 96 ordering windows, 64 in stage 1's longer grant and nack delay
lines and 64 in the core ports' longer issue records. At one output inverter
per flip-flop that is about 2,500 cells more per tile, or about 43,500. The
top gains 4,944 flip-flops in its 48 link stages (103 bits each), 912 in the
configuration pipelines and 96 reset copies, about 5,950 in all and some
12,000 placed cells with inverters and clock buffers.

Mapped to the kit, the link-stage RTL gives 45,813 cells and 11,277
flip-flops per tile at synthesis and 53,052 cells after routing (run tile-r9),
and 71,765 placed cells at the top, 52,879 of them repeaters (run top-r9).
The token RTL gives 46,872 cells and 11,408 flip-flops per tile at
synthesis. With its cluster inputs held 70 ps past the mean arrival the tile
takes about 4,900 hold cells and has 55,980 placed cells after routing (run
tile-r10j), and the top on it 76,892 placed cells, 57,379 of them repeaters
(run top-r14). The planned size is therefore corrected to about 56,000 cells
per tile and 77,000 at the top, about 525,000 placed cells for the block.

Floorplan
---------

The block is a strip with the eight tiles in index order along the bottom
edge, which faces the clusters. Their long edges are horizontal, with plain
channels of 5 um between them (the limit is 10 um). The tiles stand 4.32 um
(16 rows) above the die's edge, and each core and bank port lies directly
under its tile pin and reaches it by a short M5 wire. Ports placed on the tile
pins themselves carried no wire, so their nets had no extracted parasitics.

A tile of about 4,800 um2 of cells at 52% utilization needs about 9,200 um2. At
5:1 that is about 215 x 43 um, inside the allowed 4:1 to 6:1, and keeps the
tile narrower than the 50 um bump pitch. The tile's bottom edge carries its 16
ports in the clusters' order on M5, 1,488 pins on about 4,470 M5 tracks. Its
top edge carries the 20 link ends (20 x (65 + 38) = 2,060 pins), the clock,
reset, configuration and scan pins. The tile's own scripts size it from the
scan netlist's cell area, so the outline follows the netlist. They set the
floorplan at 48%, because the clock tree, hold cells and repair add about 7
points, and the final tile then stands at 55.1% (run tile-r6).

Inside a tile, core-port and bank-port logic sits under its own pins, the
stage-1 and stage-3 switches sit in the middle rows above their ports, and the
stage-2 switches and link registers sit along the top edge, the local link
stages (``g_switch[k].u_local_link``) among them.

The spine is a channel above the tiles. The densest cut, between tiles 3 and 4,
is crossed by 32 links of 103 wires (3,296 wires). The links that span four and
six tile pitches (about 2,470 wires there) must run on M4 and M6, which at 60%
of their tracks needs about 110 um, so the channel was first planned at about
120 um with room for repeater rows and supply vias. The block was planned at
about 1,760 x 170 um. With the tile at its synthesized size (257.5 x 51.6 um
at 5:1) the strip is 2,096 x 176 um, and a six-pitch link is about 1.58 mm
(run top-p1). With tile-r6's outline (253.3 x 56.4 um at 4.5:1) it is
2,061.6 x 185.5 um (run top-r6). With the link stage and seven replay entries
the tile is 268.1 x 59.4 um at 4.5:1 (run tile-r9).

That sizing holds only if the long wires spread over the whole channel, but
each link's wires run in a lane of their own (below). At the global router's
derated capacity (M2 18.4, M4 15.5 and M6 10.6 tracks per um, run top-r9) a
row of 0.27 um carries 7.0 wires on M4 and M6, and a ten-row lane held about
70 of a link's 103 or 104 wires there, so the rest went to M2 and the
six-pitch halves took up to 950 ps (runs top-r9 and top-r10). The spine is
therefore sized from its lanes: 34 rows for each lane of six-pitch links,
sized for wires at twice the spacing on M4 and M6 (below), 15 for four-pitch
links (all of M4 and M6), and 10 for two-pitch and short links, which reach
one pitch and may use M2 (87% of M2, M4 and M6). The floorplan counts the
lanes over the links' tile indices (8, 16, 12 and 8 for spans 6, 4, 2 and 1),
and adds fourteen rows under the lanes (the tiles' keep-out, six rows of
repeaters above the tile pins and four for the clock trunk), the
configuration pipeline's ten rows and one of slack: a spine of 199.0 um and a
strip of 2,196.3 x 263.8 um (run top-r13). Over the pins' extents the
two-pitch links need 10 lanes, so the rows left over are shared out among the
lanes. With room enough the global router still left 48% of the six-pitch
halves' wire on M2 (run top-r11), so the global route takes those halves as
the nets of a clock of its own, whose layers are opened to M4 to M7 for the
route alone: they then ran 63% on M6 and 1% on M2 (run top-r11).
Extracted, the six-pitch halves at the minimum spacing read 753 ps, against
553 ps at global route, because their wire in the packed lanes has about
0.32 fF a micron; at twice the spacing it has about 0.17 (run top-r12
trials), which is why their lanes have twice the rows. Neither router could
apply that spacing in time: the global route spent two hours disabling the
rule net by net, and the detailed route's first tenth of its first iteration
took over 60 minutes against 11 without it (run top-r13). The halves are
routed at the minimum spacing in those lanes.

``clk`` and ``rst_n`` enter at the middle of the top edge. The APB pins and
every test pin, the scan pins of all 36 chains included, sit on the left
short edge, centred on the spine (157 pins over about 75 um). The APB block,
its ``presetn`` synchronizer and both ends of the register-access crossing are
placed in a region of about 100 x 60 um at the left end of the spine, so that
no crossing or reset path of the APB side spans the strip. Runs up to top-r8
placed the configuration block in the middle of the strip, where it reached
every tile in one cycle, and from top-r8 on moved the APB pins to the top
edge for that reason. The configuration pipelines now carry the enables,
``hold``, ``idle`` and the nack counts over that distance: stage ``s`` of a
tile's pipeline stands ``(s+1)/4`` of the way from the register block to the
tile's configuration pins, in ten rows under the top edge.

Each link stage is placed in its own link's lane, halfway between the mean
positions of its two tiles' pins, and each half link is repeated from its own
ends with LVT buffers (``BUFx12f`` every 160 um on three-pitch halves and 110
um on two-pitch halves, ``BUFx6f`` every 100 um on one pitch). A link stage's
output inverter, which drives its half's first repeater, is ``INVx4``.

Timing budgets
--------------

The clock is 943 ps at SS, 0.63 V, 100 C with 5% OCV on cells and nets, with
28 ps of setup and 8 ps of hold uncertainty. Hold is also checked at FF.

Port budgets count from the mean clock arrival at the port registers. The core
and bank ports have 380 ps of input and output delay against that arrival.
Every core and bank port is registered directly at its pin, so the block's own
share of each port path is one register and its wire to the pin. The clusters
must clock their port registers at the same mean arrival as the block's port
registers. The tree's insertion delay at the port registers, measured per
corner, is given in the integration notes, with the tolerance that the
clusters must meet.

A link is register to register. At SS with OCV and the clock uncertainty a
link has about 690 ps for wire. The plan's 0.41 ns per mm for repeated M6 wire
would have carried a six-pitch link (about 1.4 mm) in one cycle, but routed
six-pitch links took up to 1,503 ps (top-r8), and 915 ps with every such net on
M6 (top-r6e). Every long link is therefore split by a link stage in the spine
(``g_links[t].g_switch[k].g_long[d].u_link_stage``, for the link that leaves
tile ``t`` from stage-1 switch ``k`` to tile ``t^2d``), placed near the middle
of the link's span. A half link spans at most three pitches (about 800 um),
about 490 ps on M6 at the rate of top-r6e, which leaves room within the 690 ps
for detours and for the skew between the spine's clock branch and the tiles'
trees. M4 carries a half link only where its routed rate is shown to fit.
Stage-2 to stage-3 links stay whole and span one pitch.

Each tile keeps a budget of its own for register-to-pin and pin-to-register
paths, written with its derivation in the tile's constraints. The top in turn
keeps every path into a tile's link input, from the other tile's pin or from a
link stage, at 50 ps or more at each corner, so that a tile counts hold at its
link inputs from 50 ps after the mean arrival. With a hold budget that starts
at 0, the clock's 5% variation on about 330 ps of tile insertion, counted on
both the reference and the capturing register, left no window between the 140
ps setup budget and hold (run tile-r2). The top's sign-off checks the 50 ps as
hold at the receiving tile's pins, against the tile's timing view.

The tile's one timing exception gives paths from ``tile_id_q``, the register
of the tile's index, two cycles for setup (hold stays on the same edge). The
index pins are tied at the top and the register loads them at every edge, so
it takes its value at the first edge of reset and never changes afterwards;
the tile's RTL asserts at every edge out of reset that the register equals
its pins, the bench runs that assertion in all eight tiles, and
``scripts/tile_id_assert.sh`` shows it firing when the index changes out of
reset. The register feeds the stage-2 route compare of every input, whose
fanout cost 46.2 ps of setup in run tile-r5. In a scan capture cycle the
register holds a shifted value, so at-speed test of those paths needs the
same exception.

========================== ============ ==========================================
Budget                     Value        Judged by
========================== ============ ==========================================
Clock                      943 ps       Sign-off, both levels
Core and bank ports        380 ps       Sign-off, top level
APB ports                  5 ns         Sign-off, top level
Shift mode ports           50% of 10 ns Sign-off, top level
Latency                    7 cycles     Testbench figures, planned 7
Throughput                 0.6 and 0.3  Testbench figures, planned 0.64 and 0.3
IR drop at the workload    1.9% top,    Sign-off, each level
                           0.5% tile
SLVT share                 25%          Project script, each level
Tile utilization           52%          Project script
Layers                     Tile M1-M6,  Sign-off routing
                           top M1-M7
========================== ============ ==========================================

Power
-----

Bumps sit on a 50 um array over the whole block, VDD and VSS alternating in a
checkerboard. The top grid is an M9 and M8 mesh under the bumps with M7 straps
onto the tiles' M6 straps. A tile's grid is M1 rails with M5 and M6 straps, and
its M6 straps are the tile's supply pins. The straps are set against the
signal tracks that the pins and crossbars need.

The limit is 3% of the supply at 1.25 times the peak-workload power. Static
drop scales with current, so at the workload power that sign-off computes the
limit is 2.4%. It is shared as 1.9% for the top and 0.5% for a tile, because
the drops of the two levels add and the tile's supply pins lie on its own M6
straps. Tiles are narrower than the bump pitch, so the top grid must carry
current sideways onto each tile.
