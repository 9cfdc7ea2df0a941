# Release 1.6: the discard report as a metal-only ECO on the routed 1.5
# block, with its spare cells. The patches in eco/metal apply to a copy of
# the 1.5 sources (those of 1.3 under build/fast/src), and every 1.6 result
# goes under build/metal.
ifndef SPARE_BUILD
$(error flow/metal.mk needs SPARE_BUILD, so it must be included after flow/spare.mk)
endif

METAL_BUILD := $(BUILD)/metal
METAL_SRC := $(METAL_BUILD)/src
METAL_PATCHES := $(sort $(wildcard $(REPO_DIR)/eco/metal/*.patch))
METAL_RTL_FILES = $(METAL_SRC)/rtl/nbe_pkg.sv $(filter-out %/nbe_pkg.sv,$(sort $(wildcard $(METAL_SRC)/rtl/*.sv)))
METAL_RESULTS := $(METAL_BUILD)/flow/results/asap7/nbe/base
METAL_LOGS := $(METAL_BUILD)/flow/logs/asap7/nbe/base
METAL_REPORTS := $(METAL_BUILD)/flow/reports/asap7/nbe/base

.PHONY: metal-sources metal-synth

$(STAMPS)/metal-sources: FORCE
	@scripts/stamp.sh $@ -- $(METAL_PATCHES)

# the 1.5 trees, then the 1.6 patches
$(METAL_SRC)/applied: $(STAMPS)/metal-sources $(FAST_SRC)/applied
	rm -rf $(METAL_SRC)
	mkdir -p $(METAL_SRC)
	cp -r $(addprefix $(FAST_SRC)/,$(ECO_TREES)) $(METAL_SRC)/
	@for patch in $(METAL_PATCHES); do \
		echo "patch $$(basename $$patch)"; \
		patch -d $(METAL_SRC) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

metal-sources: $(METAL_SRC)/applied

# The patched RTL synthesised with the 1.5 settings: the netlist that the
# sign-off proves the 1.6 layout equal to. It is not laid out.
METAL_MAKE = $(MAKE) --no-print-directory BUILD=$(METAL_BUILD) RTL_FILES="$(METAL_RTL_FILES)" \
	SDC_DIR=$(FAST_SDC_DIR) FLOW_CONFIG=$(SPARE_FLOW_CONFIG) FLOW_CONFIG_FILES="$(SPARE_FLOW_FILES)" \
	CTS_SCRIPTS="flow/clock_trunk.tcl flow/lp/clock_trunk.tcl flow/compact/clock_trunk.tcl" \
	STALL_SRAM_GATES="u_*.u_sram_clock_gate.u_icg/ENA u_pairfifo.u_*_clock_gate.u_icg/ENA" \
	FLOORPLAN_RULES="$(SPARE_FLOORPLAN_RULES)"

metal-synth: $(METAL_BUILD)/synth/nbe.v

$(METAL_BUILD)/synth/nbe.v: $(METAL_SRC)/applied FORCE
	@$(METAL_MAKE) synth

# The layout: nets and spares found on the routed 1.5 block, the spares
# joined in its database and the changed nets routed again, then the final
# report and GDS as for every release. Nothing is placed, sized or moved.
METAL_PLAN := $(METAL_BUILD)/plan
METAL_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(REPO_DIR)/$(SPARE_FLOW_CONFIG) WORK_HOME=$(METAL_BUILD)/flow NUM_CORES=$(THREADS)
METAL_SIGNAL_LAYERS := M2-M4
METAL_CLOCK_LAYERS := M5-M7
METAL_KEEP_TAPPED ?= 1

.PHONY: metal-plan metal-eco metal-layout

$(STAMPS)/metal-plan: $(SPARE_RESULTS)/6_final.gds FORCE
	@scripts/stamp.sh $@ -- $(SPARE_RESULTS)/6_final.odb $(SPARE_RESULTS)/6_final.def flow/metal/find_taps.py \
		scripts/eco_cones.py scripts/spare_inventory.py

$(METAL_RESULTS)/metal_connections.txt: $(STAMPS)/metal-plan
	rm -rf $(METAL_PLAN)
	mkdir -p $(METAL_PLAN) $(METAL_RESULTS) $(METAL_LOGS) $(METAL_REPORTS)
	ODB=$(SPARE_RESULTS)/6_final.odb NETLIST=$(METAL_PLAN)/nbe_1_5.v $(LAYOUT_RUN) $(REPO_DIR)/flow/write_netlist.tcl \
		> $(METAL_PLAN)/netlist.log 2>&1 || { tail -20 $(METAL_PLAN)/netlist.log; exit 1; }
	$(SPARE_INVENTORY) $(SPARE_RESULTS)/6_final.def --list $(METAL_PLAN)/spare_list_1_5.csv > $(METAL_PLAN)/inventory.log
	python3 flow/metal/find_taps.py --netlist $(METAL_PLAN)/nbe_1_5.v --def $(SPARE_RESULTS)/6_final.def \
		--spares $(METAL_PLAN)/spare_list_1_5.csv --connections $(METAL_PLAN)/connections.txt \
		--list $(METAL_RESULTS)/metal_spares.csv $(call corner_libs,SS) > $(METAL_REPORTS)/find_taps.txt || \
		{ cat $(METAL_REPORTS)/find_taps.txt; exit 1; }
	@cat $(METAL_REPORTS)/find_taps.txt
	mv $(METAL_PLAN)/connections.txt $@

metal-plan: $(METAL_RESULTS)/metal_connections.txt

$(STAMPS)/metal-eco: $(METAL_RESULTS)/metal_connections.txt FORCE
	@scripts/stamp.sh $@ $(THREADS) $(METAL_SIGNAL_LAYERS) $(METAL_CLOCK_LAYERS) $(METAL_KEEP_TAPPED) -- $(METAL_RESULTS)/metal_connections.txt $(SPARE_RESULTS)/6_final.odb \
		flow/metal/eco.tcl

$(METAL_RESULTS)/6_1_fill.odb: $(STAMPS)/metal-eco
	rm -f $(METAL_RESULTS)/6_* $(METAL_LOGS)/6_* $(METAL_REPORTS)/6_*
	ODB=$(SPARE_RESULTS)/6_final.odb CONNECTIONS=$(METAL_RESULTS)/metal_connections.txt \
		SIGNAL_LAYERS=$(METAL_SIGNAL_LAYERS) CLOCK_LAYERS=$(METAL_CLOCK_LAYERS) KEEP_TAPPED=$(METAL_KEEP_TAPPED) \
		DRC_REPORT=$(METAL_REPORTS)/metal_eco_drc.rpt REPORT=$(METAL_REPORTS)/metal_eco.rpt OUT_ODB=$@.new \
		$(LAYOUT_RUN) $(REPO_DIR)/flow/metal/eco.tcl > $(METAL_LOGS)/metal_eco.log 2>&1 || \
		{ tail -30 $(METAL_LOGS)/metal_eco.log; exit 1; }
	mv $@.new $@
	@cat $(METAL_REPORTS)/metal_eco.rpt

metal-eco: $(METAL_RESULTS)/6_1_fill.odb

# final report, DEF, netlist, parasitics and GDS by the flow's last steps
$(METAL_RESULTS)/6_final.gds: $(METAL_RESULTS)/6_1_fill.odb
	rm -f $(METAL_RESULTS)/6_final.* $(METAL_LOGS)/final.log $(METAL_LOGS)/gds.log
	cp $(SPARE_RESULTS)/6_1_fill.sdc $(METAL_RESULTS)/6_1_fill.sdc
	cp $(SPARE_RESULTS)/5_route.sdc $(METAL_RESULTS)/5_route.sdc
	cp $(SPARE_RESULTS)/2_floorplan.def $(SPARE_RESULTS)/3_5_place_dp.def $(SPARE_RESULTS)/scan_chains.txt $(METAL_RESULTS)/
	$(METAL_ORFS) do-6_final.sdc do-6_report > $(METAL_LOGS)/final.log 2>&1 || { tail -30 $(METAL_LOGS)/final.log; exit 1; }
	test -s $(METAL_RESULTS)/6_final.def
	$(METAL_ORFS) do-gds > $(METAL_LOGS)/gds.log 2>&1 || { tail -30 $(METAL_LOGS)/gds.log; exit 1; }
	test -s $@

metal-layout: $(METAL_RESULTS)/6_final.gds

# The project's checks of 1.0, run on the 1.6 layout and netlists. The layout
# is made only by the stages above, so the 1.0 rules take it as made.
METAL_ON_LAYOUT = -o $(METAL_RESULTS)/6_final.gds
METAL_CHECKS := clock-report path-report stall-slack sram-margin slvt-share check-routed reset-x picture-routed
METAL_NETLIST_CHECKS := scan-shift

.PHONY: $(addprefix metal-,$(METAL_CHECKS) $(METAL_NETLIST_CHECKS))

$(addprefix metal-,$(METAL_CHECKS)): metal-%: $(METAL_SRC)/applied $(METAL_RESULTS)/6_final.gds
	@$(METAL_MAKE) $* $(METAL_ON_LAYOUT)

$(addprefix metal-,$(METAL_NETLIST_CHECKS)): metal-%: $(METAL_SRC)/applied $(METAL_RESULTS)/6_final.gds
	@$(METAL_MAKE) $* CHECK_DEF=$(METAL_RESULTS)/6_final.def -o $(METAL_RESULTS)/6_final.def \
		-o $(METAL_BUILD)/synth/nbe.v

# The final netlist against the 1.6 RTL, with the synthesis run's stages as
# hints. The fix's spare flops carry spare names, so the copy that is
# compared names them as the RTL's registers, which lets the prover pair
# them; the plan's list of spares gives the pairs.
METAL_CHECK_DIR := $(METAL_BUILD)/checks
METAL_EQUIV_ENV = RTL_FILES="$(METAL_RTL_FILES)" LIBS="$(SLOW_LIBS)" SYNTH_DIR=$(METAL_BUILD)/synth \
	THREADS=$(CHECK_THREADS) WALL_S=$(EQUIV_WALL_S)

.PHONY: metal-equiv metal-equiv-fault

$(METAL_CHECK_DIR)/6_final_named.v: $(METAL_RESULTS)/6_final.gds $(METAL_BUILD)/synth/nbe.v flow/metal/name_registers.py
	mkdir -p $(METAL_CHECK_DIR)
	ODB=$(METAL_RESULTS)/6_final.odb NETLIST=$(METAL_CHECK_DIR)/6_final.v $(LAYOUT_RUN) $(REPO_DIR)/flow/write_netlist.tcl \
		> $(METAL_CHECK_DIR)/netlist.log 2>&1 || { tail -20 $(METAL_CHECK_DIR)/netlist.log; exit 1; }
	python3 flow/metal/name_registers.py $(METAL_CHECK_DIR)/6_final.v $(METAL_RESULTS)/metal_spares.csv \
		$(METAL_BUILD)/synth/nbe.v $@

metal-equiv: $(METAL_CHECK_DIR)/6_final_named.v
	@$(METAL_EQUIV_ENV) $(EQUIV_SCRIPT) $< $(METAL_CHECK_DIR)/equiv equivalent

# one AND gate in front of in_ready made an OR, which must be found
metal-equiv-fault: $(METAL_CHECK_DIR)/6_final_named.v
	python3 tests/faults/break_netlist.py gate $< $(METAL_CHECK_DIR)/gate_fault.v
	@$(METAL_EQUIV_ENV) $(EQUIV_SCRIPT) $(METAL_CHECK_DIR)/gate_fault.v $(METAL_CHECK_DIR)/equiv_fault different

# Views of release 1.6 by the rules of 1.0, in build/metal/handoff, with the
# spare list (used and free) and the changed layers beside them
METAL_HANDOFF := $(METAL_BUILD)/handoff

.PHONY: metal-handoff-views metal-lef-check metal-power-sources metal-power-breakdown

metal-handoff-views: $(METAL_SRC)/applied $(METAL_RESULTS)/6_final.gds
	@$(METAL_MAKE) handoff-views RUN="$(RUN)" $(METAL_ON_LAYOUT)
	@$(MAKE) --no-print-directory metal-inventory metal-layer-diff
	cp $(METAL_BUILD)/inventory/spare_list.csv $(METAL_HANDOFF)/nbe_spares.csv
	cp $(METAL_BUILD)/layers/layer_diff.txt $(METAL_HANDOFF)/nbe_changed_layers.txt

# The 1.6 abstract must drop into the top in place of that of 1.5: the same
# outline, pins and obstructions.
metal-lef-check:
	python3 $(REPO_DIR)/scripts/compare_lef.py $(SPARE_HANDOFF)/nbe.lef $(METAL_HANDOFF)/nbe.lef

metal-power-sources: $(METAL_SRC)/applied
	@$(METAL_MAKE) power-sources POWER_TOML=signoff/nbe_metal.toml $(METAL_ON_LAYOUT)

metal-power-breakdown:
	@$(MAKE) --no-print-directory power-breakdown POWER_SIGNOFF=$(BUILD)/signoff/nbe_metal \
		POWER_LIMITS=signoff/nbe_metal.limits.toml
include flow/metal/checks.mk

# Setup and hold of each of the fix's registers and of force_data[125] at
# SS and FF, from the final parasitics, for the record
.PHONY: metal-new-paths
metal-new-paths:
	@$(foreach corner,SS FF, \
		CORNER=$(corner) LIBS="$(call corner_libs,$(corner))" PLATFORM_DIR=$(PLATFORM_DIR) ODB=$(METAL_RESULTS)/6_final.odb \
		SPEF=$(METAL_RESULTS)/6_final.spef SDC=$(REPO_DIR)/$(FAST_SDC_DIR)/nbe_func.sdc SPARES=$(METAL_RESULTS)/metal_spares.csv \
		$(LAYOUT_RUN) $(REPO_DIR)/flow/metal/new_paths.tcl > $(METAL_REPORTS)/new_paths_$(corner).log 2>&1 || \
		{ grep "^FAIL" $(METAL_REPORTS)/new_paths_$(corner).log || tail -5 $(METAL_REPORTS)/new_paths_$(corner).log; exit 1; }; \
		grep "^new paths" $(METAL_REPORTS)/new_paths_$(corner).log;)
