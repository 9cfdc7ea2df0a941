# Release 1.7: the 1.6 RTL laid out anew on the 1.5 floorplan, with the
# spare flops kept out of the tree builder's count.
include $(dir $(lastword $(MAKEFILE_LIST)))../spare/config.mk

export SYNTH_NETLIST_FILES = $(REPO_DIR)/build/respin/synth/nbe.v

# spares: two flops, AO21 and AND2 a group, the flops tied and off the chains
export NBE_SPARE_KIT_FILE = $(FLOW_DIR)/respin/kit.tcl
export NBE_SPARE_FLOPS = tied

# repair: setup to a margin, so that extraction's spread leaves it positive
export SETUP_SLACK_MARGIN ?= 10

# after global placement: the drain read's first-level muxes, then the spares
export NBE_BANK_MUXES ?= 0
export NBE_SPARE_TCL = $(FLOW_DIR)/spare/spares.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/respin/post_global_place.tcl
