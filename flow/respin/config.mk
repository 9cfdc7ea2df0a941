# Release 1.7: the 1.6 RTL laid out anew on the 1.5 floorplan, with the
# spare flops kept out of the tree builder's count.
include $(dir $(lastword $(MAKEFILE_LIST)))../spare/config.mk

export SYNTH_NETLIST_FILES = $(REPO_DIR)/build/respin/synth/nbe.v

# spares: two flops, AO21 and AND2 a group, the flops tied and off the chains
export NBE_SPARE_KIT_FILE = $(FLOW_DIR)/respin/kit.tcl
export NBE_SPARE_FLOPS = tied

# repair: setup to a margin, so that extraction's spread leaves it positive
export SETUP_SLACK_MARGIN = 20

# floorplan: lane 0's banks in the west channel, lane 1's in the east
export NBE_BANK_ORDER = u_jacc0 u_jacc2 u_jacc1 u_jacc3
