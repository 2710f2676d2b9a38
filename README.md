# Heathfield-ICN

Heathfield-ICN is the shared-L1 interconnect of a group of 64 cores: a
three-stage butterfly of radix-4 switches that connects 64 cores to 64
word-interleaved SRAM banks in the neighbouring clusters, with replay on
conflict and responses that retrace the request path. It is built in ASAP7 at
1.06 GHz (943 ps) as eight hardened tiles (`icn_tile`) under a top level
(`icn_top`) that holds the cross-tile spine and an APB register block.

![routed tile, tile-r4](runs/tile-r4.png)

![routed top, top-r4, M2 to M6](runs/top-r4.png)

The design is **not signed off**. Both levels have been taken through
placement, clock tree, routing, extraction and GDS and through a complete
`signoff run`, which fails on the items listed in `signoff/pending`. The tile
(`icn_tile`, run tile-r4) routes clean and passes routing, DRC and LVS, and
misses setup by 30.6 ps, its IR share, clock slew at three pins and one port
buffer. The top (`icn_top`, run top-r4, on tile-r4's views) ends detailed
routing at 94 violations, all at the left edge, where they also give 10 DRC
markers and one LVS short. It misses timing widely, because its long links
were routed on M2 and M4 (-923.6 ps) and hold fails at the cluster inputs
and between taps, and its IR drop is 7.6% (VDD) and 8.6% (VSS) against a
1.9% share. A second tile run, tile-r5 (cluster inputs held 50 ps for the
top's clock variation, scan-input buffers, denser M6 straps), routes clean,
passes its IR share and the electrical check, and misses setup by 46.2 ps and
clock slew at three pins. A second top run, top-r5 on tile-r5's views, carries
the fixes that top-r4's sign-off called for (tiles above the bottom edge so
that the port nets get wires, the first M5 strap away from the left edge,
denser M8 and M9 straps, buffered far clock sinks, scan-port gates in the RTL,
tile views with arcs to the scan outputs, and clock nets on M5 to M7 at twice
the width and spacing). Routed and extracted, its hold is -20.0 ps (top-r4:
-95.3 ps), the tile clock pins spread over 34.2 ps (61.8 ps), and the
ports have wires and the left edge is nearly clear, but its route ends at 685
violations, nearly all of them clock wires too wide for M5, and the long
links still miss setup by 918 ps. top-r5 has not had a sign-off run.

**RTL freeze.** The RTL was frozen at commit 21d3211. After the freeze an RTL
change needs a reason from a report, a review or a failing test. One change
has been made since, at 10ed6fd: the top passes each tile's scan inputs and
outputs through an AND with `scan_en`, which the layout of top-r4 already
carried and sign-off's equivalence check found missing from the RTL, and the
configuration block's enable words are one packed array, after sign-off's RTL
check on top-r4 found their registers paired wrongly by name. A second change,
at 66433a7, adds an assertion and no logic: the tile asserts that its index
register equals its tied pins out of reset, on which the tile's two-cycle
path from that register rests (tile-r5's sign-off missed setup by 46.2 ps
there). Scan insertion and the other scan-port gates are in the layout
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
| Coverage (top configuration) | 90% lines and branches | pass; mutants pass | top sign-off on the RTL of 10ed6fd (coverage and mutants alone), and in CI | met |
| Coverage (tile configuration) | 90% lines and branches; 85% and 70% of mutants | 100% lines (192 of 192), 100% branches (49 of 49); mutants 26 of 30 and 17 of 20 | tile function checks on tile-r4's netlists, f6d43ef | met |
| Gate-level simulation | every run on both netlists | tile 88 of 88 runs; top 22 of 22 items | tile function checks, f6d43ef; top sign-off, top-r4 | met |
| Tile setup, routed and extracted | WNS >= 0 | -46.2 ps (63 endpoints, from the tile index register through stage-2 arbitration); tile-r4 -30.6 ps | tile sign-off, tile-r5 at 4bd942a | open |
| Tile hold | >= 0 at SS, TT and FF | +3.5 ps, worst of the three corners | tile sign-off, tile-r5 at 4bd942a | met |
| Tile detailed route | 0 violations | 0 (router and sign-off's routing check) | tile-r5 at 4bd942a | met |
| Tile DRC and LVS | no class beyond a stock block's | pass (15,343 markers in 13 rules that stock blocks break) | tile sign-off, tile-r5 at 4bd942a | met |
| Tile clock slew | at most 60 ps at TT | 72.2 ps at 3 of 10,109 pins | tile sign-off, tile-r5 at 4bd942a | open |
| Tile outline | 4:1 to 6:1 at 52% | 244.1 x 54.3 um, 4.50:1; 52.0% at floorplan, 61.3% final (tile-r4: 59.4%) | targets script, tile-r5 | aspect met; final utilization open |
| Tile IR drop | 0.5% share at the workload (0.625% at 1.25 times) | 0.424% at 35.96 mW, 0.531% scaled | tile sign-off and targets script, tile-r5 at 4bd942a | met |
| SLVT share | at most 25% per level | tile 0%; top 20.74% of area, 15.26% of cells | targets script, tile-r4 and top-r4 | met |
| Scan chains | 4 a tile, 1 per clock domain at the top | tile 4 x 2,525 to 2,528; scan shift passes on all 34 chains of the routed top netlist with the routed tile netlist (5,120 cycles) | tile-r4, top-r4 | met |
| Four-state reset check | no control output unknown after reset | pass | `make xcheck` on the RTL, d3042ef | met |
| Top setup and hold, extracted | WNS >= 0, hold >= 0 | setup -923.6 ps (six-pitch links), hold -95.6 ps (4,702 endpoints at FF) | top sign-off, top-r4 | open |
| Top detailed route, DRC and LVS | 0 violations; no class beyond a stock block's | 94 routing violations (15 shorts to VSS), 10 DRC markers in 3 rules and one LVS short, all at the left edge | top-r4; top sign-off at 22dcba4 | open |
| Flat timing across the hierarchy | WNS >= 0, hold >= 0 | func setup -990.7 ps, func hold -95.4 ps, shift setup -466.8 ps, shift hold -95.4 ps | `make flat-timing`, top-r4 with tile-r4 | open |
| Tile clock pins at the top | arrive together | 61.8 ps spread at SS, 48.5 ps at FF (extracted); 4.7 ps after the tree | top-r4 | open |
| Long links | 943 ps register to register | six-pitch 1,566 ps worst (-923.6 ps), four-pitch 1,167 ps (-481.9 ps) | top-r4, extracted | open |
| Channel between tiles | at most 10 um | 5.184 um, widest of 7 | targets script, top-r4 | met |
| Layers | tile M1-M6, top M1-M7 | tile routed within M2-M6; top within M2-M7 | tile-r4, top-r4 | met |
| Top IR drop | 1.9% share at the workload (2.375% at 1.25 times) | 7.58% (VDD) and 8.60% (VSS) at 446 mW, worst at the tiles' current nodes; 3.4% and 3.9% at the top's own cells | top sign-off, top-r4 at 22dcba4 | open |
| Sign-off | SIGNOFF PASS at both levels | tile: FAIL (routing, DRC and LVS pass; open items in `signoff/pending`); top: FAIL, 17 checks pass (rtl, routing, ir, drc and levels fail; equiv, lvs, parasitics, slack, clocks, electrical and constrained open) | tile-r4; top-r4, complete run at 22dcba4 | open |

The planned size was corrected after the first synthesis: about 41,000 cells a
tile and 55,000 at the top (see the specification's Size section). Open items
are listed in `signoff/pending`; the run table and records are in
[runs/README.rst](runs/README.rst), and the tile's sign-off figures in
`runs/signoff.csv`.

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
| `make top-gds` | Top through scan, clock trunk, routing and GDS (needs the routed tile) |
| `make scan-shift`, `make xcheck`, `make targets`, `make flat-timing` | The project's own post-layout checks |
| `make tile-check`, `make top-check` | The project's floorplan, supply and scan checks |
| `make ci` | What CI runs (`.ci/run`) |

`build/` holds every generated file. Each stage reruns only when the content of
its inputs changes.
