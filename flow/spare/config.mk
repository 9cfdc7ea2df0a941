# Release 1.5: the 1.4 block with spare cells for metal-only ECOs. The
# netlist, constraints, floorplan, grid and clock trunk are those of 1.4;
# flow/spare/spares.tcl adds the spares after the floorplan.
include $(dir $(lastword $(MAKEFILE_LIST)))../compact/config.mk

export SYNTH_NETLIST_FILES = $(REPO_DIR)/build/spare/synth/nbe.v

# The spares are made after global placement, which is then that of 1.4,
# and stand fixed through legalisation; their flops join the scan chains.
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/spare/spares.tcl

# Every point of the standard-cell rows lies within NBE_SPARE_REACH_UM of a
# group's centre, Manhattan distance (specification, section Spare cells):
# 18 um, so that with the group's own extent every logic cell has a spare of
# each kind within 20 um. The groups start on a lattice of that pitch.
export NBE_SPARE_REACH_UM ?= 18
export NBE_SPARE_PITCH_UM ?= 18
# no spare within this distance of an SRAM's pin edge or a port's pin
export NBE_SPARE_PIN_UM ?= 5
# Windows where the 1.4 global route (run 22) left gcell edges over the
# derated capacity, each edge's box grown by 5 um: where M6 leaves the west
# bank channel over u_jacc1 (11 edges), and four edges in the north band.
# The pair FIFO's column is kept out by its soft blockages. x0 y0 x1 y1 in um.
export NBE_SPARE_KEEPOUT ?= 90.19 61.69 102.47 84.80 \
	118.12 85.06 128.69 95.63 \
	126.67 85.63 137.24 96.20 \
	89.05 103.87 99.62 114.44 \
	145.48 138.07 156.05 148.64
