# Heathfield-ICN

Heathfield-ICN is the shared-L1 interconnect of a group of 64 cores: a
three-stage butterfly of radix-4 switches that connects 64 cores to 64
word-interleaved SRAM banks in the neighbouring clusters, with replay on
conflict and responses that retrace the request path. It is built in ASAP7 at
1.06 GHz (943 ps) as eight hardened tiles (`icn_tile`) under a top level
(`icn_top`) that holds the cross-tile spine and an APB register block.

![placed top level](runs/top-p1.png)

The design is **not signed off**. Both levels have scan chains and clock
trees. The tile has been globally routed without overflow, and its detailed
route had not converged when these runs were stopped; the top's global route
with its tree was not finished. No GDS has been written and no full sign-off
run has been made at either level.

## Targets and measured results

Figures name the run and the commit that made them. Bench figures come from
sign-off's bench check on the RTL at commit 21d3211. Tile and top timing is at
SS with 5% OCV and the specification's uncertainty; hold at FF.

| Target | Limit | Measured | Run | Status |
|---|---|---|---|---|
| Request latency | at most 7 cycles | 6 | bench `test=latency`, 21d3211 | met on RTL |
| Response latency | at most 7 cycles | 6 | bench `test=latency`, 21d3211 | met on RTL |
| Conflict-free throughput | at least 0.6 per core per cycle | 0.667 | bench `test=workload`, 21d3211 | met on RTL |
| Uniform random throughput | at least 0.3 per core per cycle | 0.3185 | bench `test=random`, 21d3211 | met on RTL |
| Coverage and mutants | 90% lines and branches; 85% of 30 and 70% of 20 caught | pass; 93.3% and 90.0% caught | sign-off function checks at f495ff0 (RTL of 21d3211) | met |
| Tile setup, placed | WNS no worse than -47 ps | +0.2 ps (TNS 0), hold +2.0 ps | tile-r2, 608e7e7 | met at placement |
| Tile after clock tree | WNS >= 0, hold >= 0 | setup -22.7 ps (only at clock-gate SE pins, which the flow times with `scan_en` free), hold -55.4 ps | tile-r2, 608e7e7 | open |
| Tile after global route | no overflow, WNS >= 0 | overflow 0, setup -34.2 ps (SE pins), hold -45.0 ps | tile-r2, 608e7e7 | open |
| Tile detailed route | 0 violations | 20,415 after the first pass, mostly M2 (tile-r1: 22,938, then 4,201 after three passes) | tile-r2, 608e7e7 | open, not finished |
| Top setup, placed | WNS no worse than -47 ps | +4.5 ps, hold -7.2 ps | top-c1, 0f2f10a | met at placement |
| Top after clock tree | WNS >= 0, hold >= 0 | setup -114.2 ps (`scan_out[32]`), hold -73.5 ps (core ports on tile pins) | top-c1, 0f2f10a | open |
| Tile clock pins at the top | arrive together | 4.7 ps spread at SS, 4.0 ps at FF | top-c1, 0f2f10a | met |
| Long links after global route | 943 ps register to register | -655 ps (six-pitch), -314 ps (four-pitch) at 5:1 | top-p1 trial route | open |
| Tile outline | 4:1 to 6:1 at 52% | 244.2 x 54.3 um, 4.50:1, 52.0% at floorplan, 53.6% placed | tile-r2 | met |
| Channel between tiles | at most 10 um | 5.1 um | top-c1 (targets script) | met |
| SLVT share | at most 25% per level | tile 0%; top 20.5% of area | targets script on tile-r2 and top-c1 | met |
| Scan chains | 4 a tile, 1 per clock domain at the top | tile 4 x 2,525 to 2,528; top 406 (clk) and 80 (pclk); scan shift passed on all 34 stitched chains before detailed placement | tile-r2, top-c1 | met before routing |
| Four-state reset check | no control output unknown after reset | pass | `make xcheck` on the RTL | met |
| Layers | tile M1-M6, top M1-M7 | flow settings; tile globally routed within M2-M6 | tile-r1 | open |
| IR drop | 3% at 1.25 x peak power | not run | | open |
| Sign-off | SIGNOFF PASS at both levels | not run in full | | open |

The planned size was corrected after the first synthesis: about 41,000 cells a
tile and 55,000 at the top (see the specification's Size section). Open items
are listed in `signoff/pending`; the run table and records are in
[runs/README.rst](runs/README.rst).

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
| `make top-place` | Top level through placement |
| `make top-gds` | Top through scan, clock trunk, routing and GDS (needs the routed tile) |
| `make scan-shift`, `make xcheck`, `make targets`, `make flat-timing` | The project's own post-layout checks |
| `make tile-check`, `make top-check` | The project's floorplan, supply and scan checks |
| `make ci` | What CI runs (`.ci/run`) |

`build/` holds every generated file. Each stage reruns only when the content of
its inputs changes.
