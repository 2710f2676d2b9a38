# Heathfield-ICN

Heathfield-ICN is the shared-L1 interconnect of a group of 64 cores: a
three-stage butterfly of radix-4 switches that connects 64 cores to 64
word-interleaved SRAM banks in the neighbouring clusters, with replay on
conflict and responses that retrace the request path. It is built in ASAP7 at
1.06 GHz (943 ps) as eight hardened tiles (`icn_tile`) under a top level
(`icn_top`) that holds the cross-tile spine, a register stage on every long
link, and an APB register block.

![routed tile of the token RTL after its ECO, tile-r10h, signed off](runs/tile-r10h.png)

![placement density of the top of the token RTL, top-r13](runs/top-r13.png)

The design is **not signed off**. The tile passed sign-off under its earlier
constraints, which held the cluster inputs 50 ps past the mean arrival; the
current constraints hold them 70 ps, and no tile has passed under them yet.
The top has not passed. Every link
from a stage-1 to a stage-2 switch has a register stage of its own, because
no layer assignment let a link cross the spine in one cycle (top-r8 missed
setup by 778.1 ps). Latency is 7 cycles each way, at the limit, and
`REPLAY_ENTRIES` is 7. The RTL adds the token, which bounds every wait
(below), and is frozen at 4666129. It has been taken through the bench,
coverage and mutants, the protocol models and the reference model.

The tile of the token RTL passed sign-off under the earlier constraints:
tile-r10h, SIGNOFF PASS with 28 checks passed (icn_tile_r10h at 8e18565), setup +6.9 ps and hold +1.3 ps,
IR drop 0.476% (VDD) and 0.451% (VSS) from the workload window, 42.8 mW, and
gate-level simulation 24 of 24. It is tile-r10's routed database after an
ECO stage (`make tile-skew`) that clocks two nack registers later and moves
one clock buffer off a crowded supply rail (`runs/tile-r10e.rst`). On
top-r13's global route 2,124 of the top's cluster inputs missed hold at FF by
up to 10.9 ps with the 50 ps, so the tile's constraints now hold them 70 ps
and a hold stage on the routed tile (`make tile-hold`) mends what that leaves
short. Its first attempt (tile-r10i) ended with setup -26.0 ps, hold -2.0 ps
and 51 shorts in sign-off's partial run; a second, with a larger setup guard
and a route that ends in single router steps, is tile-r10j
(`runs/tile-r10i.rst`).

The top of the token RTL has not been routed to the end, so it has no
sign-off, power or IR figure of its own. top-r12, on top-r11's flow, met
setup after the repair stage at global route (+3.5 ps, no overflow); its
detailed route was stopped in its second iteration (`runs/top-r12.rst`). The
last top routed and extracted, top-r11 on the RTL before the token, missed
setup by 173.5 ps and hold by 44.8 ps for three causes: the detailed router
moved the clock trunk off its M6 tracks (tiles' clock pins spread over
80 ps), the six-pitch halves' packed wire read a third slower than the
router's estimate (753 ps), and the reset path to the configuration
pipelines launched late (`runs/top-r11.rst`). top-r13's flow takes up all
three: the trunk in rows of its own, the reset tree mended in the tree
stage, and lanes of twice the rows for the six-pitch halves (die 2,196.3 x
263.8 um), sized for wires at twice the spacing that neither router could
route with in time, so the halves keep the minimum spacing; with the taller
spine each tile's clock pin also takes a chain of delay buffers so that the
spine's branches can match the tiles. top-r13 places at +12.0 ps (ideal
clocks), and after the tree reads setup -23.9 ps and hold +6.1 ps with the
link stages' clocks within 29.5 ps at SS (`runs/top-r13.rst`). Its global
route ends with no overflow, the six-pitch halves 90% on M6 and at most
491 ps on the router's parasitics, setup -22.7 ps and hold -10.9 ps after the
repair stage. Its detailed route would take about six hours in one piece,
so the stage now routes in steps that a stopped route resumes from
(`runs/top-r13.rst`); top-r13's route has not reached its end. What stays open is
listed in `signoff/pending`, each row with its figure and cause.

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
0c380be (run function_r12). Tile rows come from tile-r10h, the tile of the token RTL after its ECO on
the routed database, unless marked otherwise. Timing is at SS with 5% OCV and the specification's
uncertainty; hold at every corner. Rows marked top-r8 or tile-r8 are from
before the link stage and are kept until a later run replaces them.

| Target | Limit | Measured | Run | Status |
|---|---|---|---|---|
| Request latency | at most 7 cycles | 7 | bench `test=latency`, function_r12 at 0c380be | met on RTL, at the limit |
| Response latency | at most 7 cycles | 7 | bench `test=latency`, function_r12 at 0c380be | met on RTL, at the limit |
| Conflict-free throughput | at least 0.6 per core per cycle | 0.6365 at 7 entries (reference model 0.636; 6 entries 0.545, which cannot reach 0.6 at the 11-cycle hold) | bench `test=workload`, function_r12 at 0c380be | met at 7 entries |
| Uniform random throughput | at least 0.3 per core per cycle | 0.316 (reference model 0.324; 6 entries 0.302) | bench `test=random`, function_r12 at 0c380be | met at 7 entries |
| Wait of a request on enabled outputs | at most 859 cycles from acceptance to `core_rsp_valid` with the delivered 7 replay entries (specification, Replay bounds) | four-bank hot spot, each request of every core to bank 0, 21, 42 or 63 drawn at random, for 900 cycles: 236; every core spinning on one word of bank 22: 469; sustained hot spot on bank 41: 473; banks 22 and 55 disabled, every core to every bank: 405, and 825 after the enables return (from `W+4`); 1,765 at the four-bank hot spot before the token (bench_r9) | bench `test=hotspot`, `test=random`, `test=enable`, function_r12 at 0c380be | met on RTL |
| Coverage and mutants | 90% lines and branches; 26 of 30 and 14 of 20 mutants | coverage pass; mutants 29 of 30 and 19 of 20 caught. Survivors: the issue clock gate's enable stuck at 1, which loads the issue register in cycles without an issue and changes no output; a bank port's valid not cleared by reset, as before the token | function_r12 at 0c380be | met |
| Gate-level simulation | every run on both netlists | tile of the token RTL: 24 of 24 runs pass on both netlists; tile-r10e: 24 of 24 | tile sign-off, icn_tile_r10h and icn_tile_r10e | met |
| Tile setup, routed and extracted | WNS >= 0 | tile-r10h (token RTL, after the ECO on the routed tile): +6.9 ps at SS, +42.7 ps at TT, +58.8 ps at FF in func mode, +4.45 ns in shift mode; tile-r10 before the ECO: -7.6 ps at 2 endpoints (`long_out_ret[151]` to `stage1_return_nack[5]`) | tile sign-off, icn_tile_r10h; icn_tile_r10 | met |
| Tile hold | >= 0 at SS, TT and FF | tile-r10h, cluster inputs held 50 ps: +1.3 ps at FF, +3.5 ps at SS, +7.7 ps at TT in both modes (tile-r10e, with 16 hold buffers: +3.8 ps); held 70 ps (current constraints): tile-r10i -2.0 ps at FF (5 endpoints), setup -26.0 ps at SS behind two stacked hold cells | tile sign-off, icn_tile_r10h; partial sign-off icn_tile_r10i_layout at f6299a8 | met under the earlier constraints; open under the current ones |
| Tile detailed route | 0 violations | tile-r10: 0 after seven iterations; the ECO's route of tile-r10h ends on 850 metal-spacing markers of the router's own, which it counts when it reads a routed database again (0 at the end of tile-r10's route), and sign-off's routing check passes | tile-r10 at 4666129; tile sign-off, icn_tile_r10h | met |
| Tile DRC and LVS | no class beyond a stock block's | tile-r10h: LVS pass, DRC pass; tile-r10e: DRC pass, LVS failed on two shorts at ECO hold buffers | tile sign-off, icn_tile_r10h, icn_tile_r10e | met |
| Tile clock slew and port skew | at most 60 ps at TT; port registers within 47.15 ps of the mean | clock slew 44.0 ps; port skew 34.2 ps | tile sign-off, icn_tile_r10h | met |
| Tile outline | 4:1 to 6:1 at 52%; goal `die_area_um2` at most 16,500 | tile-r10h: 270.0 x 60.2 um, 4.48:1, 16,257 um2, 48.0% at floorplan, 55.8% placed | tile sign-off's goals, icn_tile_r10h | met |
| Tile IR drop | 0.5% share at the workload (0.625% at 1.25 times) | tile-r10h, power from the workload window: VDD 0.476% (3.33 mV), VSS 0.451% (3.16 mV), 0.595% and 0.564% at 1.25 times; tile-r10 before the ECO: VSS 0.54%, over the share, under two stacked BUFx24 of core 3's issue clock | tile sign-off, icn_tile_r10h; icn_tile_r10 | met |
| Tile slew, capacitance and fanout | Liberty's and the SDC's limits | pass | tile sign-off, icn_tile_r10h | met |
| SLVT share | at most 25% per level | tile 0.15% of area, 0.18% of cells; top-r11 after the repair stage, read from the database and not by the targets script: 878 of 102,160 cells (0.9%, tap cells counted) and 1.25% of cell area (top-r8 final: 23.13% of area) | targets script, tile-r9e; icn_top11c6 at global route; top-r8 | tile met, top met at global route, not final |
| Scan chains | 4 a tile; the top's chains no longer than a tile's, one clock domain each | tile 4 x 2,817 to 2,820, scan shift passes (5,704 cycles); top 36 chains stitched (3 x 2,119 clk flops, 80 pclk flops), top scan shift not run since the link stage | tile-r9; top-r9 | tile met, top open |
| Four-state reset check | no control output unknown after reset | pass | `make xcheck` on 0f50105 | met |
| APB and test pins | on a short edge | all on the left edge (157 pins), the register block at the spine's left end | top-r9 floorplan | met |
| Top setup and hold | WNS >= 0, hold >= 0, extracted | top-r13 (token RTL, new flow) after the tree on estimates: setup -23.9 ps at the core ports' budgets into tile 7, hold +6.1 ps; at global route after the repair stage setup -22.7 ps (`u_tile_0/rst_n`) and hold -10.9 ps (TNS -6,108.4 ps, 2,124 cluster inputs wired straight to their tile pins, with the tile's inputs held 50 ps); top-r12 at global route after the repair stage: +3.5 ps, hold -0.03 ps; top-r11 extracted (icn_top11c6, routed to 0 violations): setup -173.5 ps (TNS -11,911.3 ps, 469 endpoints; reset path to the configuration pipelines, then the six-pitch halves at -120.3 ps), hold -44.8 ps (1,694 endpoints; the trunk's 80 ps spread at the tiles' clock pins); at global route +5.1 ps after the repair stage, hold -1.0 ps. top-r8: -778.1 ps on the links | top-r13 (icn_top13) at 247e326 and 6919579; top-r12 (icn_top12) at 25c8f65; top-r11 (icn_top11c6) at 3c09513; top-r8 (icn_top_r8b) | open |
| Half links | 943 ps register to register | top-r13 at placement on the M6 estimate: six-pitch 448 ps, four-pitch 439 ps (two-pitch halves' repeaters at 110 um; at global route six-pitch 491 ps, four-pitch 627 ps; not detail-routed); top-r11 extracted: six-pitch halves worst 753 ps (-120.3 ps), four-pitch 689 ps (-33.6 ps), two-pitch 419 ps (+228.8 ps), short links 601 ps (+64.4 ps); at global route 553, 634, 394 and 547 ps; top-r8's whole links 1,503 ps extracted | top-r13 (icn_top13) at 247e326; top-r11 (icn_top11c6) at 3c09513 | open: six- and four-pitch halves miss extracted |
| Link-stage clock skew | -150 ps early to +60 ps late, every corner (`make link-skew`) | top-r13 after the tree on estimates: link stages' clocks 1,058.5 to 1,088.0 ps against the tiles' link registers at 1,081.7 to 1,088.6 ps at SS, 720.2 to 786.6 against 738.2 to 743.8 ps at FF (`make link-skew` not run: it reads the extracted top); extracted top-r11: -153.7 to +148.3 ps at SS, -121.1 to +118.9 ps at TT, -102.5 to +102.5 ps at FF (fails at every corner); after the tree on tile-r8's views -38.5 to +55.6 ps at SS (top-r9 trial) | top-r13 (icn_top13) at 247e326; `make link-skew` on icn_top11c6 and icn_tile9e at 1a2ae71 | open |
| Tile clock pins at the top | arrive together | top-r13 after the tree: 820.8 to 827.7 ps at SS (6.9 ps), with the trunk in rows of its own; top-r11 extracted: 638.3 to 718.4 ps at SS (80.0 ps spread), 462.6 to 532.6 ps at FF (70.0 ps); after the tree 5.9 and 4.9 ps on estimates (top-r9) | top-r13 (icn_top13) at 247e326; top-r11 (icn_top11c6) at 3c09513 | open |
| Top detailed route, DRC and LVS | 0 violations; no class beyond a stock block's | router: 0 violations after ten iterations, no antenna violation; sign-off's routing, DRC and LVS checks on its GDS not yet read | top-r11 (icn_top11c6) at 418f1cd | router met; sign-off open |
| Flat timing across the hierarchy | WNS >= 0, hold >= 0 | top-r11 with tile-r9e, extracted: func setup -182.3 ps at SS (TNS -237,098 ps), shift setup -47.4 ps at SS; the FF runs are in `runs/top-r11.rst`; top-r8: func setup -829.8 ps on the links | `make flat-timing` on icn_top11c6 and icn_tile9e at 1a2ae71 | open |
| Channel between tiles | at most 10 um | 5 um (floorplan); top-r8 5.346 um measured | top-r9 floorplan; targets script, top-r8 | met |
| Layers | tile M1-M6, top M1-M7 | tile routed within M2-M6 | tile-r9 | tile met |
| Top IR drop | 1.9% share at the workload | the token RTL's top has not been routed, so its power and drop from the workload window are not measured; before the token, sign-off: 3.31% and 3.43% at the nodes where the solver draws each tile's whole current (a fault of the command, see `signoff/pending`); `make ir-spread` on the same run: 0.60% and 0.91% at the tiles' pins, 1.74% and 2.50% at the top's own cells; with the denser spine grid 0.75% and 0.82% on the placed top-r9 (estimated cell powers) | top sign-off, top-r8 (icn_top_r8b); ir-spread on top-r8 and top-r9 | open |
| IR at 1.25 times peak, both levels | at most 3% per rail | tile-r10h alone: 0.595% (VDD) and 0.564% (VSS); no sum with a top of the token RTL, which has not been routed; before the token, `make ir-budget` on tile-r8 and top-r8: 4.64% and 4.76% (the solver's tile nodes); with ir-spread's figures 1.25% and 1.61% at the tiles' pins, 2.18% and 3.12% at the top's own cells | tile-r8 and top-r8 | open |
| Sign-off | SIGNOFF PASS at both levels | tile of the token RTL: SIGNOFF PASS, 28 checks passed, with the cluster inputs held 50 ps (tile-r10h; under the current constraints tile-r10i failed slack, routing and LVS in a partial run; tile-r10e before it: SIGNOFF FAIL on two shorts at ECO hold buffers); top of the token RTL: not routed to the end (top-r12's detailed route stopped in its second iteration; top-r13 to global route), not through sign-off; top-r8 (before the link stage): SIGNOFF FAIL, 23 checks passed | icn_tile_r10h at 8e18565; icn_tile_r10e; icn_tile_r10i_layout at f6299a8; top-r12 (icn_top12); top-r8 (icn_top_r8b) | tile met under the earlier constraints; top open |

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

The planned size is corrected to the measured one: about 53,000 cells a tile
after routing and 72,000 placed at the top with the link stage (tile-r9,
top-r9; see the specification's Size section). Open items are listed in
`signoff/pending`; the run table and records are in
[runs/README.rst](runs/README.rst), and the sign-off figures of both levels
in `runs/signoff.csv` (the tile's from tile-r10h, icn_tile_r10h; the top's from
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
| `make top-gds` | Top through scan, clock trunk, global route and its threshold-voltage repair, detailed route in resumable steps, the rerouting ECO of what the router left, the threshold-voltage ECO on extracted parasitics, and GDS (needs the routed tile) |
| `make scan-shift`, `make xcheck`, `make targets`, `make flat-timing` | The project's own post-layout checks |
| `make link-skew`, `make ir-budget`, `make ir-spread` | Half-link clock skew at SS, TT and FF; IR drop of both levels added at 1.25 times the workload power; the top's drop with each tile's current spread over its straps |
| `make views` | Hand-off views of each level under `build/views`: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC, pin order and bump map |
| `make tile-check`, `make top-check` | The project's floorplan, supply and scan checks |
| `make ci` | What CI runs (`.ci/run`) |

`build/` holds every generated file. Each stage reruns only when the content of
its inputs changes.
