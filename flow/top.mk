TOP_BUILD ?= build/icn_top
TOP_THREADS := 8
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
TOP_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
TOP_STAGE := tclsh scripts/run_stage.tcl
TILE_VIEWS ?= $(TILE_BUILD)/abstract
TOP_COMMON := flow/common/session.tcl flow/top/settings.tcl constraints/icn_top.func.sdc \
  $(TILE_VIEWS)/icn_tile.lef $(TILE_VIEWS)/icn_tile_slow.lib $(TILE_VIEWS)/icn_tile_fast.lib \
  $(TILE_VIEWS)/icn_tile_slow_clock.txt $(TILE_VIEWS)/icn_tile_fast_clock.txt
TOP_ROUTE_ITERATIONS ?= 64
TOP_OPENROAD = env TOP_BUILD=$(TOP_BUILD) TILE_VIEWS=$(TILE_VIEWS) DONT_USE_CELLS='$(TOP_DONT_USE)' TOP_ROUTE_ITERATIONS=$(TOP_ROUTE_ITERATIONS) \
  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $(TOP_THREADS) -exit

.PHONY: tile-abstract top-synth top-floorplan top-place top-scan top-cts top-grt top-grt-repair top-route top-route-eco top-vt top-final top-gds \
  top-check top-early top-early-synth

# tile views
# One session for each corner, from the routed tile. An early top can take them
# from the tile's tree (TILE_ABSTRACT_SOURCE=.../4_cts.odb TILE_ABSTRACT_STAGE=cts)
# or its placement (TILE_ABSTRACT_STAGE=placed).
TILE_ABSTRACT_SOURCE ?= $(TILE_BUILD)/6_final.odb
TILE_ABSTRACT_STAGE ?= routed
TILE_ABSTRACT = env TILE_SOURCE=$(TILE_ABSTRACT_SOURCE) TILE_STAGE=$(TILE_ABSTRACT_STAGE) TILE_VIEWS=$(TILE_VIEWS) \
  openroad -no_init -no_splash -threads $(TOP_THREADS) -exit

tile-abstract: $(TILE_VIEWS)/icn_tile_slow.stamp $(TILE_VIEWS)/icn_tile_typical.stamp $(TILE_VIEWS)/icn_tile_fast.stamp

$(TILE_VIEWS)/icn_tile_%.stamp: tile-final
	$(TOP_STAGE) $@ -log $(TILE_VIEWS)/icn_tile_$*.log \
	  -in flow/top/abstract.tcl flow/common/session.tcl constraints/icn_tile.func.sdc $(TILE_ABSTRACT_SOURCE) \
	  -out $(TILE_VIEWS)/icn_tile_$*.lib $(TILE_VIEWS)/icn_tile_$*_clock.txt -- env CORNER=$* $(TILE_ABSTRACT) flow/top/abstract.tcl

# synthesis
# Yosys alone: the tiles are black boxes, so the netlist needs no tile views.
TOP_ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/top/config.mk \
  WORK_HOME=$(abspath $(TOP_BUILD))/orfs NUM_CORES=$(TOP_THREADS) DONT_USE_CELLS='$(TOP_DONT_USE)'
TOP_ORFS_RESULTS = $(abspath $(TOP_BUILD))/orfs/results/asap7/icn_top/base
TOP_ORFS_REPORTS = $(abspath $(TOP_BUILD))/orfs/reports/asap7/icn_top/base

top-synth:
	$(TOP_STAGE) $(TOP_BUILD)/1_synth.stamp -log $(TOP_BUILD)/logs/1_synth.log \
	  -in flow/top/config.mk flow/top/synth_canonicalize.tcl constraints/icn_top.func.sdc design.json $(TOP_RTL) \
	  -out $(TOP_BUILD)/1_synth.v -- \
	  sh -c "$(TOP_ORFS) clean_synth $(TOP_ORFS_RESULTS)/1_2_yosys.v \
	    && cp $(TOP_ORFS_RESULTS)/1_2_yosys.v $(TOP_BUILD)/1_synth.v \
	    && mkdir -p $(TOP_BUILD)/reports \
	    && cp $(TOP_ORFS_REPORTS)/synth_stat.txt $(TOP_BUILD)/reports/1_synth_stat.txt"

# floorplan, tiles, pins, scan flops and power grid, then the hand-off files
# that follow from them
top-floorplan: top-synth tile-abstract
	$(TOP_STAGE) $(TOP_BUILD)/2_1_floorplan.stamp -log $(TOP_BUILD)/logs/2_1_floorplan.log \
	  -in flow/top/floorplan.tcl $(TOP_COMMON) $(TOP_BUILD)/1_synth.v \
	  -out $(TOP_BUILD)/2_1_floorplan.odb -- $(TOP_OPENROAD) flow/top/floorplan.tcl
	$(TOP_STAGE) $(TOP_BUILD)/2_2_tiles.stamp -log $(TOP_BUILD)/logs/2_2_tiles.log \
	  -in flow/top/tiles.tcl $(TOP_COMMON) $(TOP_BUILD)/2_1_floorplan.odb \
	  -out $(TOP_BUILD)/2_2_tiles.odb -- $(TOP_OPENROAD) flow/top/tiles.tcl
	$(TOP_STAGE) $(TOP_BUILD)/2_3_pins.stamp -log $(TOP_BUILD)/logs/2_3_pins.log \
	  -in flow/top/pins.tcl $(TOP_COMMON) $(TOP_BUILD)/2_2_tiles.odb \
	  -out $(TOP_BUILD)/2_3_pins.odb -- $(TOP_OPENROAD) flow/top/pins.tcl
	$(TOP_STAGE) $(TOP_BUILD)/2_4_scan.stamp -log $(TOP_BUILD)/logs/2_4_scan.log \
	  -in flow/top/scan.tcl $(TOP_COMMON) $(TOP_BUILD)/2_3_pins.odb \
	  -out $(TOP_BUILD)/2_4_scan.odb -- $(TOP_OPENROAD) flow/top/scan.tcl
	$(TOP_STAGE) $(TOP_BUILD)/2_5_pdn.stamp -log $(TOP_BUILD)/logs/2_5_pdn.log \
	  -in flow/top/pdn.tcl $(TOP_COMMON) $(TOP_BUILD)/2_4_scan.odb \
	  -out $(TOP_BUILD)/2_5_pdn.odb -- $(TOP_OPENROAD) flow/top/pdn.tcl
	$(TOP_STAGE) $(TOP_BUILD)/handoff/pin_order.stamp -log $(TOP_BUILD)/logs/pin_order.log \
	  -in scripts/pin_order.tcl $(TOP_BUILD)/2_3_pins.odb \
	  -out $(TOP_BUILD)/handoff/icn_top.pin_order.csv -- \
	  env PIN_DB=$(TOP_BUILD)/2_3_pins.odb PIN_ORDER=$(TOP_BUILD)/handoff/icn_top.pin_order.csv \
	  openroad -no_init -no_splash -exit scripts/pin_order.tcl
	$(TOP_STAGE) $(TOP_BUILD)/handoff/bump_map.stamp -log $(TOP_BUILD)/logs/bump_map.log \
	  -in scripts/bump_map.tcl $(TOP_BUILD)/2_5_pdn.odb \
	  -out $(TOP_BUILD)/handoff/icn_top.bumps.csv -- \
	  env BUMP_DB=$(TOP_BUILD)/2_5_pdn.odb BUMP_MAP=$(TOP_BUILD)/handoff/icn_top.bumps.csv BUMP_TOML=signoff/icn_top.toml \
	  openroad -no_init -no_splash -exit scripts/bump_map.tcl

# spine repeaters, placement and its reports
top-place: top-floorplan
	$(TOP_STAGE) $(TOP_BUILD)/3_1_spine.stamp -log $(TOP_BUILD)/logs/3_1_spine.log \
	  -in flow/top/spine.tcl $(TOP_COMMON) $(TOP_BUILD)/2_5_pdn.odb \
	  -out $(TOP_BUILD)/3_1_spine.odb -- $(TOP_OPENROAD) flow/top/spine.tcl
	$(TOP_STAGE) $(TOP_BUILD)/3_place.stamp -log $(TOP_BUILD)/logs/3_place.log \
	  -in flow/top/place.tcl $(TOP_COMMON) $(TOP_BUILD)/3_1_spine.odb \
	  -out $(TOP_BUILD)/3_place.odb -- $(TOP_OPENROAD) flow/top/place.tcl
	$(TOP_STAGE) $(TOP_BUILD)/3_report.stamp -log $(TOP_BUILD)/logs/3_report.log \
	  -in flow/top/report.tcl $(TOP_COMMON) $(TOP_BUILD)/3_place.odb \
	  -out $(TOP_BUILD)/reports/3_links.txt -- $(TOP_OPENROAD) -gui flow/top/report.tcl

# scan chains of the top's own flops on the placed database
top-scan: top-place
	$(TOP_STAGE) $(TOP_BUILD)/3_5_scan_stitch.stamp -log $(TOP_BUILD)/logs/3_5_scan_stitch.log \
	  -in flow/top/scan_stitch.tcl $(TOP_COMMON) $(TOP_BUILD)/3_place.odb \
	  -out $(TOP_BUILD)/3_5_scan_stitch.odb $(TOP_BUILD)/reports/scan_chains.txt -- $(TOP_OPENROAD) flow/top/scan_stitch.tcl

# the tiles' clock latency at their long links' registers, from the routed
# tile, one corner a session; then the clock trunk and trees, and repair with
# the tree's latencies
TILE_LINK_CLOCK = env TILE_SOURCE=$(TILE_ABSTRACT_SOURCE) openroad -no_init -no_splash -threads $(TOP_THREADS) -exit

top-cts: top-scan
	for corner in slow fast; do \
	  $(TOP_STAGE) $(TOP_BUILD)/tile/icn_tile_$${corner}_link_clock.stamp -log $(TOP_BUILD)/logs/tile_$${corner}_link_clock.log \
	    -in flow/top/tile_clock.tcl flow/common/session.tcl constraints/icn_tile.func.sdc $(TILE_ABSTRACT_SOURCE) $(TILE_ABSTRACT_SOURCE:.odb=.spef) \
	    -out $(TOP_BUILD)/tile/icn_tile_$${corner}_link_clock.txt -- \
	    env CORNER=$$corner TILE_LINK_CLOCK=$(TOP_BUILD)/tile/icn_tile_$${corner}_link_clock.txt $(TILE_LINK_CLOCK) flow/top/tile_clock.tcl \
	  || exit 1; \
	done
	$(TOP_STAGE) $(TOP_BUILD)/4_cts.stamp -log $(TOP_BUILD)/logs/4_cts.log \
	  -in flow/top/cts.tcl flow/top/reset_tree.tcl flow/top/clock_report.tcl flow/common/clock_reach.tcl flow/common/clock_balance.tcl flow/common/clock_ports.tcl flow/common/hold.tcl $(TOP_COMMON) $(TOP_BUILD)/3_5_scan_stitch.odb \
	  $(TOP_BUILD)/tile/icn_tile_slow_link_clock.txt $(TOP_BUILD)/tile/icn_tile_fast_link_clock.txt \
	  -out $(TOP_BUILD)/4_cts.odb $(TOP_BUILD)/reports/4_clock.txt -- $(TOP_OPENROAD) flow/top/cts.tcl

# global route, repair on the router's parasitics, and antennas
top-grt: top-cts
	$(TOP_STAGE) $(TOP_BUILD)/5_1_grt.stamp -log $(TOP_BUILD)/logs/5_1_grt.log \
	  -in flow/top/global_route.tcl $(TOP_COMMON) $(TOP_BUILD)/4_cts.odb \
	  -out $(TOP_BUILD)/5_1_grt.odb $(TOP_BUILD)/reports/5_1_links.txt -- $(TOP_OPENROAD) flow/top/global_route.tcl

# repair on the router's parasitics, and the changed nets routed again
top-grt-repair: top-grt
	$(TOP_STAGE) $(TOP_BUILD)/5_1_repair.stamp -log $(TOP_BUILD)/logs/5_1_repair.log \
	  -in flow/top/grt_repair.tcl $(TOP_COMMON) $(TOP_BUILD)/5_1_grt.odb \
	  -out $(TOP_BUILD)/5_1_repair.odb $(TOP_BUILD)/reports/5_1_repair_links.txt -- $(TOP_OPENROAD) flow/top/grt_repair.tcl

top-route: top-grt-repair
	$(TOP_STAGE) $(TOP_BUILD)/5_route.stamp -log $(TOP_BUILD)/logs/5_route.log \
	  -in flow/top/detail_route.tcl $(TOP_COMMON) $(TOP_BUILD)/5_1_repair.odb \
	  -out $(TOP_BUILD)/5_route.odb -- $(TOP_OPENROAD) flow/top/detail_route.tcl

# rerouting ECO of the nets that the detailed route's report names, on the
# routed database
top-route-eco: top-route
	$(TOP_STAGE) $(TOP_BUILD)/5_3_route_eco.stamp -log $(TOP_BUILD)/logs/5_3_route_eco.log \
	  -in flow/top/route_eco.tcl $(TOP_COMMON) $(TOP_BUILD)/5_route.odb $(TOP_BUILD)/reports/5_2_route_drc.rpt \
	  -out $(TOP_BUILD)/5_3_route_eco.odb -- $(TOP_OPENROAD) flow/top/route_eco.tcl

# threshold-voltage ECO on the routed top: cells swapped to SLVT or RVT on
# extracted parasitics, no wire moved. TOP_VT_ECO=0 applies an empty list, for
# a top whose misses are beyond what swaps can mend, so that the final stage
# and sign-off read the route as it stands (the setting is part of the stamp).
TOP_VT_ECO ?= 1
top-vt: top-route-eco
	$(TOP_STAGE) $(TOP_BUILD)/5_4_vt.stamp -log $(TOP_BUILD)/logs/5_4_vt.log \
	  -in flow/top/vt_eco.tcl flow/top/vt_apply.tcl flow/common/vt_eco.tcl flow/common/vt_eco_hold.tcl flow/common/vt_apply.tcl \
	  $(TOP_COMMON) $(TOP_BUILD)/5_3_route_eco.odb \
	  -out $(TOP_BUILD)/5_4_vt_swaps.txt $(TOP_BUILD)/5_4_vt.odb -- \
	  sh -c "if [ '$(TOP_VT_ECO)' = 1 ]; then $(TOP_OPENROAD) flow/top/vt_eco.tcl; else echo 'vt eco: not run (TOP_VT_ECO=$(TOP_VT_ECO))'; : > $(TOP_BUILD)/5_4_vt_swaps.txt; fi \
	    && $(TOP_OPENROAD) flow/top/vt_apply.tcl"

# extraction, the final database and its reports
top-final: top-vt
	$(TOP_STAGE) $(TOP_BUILD)/6_final.stamp -log $(TOP_BUILD)/logs/6_final.log \
	  -in flow/top/final.tcl flow/top/clock_report.tcl $(TOP_COMMON) $(TOP_BUILD)/5_4_vt.odb \
	  -out $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.def $(TOP_BUILD)/6_final.v $(TOP_BUILD)/6_final.spef \
	  -- $(TOP_OPENROAD) -gui flow/top/final.tcl

# The tiles' layout comes from the routed tile, placed by its abstract's LEF.
TILE_GDS ?= $(TILE_BUILD)/6_final.gds

top-gds: top-final
	$(TOP_STAGE) $(TOP_BUILD)/6_gds.stamp -log $(TOP_BUILD)/logs/6_gds.log \
	  -in scripts/gds.sh $(TOP_BUILD)/6_final.def $(TILE_VIEWS)/icn_tile.lef $(TILE_GDS) \
	  -out $(TOP_BUILD)/6_final.gds -- \
	  bash scripts/gds.sh icn_top $(TOP_BUILD)/6_final.def $(TOP_BUILD)/6_final.gds $(TILE_VIEWS)/icn_tile.lef $(TILE_GDS)

# floorplan and scan targets on the stitched top, and the early sign-off runs, on the
# placed top or, where the top is not placed, on its netlist
top-check: top-scan
	env TILE_BUILD=$(TILE_BUILD) $(TOP_OPENROAD) scripts/check_top_floorplan.tcl

top-early: top-place
	signoff run signoff/icn_top.toml --early $(TOP_BUILD)/3_place.odb

top-early-synth: top-synth
	signoff run signoff/icn_top.toml --early $(TOP_BUILD)/1_synth.v
