# Release 1.7: the 1.6 RTL, built by make metal-sources, synthesised and laid
# out anew under build/respin by the 1.0 rules, on the 1.5 floorplan with the
# changes of flow/respin.
ifndef METAL_BUILD
$(error flow/respin.mk needs METAL_BUILD, so it must be included after flow/metal.mk)
endif

RESPIN_BUILD := $(BUILD)/respin
RESPIN_RESULTS := $(RESPIN_BUILD)/flow/results/asap7/nbe/base
RESPIN_LOGS := $(RESPIN_BUILD)/flow/logs/asap7/nbe/base
RESPIN_REPORTS := $(RESPIN_BUILD)/flow/reports/asap7/nbe/base
RESPIN_FLOW_CONFIG := flow/respin/config.mk
RESPIN_FLOW_FILES := $(SPARE_FLOW_FILES) $(RESPIN_FLOW_CONFIG) flow/respin/kit.tcl
RESPIN_FLOORPLAN_RULES := --config $(RESPIN_FLOW_CONFIG) --force-channels u_jacc0:u_jacc2,u_jacc1:u_jacc3
RESPIN_ECO_SETUP_MARGIN := 10

RESPIN_MAKE = $(MAKE) --no-print-directory BUILD=$(RESPIN_BUILD) RTL_FILES="$(METAL_RTL_FILES)" \
	SDC_DIR=$(FAST_SDC_DIR) FLOW_CONFIG=$(RESPIN_FLOW_CONFIG) FLOW_CONFIG_FILES="$(RESPIN_FLOW_FILES)" \
	CTS_SCRIPTS="flow/clock_trunk.tcl flow/lp/clock_trunk.tcl flow/compact/clock_trunk.tcl" \
	STALL_SRAM_GATES="u_*.u_sram_clock_gate.u_icg/ENA u_pairfifo.u_*_clock_gate.u_icg/ENA" \
	FLOORPLAN_RULES="$(RESPIN_FLOORPLAN_RULES)" ECO_SDC_DIR=$(FAST_SDC_DIR) \
	ECO_SETUP_MARGIN=$(RESPIN_ECO_SETUP_MARGIN)

RESPIN_STAGES := synth floorplan place cts groute route eco layout
.PHONY: $(addprefix respin-,$(RESPIN_STAGES))

$(addprefix respin-,$(filter-out layout,$(RESPIN_STAGES))): respin-%: $(METAL_SRC)/applied
	@$(RESPIN_MAKE) $*

respin-layout: $(METAL_SRC)/applied
	@$(RESPIN_MAKE) final

$(RESPIN_RESULTS)/6_final.gds: $(METAL_SRC)/applied FORCE
	@$(RESPIN_MAKE) final

# the project's checks of 1.0 on the 1.7 layout and netlists
RESPIN_CHECKS := clock-report clock-report-cts path-report stall-slack sram-margin slvt-share check-routed \
	check-routed-fault reset-x place-report check-floorplan check-floorplan-fault flow-ci picture picture-routed
RESPIN_NETLIST_CHECKS := equiv scan-shift

.PHONY: $(addprefix respin-,$(RESPIN_CHECKS) $(RESPIN_NETLIST_CHECKS))

# RESPIN_AS_BUILT="-o PATH" reads a layout as built, without its stages
RESPIN_AS_BUILT ?=
$(addprefix respin-,$(RESPIN_CHECKS)): respin-%: $(METAL_SRC)/applied
	@$(RESPIN_MAKE) $* $(RESPIN_AS_BUILT)

$(addprefix respin-,$(RESPIN_NETLIST_CHECKS)): respin-%: $(METAL_SRC)/applied
	@$(RESPIN_MAKE) $* CHECK_DEF=$(RESPIN_RESULTS)/6_final.def $(RESPIN_AS_BUILT)

# spare inventory of the routed 1.7 block
RESPIN_INVENTORY_DIR := $(RESPIN_BUILD)/inventory
.PHONY: respin-inventory
respin-inventory:
	mkdir -p $(RESPIN_INVENTORY_DIR)
	$(SPARE_INVENTORY) --kit flow/respin/kit.tcl --tied-flops $(RESPIN_RESULTS)/6_final.def --list $(RESPIN_INVENTORY_DIR)/spare_list.csv

# the 1.4, 1.5 and 1.7 clock trees side by side at SS: depth, arrivals and
# skew by branch, and the hold buffers by the flop they end at
RESPIN_TREE := $(RESPIN_BUILD)/tree
.PHONY: respin-tree-compare
respin-tree-compare:
	@mkdir -p $(RESPIN_TREE)
	@for release in compact spare respin; do \
		LIBS="$(SLOW_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR) ODB=$(BUILD)/$$release/flow/results/asap7/nbe/base/6_final.odb \
		SPEF=$(BUILD)/$$release/flow/results/asap7/nbe/base/6_final.spef SDC=$(REPO_DIR)/$(FAST_SDC_DIR)/nbe_func.sdc \
		SINKS=$(RESPIN_TREE)/sinks_$$release.txt HOLD=$(RESPIN_TREE)/hold_$$release.txt \
		$(LAYOUT_RUN) $(REPO_DIR)/scripts/clock_tree_dump.tcl > $(RESPIN_TREE)/dump_$$release.log 2>&1 || \
		{ grep "^FAIL" $(RESPIN_TREE)/dump_$$release.log || tail -20 $(RESPIN_TREE)/dump_$$release.log; exit 1; }; \
	done
	@python3 scripts/clock_tree_compare.py 1.4=$(RESPIN_TREE)/sinks_compact.txt,$(RESPIN_TREE)/hold_compact.txt \
		1.5=$(RESPIN_TREE)/sinks_spare.txt,$(RESPIN_TREE)/hold_spare.txt \
		1.7=$(RESPIN_TREE)/sinks_respin.txt,$(RESPIN_TREE)/hold_respin.txt | tee $(RESPIN_TREE)/compare.txt

# gcell edges over the derated capacity by window, at the first global route
# and at the one that detailed routing starts from
RESPIN_OVERFLOW = python3 scripts/overflow_windows.py $(RESPIN_LOGS)/5_1_grt.log
.PHONY: respin-overflow respin-overflow-fault
respin-overflow:
	@$(RESPIN_OVERFLOW) $(RESPIN_REPORTS)/congestion.rpt $(RESPIN_REPORTS)/congestion_post_recover_power.rpt

# a report with an edge more than its route must fail
respin-overflow-fault:
	@mkdir -p $(RESPIN_BUILD)/faults
	@{ cat $(RESPIN_REPORTS)/congestion.rpt; printf '%s\n' "violation type: Horizontal congestion" \
		"	comment: capacity:6 usage:7 congestion:1" "	bbox = (95.7600, 54.7200) - (96.3300, 55.2900) on Layer -"; } \
		> $(RESPIN_BUILD)/faults/congestion.rpt
	@sed 's|$(RESPIN_REPORTS)/congestion.rpt|$(RESPIN_BUILD)/faults/congestion.rpt|' $(RESPIN_LOGS)/5_1_grt.log \
		> $(RESPIN_BUILD)/faults/5_1_grt.log
	@if python3 scripts/overflow_windows.py $(RESPIN_BUILD)/faults/5_1_grt.log $(RESPIN_BUILD)/faults/congestion.rpt; then \
		echo "respin-overflow-fault: the report with an edge more passed"; exit 1; fi
	@echo "respin-overflow-fault: the report with an edge more failed, as it must"

# views of release 1.7 by the rules of 1.0, with the spare list beside them;
# the stand-alone constraints are read back against the 1.7 views
RESPIN_HANDOFF := $(RESPIN_BUILD)/handoff
.PHONY: respin-handoff-views respin-readback-fault respin-lef-check respin-power-sources respin-power-breakdown \
	respin-picture-spares

respin-handoff-views: $(METAL_SRC)/applied
	@$(RESPIN_MAKE) handoff-views RUN="$(RUN)"
	@$(MAKE) --no-print-directory respin-inventory
	cp $(RESPIN_INVENTORY_DIR)/spare_list.csv $(RESPIN_HANDOFF)/nbe_spares.csv

respin-readback-fault: $(METAL_SRC)/applied
	@$(RESPIN_MAKE) handoff-readback-fault

# the 1.7 abstract must drop into the top in place of that of 1.6
respin-lef-check:
	python3 $(REPO_DIR)/scripts/compare_lef.py $(METAL_HANDOFF)/nbe.lef $(RESPIN_HANDOFF)/nbe.lef

respin-power-sources: $(METAL_SRC)/applied
	@$(RESPIN_MAKE) power-sources POWER_TOML=signoff/nbe_respin.toml

respin-power-breakdown:
	@$(MAKE) --no-print-directory power-breakdown POWER_SIGNOFF=$(BUILD)/signoff/nbe_respin \
		POWER_LIMITS=signoff/nbe_respin.limits.toml

# the routed block with its spare groups marked
respin-picture-spares: respin-inventory
	@DEF=$(RESPIN_RESULTS)/6_final.def PNG=$(RESPIN_REPORTS)/spares_full.png PLATFORM_DIR=$(PLATFORM_DIR) \
		QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $(THREADS) -exit scripts/picture_spares.tcl \
		> $(RESPIN_LOGS)/picture_spares.log 2>&1 || { tail -20 $(RESPIN_LOGS)/picture_spares.log; exit 1; }
	python3 scripts/mark_spares.py $(RESPIN_INVENTORY_DIR)/spare_list.csv 229.446 $(RESPIN_REPORTS)/spares_full.png \
		$(RESPIN_REPORTS)/spares.png

# The 1.7 synthesis is a new run on the 1.6 RTL with the 1.5 settings, so it
# must equal the 1.6 synthesis byte for byte.
.PHONY: respin-same-synthesis respin-clock-trunk-fault
respin-same-synthesis: $(METAL_SRC)/applied
	@$(METAL_MAKE) synth
	@$(RESPIN_MAKE) synth
	@if cmp -s $(METAL_BUILD)/synth/nbe.v $(RESPIN_BUILD)/synth/nbe.v; then \
		echo "PASS respin-same-synthesis: $(RESPIN_BUILD)/synth/nbe.v equals $(METAL_BUILD)/synth/nbe.v," \
			"sha256 $$(sha256sum < $(RESPIN_BUILD)/synth/nbe.v | cut -c1-16)"; \
	else echo "FAIL respin-same-synthesis: $(RESPIN_BUILD)/synth/nbe.v differs from $(METAL_BUILD)/synth/nbe.v"; exit 1; fi

# the 1.4 trunk script's stop for a buffer off the rows, on the placed 1.7 block
respin-clock-trunk-fault: $(METAL_SRC)/applied
	@$(RESPIN_MAKE) detailplace
	@LIBS="$(SLOW_LIBS)" ODB=$(RESPIN_RESULTS)/3_5_place_dp.odb TRUNK_SCRIPT=$(REPO_DIR)/flow/compact/clock_trunk.tcl \
		$(LAYOUT_RUN) $(REPO_DIR)/tests/faults/trunk_off_row.tcl > $(RESPIN_LOGS)/trunk_fault.log 2>&1; status=$$?; \
	grep "^trunk fault\|^PASS trunk\|^FAIL trunk" $(RESPIN_LOGS)/trunk_fault.log || tail -20 $(RESPIN_LOGS)/trunk_fault.log; \
	[ $$status -eq 0 ] && grep -q "^PASS trunk fault" $(RESPIN_LOGS)/trunk_fault.log

# the flow's own timer on the final block (its extraction, 6_final.spef):
# setup and hold at each corner, for the record beside the sign-off's figures
.PHONY: respin-flow-timing
respin-flow-timing:
	@status=0; $(foreach corner,SS TT FF, \
		CORNER=$(corner) CHECKS="setup hold" LIBS="$(call corner_libs,$(corner))" PLATFORM_DIR=$(PLATFORM_DIR) \
		ODB=$(RESPIN_RESULTS)/6_final.odb SPEF=$(RESPIN_RESULTS)/6_final.spef SDC=$(REPO_DIR)/$(FAST_SDC_DIR)/nbe_func.sdc \
		GATE_ENABLE_PINS='$(GATE_ENABLE_PINS)' REPORT=$(RESPIN_REPORTS)/flow_timing_$(corner).txt \
		$(LAYOUT_RUN) $(REPO_DIR)/scripts/path_report.tcl > $(RESPIN_REPORTS)/flow_timing_$(corner).log 2>&1 || status=$$?; \
		grep "^paths \|^FAIL" $(RESPIN_REPORTS)/flow_timing_$(corner).log || tail -5 $(RESPIN_REPORTS)/flow_timing_$(corner).log;) \
	exit $$status

# the horizontal demand of the global route that detailed routing starts
# from, with its edges over capacity in red
.PHONY: respin-congestion-map
respin-congestion-map:
	@python3 scripts/congestion_map.py $(RESPIN_RESULTS)/route.guide $(RESPIN_RESULTS)/5_1_grt.def \
		$(RESPIN_REPORTS)/congestion_post_recover_power.rpt $(RESPIN_REPORTS)/congestion_map.ppm
	magick $(RESPIN_REPORTS)/congestion_map.ppm -resize 200% -colors 64 $(RESPIN_REPORTS)/congestion_map.png
