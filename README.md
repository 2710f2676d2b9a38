# Heathfield-ICN

Heathfield-ICN is the shared-L1 interconnect of a group of 64 cores: a
three-stage butterfly of radix-4 switches that connects 64 cores to 64
word-interleaved SRAM banks in the neighbouring clusters, with replay on
conflict and responses that retrace the request path. It is built in ASAP7 at
1.06 GHz (943 ps) as eight hardened tiles (`icn_tile`) under a top level
(`icn_top`) that holds the cross-tile spine, a register stage on every long
link, and an APB register block.

![routed tile of the token RTL, tile-r10j, signed off](runs/tile-r10j.png)

![placement density of the top of the token RTL, top-r14](runs/top-r14.png)

The design is **not signed off**: the tile is, the top is not. Every link
from a stage-1 to a stage-2 switch has a register stage of its own, because
no layer assignment let a link cross the spine in one cycle (top-r8 missed
setup by 778.1 ps). Latency is 7 cycles each way, at the limit, and
`REPLAY_ENTRIES` is 7. The RTL adds the token, which bounds every wait
(below), and is frozen at 4666129. It has been taken through the bench,
coverage and mutants, the protocol models and the reference model.

**Tile.** tile-r10j, the tile of the token RTL built from synthesis at
403f994, passes sign-off: SIGNOFF PASS with 28 checks (icn_tile_r10j), setup
+6.1 ps and hold +3.1 ps, IR drop 0.474% (VDD) and 0.458% (VSS) from the
workload window, 43.43 mW, gate-level simulation 24 of 24. Its constraints
hold the cluster inputs 70 ps past the mean arrival, which the top's layout
needs (on top-r13's global route 2,124 cluster inputs missed hold by up to
10.9 ps at FF with 50 ps); the tree stage mends that hold with 4,342 hold
cells, and the hold stage on the routed tile (`make tile-hold`) adds 2
(`runs/tile-r10j.rst`). Built again from synthesis at 4df7296 (tile-r10k),
it gives the same figure at every stage and SIGNOFF PASS again
(icn_tile_r10k, `runs/tile-r10k.rst`); that build is the last finished
layout of the tile, and the one the top stands on.

**Top.** top-r15 is the top of the token RTL on tile-r10k's views, top-r14's
flow built again. Its global route ends with no overflow, and after the
repair stage, which puts a repeater on the longest wire of a tile's reset run
that misses setup (one, into tile 7), setup is -1.1 ps (TNS -2.0 ps) and hold
+7.2 ps at FF on the router's parasitics, with every cluster input met and
the six-pitch halves at most 490 ps (`runs/top-r15.rst`). Its detailed route
runs in one piece, since neither a single router step nor a second router
run goes on from a database written part way (`runs/route-steps.rst`), and it
has not yet run to its end on a top of the token RTL: top-r12's first
iteration alone took 2 h 03 min, the routes of top-r13 and top-r14 were lost
with the machine's build folder, and top-r15's was stopped in its pin access,
before the machine's runs were to be stopped. From an empty build folder the
tile took 3 h 19 min to GDS and the top 4 h to its repaired global route beside
it; with the route's 4 to 6 h, then its ECO stages, GDS and sign-off, the chain
is longer than the eight hours after which this machine stops every run, and
the machine keeps no build folder from one run to the next, so the layout of
the token RTL's top cannot be finished on it. No top of the token RTL has
been detail-routed to the end, so it has no extracted timing, sign-off, power
or IR figure, and the link-stage skew has not been measured on it. The last finished layouts of the
top are of the RTL before the token: top-r11 (icn_top11c6 at 3c09513,
detail-routed and extracted, setup -173.5 ps, not signed off) and top-r8
(icn_top_r8b at e8fcdb7, before the link stage, SIGNOFF FAIL). top-r13's flow (trunk
rows, the reset tree's edit, six-pitch lanes of twice the rows, delay buffers
ahead of each tile's clock pin) takes up the three causes of top-r11's
misses: the trunk moved off its M6 tracks, the six-pitch halves' packed wire
a third slower than estimated, and the reset path launched late
(`runs/top-r11.rst`, `runs/top-r13.rst`). What stays open is listed in
`signoff/pending`, each row with its figure and cause.

Every request whose path uses only enabled outputs now has its response
within 859 cycles of acceptance with the delivered 7 replay entries, and
within 64(2E-1)+27 cycles for E entries (specification, Token). Before the token,
replays came exactly 11 cycles after each attempt and ties at the saturated
age went by round-robin pointers that moved together along a path, so
requests could be nacked for ever while their bank served others: with every
core spinning on one word, 48 cores had no read answered after 2,000 cycles,
and the four-bank hot spot waited 1,765 cycles. One core in each cycle now
issues a chosen request at the top age, which every stage grants. On the
bench (bench_r10) the four-bank hot spot waits at most 236 cycles, every core
spinning on one word 469 cycles with the bank busy in every cycle, a
sustained hot spot 473 cycles, and requests on enabled paths beside two
cleared stage-3 enables 405 cycles; each of these tests fails on the RTL
before the token (see `runs/bench-r10.rst`).

**RTL freeze.** The RTL was frozen first at 21d3211, with three later changes
for reasons from sign-off (10ed6fd, 66433a7, 5d6b4f7: scan gating at the
top, the tile index assertion and its wait for a first reset). The link
stage is an architecture change after that freeze, with top-r8's sign-off
(setup -778.1 ps on the links) as its reason. It adds a register stage to
every stage-1 to stage-2 link (4f5d0b8), a reset copy inside each link stage
and configuration pipeline stage (0f50105), three-stage configuration
pipelines to every tile, 36 scan chains and `REPLAY_ENTRIES` of 7. The token
is a second architecture change, with the bench's starvation runs as its
reason (4e3522f, with its issue terms taken from registers and its
assertions in 4666129). The RTL is frozen again at 4666129. Scan insertion
and the scan-port gates are in the layout scripts.

## Targets and measured results

Figures name the run and the commit that made them. Bench figures come from
sign-off's function checks on the token RTL (4666129) with the bench of
ae0a3e5 (run function_r13). Tile rows come from tile-r10j, the tile of the token RTL built at 403f994,
unless marked otherwise; tile-r10k, the same flow built again at 4df7296,
reproduced each of them (icn_tile_r10k). Timing is at SS with 5% OCV and the specification's
uncertainty; hold at every corner. Rows marked top-r8 or tile-r8 are from
before the link stage and are kept until a later run replaces them.

| Target | Limit | Measured | Run | Status |
|---|---|---|---|---|
| Request latency | at most 7 cycles | 7 | bench `test=latency`, function_r13 at ae0a3e5 | met on RTL, at the limit |
| Response latency | at most 7 cycles | 7 | bench `test=latency`, function_r13 at ae0a3e5 | met on RTL, at the limit |
| Conflict-free throughput | at least 0.6 per core per cycle | 0.6365 at 7 entries (reference model 0.636; 6 entries 0.545, which cannot reach 0.6 at the 11-cycle hold) | bench `test=workload`, function_r13 at ae0a3e5 | met at 7 entries |
| Uniform random throughput | at least 0.3 per core per cycle | 0.316 (reference model 0.324; 6 entries 0.302) | bench `test=random`, function_r13 at ae0a3e5 | met at 7 entries |
| Wait of a request on enabled outputs | at most 859 cycles from acceptance to `core_rsp_valid` with the delivered 7 replay entries (specification, Replay bounds) | four-bank hot spot, each request of every core to bank 0, 21, 42 or 63 drawn at random, for 900 cycles: 236; every core spinning on one word of bank 22: 469; sustained hot spot on bank 41: 473; banks 22 and 55 disabled, every core to every bank: 389, and 753 after the enables return (from `W+4`), where the bench before the enable map drew other traffic and read 405 and 825 (function_r12 at 0c380be); 1,765 at the four-bank hot spot before the token (bench_r9) | bench `test=hotspot`, `test=random`, `test=enable`, function_r13 at ae0a3e5 | met on RTL |
| Coverage and mutants | 90% lines and branches; 26 of 30 and 14 of 20 mutants | coverage pass (lines 347 of 347, branches 119 of 119); mutants 29 of 30 and 19 of 20 caught. The enable map of `test=enable` disables every switch output once beside enabled ones and catches a stage-2 enable of an odd tile taken from the wrong bit, which the runs before it passed (`runs/bench-r11.rst`). Survivors: the issue clock gate's enable stuck at 1, which loads the issue register in cycles without an issue and changes no output; a bank port's valid not cleared by reset, as before the token. The tile's sign-off draw (icn_tile_r10j, 90%, bar met) left three survivors with no test of their own yet: an age reset inverted in core 1 (the case that `make age-reset-proof` proves equal), the age step's constant inverted in core 7, and bit 2 of `held_kept \| free` stuck at 1 in core 1 | function_r13 at ae0a3e5; tile sign-off, icn_tile_r10j | met; two tile survivors without a test |
| Gate-level simulation | every run on both netlists | tile of the token RTL: 24 of 24 runs pass on both netlists; the top has not been simulated at gate level since the link stage | tile sign-off, icn_tile_r10j | tile met, top open |
| Tile setup, routed and extracted | WNS >= 0 | +6.1 ps at SS, +46.3 ps at TT, +65.5 ps at FF in func mode, +4.45 ns in shift mode | tile sign-off, icn_tile_r10j | met |
| Tile hold | >= 0 at SS, TT and FF | cluster inputs held 70 ps past the mean arrival: +9.1 ps at SS, +8.0 ps at TT, +3.1 ps at FF in both modes | tile sign-off, icn_tile_r10j | met |
| Tile detailed route | 0 violations | 0 after eight iterations; the skew and hold stages end on 827 and 830 metal-spacing markers of the router's own, which it counts when it reads a routed database again, and sign-off's routing check passes | tile-r10j at 403f994; tile sign-off, icn_tile_r10j | met |
| Tile DRC and LVS | no class beyond a stock block's | DRC pass, LVS pass | tile sign-off, icn_tile_r10j | met |
| Tile clock slew and port skew | at most 60 ps at TT; port registers within 47.15 ps of the mean | clock slew 40.8 ps; port skew 35.3 ps | tile sign-off, icn_tile_r10j | met |
| Tile outline | 4:1 to 6:1 at 52%; goal `die_area_um2` at most 16,500 | 270.0 x 60.2 um, 4.48:1, 16,257 um2, 48.0% at floorplan, 56.4% placed | tile sign-off's goals, icn_tile_r10j | met |
| Tile IR drop | 0.5% share at the workload (0.625% at 1.25 times) | power from the workload window: VDD 0.474% (3.32 mV), VSS 0.458% (3.21 mV), 0.593% and 0.573% at 1.25 times | tile sign-off, icn_tile_r10j | met |
| Tile slew, capacitance and fanout | Liberty's and the SDC's limits | pass | tile sign-off, icn_tile_r10j | met |
| SLVT share | at most 25% per level | tile-r10j 0.26% of area, 167 of 55,967 cells (0.30%; fill, decap and tap cells aside), read from the database and not by the targets script; top-r11 after the repair stage, read from the database and not by the targets script: 878 of 102,160 cells (0.9%, tap cells counted) and 1.25% of cell area (top-r8 final: 23.13% of area) | tile-r10j (icn_tile10j); icn_top11c6 at global route; top-r8 | tile met, top met at global route, not final |
| Scan chains | 4 a tile; the top's chains no longer than a tile's, one clock domain each | tile 4 x 2,817 to 2,820, scan shift passes (5,704 cycles); top 36 chains stitched (3 x 2,119 clk flops, 80 pclk flops), top scan shift not run since the link stage | tile-r9; top-r9 | tile met, top open |
| Four-state reset check | no control output unknown after reset | pass | `make xcheck` on 0f50105 | met |
| APB and test pins | on a short edge | all on the left edge (157 pins), the register block at the spine's left end | top-r9 floorplan | met |
| Top setup and hold | WNS >= 0, hold >= 0, extracted | top-r15 (token RTL on tile-r10k's views) after the tree on estimates: setup -25.2 ps (TNS -14,793.6 ps), hold +0.4 ps; at global route -91.7 ps; after the repair stage's swaps -14.1 ps on the reset into tile 7 (`u_tile_7/rst_n`), and with the stage's reset repeater -1.1 ps (TNS -2.0 ps), hold +7.2 ps with every cluster input met, not extracted (top-r14, the same flow: +0.3 ps, TNS 0); top-r13 on tile-r10h's views, cluster inputs held 50 ps: hold -10.9 ps at global route (2,124 cluster inputs); top-r11 extracted (RTL before the token, icn_top11c6, routed to 0 violations): setup -173.5 ps (reset path to the configuration pipelines, then the six-pitch halves at -120.3 ps), hold -44.8 ps (the trunk's 80 ps spread at the tiles' clock pins); top-r8: -778.1 ps on the links | top-r15 (icn_top15) at 4df7296; top-r14 (icn_top14) at 8994cb8, 403f994 and 32e1c0a; top-r13 (icn_top13) at 6919579; top-r11 (icn_top11c6) at 3c09513; top-r8 (icn_top_r8b) | open |
| Half links | 943 ps register to register | top-r15 at global route after the repair stage, on the router's parasitics: six-pitch 490 ps (+237.5 ps), four-pitch 628 ps (+6.3 ps), two-pitch 410 ps (+212.4 ps), short links 632 ps (+6.2 ps); not detail-routed; top-r11 extracted: six-pitch halves worst 753 ps (-120.3 ps), four-pitch 689 ps (-33.6 ps), two-pitch 419 ps (+228.8 ps), short links 601 ps (+64.4 ps); at global route 553, 634, 394 and 547 ps; top-r8's whole links 1,503 ps extracted | top-r15 (icn_top15); top-r11 (icn_top11c6) at 3c09513 | open: six- and four-pitch halves miss extracted on top-r11; top-r15 not extracted |
| Link-stage clock skew | -150 ps early to +60 ps late, every corner (`make link-skew`) | top-r15 (as top-r14) after the tree on estimates: link stages' clocks 1,057.4 to 1,088.0 ps against the tiles' link registers at 1,082.9 to 1,089.8 ps at SS, 720.2 to 786.6 against 738.4 to 744.0 ps at FF (`make link-skew` not run: it reads the extracted top); extracted top-r11: -153.7 to +148.3 ps at SS, -121.1 to +118.9 ps at TT, -102.5 to +102.5 ps at FF (fails at every corner) | top-r15 (icn_top15); `make link-skew` on icn_top11c6 and icn_tile9e at 1a2ae71 | open |
| Tile clock pins at the top | arrive together | top-r15 (as top-r14) after the tree: 820.8 to 827.7 ps at SS (6.9 ps), 573.2 to 578.8 ps at FF, with the trunk in rows of its own; top-r11 extracted: 638.3 to 718.4 ps at SS (80.0 ps spread), 462.6 to 532.6 ps at FF (70.0 ps) | top-r15 (icn_top15); top-r11 (icn_top11c6) at 3c09513 | open |
| Top detailed route, DRC and LVS | 0 violations; no class beyond a stock block's | router: 0 violations after ten iterations, no antenna violation; sign-off's routing, DRC and LVS checks on its GDS not yet read | top-r11 (icn_top11c6) at 418f1cd | router met; sign-off open |
| Flat timing across the hierarchy | WNS >= 0, hold >= 0 | top-r11 with tile-r9e, extracted: func setup -182.3 ps at SS (TNS -237,098 ps), shift setup -47.4 ps at SS; the FF runs are in `runs/top-r11.rst`; top-r8: func setup -829.8 ps on the links | `make flat-timing` on icn_top11c6 and icn_tile9e at 1a2ae71 | open |
| Channel between tiles | at most 10 um | 5 um (floorplan); top-r8 5.346 um measured | top-r9 floorplan; targets script, top-r8 | met |
| Layers | tile M1-M6, top M1-M7 | tile routed within M2-M6 | tile-r9 | tile met |
| Top IR drop | 1.9% share at the workload | the token RTL's top has not been detail-routed, so its power and drop from the workload window are not measured; before the token, sign-off: 3.31% and 3.43% at the nodes where the solver draws each tile's whole current (a fault of the command, see `signoff/pending`); `make ir-spread` on the same run: 0.60% and 0.91% at the tiles' pins, 1.74% and 2.50% at the top's own cells; with the denser spine grid 0.75% and 0.82% on the placed top-r9 (estimated cell powers) | top sign-off, top-r8 (icn_top_r8b); ir-spread on top-r8 and top-r9 | open |
| IR at 1.25 times peak, both levels | at most 3% per rail | tile-r10j alone (tile-r10k the same), power from the workload window: 0.593% (VDD) and 0.573% (VSS); no sum with a top of the token RTL, which has not been detail-routed; before the token, `make ir-budget` on tile-r8 and top-r8 (power averaged over the whole bench run): 4.64% and 4.76% (the solver's tile nodes); with ir-spread's figures 1.25% and 1.61% at the tiles' pins, 2.18% and 3.12% at the top's own cells | tile sign-off, icn_tile_r10j; tile-r8 and top-r8 | open |
| Sign-off | SIGNOFF PASS at both levels | tile of the token RTL, cluster inputs held 70 ps: SIGNOFF PASS, 28 checks passed (tile-r10j, and again on tile-r10k); top of the token RTL: not detail-routed to the end (top-r15 to global route and its repair, its detailed route started in one piece), not through sign-off; top-r8 (before the link stage): SIGNOFF FAIL, 23 checks passed | icn_tile_r10j at 403f994, icn_tile_r10k at 4df7296; top-r15 (icn_top15); top-r8 (icn_top_r8b) | tile met; top open |

On the RTL before the link stage two mutants survived the bench, and
neither can change a port. In the top configuration, a bank port's valid bit that reset does not clear is
discarded downstream, because the stage-3 response switch behind it holds no
grant for it after reset. In the tile configuration, the replay entries of
core port 1 reset their age to all ones instead of zero. An entry's age
reaches a request only through the issue choice, which considers held
entries alone, and reset clears every held bit at the same edge. An entry
becomes held only at the edge that accepts a request, which writes its age
to zero in both designs, and a request that goes straight to the issue
register carries an age of zero. `make age-reset-proof` (also in CI) proves
it: a SymbiYosys miter of the core port against the mutant, and against the
same inversion on any nonzero set of entries, shows every output equal by
k-induction from a common power-up state under any inputs, and the same
miter with the inversion moved to the allocation branch fails on the issue
word.

The planned size is corrected to the measured one: about 56,000 cells a tile
after routing and 77,000 placed at the top (tile-r10j, top-r14; see the
specification's Size section). Open items are listed in
`signoff/pending`; the run table and records are in
[runs/README.rst](runs/README.rst), and the sign-off figures of both levels
in `runs/signoff.csv` (the tile's from tile-r10j, icn_tile_r10j; the top's from
top-r8, icn_top_r8b).

## Release

Release 1.0 has not been cut. `signoff run --release`, under which nothing
may be open, ended SIGNOFF FAIL on the tile of the RTL before the token
(tile-r9e, run icn_tile_r9e_release at 8e2ea68: 24 checks pass; bench,
coverage, mutants and gate-level simulation fail on the hot-spot run, which
the token has since mended) and has not been run on the token RTL or on the
top, which has not been through sign-off since the link stage. The clean
rebuild that a release needs (`make signoff` from a clean checkout with
`build/` empty, which rebuilds both levels from RTL) has not been run. The
release runs are recorded in `runs/release.rst`; everything open is listed in
`signoff/pending`.

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | Specification, interface, integration notes, design review, protocol models, performance |
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | Self-checking top-level testbench and the four-state reset check |
| `model/` | Murphi protocol models and the cycle-level reference model |
| `constraints/` | SDC by level and mode |
| `flow/` | Synthesis configuration and the Tcl stages of each level |
| `scripts/` | Stage runner and the project's own checks |
| `signoff/` | Sign-off configurations, locked limits and the pending list |
| `runs/` | Run table, run records and layout pictures |

## Tools

The flow needs the tools installed on the build machine: Yosys (with
`read_slang`), OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD and
OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 and Tcl. The
`signoff` command is the project's sign-off and is required: only its
`SIGNOFF PASS` counts as signed off. `make model` also needs Debian's `rumur`.

## Commands

| Command | Does |
|---|---|
| `make bench` | Runs the testbench on the RTL through sign-off's bench check |
| `make model` | Runs the protocol models (not part of CI) |
| `make tile-place` | Tile from RTL through detailed placement, with reports |
| `make tile-gds` | Tile through clock tree, routing, extraction and GDS |
| `make tile-skew` | ECO on the routed tile in the chain to GDS: clock buffers ahead of registers whose inputs miss setup, large clock buffers moved off a shared rail, hold where it would fail, only the changed nets routed again |
| `make tile-hold` | ECO on the routed tile in the chain to GDS, after `tile-skew`: hold cells where the cluster inputs' longer hold falls short, only the changed nets routed again |
| `make tile-eco` | ECO on the routed tile (not in the chain to GDS; see `signoff/pending`) |
| `make signoff` | Both levels to GDS, `signoff run` on both, then the project's own checks |
| `make top-place` | Top level through placement |
| `make top-gds` | Top through scan, clock trunk, global route and its repair (threshold-voltage swaps, a repeater on a tile's reset run that misses setup), detailed route in one piece, the rerouting ECO of what the router left, the threshold-voltage ECO on extracted parasitics, and GDS (needs the routed tile) |
| `make scan-shift`, `make xcheck`, `make targets`, `make flat-timing` | The project's own post-layout checks |
| `make link-skew`, `make ir-budget`, `make ir-spread` | Half-link clock skew at SS, TT and FF; IR drop of both levels added at 1.25 times the workload power; the top's drop with each tile's current spread over its straps |
| `make views` | Hand-off views of each level under `build/views`: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC, pin order and bump map |
| `make tile-check`, `make top-check` | The project's floorplan, supply and scan checks |
| `make ci` | What CI runs (`.ci/run`) |

`build/` holds every generated file. Each stage reruns only when the content of
its inputs changes.
