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
