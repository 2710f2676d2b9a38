export DESIGN_NAME = icn_top
export PLATFORM = asap7

# sources and constraints
export VERILOG_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export SDC_FILE = constraints/icn_top.func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 943

# synthesis
# The tiles stay black boxes, so synthesis needs none of their views.
# DONT_USE_CELLS is given on make's command line by flow/top.mk, because the
# platform overwrites it here.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT
export ADDER_MAP_FILE :=
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = icn_tile
export SYNTH_CANONICALIZE_TCL = flow/top/synth_canonicalize.tcl
