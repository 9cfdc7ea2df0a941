# Release 1.3: the 1.2 flow at 1.2 GHz, on the netlist of the 1.3 RTL, with
# the constraints of 1.3, the 1.0 outline and the 1.2 clock gates beside
# their SRAM pins.
include $(dir $(lastword $(MAKEFILE_LIST)))../lp/config.mk

export SYNTH_NETLIST_FILES = $(REPO_DIR)/build/fast/synth/nbe.v
export SDC_FILE = $(REPO_DIR)/constraints/fast/nbe_func.sdc
export NBE_SDC = $(REPO_DIR)/constraints/fast/nbe_func.sdc
