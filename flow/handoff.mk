VIEWS ?= build/views
TILE_HANDOFF := $(VIEWS)/icn_tile
TOP_HANDOFF := $(VIEWS)/icn_top
VIEWS_CORNERS := slow typical fast
VIEWS_THREADS := 2
VIEWS_STAGE := tclsh scripts/run_stage.tcl
VIEWS_OPENROAD = env QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $(VIEWS_THREADS) -exit
IR_TILE_SIGNOFF ?= build/signoff/icn_tile
IR_TOP_SIGNOFF ?= build/signoff/icn_top
TOP_SIGNOFF_CONFIG ?= signoff/icn_top.toml

.PHONY: ir-budget views tile-views top-views

# IR drop of tile and top added per rail at 1.25 times the peak-workload power
ir-budget:
	python3 scripts/ir_budget.py --tile $(IR_TILE_SIGNOFF) --top $(IR_TOP_SIGNOFF)

# hand-off views
# These read the final databases as they stand and rebuild no level, so they
# follow make signoff rather than depend on its stages.
views: tile-views top-views

tile-views:
	$(VIEWS_STAGE) $(TILE_HANDOFF)/files.stamp -log $(TILE_HANDOFF)/logs/files.log \
	  -in $(TILE_BUILD)/6_final.gds $(TILE_BUILD)/6_final.v $(TILE_BUILD)/6_final.spef \
	    constraints/icn_tile.func.sdc constraints/icn_tile.shift.sdc \
	  -out $(TILE_HANDOFF)/icn_tile.gds $(TILE_HANDOFF)/icn_tile.v $(TILE_HANDOFF)/icn_tile.spef \
	    $(TILE_HANDOFF)/icn_tile.func.sdc $(TILE_HANDOFF)/icn_tile.shift.sdc -- \
	  sh -c "cp $(TILE_BUILD)/6_final.gds $(TILE_HANDOFF)/icn_tile.gds \
	    && cp $(TILE_BUILD)/6_final.v $(TILE_HANDOFF)/icn_tile.v \
	    && cp $(TILE_BUILD)/6_final.spef $(TILE_HANDOFF)/icn_tile.spef \
	    && cp constraints/icn_tile.func.sdc constraints/icn_tile.shift.sdc $(TILE_HANDOFF)/"
	$(VIEWS_STAGE) $(TILE_HANDOFF)/views_sdc.stamp -log $(TILE_HANDOFF)/logs/views_sdc.log \
	  -in scripts/views_sdc.tcl constraints/icn_tile.func.sdc \
	  -out $(TILE_HANDOFF)/icn_tile.views.sdc -- \
	  tclsh scripts/views_sdc.tcl constraints/icn_tile.func.sdc $(TILE_HANDOFF)/icn_tile.views.sdc
	for corner in $(VIEWS_CORNERS); do \
	  lef=; [ $$corner = slow ] && lef=$(TILE_HANDOFF)/icn_tile.lef; \
	  $(VIEWS_STAGE) $(TILE_HANDOFF)/timing_$$corner.stamp -log $(TILE_HANDOFF)/logs/timing_$$corner.log \
	    -in flow/top/abstract.tcl flow/common/session.tcl constraints/icn_tile.func.sdc \
	      $(TILE_BUILD)/6_final.odb $(TILE_BUILD)/6_final.spef \
	    -out $(TILE_HANDOFF)/icn_tile_$$corner.lib $(TILE_HANDOFF)/icn_tile_$${corner}_clock.txt $$lef -- \
	    env CORNER=$$corner TILE_SOURCE=$(TILE_BUILD)/6_final.odb TILE_STAGE=routed TILE_VIEWS=$(TILE_HANDOFF) \
	    $(VIEWS_OPENROAD) flow/top/abstract.tcl || exit 1; \
	done

# The top's timing views take the tile's views of the same corner.
top-views: tile-views
	$(VIEWS_STAGE) $(TOP_HANDOFF)/files.stamp -log $(TOP_HANDOFF)/logs/files.log \
	  -in $(TOP_BUILD)/6_final.gds $(TOP_BUILD)/6_final.v $(TOP_BUILD)/6_final.spef \
	    constraints/icn_top.func.sdc constraints/icn_top.shift.sdc \
	  -out $(TOP_HANDOFF)/icn_top.gds $(TOP_HANDOFF)/icn_top.v $(TOP_HANDOFF)/icn_top.spef \
	    $(TOP_HANDOFF)/icn_top.func.sdc $(TOP_HANDOFF)/icn_top.shift.sdc -- \
	  sh -c "cp $(TOP_BUILD)/6_final.gds $(TOP_HANDOFF)/icn_top.gds \
	    && cp $(TOP_BUILD)/6_final.v $(TOP_HANDOFF)/icn_top.v \
	    && cp $(TOP_BUILD)/6_final.spef $(TOP_HANDOFF)/icn_top.spef \
	    && cp constraints/icn_top.func.sdc constraints/icn_top.shift.sdc $(TOP_HANDOFF)/"
	$(VIEWS_STAGE) $(TOP_HANDOFF)/views_sdc.stamp -log $(TOP_HANDOFF)/logs/views_sdc.log \
	  -in scripts/views_sdc.tcl constraints/icn_top.func.sdc \
	  -out $(TOP_HANDOFF)/icn_top.views.sdc -- \
	  tclsh scripts/views_sdc.tcl constraints/icn_top.func.sdc $(TOP_HANDOFF)/icn_top.views.sdc
	$(VIEWS_STAGE) $(TOP_HANDOFF)/pin_order.stamp -log $(TOP_HANDOFF)/logs/pin_order.log \
	  -in scripts/pin_order.tcl $(TOP_BUILD)/6_final.odb \
	  -out $(TOP_HANDOFF)/icn_top.pin_order.csv -- \
	  env PIN_DB=$(TOP_BUILD)/6_final.odb PIN_ORDER=$(TOP_HANDOFF)/icn_top.pin_order.csv \
	  $(VIEWS_OPENROAD) scripts/pin_order.tcl
	$(VIEWS_STAGE) $(TOP_HANDOFF)/bumps.stamp -log $(TOP_HANDOFF)/logs/bumps.log \
	  -in scripts/bump_map.tcl $(TOP_SIGNOFF_CONFIG) $(TOP_BUILD)/6_final.odb \
	  -out $(TOP_HANDOFF)/icn_top.bumps.csv -- \
	  sh -c "cp $(TOP_SIGNOFF_CONFIG) $(TOP_HANDOFF)/bump_sources.toml \
	    && env BUMP_DB=$(TOP_BUILD)/6_final.odb BUMP_MAP=$(TOP_HANDOFF)/icn_top.bumps.csv \
	      BUMP_TOML=$(TOP_HANDOFF)/bump_sources.toml $(VIEWS_OPENROAD) scripts/bump_map.tcl \
	    && { diff $(TOP_SIGNOFF_CONFIG) $(TOP_HANDOFF)/bump_sources.toml \
	      || { echo 'bumps: the final database feeds its straps elsewhere than the ir check of $(TOP_SIGNOFF_CONFIG)'; exit 1; }; }"
	for corner in $(VIEWS_CORNERS); do \
	  lef=; [ $$corner = slow ] && lef=$(TOP_HANDOFF)/icn_top.lef; \
	  $(VIEWS_STAGE) $(TOP_HANDOFF)/timing_$$corner.stamp -log $(TOP_HANDOFF)/logs/timing_$$corner.log \
	    -in flow/views/top_timing.tcl flow/common/session.tcl $(TOP_HANDOFF)/icn_top.views.sdc \
	      $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.spef \
	      $(TILE_HANDOFF)/icn_tile_$$corner.lib $(TILE_HANDOFF)/icn_tile_$${corner}_clock.txt \
	    -out $(TOP_HANDOFF)/icn_top_$$corner.lib $(TOP_HANDOFF)/icn_top_$${corner}_clock.txt $$lef -- \
	    env CORNER=$$corner TOP_SOURCE=$(TOP_BUILD)/6_final.odb TOP_VIEWS=$(TOP_HANDOFF) TILE_VIEWS=$(TILE_HANDOFF) \
	      VIEWS_SDC=$(TOP_HANDOFF)/icn_top.views.sdc $(VIEWS_OPENROAD) flow/views/top_timing.tcl || exit 1; \
	done

include flow/ir.mk
