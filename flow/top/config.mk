# Top synthesis settings for OpenROAD-flow-scripts

export PLATFORM = asap7
export DESIGN_NAME = egcf_top
export DESIGN_NICKNAME = egcf_top

# sources and constraints, from top.mk
export VERILOG_FILES = $(TOP_RTL_FILES)
export SDC_FILE = $(TOP_SDC)
export SYNTH_HDL_FRONTEND = slang

# macros
# The tiles are hardened on their own and the register files come from the kit: both enter as
# black boxes read from their Liberty. The tile's RTL stays out, because a black box made from
# it keeps its parameters, which the netlist readers of the later stages refuse.
export ADDITIONAL_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib $(TOP_TILE_LIB)

# hierarchy
# Keep every module, so that cells carry their unit's name into placement and so that equal
# registers of different units are not merged across the spine.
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
