# Release 1.1 as a functional ECO on the 1.0 layout. The patches in eco/
# apply to a copy of the sources, and every 1.1 result goes under build/eco.
ECO_BUILD := $(BUILD)/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard $(REPO_DIR)/eco/*.patch))
ECO_TREES := rtl tb model tests
ECO_RTL_FILES = $(ECO_SRC)/rtl/nbe_pkg.sv $(filter-out %/nbe_pkg.sv,$(sort $(wildcard $(ECO_SRC)/rtl/*.sv)))

.PHONY: eco-sources

$(STAMPS)/eco-sources: FORCE
	@scripts/stamp.sh $@ -- $(ECO_PATCHES) $(sort $(shell find $(ECO_TREES) -type f))

$(ECO_SRC)/applied: $(STAMPS)/eco-sources
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_TREES) $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
		echo "patch $$(basename $$patch)"; \
		patch -d $(ECO_SRC) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

eco-sources: $(ECO_SRC)/applied

# The 1.1 layout. The project's checks of 1.0 run on it unchanged, with the
# results, logs and netlists of 1.1 passed in and its final GDS taken as made.
ECO_RESULTS := $(ECO_BUILD)/flow/results/asap7/nbe/base
ECO_LOGS := $(ECO_BUILD)/flow/logs/asap7/nbe/base
ECO_REPORTS := $(ECO_BUILD)/flow/reports/asap7/nbe/base
ECO_CHECK_DIR := $(ECO_BUILD)/checks
ECO_ON_LAYOUT = RESULTS=$(ECO_RESULTS) LOGS=$(ECO_LOGS) REPORTS=$(ECO_REPORTS) -o $(ECO_RESULTS)/6_final.gds
ECO_ON_NETLIST = RTL_FILES="$(ECO_RTL_FILES)" CHECK_DEF=$(ECO_RESULTS)/6_final.def CHECK_DIR=$(ECO_CHECK_DIR) \
	CHECK_CHAINS=$(ECO_RESULTS)/scan_chains.txt CHECK_SYNTH=$(ECO_BUILD)/synth -o $(ECO_RESULTS)/6_final.def
ECO_LAYOUT_CHECKS := clock-report path-report stall-slack sram-margin slvt-share check-routed
ECO_NETLIST_CHECKS := equiv scan-shift

.PHONY: $(addprefix eco-,$(ECO_LAYOUT_CHECKS) $(ECO_NETLIST_CHECKS) reset-x)

$(addprefix eco-,$(ECO_LAYOUT_CHECKS)): eco-%: $(ECO_RESULTS)/6_final.gds
	@$(MAKE) --no-print-directory $* $(ECO_ON_LAYOUT)

$(addprefix eco-,$(ECO_NETLIST_CHECKS)): eco-%: $(ECO_RESULTS)/6_final.gds
	@$(MAKE) --no-print-directory $* $(ECO_ON_NETLIST)

eco-reset-x: $(ECO_SRC)/applied
	@$(MAKE) --no-print-directory reset-x RTL_FILES="$(ECO_RTL_FILES)" CHECK_DIR=$(ECO_CHECK_DIR)

# placement picture with the ECO's cells in red
.PHONY: eco-picture

eco-picture: $(ECO_RESULTS)/6_final.gds
	python3 scripts/eco_picture.py $(ECO_RESULTS)/6_final.def $(ECO_REPORTS)/eco_added.png \
		--lef "$(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef" \
		$(foreach macro,$(SRAM_MACROS),--lef $(PLATFORM_DIR)/lef/$(macro).lef) --added '*eco_*' --added '*saturat*'
