# Heathfield-ICN

Heathfield-ICN is the shared-L1 interconnect of a group of 64 cores: a
three-stage butterfly of radix-4 switches that connects 64 cores to 64
word-interleaved SRAM banks in the neighbouring clusters, with replay on
conflict and responses that retrace the request path. It is built in ASAP7 at
1.06 GHz (943 ps) as eight hardened tiles (`icn_tile`) under a top level
(`icn_top`) that holds the cross-tile spine and an APB register block.

![routed tile, tile-r4](runs/tile-r4.png)

The design is **not signed off**. The tile (`icn_tile`, run tile-r4) has been
taken through placement, clock tree, routing (0 router violations), extraction
and GDS, and through a full `signoff run`, which fails on the items listed in
`signoff/pending`. The top level (run top-r3) has its clock trunk, tap
balancing and global route (overflow 26); its detailed route reached 771
violations in three capped iterations and was lost when fill stopped on a
missing filler flavour (since fixed), so the top has no GDS, no flat timing and
no full sign-off run yet. Its scan chains pass the scan shift simulation on
the globally routed netlist, and its early sign-off passes.

**RTL freeze.** The RTL is frozen at commit 21d3211 (unchanged since); this
README's commit carries it. After the freeze an RTL change needs a reason from
a report, a review or a failing test. Scan insertion, the scan-port gates and
all later changes are in the layout scripts.

## Targets and measured results

Figures name the run and the commit that made them. Bench figures come from
sign-off's bench check on the RTL at commit 21d3211. Timing is at SS with 5%
OCV and the specification's uncertainty; hold at every corner.

| Target | Limit | Measured | Run | Status |
|---|---|---|---|---|
| Request latency | at most 7 cycles | 6 | bench `test=latency`, 21d3211 | met on RTL |
| Response latency | at most 7 cycles | 6 | bench `test=latency`, 21d3211 | met on RTL |
| Conflict-free throughput | at least 0.6 per core per cycle | 0.667 | bench `test=workload`, 21d3211; tile sign-off, d3042ef | met on RTL |
| Uniform random throughput | at least 0.3 per core per cycle | 0.3185 | bench `test=random`, 21d3211 | met on RTL |
| Coverage (top configuration) | 90% lines and branches | pass; mutants 93.3% and 90.0% caught | sign-off function checks at f495ff0 (RTL of 21d3211), and in CI | met |
| Coverage (tile configuration) | 90% lines and branches; 85% and 70% of mutants | 97.9% lines, 91.8% branches; mutants 33.3% and 20.0% | tile sign-off, tile-r4, d3042ef | coverage met, mutants open |
| Tile setup, routed and extracted | WNS >= 0 | -30.6 ps (32 endpoints, stage-2 arbitration) | tile sign-off, tile-r4, d3042ef | open |
| Tile hold | >= 0 at SS, TT and FF | +6.9, +7.6, +4.1 ps | tile sign-off, tile-r4, d3042ef | met |
| Tile detailed route | 0 violations | 0 after 5 iterations (router); sign-off's rule check reads 24,866 | tile-r4, d3042ef | open |
| Tile DRC and LVS | no class beyond a stock block's | 4 rule classes beyond stock (11,453 markers); 3 M2 shapes missing from the GDS | tile sign-off, tile-r4 | open |
| Tile clock slew | at most 60 ps at TT | 73.3 ps at 3 of 10,109 pins | tile sign-off, tile-r4 | open |
| Tile outline | 4:1 to 6:1 at 52% | 244.1 x 54.3 um, 4.50:1; 52.0% at floorplan, 53.6% placed, 59.4% final | targets script, tile-r4 | aspect met; final utilization open |
| Tile IR drop | 0.5% share at the workload (0.625% at 1.25 times) | 0.651% at 34.3 mW, 0.813% scaled | tile sign-off and targets script, tile-r4 | open |
| SLVT share | at most 25% per level | tile 0%; top 20.5% of area (top-c1) | targets script, tile-r4 and top-c1 | met |
| Scan chains | 4 a tile, 1 per clock domain at the top | tile 4 x 2,525 to 2,528, walked leaf by leaf; scan shift passed on the routed tile netlist, and on all 34 chains of the top's globally routed netlist | tile-r4, top-r3 | tile met; top not yet on a routed netlist |
| Four-state reset check | no control output unknown after reset | pass | `make xcheck` on the RTL, d3042ef | met |
| Top after clock tree | WNS >= 0, hold >= 0 | setup -93.4 ps (a long link), hold -27.8 ps (5,770 endpoints, most at tile link inputs); top and tile registers within 8 ps at SS on tile-r3's figure, 47 ps apart on the routed tile's | top-r3, d3042ef | open |
| Top detailed route | 0 violations | 771 after 3 capped iterations; lost at fill | top-r3, bf03a9f | open |
| Flat timing across the hierarchy | WNS >= 0, hold >= 0 | not run: no routed top | | open |
| Tile clock pins at the top | arrive together | 4.7 ps spread at SS, 4.0 ps at FF | top-r3 | met |
| Long links | 943 ps register to register | -655 ps (six-pitch), -314 ps (four-pitch) at global route | top-p1 trial route | open |
| Channel between tiles | at most 10 um | 5.1 um | top-c1 (targets script) | met |
| Layers | tile M1-M6, top M1-M7 | tile routed within M2-M6 (sign-off routing layers) | tile-r4 | met at the tile |
| Sign-off | SIGNOFF PASS at both levels | tile: FAIL (17 passed; 9 failed, all in `signoff/pending`); top: early run passes (placement, SDC, constrained, exceptions), no full run | tile-r4, top-r3 | open |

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
