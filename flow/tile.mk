TILE_BUILD ?= build/icn_tile
TILE_THREADS := 8
TILE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
# scan flops are kept from synthesis, but may be resized once they replace the flops
TILE_STAGE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFF*
TILE_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/icn_tile.json"))["files"]))')
TILE_STAGE := tclsh scripts/run_stage.tcl
TILE_COMMON := flow/common/session.tcl flow/tile/settings.tcl constraints/icn_tile.func.sdc
TILE_OPENROAD = env TILE_BUILD=$(TILE_BUILD) DONT_USE_CELLS='$(TILE_STAGE_DONT_USE)' QT_QPA_PLATFORM=offscreen \
  openroad -no_init -no_splash -threads $(TILE_THREADS) -exit

# synthesis
TILE_ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/tile/config.mk \
  WORK_HOME=$(abspath $(TILE_BUILD))/orfs NUM_CORES=$(TILE_THREADS) DONT_USE_CELLS='$(TILE_DONT_USE)'
TILE_ORFS_RESULTS = $(TILE_BUILD)/orfs/results/asap7/icn_tile/base
TILE_ORFS_REPORTS = $(TILE_BUILD)/orfs/reports/asap7/icn_tile/base

.PHONY: tile-synth tile-floorplan tile-gpl tile-place tile-check tile-early tile-cts tile-grt tile-route tile-eco tile-vt tile-skew tile-hold tile-final tile-gds

tile-synth:
	$(TILE_STAGE) $(TILE_BUILD)/1_synth.stamp -log $(TILE_BUILD)/logs/1_synth.log \
	  -in flow/tile/config.mk constraints/icn_tile.func.sdc designs/icn_tile.json $(TILE_RTL) \
	  -out $(TILE_BUILD)/1_synth.odb $(TILE_BUILD)/1_synth.v -- \
	  sh -c "$(TILE_ORFS) clean_synth synth \
	    && cp $(TILE_ORFS_RESULTS)/1_synth.odb $(TILE_BUILD)/1_synth.odb \
	    && cp $(TILE_ORFS_RESULTS)/1_2_yosys.v $(TILE_BUILD)/1_synth.v \
	    && mkdir -p $(TILE_BUILD)/reports \
	    && cp $(TILE_ORFS_REPORTS)/synth_stat.txt $(TILE_BUILD)/reports/1_synth_stat.txt"

# floorplan, pins, scan flops and power grid
tile-floorplan: tile-synth
	$(TILE_STAGE) $(TILE_BUILD)/2_1_floorplan.stamp -log $(TILE_BUILD)/logs/2_1_floorplan.log \
	  -in flow/tile/floorplan.tcl $(TILE_COMMON) $(TILE_BUILD)/1_synth.odb \
	  -out $(TILE_BUILD)/2_1_floorplan.odb -- $(TILE_OPENROAD) flow/tile/floorplan.tcl
	$(TILE_STAGE) $(TILE_BUILD)/2_2_pins.stamp -log $(TILE_BUILD)/logs/2_2_pins.log \
	  -in flow/tile/pins.tcl $(TILE_COMMON) $(TILE_BUILD)/2_1_floorplan.odb \
	  -out $(TILE_BUILD)/2_2_pins.odb -- $(TILE_OPENROAD) flow/tile/pins.tcl
	$(TILE_STAGE) $(TILE_BUILD)/2_3_scan.stamp -log $(TILE_BUILD)/logs/2_3_scan.log \
	  -in flow/tile/scan.tcl $(TILE_COMMON) $(TILE_BUILD)/2_2_pins.odb \
	  -out $(TILE_BUILD)/2_3_scan.odb -- $(TILE_OPENROAD) flow/tile/scan.tcl
	$(TILE_STAGE) $(TILE_BUILD)/2_4_pdn.stamp -log $(TILE_BUILD)/logs/2_4_pdn.log \
	  -in flow/tile/pdn.tcl $(TILE_COMMON) $(TILE_BUILD)/2_3_scan.odb \
	  -out $(TILE_BUILD)/2_4_pdn.odb -- $(TILE_OPENROAD) flow/tile/pdn.tcl

# placement and its reports
tile-gpl: tile-floorplan
	$(TILE_STAGE) $(TILE_BUILD)/3_3_gpl.stamp -log $(TILE_BUILD)/logs/3_3_gpl.log \
	  -in flow/tile/global_place.tcl $(TILE_COMMON) $(TILE_BUILD)/2_4_pdn.odb \
	  -out $(TILE_BUILD)/3_3_gpl.odb -- $(TILE_OPENROAD) flow/tile/global_place.tcl
	$(TILE_STAGE) $(TILE_BUILD)/3_4_scan_stitch.stamp -log $(TILE_BUILD)/logs/3_4_scan_stitch.log \
	  -in flow/tile/scan_stitch.tcl $(TILE_COMMON) $(TILE_BUILD)/3_3_gpl.odb \
	  -out $(TILE_BUILD)/3_4_scan_stitch.odb $(TILE_BUILD)/reports/scan_chains.txt -- $(TILE_OPENROAD) flow/tile/scan_stitch.tcl

tile-place: tile-gpl
	$(TILE_STAGE) $(TILE_BUILD)/3_place.stamp -log $(TILE_BUILD)/logs/3_place.log \
	  -in flow/tile/detail_place.tcl $(TILE_COMMON) $(TILE_BUILD)/3_4_scan_stitch.odb \
	  -out $(TILE_BUILD)/3_place.odb -- $(TILE_OPENROAD) flow/tile/detail_place.tcl
	$(TILE_STAGE) $(TILE_BUILD)/3_report.stamp -log $(TILE_BUILD)/logs/3_report.log \
	  -in flow/tile/report.tcl $(TILE_COMMON) $(TILE_BUILD)/3_place.odb \
	  -out $(TILE_BUILD)/reports/3_place_timing.txt -- $(TILE_OPENROAD) flow/tile/report.tcl

# floorplan and scan targets on the placed tile, and the early sign-off run
tile-check: tile-gpl
	$(TILE_OPENROAD) scripts/check_floorplan.tcl

tile-early: tile-gpl
	signoff run signoff/icn_tile.toml --early $(TILE_BUILD)/3_4_scan_stitch.odb --out $(TILE_BUILD)/early

# clock tree, routing and the final database
tile-cts: tile-place
	$(TILE_STAGE) $(TILE_BUILD)/4_cts.stamp -log $(TILE_BUILD)/logs/4_cts.log \
	  -in flow/tile/cts.tcl flow/tile/scan_reorder.tcl flow/common/hold.tcl flow/common/clock_reach.tcl flow/common/clock_balance.tcl $(TILE_COMMON) $(TILE_BUILD)/3_place.odb $(TILE_BUILD)/reports/scan_chains.txt \
	  -out $(TILE_BUILD)/4_cts.odb $(TILE_BUILD)/reports/scan_chains_cts.txt -- $(TILE_OPENROAD) flow/tile/cts.tcl

tile-grt: tile-cts
	$(TILE_STAGE) $(TILE_BUILD)/5_1_grt.stamp -log $(TILE_BUILD)/logs/5_1_grt.log \
	  -in flow/tile/global_route.tcl flow/common/hold.tcl flow/common/clock_balance.tcl $(TILE_COMMON) $(TILE_BUILD)/4_cts.odb \
	  -out $(TILE_BUILD)/5_1_grt.odb -- $(TILE_OPENROAD) flow/tile/global_route.tcl

tile-route: tile-grt
	$(TILE_STAGE) $(TILE_BUILD)/5_route.stamp -log $(TILE_BUILD)/logs/5_route.log \
	  -in flow/tile/detail_route.tcl $(TILE_COMMON) $(TILE_BUILD)/5_1_grt.odb \
	  -out $(TILE_BUILD)/5_route.odb -- $(TILE_OPENROAD) flow/tile/detail_route.tcl

# ECO on the routed database: port buffers, slew, setup and hold repair on
# extracted parasitics, and the changed nets routed again. Not part of the
# chain to GDS: its detailed route diverged on the routed tile (see the
# pending list).
tile-eco: tile-route
	$(TILE_STAGE) $(TILE_BUILD)/5_3_eco.stamp -log $(TILE_BUILD)/logs/5_3_eco.log \
	  -in flow/tile/eco.tcl flow/common/eco_route.tcl flow/common/eco_extract.tcl flow/common/hold.tcl $(TILE_COMMON) $(TILE_BUILD)/5_route.odb \
	  -out $(TILE_BUILD)/5_3_eco.odb -- sh -c "env ECO_SOURCE=$(TILE_BUILD)/5_route.odb ECO_SPEF=$(TILE_BUILD)/5_3_eco_in.spef \
	    $(TILE_OPENROAD) flow/common/eco_extract.tcl && $(TILE_OPENROAD) flow/tile/eco.tcl"

# threshold-voltage ECO on the routed database: cells swapped to SLVT, no wire
# moved
tile-vt: tile-route
	$(TILE_STAGE) $(TILE_BUILD)/5_3_vt.stamp -log $(TILE_BUILD)/logs/5_3_vt.log \
	  -in flow/tile/vt_eco.tcl flow/tile/vt_apply.tcl flow/common/vt_eco.tcl flow/common/vt_eco_hold.tcl flow/common/vt_apply.tcl flow/common/clock_balance.tcl $(TILE_COMMON) $(TILE_BUILD)/5_route.odb \
	  -out $(TILE_BUILD)/5_3_vt_swaps.txt $(TILE_BUILD)/5_3_vt.odb -- \
	  sh -c "$(TILE_OPENROAD) flow/tile/vt_eco.tcl && $(TILE_OPENROAD) flow/tile/vt_apply.tcl"

# ECO on the routed database: clock buffers ahead of registers whose inputs
# miss setup while their outputs have time to spare, large clock buffers moved
# off a shared supply rail, hold repair; only the changed nets routed again
tile-skew: tile-vt
	$(TILE_STAGE) $(TILE_BUILD)/5_4_skew.stamp -log $(TILE_BUILD)/logs/5_4_skew.log \
	  -in flow/tile/skew_eco.tcl flow/common/eco_route.tcl flow/common/eco_extract.tcl flow/common/hold.tcl $(TILE_COMMON) $(TILE_BUILD)/5_3_vt.odb \
	  -out $(TILE_BUILD)/5_4_skew.odb -- sh -c "env ECO_SOURCE=$(TILE_BUILD)/5_3_vt.odb ECO_SPEF=$(TILE_BUILD)/5_4_skew_in.spef \
	    $(TILE_OPENROAD) flow/common/eco_extract.tcl && $(TILE_OPENROAD) flow/tile/skew_eco.tcl"

# ECO on the routed database: hold cells at the cluster inputs that the
# constraints hold longer; only the changed nets routed again
tile-hold: tile-skew
	$(TILE_STAGE) $(TILE_BUILD)/5_5_hold.stamp -log $(TILE_BUILD)/logs/5_5_hold.log \
	  -in flow/tile/hold_eco.tcl flow/common/eco_route.tcl flow/common/eco_extract.tcl flow/common/hold.tcl $(TILE_COMMON) $(TILE_BUILD)/5_4_skew.odb \
	  -out $(TILE_BUILD)/5_5_hold.odb -- sh -c "env ECO_SOURCE=$(TILE_BUILD)/5_4_skew.odb ECO_SPEF=$(TILE_BUILD)/5_5_hold_in.spef \
	    $(TILE_OPENROAD) flow/common/eco_extract.tcl && $(TILE_OPENROAD) flow/tile/hold_eco.tcl"

tile-final: tile-hold
	$(TILE_STAGE) $(TILE_BUILD)/6_final.stamp -log $(TILE_BUILD)/logs/6_final.log \
	  -in flow/tile/final.tcl $(TILE_COMMON) $(TILE_BUILD)/5_5_hold.odb \
	  -out $(TILE_BUILD)/6_final.odb $(TILE_BUILD)/6_final.def $(TILE_BUILD)/6_final.v $(TILE_BUILD)/6_final.spef \
	  -- $(TILE_OPENROAD) flow/tile/final.tcl

tile-gds: tile-final
	$(TILE_STAGE) $(TILE_BUILD)/6_gds.stamp -log $(TILE_BUILD)/logs/6_gds.log \
	  -in scripts/gds.sh $(TILE_BUILD)/6_final.def \
	  -out $(TILE_BUILD)/6_final.gds -- bash scripts/gds.sh icn_tile $(TILE_BUILD)/6_final.def $(TILE_BUILD)/6_final.gds
