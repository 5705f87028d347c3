# Tile synthesis settings for OpenROAD-flow-scripts

export PLATFORM = asap7
export DESIGN_NAME = egcf_tile
export DESIGN_NICKNAME = egcf_tile

# sources and constraints, from the project Makefile
export VERILOG_FILES = $(TILE_RTL_FILES)
export SDC_FILE = $(TILE_SDC)
export SYNTH_HDL_FRONTEND = slang

# hierarchy
# Keep every module, so that cells carry their unit's name into placement and reports.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# corner and Vt
# The platform maps at its fast corner unless told otherwise.
export CORNER = WC
export ASAP7_USE_VT = RVT LVT

# flops from the RVT Liberty only
export DFF_LIB_FILE = $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

# arithmetic mapping
# The stock full-adder map gives slow ripple carries: leave adders to ABC instead.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
