export DESIGN_NAME = icn_tile
export PLATFORM = asap7

# sources and constraints
export VERILOG_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/icn_tile.json"))["files"]))')
export SDC_FILE = constraints/icn_tile.func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 943

# synthesis
# DONT_USE_CELLS is given on make's command line by flow/tile.mk, because the
# platform overwrites it here. DFFHQx4 has no scan twin and is kept out there.
# LVT comes first, so flops and clock buffers are LVT. RVT is loaded for the
# clock gate that the RTL instantiates, and SLVT is left out, which keeps it
# within its 25% share. Hierarchy is kept so that placement finds the units.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT
export ADDER_MAP_FILE :=
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
