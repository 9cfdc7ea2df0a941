# Release 1.4: the 1.3 netlist, constraints, clock gates and tree in an
# outline of 85% of the 1.0 die area, with the SRAMs placed anew.
include $(dir $(lastword $(MAKEFILE_LIST)))../fast/config.mk

export SYNTH_NETLIST_FILES = $(REPO_DIR)/build/compact/synth/nbe.v

# floorplan
export NBE_DIE_AREA_GOAL = 37672
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/compact/outline.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/compact/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/compact/pins.tcl
# clock tree: the 1.3 gates and trunk, whose end moves above the south row
export PRE_CTS_TCL = $(FLOW_DIR)/compact/clock_trunk.tcl

# where the pair FIFO stands (north or southwest), and the soft blockages
# that flow/compact/macros.tcl sets round it and at the bank channels' ends
export NBE_FIFO_PLACE ?= north
export NBE_FIFO_KEEPOUT ?= 1
export NBE_FIFO_KEEPOUT_UM ?= 10
export NBE_CHANNEL_KEEPOUT ?= bottom

# 4 um of halos and a 3 um slot for the table's clock gate
export NBE_EDGE_GAP = 7.0
# the utilisation that this outline gives the 1.3 netlist at the floorplan,
# for the floorplan check; the outline itself follows the area goal
export CORE_UTILIZATION_TARGET = 0.644
