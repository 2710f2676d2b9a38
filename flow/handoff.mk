IR_TILE_SIGNOFF ?= build/signoff/icn_tile
IR_TOP_SIGNOFF ?= build/signoff/icn_top

.PHONY: ir-budget

# IR drop of tile and top added per rail at 1.25 times the peak-workload power
ir-budget:
	python3 scripts/ir_budget.py --tile $(IR_TILE_SIGNOFF) --top $(IR_TOP_SIGNOFF)
