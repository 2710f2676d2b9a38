.DEFAULT_GOAL := help
SHELL := /bin/bash

include flow/tile.mk
-include flow/top.mk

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
