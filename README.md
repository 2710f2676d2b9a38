# Heathfield-ICN

Heathfield-ICN is the shared-L1 interconnect of a group of 64 cores: a
three-stage butterfly of radix-4 switches that connects 64 cores to 64
word-interleaved SRAM banks in the neighbouring clusters, with replay on
conflict and responses that retrace the request path. It is built in ASAP7 at
1.06 GHz (943 ps) as eight hardened tiles (`icn_tile`) under a top level
(`icn_top`) that holds the cross-tile spine and an APB register block.

![placed top level](runs/top-p1.png)

The design is **not signed off**. Both levels have been taken through
placement at 943 ps. Scan stitching, clock trees, routing, GDS and a full
sign-off run are still open.

## Targets and measured results

Figures name the run and the commit that made them. Bench figures come from
sign-off's bench check on the RTL at commit 37a438c.

| Target | Limit | Measured | Run | Status |
|---|---|---|---|---|
| Request latency | at most 7 cycles | 6 | bench `test=latency` | met on RTL |
| Response latency | at most 7 cycles | 6 | bench `test=latency` | met on RTL |
| Conflict-free throughput | at least 0.6 per core per cycle | 0.667 | bench `test=workload` | met on RTL |
| Uniform random throughput | at least 0.3 per core per cycle | 0.3185 | bench `test=random` | met on RTL |
| Coverage and mutants | 90% lines and branches; 26 of 30 and 14 of 20 | pass; 28 of 31 and 18 of 22 caught | sign-off function checks, 3c6f11f | met |
| Tile setup at SS, placed | WNS no worse than -47 ps | -9.7 ps (TNS -47.6 ps), hold +1.9 ps | tile-p2, 06727e8 | met at placement |
| Top setup at SS, placed | WNS no worse than -47 ps | +4.5 ps, hold +15.9 ps | top-p1, 540f7bc | met at placement |
| Long links after global route | 943 ps register to register | -655 ps (six-pitch), -314 ps (four-pitch) | top-p1 trial route | open |
| Tile outline | 4:1 to 6:1 at 52% | 257.5 x 51.6 um, 4.99:1, 52.0% at floorplan | tile-p2 | met |
| Channel between tiles | at most 10 um | 5.1 um | top-p1 | met |
| SLVT share | at most 25% per level | tile 0%; top about 15% (six-pitch repeaters) | tile-p2, top-p1 | met |
| Layers | tile M1-M6, top M1-M7 | flow settings only, not yet routed | | open |
| Clock tree, routing, GDS | | not run | | open |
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
| `make top-place` | Top level through placement |
| `make tile-check`, `make top-check` | The project's floorplan, supply and scan checks |
| `make ci` | What CI runs (`.ci/run`) |

`build/` holds every generated file. Each stage reruns only when the content of
its inputs changes.
