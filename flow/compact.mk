# Release 1.4: the 1.3 engine in 85% of the 1.0 die area. The RTL is that of
# 1.3, read from build/fast/src, and every 1.4 result goes under
# build/compact, where the 1.0 rules run with that folder as their build
# folder, the constraints of 1.3 and the floorplan scripts of flow/compact.
ifndef FAST_SRC
$(error flow/compact.mk needs FAST_SRC, so it must be included after flow/fast.mk)
endif

COMPACT_BUILD := $(BUILD)/compact
COMPACT_RESULTS := $(COMPACT_BUILD)/flow/results/asap7/nbe/base
COMPACT_LOGS := $(COMPACT_BUILD)/flow/logs/asap7/nbe/base
COMPACT_REPORTS := $(COMPACT_BUILD)/flow/reports/asap7/nbe/base
COMPACT_FLOW_CONFIG := flow/compact/config.mk
COMPACT_FLOW_FILES := flow/config.mk flow/lp/config.mk flow/fast/config.mk $(COMPACT_FLOW_CONFIG) \
	flow/compact/outline.tcl flow/compact/macros.tcl flow/compact/pins.tcl

# the floorplan check's rules for this outline
COMPACT_FLOORPLAN_RULES := --config $(COMPACT_FLOW_CONFIG) --force-channels u_jacc0:u_jacc1,u_jacc2:u_jacc3

COMPACT_MAKE = $(MAKE) --no-print-directory BUILD=$(COMPACT_BUILD) RTL_FILES="$(FAST_RTL_FILES)" \
	SDC_DIR=$(FAST_SDC_DIR) FLOW_CONFIG=$(COMPACT_FLOW_CONFIG) FLOW_CONFIG_FILES="$(COMPACT_FLOW_FILES)" \
	CTS_SCRIPTS="flow/clock_trunk.tcl flow/lp/clock_trunk.tcl flow/compact/clock_trunk.tcl" \
	STALL_SRAM_GATES="u_*.u_sram_clock_gate.u_icg/ENA u_pairfifo.u_*_clock_gate.u_icg/ENA" \
	FLOORPLAN_RULES="$(COMPACT_FLOORPLAN_RULES)"

COMPACT_STAGES := synth floorplan place cts groute route eco layout
.PHONY: $(addprefix compact-,$(COMPACT_STAGES))

$(addprefix compact-,$(filter-out layout,$(COMPACT_STAGES))): compact-%: $(FAST_SRC)/applied
	@$(COMPACT_MAKE) $*

compact-layout: $(FAST_SRC)/applied
	@$(COMPACT_MAKE) final

$(COMPACT_RESULTS)/6_final.gds: $(FAST_SRC)/applied FORCE
	@$(COMPACT_MAKE) final

# The project's checks of 1.0, run on the 1.4 layout and netlists, and the
# placed timing that judges each idea before detailed routing
COMPACT_CHECKS := clock-report clock-report-cts path-report stall-slack sram-margin slvt-share check-routed \
	check-routed-fault reset-x place-report check-floorplan check-floorplan-fault flow-ci picture picture-routed
COMPACT_NETLIST_CHECKS := equiv scan-shift

.PHONY: $(addprefix compact-,$(COMPACT_CHECKS) $(COMPACT_NETLIST_CHECKS))

$(addprefix compact-,$(COMPACT_CHECKS)): compact-%: $(FAST_SRC)/applied
	@$(COMPACT_MAKE) $*

$(addprefix compact-,$(COMPACT_NETLIST_CHECKS)): compact-%: $(FAST_SRC)/applied
	@$(COMPACT_MAKE) $* CHECK_DEF=$(COMPACT_RESULTS)/6_final.def

# The 1.4 synthesis runs on the 1.3 RTL and constraints with the same
# settings, so it must be the 1.3 netlist byte for byte.
SAME_SYNTH_REFERENCE ?= $(FAST_BUILD)/synth/nbe.v

.PHONY: compact-same-synthesis compact-same-synthesis-fault

compact-same-synthesis: $(FAST_SRC)/applied
	@$(FAST_MAKE) synth
	@$(COMPACT_MAKE) synth
	@if cmp -s $(SAME_SYNTH_REFERENCE) $(COMPACT_BUILD)/synth/nbe.v; then \
		echo "PASS compact-same-synthesis: $(COMPACT_BUILD)/synth/nbe.v equals $(SAME_SYNTH_REFERENCE)," \
			"sha256 $$(sha256sum < $(COMPACT_BUILD)/synth/nbe.v | cut -c1-16)"; \
	else echo "FAIL compact-same-synthesis: $(COMPACT_BUILD)/synth/nbe.v differs from $(SAME_SYNTH_REFERENCE)"; exit 1; fi

# the 1.2 synthesis, made for 1.0 ns, must fail the comparison
compact-same-synthesis-fault: $(FAST_SRC)/applied
	@$(LP_MAKE) synth
	@if $(MAKE) --no-print-directory compact-same-synthesis SAME_SYNTH_REFERENCE=$(LP_BUILD)/synth/nbe.v; then \
		echo "compact-same-synthesis-fault: the 1.2 synthesis passed"; exit 1; fi
	@echo "compact-same-synthesis-fault: the 1.2 synthesis failed the comparison, as it must"

compact-power-sources: $(FAST_SRC)/applied
	@$(COMPACT_MAKE) power-sources POWER_TOML=signoff/nbe_compact.toml

# Views of release 1.4 by the rules of 1.0, in build/compact/handoff
COMPACT_HANDOFF := $(COMPACT_BUILD)/handoff
COMPACT_LEF_FAULTS := $(COMPACT_BUILD)/faults/lef

.PHONY: compact-power-sources compact-handoff-views compact-lef-check compact-lef-check-fault compact-power-breakdown

compact-handoff-views: $(FAST_SRC)/applied
	@$(COMPACT_MAKE) handoff-views RUN="$(RUN)"

# The 1.4 abstract keeps the 1.0 pins, their order, edges, layers and shapes,
# at new places along the edges of the new outline.
COMPACT_LEF_CHECK = python3 $(REPO_DIR)/scripts/compare_lef.py --placed-anew --area-goal 37672

compact-lef-check:
	$(COMPACT_LEF_CHECK) $(HANDOFF)/nbe.lef $(COMPACT_HANDOFF)/nbe.lef

# a pin turned onto another edge, and an outline over the area goal
compact-lef-check-fault:
	mkdir -p $(COMPACT_LEF_FAULTS)
	python3 tests/faults/break_lef_edges.py $(COMPACT_HANDOFF)/nbe.lef $(COMPACT_LEF_FAULTS)
	@if $(COMPACT_LEF_CHECK) $(HANDOFF)/nbe.lef $(COMPACT_LEF_FAULTS)/pin_edge.lef > $(COMPACT_LEF_FAULTS)/pin_edge.log; then \
		cat $(COMPACT_LEF_FAULTS)/pin_edge.log; echo "compact-lef-check-fault: the pin on another edge passed"; exit 1; fi
	@grep -q "^FAIL lef: pin in_valid" $(COMPACT_LEF_FAULTS)/pin_edge.log || \
		{ echo "compact-lef-check-fault: the check failed, but not on in_valid"; exit 1; }
	@if $(COMPACT_LEF_CHECK) $(HANDOFF)/nbe.lef $(COMPACT_LEF_FAULTS)/size_over.lef > $(COMPACT_LEF_FAULTS)/size_over.log; then \
		cat $(COMPACT_LEF_FAULTS)/size_over.log; echo "compact-lef-check-fault: the outline over the goal passed"; exit 1; fi
	@grep -q "^FAIL lef: SIZE" $(COMPACT_LEF_FAULTS)/size_over.log || \
		{ echo "compact-lef-check-fault: the check failed, but not on SIZE"; exit 1; }
	@echo "compact-lef-check-fault: both faults failed the check"

compact-power-breakdown:
	@$(MAKE) --no-print-directory power-breakdown POWER_SIGNOFF=$(BUILD)/signoff/nbe_compact \
		POWER_LIMITS=signoff/nbe_compact.limits.toml
