IR_SPREAD_DB ?= $(TOP_BUILD)/6_final.odb
IR_SPREAD_SIGNOFF ?= $(IR_TOP_SIGNOFF)
IR_SPREAD_TILE_SIGNOFF ?= $(IR_TILE_SIGNOFF)
IR_SPREAD_CONFIG ?= $(TOP_SIGNOFF_CONFIG)
IR_SPREAD_OUT ?= build/ir_spread
IR_SPREAD_PIECE_UM ?= 5
IR_SPREAD_ENV = env IR_BLOCK=icn_tile IR_SINKS_DB=$(IR_SPREAD_OUT)/sinks.odb
IR_SPREAD_OPENROAD := openroad -no_init -no_splash -threads 1 -exit

.PHONY: ir-spread

# top drop with each tile's current along its M6 straps, plus the tile's own
# One rail at a time: a solve of the top takes about 12 GB.
ir-spread:
	mkdir -p $(IR_SPREAD_OUT)
	$(IR_SPREAD_ENV) IR_DB=$(IR_SPREAD_DB) IR_PIECE_UM=$(IR_SPREAD_PIECE_UM) $(IR_SPREAD_OPENROAD) scripts/ir_spread_sinks.tcl
	status=0; \
	for net in VDD VSS; do \
	  $(IR_SPREAD_ENV) IR_NET=$$net IR_SIGNOFF=$(IR_SPREAD_SIGNOFF) IR_BLOCK_SIGNOFF=$(IR_SPREAD_TILE_SIGNOFF) \
	    IR_CONFIG=$(IR_SPREAD_CONFIG) IR_OUT=$(IR_SPREAD_OUT) $(IR_SPREAD_OPENROAD) scripts/ir_spread.tcl || status=1; \
	done; \
	exit $$status
