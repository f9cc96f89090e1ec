TILE_HOME := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME = rename_tile
export PLATFORM = asap7

# SYNTHESIS
export VERILOG_FILES = $(addprefix $(TILE_HOME)/rtl/,rename_pkg.sv clock_gate.sv rename_tile.sv)
export SYNTH_HDL_FRONTEND = slang
export YOSYS_FLAGS = -v 3 -m slang
export SDC_FILE = $(TILE_HOME)/flow/rename_tile/func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1111
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
export ADDER_MAP_FILE =
export NUM_CORES = 4

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
