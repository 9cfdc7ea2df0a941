# Release 1.2: power recovery. The 1.1 function with each SRAM clock behind a
# clock gate, implemented anew through the whole flow. The patches in lp/
# apply to a copy of the 1.1 sources, and every 1.2 result goes under
# build/lp, where the 1.0 rules run with that folder as their build folder.
ifndef ECO_SRC
$(error flow/lp.mk needs ECO_SRC, so it must be included after flow/function_eco.mk)
endif

LP_BUILD := $(BUILD)/lp
LP_SRC := $(LP_BUILD)/src
LP_PATCHES := $(sort $(wildcard $(REPO_DIR)/lp/*.patch))
LP_RTL_FILES = $(LP_SRC)/rtl/nbe_pkg.sv $(filter-out %/nbe_pkg.sv,$(sort $(wildcard $(LP_SRC)/rtl/*.sv)))
LP_RESULTS := $(LP_BUILD)/flow/results/asap7/nbe/base
LP_LOGS := $(LP_BUILD)/flow/logs/asap7/nbe/base
LP_REPORTS := $(LP_BUILD)/flow/reports/asap7/nbe/base

# the 1.0 rules in the 1.2 build folder, on the 1.2 RTL and flow configuration
LP_MAKE = $(MAKE) --no-print-directory BUILD=$(LP_BUILD) RTL_FILES="$(LP_RTL_FILES)" \
	FLOW_CONFIG=flow/lp/config.mk FLOW_CONFIG_FILES="flow/config.mk flow/lp/config.mk flow/lp/outline.tcl" \
	CTS_SCRIPTS="flow/clock_trunk.tcl flow/lp/clock_trunk.tcl" \
	STALL_SRAM_GATES="u_*.u_sram_clock_gate.u_icg/ENA u_pairfifo.u_*_clock_gate.u_icg/ENA"

.PHONY: lp-sources lp-synth lp-floorplan lp-place lp-cts lp-groute lp-route lp-eco lp-layout

$(STAMPS)/lp-sources: FORCE
	@scripts/stamp.sh $@ -- $(LP_PATCHES)

# the 1.1 trees, then the 1.2 patches
$(LP_SRC)/applied: $(STAMPS)/lp-sources $(ECO_SRC)/applied
	rm -rf $(LP_SRC)
	mkdir -p $(LP_SRC)
	cp -r $(addprefix $(ECO_SRC)/,$(ECO_TREES)) $(LP_SRC)/
	@for patch in $(LP_PATCHES); do \
		echo "patch $$(basename $$patch)"; \
		patch -d $(LP_SRC) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

lp-sources: $(LP_SRC)/applied

lp-synth: $(LP_SRC)/applied
	@$(LP_MAKE) synth

lp-floorplan: $(LP_SRC)/applied
	@$(LP_MAKE) floorplan

lp-place: $(LP_SRC)/applied
	@$(LP_MAKE) place

lp-cts: $(LP_SRC)/applied
	@$(LP_MAKE) cts

lp-groute: $(LP_SRC)/applied
	@$(LP_MAKE) groute

lp-route: $(LP_SRC)/applied
	@$(LP_MAKE) route

lp-eco: $(LP_SRC)/applied
	@$(LP_MAKE) eco

lp-layout: $(LP_SRC)/applied
	@$(LP_MAKE) final

$(LP_RESULTS)/6_final.gds: $(LP_SRC)/applied FORCE
	@$(LP_MAKE) final

# The project's checks of 1.0, run on the 1.2 layout and netlists
LP_CHECKS := clock-report path-report stall-slack sram-margin slvt-share check-routed reset-x
LP_NETLIST_CHECKS := equiv scan-shift

.PHONY: $(addprefix lp-,$(LP_CHECKS) $(LP_NETLIST_CHECKS))

$(addprefix lp-,$(LP_CHECKS)): lp-%: $(LP_SRC)/applied
	@$(LP_MAKE) $*

$(addprefix lp-,$(LP_NETLIST_CHECKS)): lp-%: $(LP_SRC)/applied
	@$(LP_MAKE) $* CHECK_DEF=$(LP_RESULTS)/6_final.def

lp-power-sources: $(LP_SRC)/applied
	@$(LP_MAKE) power-sources POWER_TOML=signoff/nbe_lp.toml

# Views of release 1.2 by the rules of 1.0, in build/lp/handoff
LP_HANDOFF := $(LP_BUILD)/handoff

.PHONY: lp-handoff-views lp-lef-check

lp-handoff-views: $(LP_SRC)/applied
	@$(LP_MAKE) handoff-views RUN="$(RUN)"

# the abstract of 1.2 must drop into the top in place of that of 1.0
lp-lef-check:
	python3 $(REPO_DIR)/scripts/compare_lef.py $(HANDOFF)/nbe.lef $(LP_HANDOFF)/nbe.lef

# The 1.2 synthesis against the 1.1 RTL, with clock gates standing for the
# enables of what they clock. The ten SRAM clock pins differ by design, so
# the netlist as it is must differ, and a copy with those pins joined to clk
# must be equivalent: nothing else differs. The same copy must differ from
# the 1.0 RTL, which lacks the saturation report.
LP_CHECK_DIR := $(LP_BUILD)/checks
LP_EQUIV_ENV = LIBS="$(SLOW_LIBS)" SYNTH_DIR=$(LP_BUILD)/synth THREADS=$(CHECK_THREADS) WALL_S=$(EQUIV_WALL_S)

.PHONY: lp-equiv-release lp-equiv-release-fault

$(LP_CHECK_DIR)/ungated.v: $(LP_SRC)/applied
	@$(LP_MAKE) synth
	mkdir -p $(LP_CHECK_DIR)
	python3 scripts/ungate_macro_clocks.py $(LP_BUILD)/synth/nbe.v $@

lp-equiv-release: $(LP_CHECK_DIR)/ungated.v $(ECO_SRC)/applied
	@RTL_FILES="$(ECO_RTL_FILES)" $(LP_EQUIV_ENV) $(EQUIV_RELEASE_SCRIPT) $(LP_BUILD)/synth/nbe.v \
		$(LP_CHECK_DIR)/equiv_release_gated different
	@RTL_FILES="$(ECO_RTL_FILES)" $(LP_EQUIV_ENV) $(EQUIV_RELEASE_SCRIPT) $(LP_CHECK_DIR)/ungated.v \
		$(LP_CHECK_DIR)/equiv_release equivalent

lp-equiv-release-fault: $(LP_CHECK_DIR)/ungated.v
	@RTL_FILES="$(RTL_FILES)" $(LP_EQUIV_ENV) $(EQUIV_RELEASE_SCRIPT) $(LP_CHECK_DIR)/ungated.v \
		$(LP_CHECK_DIR)/equiv_release_fault different

.PHONY: lp-power-breakdown

lp-power-breakdown:
	@$(MAKE) --no-print-directory power-breakdown POWER_SIGNOFF=$(BUILD)/signoff/nbe_lp \
		POWER_LIMITS=signoff/nbe_lp.limits.toml

.PHONY: lp-picture

lp-picture: $(LP_SRC)/applied
	@$(LP_MAKE) picture-routed
