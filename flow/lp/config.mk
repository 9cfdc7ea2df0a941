# Release 1.2: the 1.0 flow on the netlist of the 1.2 RTL, whose SRAM clocks
# pass through clock gates. The netlist, the outline, the step before the
# clock tree and the tree's buffers differ from 1.0.
include $(dir $(lastword $(MAKEFILE_LIST)))../config.mk

export SYNTH_NETLIST_FILES = $(REPO_DIR)/build/lp/synth/nbe.v
export PRE_CTS_TCL = $(FLOW_DIR)/lp/clock_trunk.tcl
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/lp/outline.tcl

# The tree's leaf buffers drive about 30 flops each, which BUFx6f serves; the
# larger buffers of 1.0 cost clock power with no timing need (run 15).
export CTS_ARGS = -max_skew 40 -buf_list "BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL"
