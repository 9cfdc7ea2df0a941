# Release 1.2: the 1.0 flow on the netlist of the 1.2 RTL, whose SRAM clocks
# pass through clock gates. Only the netlist and the step before the clock
# tree differ.
include $(dir $(lastword $(MAKEFILE_LIST)))../config.mk

export SYNTH_NETLIST_FILES = $(REPO_DIR)/build/lp/synth/nbe.v
export PRE_CTS_TCL = $(FLOW_DIR)/lp/clock_trunk.tcl
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/lp/outline.tcl
