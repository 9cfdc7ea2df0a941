# Release 1.7.1: the force port's valid masked by the scatter's reset copy,
# made in metal only on the routed 1.7 block with its spare cells. The
# patches in eco/fix apply to a copy of the 1.7 sources (those of 1.6 under
# build/metal/src), and every 1.7.1 result goes under build/fix.
ifndef RESPIN_BUILD
$(error flow/fix.mk needs RESPIN_BUILD, so it must be included after flow/respin.mk)
endif

FIX_BUILD := $(BUILD)/fix
FIX_SRC := $(FIX_BUILD)/src
FIX_PATCHES := $(sort $(wildcard $(REPO_DIR)/eco/fix/*.patch))
FIX_RTL_FILES = $(FIX_SRC)/rtl/nbe_pkg.sv $(filter-out %/nbe_pkg.sv,$(sort $(wildcard $(FIX_SRC)/rtl/*.sv)))
FIX_RESULTS := $(FIX_BUILD)/flow/results/asap7/nbe/base
FIX_LOGS := $(FIX_BUILD)/flow/logs/asap7/nbe/base
FIX_REPORTS := $(FIX_BUILD)/flow/reports/asap7/nbe/base

.PHONY: fix-sources fix-synth

$(STAMPS)/fix-sources: FORCE
	@scripts/stamp.sh $@ -- $(FIX_PATCHES)

# the 1.7 trees, then the 1.7.1 patches
$(FIX_SRC)/applied: $(STAMPS)/fix-sources $(METAL_SRC)/applied
	rm -rf $(FIX_SRC)
	mkdir -p $(FIX_SRC)
	cp -r $(addprefix $(METAL_SRC)/,$(ECO_TREES)) $(FIX_SRC)/
	@for patch in $(FIX_PATCHES); do \
		echo "patch $$(basename $$patch)"; \
		patch -d $(FIX_SRC) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

fix-sources: $(FIX_SRC)/applied

# The patched RTL synthesised with the 1.7 settings: the netlist that the
# sign-off proves the 1.7.1 layout equal to. It is not laid out.
FIX_MAKE = $(MAKE) --no-print-directory BUILD=$(FIX_BUILD) RTL_FILES="$(FIX_RTL_FILES)" \
	SDC_DIR=$(FAST_SDC_DIR) FLOW_CONFIG=$(RESPIN_FLOW_CONFIG) FLOW_CONFIG_FILES="$(RESPIN_FLOW_FILES)" \
	CTS_SCRIPTS="flow/clock_trunk.tcl flow/lp/clock_trunk.tcl flow/compact/clock_trunk.tcl" \
	STALL_SRAM_GATES="u_*.u_sram_clock_gate.u_icg/ENA u_pairfifo.u_*_clock_gate.u_icg/ENA" \
	FLOORPLAN_RULES="$(RESPIN_FLOORPLAN_RULES)"

fix-synth: $(FIX_BUILD)/synth/nbe.v

$(FIX_BUILD)/synth/nbe.v: $(FIX_SRC)/applied FORCE
	@$(FIX_MAKE) synth

# The layout: the nets and the spare found on the routed 1.7 block, the
# spare joined in its database and the changed nets routed again, then the
# final report and GDS as for every release. Nothing is placed, sized or moved.
FIX_PLAN := $(FIX_BUILD)/plan
FIX_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(REPO_DIR)/$(RESPIN_FLOW_CONFIG) WORK_HOME=$(FIX_BUILD)/flow NUM_CORES=$(THREADS)
FIX_SIGNAL_LAYERS := M2-M4
FIX_CLOCK_LAYERS := M5-M7

.PHONY: fix-plan fix-eco fix-layout fix-power-sources fix-power-breakdown

$(STAMPS)/fix-plan: $(RESPIN_RESULTS)/6_final.gds FORCE
	@scripts/stamp.sh $@ -- $(RESPIN_RESULTS)/6_final.odb $(RESPIN_RESULTS)/6_final.def flow/fix/plan.py \
		flow/metal/find_taps.py scripts/eco_cones.py scripts/spare_inventory.py

$(FIX_RESULTS)/fix_connections.txt: $(STAMPS)/fix-plan
	rm -rf $(FIX_PLAN)
	mkdir -p $(FIX_PLAN) $(FIX_RESULTS) $(FIX_LOGS) $(FIX_REPORTS)
	ODB=$(RESPIN_RESULTS)/6_final.odb NETLIST=$(FIX_PLAN)/nbe_1_7.v $(LAYOUT_RUN) $(REPO_DIR)/flow/write_netlist.tcl \
		> $(FIX_PLAN)/netlist.log 2>&1 || { tail -20 $(FIX_PLAN)/netlist.log; exit 1; }
	$(SPARE_INVENTORY) --kit flow/respin/kit.tcl --tied-flops $(RESPIN_RESULTS)/6_final.def \
		--list $(FIX_PLAN)/spare_list_1_7.csv > $(FIX_PLAN)/inventory.log
	python3 flow/fix/plan.py --netlist $(FIX_PLAN)/nbe_1_7.v --def $(RESPIN_RESULTS)/6_final.def \
		--spares $(FIX_PLAN)/spare_list_1_7.csv --connections $(FIX_PLAN)/connections.txt \
		--list $(FIX_RESULTS)/fix_spares.csv $(call corner_libs,SS) > $(FIX_REPORTS)/plan.txt || \
		{ cat $(FIX_REPORTS)/plan.txt; exit 1; }
	@cat $(FIX_REPORTS)/plan.txt
	mv $(FIX_PLAN)/connections.txt $@

fix-plan: $(FIX_RESULTS)/fix_connections.txt

$(STAMPS)/fix-eco: $(FIX_RESULTS)/fix_connections.txt FORCE
	@scripts/stamp.sh $@ $(THREADS) $(FIX_SIGNAL_LAYERS) $(FIX_CLOCK_LAYERS) -- $(FIX_RESULTS)/fix_connections.txt \
		$(RESPIN_RESULTS)/6_final.odb flow/fix/eco.tcl

$(FIX_RESULTS)/6_1_fill.odb: $(STAMPS)/fix-eco
	rm -f $(FIX_RESULTS)/6_* $(FIX_LOGS)/6_* $(FIX_REPORTS)/6_*
	ODB=$(RESPIN_RESULTS)/6_final.odb CONNECTIONS=$(FIX_RESULTS)/fix_connections.txt \
		SIGNAL_LAYERS=$(FIX_SIGNAL_LAYERS) CLOCK_LAYERS=$(FIX_CLOCK_LAYERS) \
		DRC_REPORT=$(FIX_REPORTS)/fix_eco_drc.rpt REPORT=$(FIX_REPORTS)/fix_eco.rpt OUT_ODB=$@.new \
		$(LAYOUT_RUN) $(REPO_DIR)/flow/fix/eco.tcl > $(FIX_LOGS)/fix_eco.log 2>&1 || \
		{ tail -30 $(FIX_LOGS)/fix_eco.log; exit 1; }
	mv $@.new $@
	@cat $(FIX_REPORTS)/fix_eco.rpt

fix-eco: $(FIX_RESULTS)/6_1_fill.odb

# final report, DEF, netlist, parasitics and GDS by the flow's last steps
$(FIX_RESULTS)/6_final.gds: $(FIX_RESULTS)/6_1_fill.odb
	rm -f $(FIX_RESULTS)/6_final.* $(FIX_LOGS)/final.log $(FIX_LOGS)/gds.log
	cp $(RESPIN_RESULTS)/6_1_fill.sdc $(FIX_RESULTS)/6_1_fill.sdc
	cp $(RESPIN_RESULTS)/5_route.sdc $(FIX_RESULTS)/5_route.sdc
	cp $(RESPIN_RESULTS)/2_floorplan.def $(RESPIN_RESULTS)/3_5_place_dp.def $(RESPIN_RESULTS)/scan_chains.txt $(FIX_RESULTS)/
	$(FIX_ORFS) do-6_final.sdc do-6_report > $(FIX_LOGS)/final.log 2>&1 || { tail -30 $(FIX_LOGS)/final.log; exit 1; }
	test -s $(FIX_RESULTS)/6_final.def
	$(FIX_ORFS) do-gds > $(FIX_LOGS)/gds.log 2>&1 || { tail -30 $(FIX_LOGS)/gds.log; exit 1; }
	test -s $@

fix-layout: $(FIX_RESULTS)/6_final.gds

# The project's checks of 1.0, run on the 1.7.1 layout and netlists. The
# layout is made only by the stages above, so the 1.0 rules take it as made.
FIX_ON_LAYOUT = -o $(FIX_RESULTS)/6_final.gds
FIX_CHECKS := clock-report path-report stall-slack sram-margin slvt-share check-routed reset-x picture-routed
FIX_NETLIST_CHECKS := scan-shift

.PHONY: $(addprefix fix-,$(FIX_CHECKS) $(FIX_NETLIST_CHECKS))

$(addprefix fix-,$(FIX_CHECKS)): fix-%: $(FIX_SRC)/applied $(FIX_RESULTS)/6_final.gds
	@$(FIX_MAKE) $* $(FIX_ON_LAYOUT)

$(addprefix fix-,$(FIX_NETLIST_CHECKS)): fix-%: $(FIX_SRC)/applied $(FIX_RESULTS)/6_final.gds
	@$(FIX_MAKE) $* CHECK_DEF=$(FIX_RESULTS)/6_final.def -o $(FIX_RESULTS)/6_final.def \
		-o $(FIX_BUILD)/synth/nbe.v

# setup and hold of force_valid from the output register's valid flop and
# from the scatter's reset copy, at SS and FF from the final parasitics;
# FIX_PORT_ON=respin times the 1.7 block for comparison
FIX_PORT_ON ?= fix
FIX_PORT_REGISTERS := u_scatter.force_valid u_reset.rst[4]
.PHONY: fix-port-paths
fix-port-paths:
	@$(foreach corner,SS FF, \
		CORNER=$(corner) LIBS="$(call corner_libs,$(corner))" PLATFORM_DIR=$(PLATFORM_DIR) \
		ODB=$(BUILD)/$(FIX_PORT_ON)/flow/results/asap7/nbe/base/6_final.odb \
		SPEF=$(BUILD)/$(FIX_PORT_ON)/flow/results/asap7/nbe/base/6_final.spef \
		SDC=$(REPO_DIR)/$(FAST_SDC_DIR)/nbe_func.sdc REGISTERS="$(FIX_PORT_REGISTERS)" \
		$(LAYOUT_RUN) $(REPO_DIR)/flow/fix/port_paths.tcl > $(FIX_REPORTS)/port_paths_$(FIX_PORT_ON)_$(corner).log 2>&1 || \
		{ grep "^FAIL" $(FIX_REPORTS)/port_paths_$(FIX_PORT_ON)_$(corner).log || \
			tail -5 $(FIX_REPORTS)/port_paths_$(FIX_PORT_ON)_$(corner).log; exit 1; }; \
		grep "^port paths" $(FIX_REPORTS)/port_paths_$(FIX_PORT_ON)_$(corner).log;)
include flow/fix/checks.mk

fix-power-sources: $(FIX_SRC)/applied
	@$(FIX_MAKE) power-sources POWER_TOML=signoff/nbe_fix.toml $(FIX_ON_LAYOUT)

fix-power-breakdown:
	@$(MAKE) --no-print-directory power-breakdown POWER_SIGNOFF=$(BUILD)/signoff/nbe_fix \
		POWER_LIMITS=signoff/nbe_respin.limits.toml

# Views of release 1.7.1 by the rules of 1.0, in build/fix/handoff, with the
# spare list (used and free) and the changed layers beside them; the
# stand-alone constraints are read back against the 1.7.1 views
FIX_HANDOFF := $(FIX_BUILD)/handoff

.PHONY: fix-handoff-views fix-readback-fault fix-lef-check fix-picture-routed

fix-handoff-views: $(FIX_SRC)/applied $(FIX_RESULTS)/6_final.gds
	@$(FIX_MAKE) handoff-views RUN="$(RUN)" $(FIX_ON_LAYOUT)
	@$(MAKE) --no-print-directory fix-inventory fix-layer-diff
	cp $(FIX_INVENTORY)/spare_list.csv $(FIX_HANDOFF)/nbe_spares.csv
	cp $(FIX_LAYERS)/layer_diff.txt $(FIX_HANDOFF)/nbe_changed_layers.txt

fix-readback-fault: $(FIX_SRC)/applied
	@$(FIX_MAKE) handoff-readback-fault $(FIX_ON_LAYOUT)

# the 1.7.1 abstract must drop into the top in place of that of 1.7
fix-lef-check:
	python3 $(REPO_DIR)/scripts/compare_lef.py $(RESPIN_HANDOFF)/nbe.lef $(FIX_HANDOFF)/nbe.lef
