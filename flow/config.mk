FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
REPO_DIR := $(abspath $(FLOW_DIR)/..)

export DESIGN_NAME = nbe
export DESIGN_NICKNAME = nbe
export PLATFORM = asap7

# synthesis
export SYNTH_NETLIST_FILES = $(REPO_DIR)/build/synth/nbe.v
export SDC_FILE = $(REPO_DIR)/constraints/nbe_func.sdc

# Layout leaves scan_en free, so that repair sees the shift paths as well.
export SCAN_EN_FREE = 1

# libraries and corners
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
SRAM_MACROS = fakeram7_256x256 fakeram_256x128 fakeregfile_128x64
MACRO_LIBS = $(foreach macro,$(SRAM_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export ADDITIONAL_LEFS += $(foreach macro,$(SRAM_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS += $(MACRO_LIBS)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)

# floorplan
export CORE_UTILIZATION_TARGET = 0.54
export CORE_ASPECT = 1.4
# on the 2.16 um grid that rows and M4 tracks share
export CORE_MARGIN = 2.16
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/outline.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/pins.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# signal layers, M1 holding the cells' pins and rails
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export SCAN_CHAINS = 8
export SCAN_CHAIN_FILE = $(RESULTS_DIR)/scan_chains.txt
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_RESIZE_TCL = $(FLOW_DIR)/repair_timing.tcl

# clock tree: a trunk to the middle, then a tree with bounded skew
export PRE_CTS_TCL = $(FLOW_DIR)/clock_trunk.tcl
export POST_CTS_TCL = $(FLOW_DIR)/clock_finish.tcl
# SLVT buffers keep the insertion delay under the specification's 350 ps at SS.
export CTS_ARGS = -max_skew 40 -buf_list "BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL \
	BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL"
export SKIP_CTS_REPAIR_TIMING = 1
export NBE_SDC = $(REPO_DIR)/constraints/nbe_func.sdc
export HOLD_SLACK_MARGIN = 10

# routing, clock nets on M5 to M7
export MIN_CLK_ROUTING_LAYER = M5

# finishing
export GDS_ALLOW_EMPTY = fake.*
