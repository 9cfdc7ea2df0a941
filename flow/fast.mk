# Release 1.3: the 1.2 function at 1.2 GHz in the 1.0 outline, pins and pin
# order. The patches in fast/ apply to a copy of the 1.2 sources, and every
# 1.3 result goes under build/fast, where the 1.0 rules run with that folder
# as their build folder and the constraints of constraints/fast.
ifndef LP_SRC
$(error flow/fast.mk needs LP_SRC, so it must be included after flow/lp.mk)
endif

FAST_BUILD := $(BUILD)/fast
FAST_SRC := $(FAST_BUILD)/src
FAST_PATCHES := $(sort $(wildcard $(REPO_DIR)/fast/*.patch))
FAST_RTL_FILES = $(FAST_SRC)/rtl/nbe_pkg.sv $(filter-out %/nbe_pkg.sv,$(sort $(wildcard $(FAST_SRC)/rtl/*.sv)))
FAST_RESULTS := $(FAST_BUILD)/flow/results/asap7/nbe/base
FAST_LOGS := $(FAST_BUILD)/flow/logs/asap7/nbe/base
FAST_REPORTS := $(FAST_BUILD)/flow/reports/asap7/nbe/base
FAST_SDC_DIR := constraints/fast
FAST_FLOW_CONFIG ?= flow/fast/config.mk

FAST_MAKE = $(MAKE) --no-print-directory BUILD=$(FAST_BUILD) RTL_FILES="$(FAST_RTL_FILES)" SDC_DIR=$(FAST_SDC_DIR) \
	FLOW_CONFIG=$(FAST_FLOW_CONFIG) \
	FLOW_CONFIG_FILES="flow/config.mk flow/lp/config.mk $(FAST_FLOW_CONFIG) flow/lp/outline.tcl" \
	CTS_SCRIPTS="flow/clock_trunk.tcl flow/lp/clock_trunk.tcl" \
	STALL_SRAM_GATES="u_*.u_sram_clock_gate.u_icg/ENA u_pairfifo.u_*_clock_gate.u_icg/ENA"

FAST_STAGES := synth floorplan place cts groute route eco layout
.PHONY: fast-sources $(addprefix fast-,$(FAST_STAGES))

$(STAMPS)/fast-sources: FORCE
	@scripts/stamp.sh $@ -- $(FAST_PATCHES)

# the 1.2 trees, then the 1.3 patches
$(FAST_SRC)/applied: $(STAMPS)/fast-sources $(LP_SRC)/applied
	rm -rf $(FAST_SRC)
	mkdir -p $(FAST_SRC)
	cp -r $(addprefix $(LP_SRC)/,$(ECO_TREES)) $(FAST_SRC)/
	@for patch in $(FAST_PATCHES); do \
		echo "patch $$(basename $$patch)"; \
		patch -d $(FAST_SRC) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

fast-sources: $(FAST_SRC)/applied

$(addprefix fast-,$(filter-out layout,$(FAST_STAGES))): fast-%: $(FAST_SRC)/applied
	@$(FAST_MAKE) $*

fast-layout: $(FAST_SRC)/applied
	@$(FAST_MAKE) final

$(FAST_RESULTS)/6_final.gds: $(FAST_SRC)/applied FORCE
	@$(FAST_MAKE) final

# The project's checks of 1.0, run on the 1.3 layout and netlists, and the
# placed timing that judges each idea before detailed routing
FAST_CHECKS := clock-report path-report stall-slack sram-margin slvt-share check-routed reset-x place-report \
	check-floorplan check-floorplan-fault flow-ci picture picture-routed
FAST_NETLIST_CHECKS := equiv scan-shift

.PHONY: $(addprefix fast-,$(FAST_CHECKS) $(FAST_NETLIST_CHECKS))

$(addprefix fast-,$(FAST_CHECKS)): fast-%: $(FAST_SRC)/applied
	@$(FAST_MAKE) $*

$(addprefix fast-,$(FAST_NETLIST_CHECKS)): fast-%: $(FAST_SRC)/applied
	@$(FAST_MAKE) $* CHECK_DEF=$(FAST_RESULTS)/6_final.def

# Baseline: the routed 1.2 block timed against the 1.3 clock and budgets,
# with no new layout, by path group and by stage (build/fast/baseline)
FAST_BASELINE := $(FAST_BUILD)/baseline

.PHONY: fast-baseline

fast-baseline: $(LP_SRC)/applied
	@$(LP_MAKE) path-report stall-slack SDC_DIR=$(FAST_SDC_DIR) REPORTS=$(FAST_BASELINE) STALL_LOGS=$(FAST_BASELINE)

fast-power-sources: $(FAST_SRC)/applied
	@$(FAST_MAKE) power-sources POWER_TOML=signoff/nbe_fast.toml

# Views of release 1.3 by the rules of 1.0, in build/fast/handoff
FAST_HANDOFF := $(FAST_BUILD)/handoff

.PHONY: fast-power-sources fast-handoff-views fast-lef-check

fast-handoff-views: $(FAST_SRC)/applied
	@$(FAST_MAKE) handoff-views RUN="$(RUN)"

# the abstract of 1.3 must drop into the top in place of that of 1.0
fast-lef-check:
	python3 $(REPO_DIR)/scripts/compare_lef.py $(HANDOFF)/nbe.lef $(FAST_HANDOFF)/nbe.lef

# The 1.3 synthesis against the RTL of 1.2, whose units 1.3 keeps, with
# clock gates standing for the enables of what they clock; the same netlist
# must differ from the 1.1 RTL, whose SRAM clocks are not gated.
FAST_CHECK_DIR := $(FAST_BUILD)/checks
FAST_EQUIV_ENV = LIBS="$(SLOW_LIBS)" SYNTH_DIR=$(FAST_BUILD)/synth THREADS=$(CHECK_THREADS) WALL_S=$(EQUIV_WALL_S)

.PHONY: fast-equiv-release fast-equiv-release-fault fast-power-breakdown

fast-equiv-release: $(FAST_SRC)/applied
	@$(FAST_MAKE) synth
	@RTL_FILES="$(LP_RTL_FILES)" $(FAST_EQUIV_ENV) $(EQUIV_RELEASE_SCRIPT) $(FAST_BUILD)/synth/nbe.v \
		$(FAST_CHECK_DIR)/equiv_release equivalent

fast-equiv-release-fault: $(FAST_SRC)/applied
	@$(FAST_MAKE) synth
	@RTL_FILES="$(ECO_RTL_FILES)" $(FAST_EQUIV_ENV) $(EQUIV_RELEASE_SCRIPT) $(FAST_BUILD)/synth/nbe.v \
		$(FAST_CHECK_DIR)/equiv_release_fault different

fast-power-breakdown:
	@$(MAKE) --no-print-directory power-breakdown POWER_SIGNOFF=$(BUILD)/signoff/nbe_fast \
		POWER_LIMITS=signoff/nbe_fast.limits.toml
