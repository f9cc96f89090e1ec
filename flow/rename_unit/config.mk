UNIT_HOME := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME = rename_unit
export PLATFORM = asap7

# SYNTHESIS
# The file list is the design description's, the tile's RTL included. The
# tile stays a black box, and the package imports need the slang front end.
export VERILOG_FILES = $(addprefix $(UNIT_HOME)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(UNIT_HOME)/designs/rename_unit.json))
export SYNTH_HDL_FRONTEND = slang
export YOSYS_FLAGS = -v 3 -m slang
export SYNTH_BLACKBOXES = rename_tile
export SYNTH_CANONICALIZE_TCL = $(UNIT_HOME)/flow/rename_unit/synth_tile.tcl
export SDC_FILE = $(UNIT_HOME)/flow/rename_unit/func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1111
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
export ADDER_MAP_FILE =
export NUM_CORES = 4

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
