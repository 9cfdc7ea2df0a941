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
