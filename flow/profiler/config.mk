export DESIGN_NAME = profiler
export DESIGN_NICKNAME = profiler
MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# the hardened lane, from its own run
LANE_VIEWS ?= build/lane/views
BLOCK_LEFS = $(PROJECT_ROOT)/$(LANE_VIEWS)/lane.lef
BLOCK_GDS = $(PROJECT_ROOT)/$(LANE_VIEWS)/lane.gds
BLOCK_SLOW_LIBS = $(PROJECT_ROOT)/$(LANE_VIEWS)/lane_slow.lib
BLOCK_FAST_LIBS = $(PROJECT_ROOT)/$(LANE_VIEWS)/lane_fast.lib
BLOCK_TYP_LIBS = $(PROJECT_ROOT)/$(LANE_VIEWS)/lane_typ.lib

export VERILOG_FILES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/top/*.v $(PROJECT_ROOT)/rtl/lane/*.v $(PROJECT_ROOT)/rtl/common/*.v))
export SYNTH_BLACKBOXES = lane
export SDC_FILE = $(PROJECT_ROOT)/constraints/profiler.sdc

export PIN_GAP_UM = 150
export MACRO_HALO_UM = 10
include $(PROJECT_ROOT)/flow/profiler/place.mk

# TopMetal1 carries top-level signals and trunks; TopMetal2 only the grid
export MAX_ROUTING_LAYER = TopMetal1

export SCAN_CHAINS = {scan_in[8] scan_out[8] core_clk} {scan_in[9] scan_out[9] core_clk} \
	{scan_in[10] scan_out[10] sensor_clk} {scan_in[11] scan_out[11] ctrl_clk}

# Setup repair keeps the clock gates whole: a cloned gate's enable net was left with
# 4.7 ns of slew, which no repair before the tree mends, and the clones' clock nets
# gave the tree its worst transitions.
export SKIP_GATE_CLONING = 1
