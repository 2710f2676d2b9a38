# Heathfield-ICN

Heathfield-ICN is the shared-L1 interconnect of a group of 64 cores: a
three-stage butterfly of radix-4 switches that connects 64 cores to 64
word-interleaved SRAM banks in the neighbouring clusters, with replay on
conflict and responses that retrace the request path. It is built in ASAP7 at
1.06 GHz (943 ps) as eight hardened tiles (`icn_tile`) under a top level
(`icn_top`) that holds the cross-tile spine and an APB register block.

![routed tile, tile-r8](runs/tile-r8.png)

![routed top, top-r8, M2 to M6](runs/top-r8.png)

The design is **not signed off** as a whole: the tile is, the top is not.
Both levels have been taken through placement, clock tree, routing,
extraction and GDS and through complete `signoff run`s; the top's fail on the
items listed in `signoff/pending`.

The tile (`icn_tile`) is signed off: tile-r8 ends **SIGNOFF PASS** (27 checks
passed, 7 not applicable; run icn_tile_r8c at f659809). Setup (+2.5 ps) and
hold (+2.9 ps) pass at every corner in both modes, port skew is 42.7 ps
against 47.15 ps, clock slew 51.3 ps against 60 ps, IR drop 0.400% against
its 0.5% share, and routing, DRC, LVS, equivalence, gate-level simulation,
coverage and mutants pass. tile-r7's port-skew miss (78.1 ps) is closed by
useful skew that keeps port registers within the bound, and its last setup
and hold misses by a threshold-voltage ECO whose every swap is timed before
it stays (see `runs/tile-r8.rst`). Its final utilization is 55.6%, within 5
points of the 52% target.

The top (`icn_top`) is not signed off. top-r8, on tile-r8's views and
layout, routed to 2 router violations and went through a complete sign-off
run in one piece (icn_top_r8b at 7a24810, SIGNOFF FAIL with 23 checks
passed; levels failed only on a stale pending row, now removed; the first
run, icn_top_r8, was cut short by the end of its session). Against top-r6 it closes the recovery miss at
`presetn` and the APB request's path into the configuration enables
(-287.5 ps to +314.0 ps), with the APB pins moved to the top edge and the APB
and configuration registers steered into one region; the port skew at the
top (clocks passes); the slew of the top's own scan outputs and the
capacitance misses. It leaves setup on the long links (-778.1 ps), slew over
320 ps at 1,142 pins of repair buffers on long nets, 2 shift-mode output
paths from tile 7's scan output to the left edge, IR drop (3.31% and 3.43%
against the top's 1.9% share, worst where the solver draws each tile's
current at its centre; the top's own cells read 1.99%), and one short of VDD
to a spine net at tile 3's edge, which the router left and on which alone
sign-off's routing and LVS checks failed. A rerouting ECO stage, now in the
chain to GDS, routed that net again to 0 router violations; on the GDS made
from it sign-off's LVS and routing checks pass all their own items
(icn_top_r8e, `--only lvs,routing`; see `runs/top-r8.rst`). In every top run the long links
miss setup widely: even on M6 a six-pitch link takes up to 915 ps against
the 635 ps that the spine has, so closing them needs a change to the link
architecture (see `signoff/pending`).

**RTL freeze.** The RTL was frozen at commit 21d3211. After the freeze an RTL
change needs a reason from a report, a review or a failing test. Three changes
have been made since. At 10ed6fd the top passes each tile's scan inputs and
outputs through an AND with `scan_en`, which the layout of top-r4 already
carried and sign-off's equivalence check found missing from the RTL, and the
configuration block's enable words are one packed array, after sign-off's RTL
check on top-r4 found their registers paired wrongly by name. The second, at
66433a7, adds an assertion and no logic: the tile asserts that its index
register equals its tied pins out of reset, on which the tile's two-cycle
path from that register rests (tile-r5's sign-off missed setup by 46.2 ps
there). The third, at 5d6b4f7, makes that assertion wait for a first
reset, after it fired at power-up in sign-off's gate-level simulation of the
top (top-r6), where every register starts at random; synthesis does not read
it. Scan insertion and the other scan-port gates are in the layout
scripts.

## Targets and measured results

Figures name the run and the commit that made them. Bench figures come from
sign-off's bench check on the RTL at commit 21d3211. Timing is at SS with 5%
OCV and the specification's uncertainty; hold at every corner.

| Target | Limit | Measured | Run | Status |
|---|---|---|---|---|
| Request latency | at most 7 cycles | 6 | bench `test=latency`, 21d3211 | met on RTL |
| Response latency | at most 7 cycles | 6 | bench `test=latency`, 21d3211 | met on RTL |
| Conflict-free throughput | at least 0.6 per core per cycle | 0.667 | bench `test=workload`; top sign-off, top-r4 | met on RTL |
| Uniform random throughput | at least 0.3 per core per cycle | 0.3185 | bench `test=random`; top sign-off, top-r4 | met on RTL |
| Coverage (top configuration) | 90% lines and branches | pass; mutants 29 of 30 (all) and 20 of 20 (control) | top function checks on the RTL of 66433a7 with the bench of 55b1df0, and in CI | met; one survivor changes no port (see below) |
| Coverage (tile configuration) | 90% lines and branches; 85% and 70% of mutants | pass; mutants 29 of 30 and 20 of 20; the survivor is proven unable to change a port (`make age-reset-proof`) | tile sign-off, tile-r8 (icn_tile_r8c) at f659809 | met |
| Gate-level simulation | every run on both netlists | tile 22 of 22 items (tile-r8); top 22 of 22 items on top-r8's netlists | tile sign-off, tile-r8 (icn_tile_r8c); top sign-off, top-r8 (icn_top_r8) | met |
| Tile setup, routed and extracted | WNS >= 0 | +2.5 ps after the threshold-voltage ECO (29 cells to SLVT, one clock leaf and one launch-clock buffer to RVT); -14.6 ps before it; tile-r7 +0.4 ps | tile sign-off, tile-r8 (icn_tile_r8c) at f659809 | met |
| Tile hold | >= 0 at SS, TT and FF | +2.9 ps, worst of the three corners (+0.2 ps before the ECO) | tile sign-off, tile-r8 (icn_tile_r8c) at f659809 | met |
| Tile detailed route | 0 violations | 0 (router and sign-off's routing check) | tile-r8 at f659809 | met |
| Tile DRC and LVS | no class beyond a stock block's | pass | tile sign-off, tile-r8 (icn_tile_r8c) at f659809 | met |
| Tile clock slew and port skew | at most 60 ps at TT; port registers within 47.15 ps of the mean | 51.3 ps; port skew 42.7 ps at SS, 33.9 at TT, 28.9 at FF (tile-r7: 78.1 ps) | tile sign-off, tile-r8 (icn_tile_r8c) at f659809 | met |
| Tile outline | 4:1 to 6:1 at 52% | 253.9 x 56.4 um, 4.50:1; 48.0% at floorplan, 55.6% final | targets script, tile-r8 | met |
| Tile IR drop | 0.5% share at the workload (0.625% at 1.25 times) | 0.400% at 34.67 mW, 0.499% scaled (tile-r7: 0.510%) | tile sign-off and targets script, tile-r8 (icn_tile_r8c) at f659809 | met |
| Tile slew, capacitance and fanout | Liberty's and the SDC's limits | pass | tile sign-off, tile-r8 (icn_tile_r8c) at f659809 | met |
| SLVT share | at most 25% per level | tile 0.07% of area, 0.06% of cells (the ECO's swaps); top 23.13% of area, 17.08% of cells | targets script, tile-r8 and top-r8 | met |
| Scan chains | 4 a tile, 1 per clock domain at the top | tile 4 x 2,525 to 2,528; scan shift passes on the 4 chains of tile-r8 and on all 34 chains of the routed top netlist with the routed tile netlist (top-r8 with tile-r8; 5,120 cycles) | tile-r8; top-r8 | met |
| Four-state reset check | no control output unknown after reset | pass | `make xcheck` on the RTL, d3042ef | met |
| Top setup and hold, extracted | WNS >= 0, hold >= 0 | setup -778.1 ps (six-pitch links; 2,632 endpoints), shift output setup -788.5 ps at 2 paths from tile 7's scan output; hold met at every corner in both modes; the recovery at presetn and the APB request's path (+314.0 ps) met (top-r6: -812.8, -41.0 and -287.5 ps) | top sign-off, top-r8 (icn_top_r8 and icn_top_r8b) at e8fcdb7 and 7a24810 | setup open, hold met |
| Top detailed route, DRC and LVS | 0 violations; no class beyond a stock block's | router: 2 markers, one short of VDD to a spine net on M6 at tile 3's edge, the only items that sign-off's routing check failed (icn_top_r8b); after the rerouting ECO (9876012) 0 router violations, and sign-off's routing and LVS checks pass (icn_top_r8e); DRC passes (the M6.W.3 and M7.W.3 markers of top-r6 are gone with three-times-wide clock wires; the deck ran on 787 of 3,933 windows, on the database before the ECO) | top-r8 and its ECO; top sign-off icn_top_r8b at 7a24810, icn_top_r8e (lvs and routing only) | routing and LVS met after the ECO; DRC not run again on it |
| Flat timing across the hierarchy | WNS >= 0, hold >= 0 | func setup -829.8 ps (links), shift setup +254.4 ps, func hold +5.4 ps, shift hold +6.1 ps (top-r6: -860.8, -287.5, +4.7, +5.1 ps) | `make flat-timing`, top-r8 with tile-r8 | func setup open; shift setup and hold met |
| Tile clock pins at the top | arrive together | 30.6 ps spread at SS, 25.1 ps at FF (extracted); 5.1 ps after the tree | top-r8 | hold met at every tile pin |
| Long links | 943 ps register to register | six-pitch 1,503 ps worst (-778.1 ps; mean 1,095), four-pitch 1,205 ps (mean 890), two-pitch met (+53.1 ps), extracted | top-r8 | open |
| Channel between tiles | at most 10 um | 5.346 um, widest of 7 | targets script, top-r8 | met |
| Layers | tile M1-M6, top M1-M7 | tile routed within M2-M6; top within M2-M7 | tile-r8, top-r8 | met |
| Top IR drop | 1.9% share at the workload (2.375% at 1.25 times) | 3.31% (VDD) and 3.43% (VSS) at 451 mW, worst at the tiles' current nodes; the top's own cells 1.99% (top-r6: 3.68% and 3.59%) | top sign-off, top-r8 (icn_top_r8 and icn_top_r8b) | open |
| Sign-off | SIGNOFF PASS at both levels | tile: **SIGNOFF PASS**, 27 checks (tile-r8); top: SIGNOFF FAIL, 23 checks pass; slack, electrical, ir, routing and lvs are open; levels failed only on its stale pending row, now removed; after the rerouting ECO (9876012), routing and LVS pass (icn_top_r8e), a partial run and so no sign-off (see `runs/top-r8.rst`) | tile-r8 (icn_tile_r8c) at f659809; top-r8 (icn_top_r8b) at 7a24810 | tile met, top open |

Two mutants survive the bench, and neither can change a port. In the top
configuration, a bank port's valid bit that reset does not clear is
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

The planned size was corrected after the first synthesis: about 41,000 cells a
tile and 55,000 at the top (see the specification's Size section). Open items
are listed in `signoff/pending`; the run table and records are in
[runs/README.rst](runs/README.rst), and the sign-off figures of both levels
in `runs/signoff.csv` (the tile's from tile-r7, the top's from top-r8,
icn_top_r8b).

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
| `make tile-eco` | ECO on the routed tile (not in the chain to GDS; see `signoff/pending`) |
| `make signoff` | Both levels to GDS, `signoff run` on both, then the project's own checks |
| `make top-place` | Top level through placement |
| `make top-gds` | Top through scan, clock trunk, routing, the rerouting ECO of what the router left, and GDS (needs the routed tile) |
| `make scan-shift`, `make xcheck`, `make targets`, `make flat-timing` | The project's own post-layout checks |
| `make tile-check`, `make top-check` | The project's floorplan, supply and scan checks |
| `make ci` | What CI runs (`.ci/run`) |

`build/` holds every generated file. Each stage reruns only when the content of
its inputs changes.
