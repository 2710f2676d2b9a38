.DEFAULT_GOAL := help
SHELL := /bin/bash

include flow/tile.mk
-include flow/top.mk
include flow/handoff.mk

.PHONY: help model bench ci signoff

help:
	@echo "make model     protocol models (rumur; not part of CI)"
	@echo "make bench     testbench on the RTL through sign-off's bench check"
	@echo "make tile-place, tile-check, tile-early    tile through placement"
	@echo "make top-place    top level through placement"
	@echo "make ci        what CI runs"
	@echo "make signoff   every level to GDS, then sign-off and the project's own checks"

model:
	bash model/run_models.sh

bench:
	signoff run signoff/icn_top.toml --only lock,design,bench

ci:
	bash .ci/run

# own checks on the final databases
.PHONY: scan-shift xcheck age-reset-proof targets flat-timing

scan-shift:
	status=0; \
	bash scripts/scan_shift.sh tile || status=1; \
	bash scripts/scan_shift.sh top || status=1; \
	exit $$status

xcheck:
	bash scripts/xcheck.sh

age-reset-proof:
	bash scripts/age_reset_proof.sh

targets:
	status=0; \
	for level in tile top; do \
	  LEVEL=$$level openroad -no_init -no_splash -exit scripts/targets.tcl || status=1; \
	done; \
	exit $$status

flat-timing:
	status=0; \
	for run in slow:func slow:shift fast:func fast:shift; do \
	  CORNER=$${run%:*} MODE=$${run#*:} sta -no_init -no_splash -threads 2 -exit scripts/flat_timing.tcl || status=1; \
	done; \
	exit $$status

# skew between each link stage and the tile registers at its half links'
# other ends, and the spread of the tiles' clock pins, flat on the final
# databases
.PHONY: link-skew

link-skew:
	status=0; \
	for corner in slow typical fast; do \
	  CORNER=$$corner sta -no_init -no_splash -threads 2 -exit scripts/link_skew.tcl || status=1; \
	done; \
	exit $$status

# Every level to GDS, sign-off on both, then the project's own checks. Only a
# SIGNOFF PASS from both runs and a pass from every check passes.
signoff:
	$(MAKE) --no-print-directory tile-gds
	$(MAKE) --no-print-directory top-gds
	status=0; \
	for level in tile top; do \
	  signoff run signoff/icn_$$level.toml --out build/signoff/icn_$$level 2>&1 | tee build/signoff_$$level.log; \
	  grep -q '^SIGNOFF PASS' build/signoff_$$level.log || status=1; \
	done; \
	$(MAKE) --no-print-directory scan-shift || status=1; \
	$(MAKE) --no-print-directory xcheck || status=1; \
	$(MAKE) --no-print-directory targets || status=1; \
	$(MAKE) --no-print-directory flat-timing || status=1; $(MAKE) --no-print-directory ir-budget || status=1; \
	$(MAKE) --no-print-directory link-skew || status=1; \
	exit $$status
