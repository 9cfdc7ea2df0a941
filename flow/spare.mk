# Release 1.5: the 1.4 block with spare cells for metal-only ECOs. The RTL is
# that of 1.3, read from build/fast/src, and every 1.5 result goes under
# build/spare, where the 1.0 rules run with that folder as their build
# folder, the constraints of 1.3, the floorplan scripts of flow/compact and
# the spares of flow/spare.
ifndef COMPACT_BUILD
$(error flow/spare.mk needs COMPACT_BUILD, so it must be included after flow/compact.mk)
endif

SPARE_BUILD := $(BUILD)/spare
SPARE_RESULTS := $(SPARE_BUILD)/flow/results/asap7/nbe/base
SPARE_LOGS := $(SPARE_BUILD)/flow/logs/asap7/nbe/base
SPARE_REPORTS := $(SPARE_BUILD)/flow/reports/asap7/nbe/base
SPARE_FLOW_CONFIG := flow/spare/config.mk
SPARE_FLOW_FILES := $(filter-out $(COMPACT_FLOW_CONFIG),$(COMPACT_FLOW_FILES)) flow/compact/config.mk \
	$(SPARE_FLOW_CONFIG) flow/spare/spares.tcl

SPARE_FLOORPLAN_RULES := --config $(SPARE_FLOW_CONFIG) --force-channels u_jacc0:u_jacc1,u_jacc2:u_jacc3

SPARE_MAKE = $(MAKE) --no-print-directory BUILD=$(SPARE_BUILD) RTL_FILES="$(FAST_RTL_FILES)" \
	SDC_DIR=$(FAST_SDC_DIR) FLOW_CONFIG=$(SPARE_FLOW_CONFIG) FLOW_CONFIG_FILES="$(SPARE_FLOW_FILES)" \
	CTS_SCRIPTS="flow/clock_trunk.tcl flow/lp/clock_trunk.tcl flow/compact/clock_trunk.tcl" \
	STALL_SRAM_GATES="u_*.u_sram_clock_gate.u_icg/ENA u_pairfifo.u_*_clock_gate.u_icg/ENA" \
	FLOORPLAN_RULES="$(SPARE_FLOORPLAN_RULES)"

SPARE_STAGES := synth floorplan place cts groute route eco layout
.PHONY: $(addprefix spare-,$(SPARE_STAGES))

$(addprefix spare-,$(filter-out layout,$(SPARE_STAGES))): spare-%: $(FAST_SRC)/applied
	@$(SPARE_MAKE) $*

spare-layout: $(FAST_SRC)/applied
	@$(SPARE_MAKE) final

$(SPARE_RESULTS)/6_final.gds: $(FAST_SRC)/applied FORCE
	@$(SPARE_MAKE) final

# The project's checks of 1.0, run on the 1.5 layout and netlists
SPARE_CHECKS := clock-report clock-report-cts path-report stall-slack sram-margin slvt-share check-routed \
	check-routed-fault reset-x place-report check-floorplan check-floorplan-fault flow-ci picture picture-routed
SPARE_NETLIST_CHECKS := equiv scan-shift

.PHONY: $(addprefix spare-,$(SPARE_CHECKS) $(SPARE_NETLIST_CHECKS))

$(addprefix spare-,$(SPARE_CHECKS)): spare-%: $(FAST_SRC)/applied
	@$(SPARE_MAKE) $*

$(addprefix spare-,$(SPARE_NETLIST_CHECKS)): spare-%: $(FAST_SRC)/applied
	@$(SPARE_MAKE) $* CHECK_DEF=$(SPARE_RESULTS)/6_final.def

# The spares are made by the layout, so the 1.5 synthesis must be the 1.4
# synthesis byte for byte.
SPARE_SAME_SYNTH_REFERENCE ?= $(COMPACT_BUILD)/synth/nbe.v

.PHONY: spare-same-synthesis spare-same-synthesis-fault

spare-same-synthesis: $(FAST_SRC)/applied
	@$(COMPACT_MAKE) synth
	@$(SPARE_MAKE) synth
	@if cmp -s $(SPARE_SAME_SYNTH_REFERENCE) $(SPARE_BUILD)/synth/nbe.v; then \
		echo "PASS spare-same-synthesis: $(SPARE_BUILD)/synth/nbe.v equals $(SPARE_SAME_SYNTH_REFERENCE)," \
			"sha256 $$(sha256sum < $(SPARE_BUILD)/synth/nbe.v | cut -c1-16)"; \
	else echo "FAIL spare-same-synthesis: $(SPARE_BUILD)/synth/nbe.v differs from $(SPARE_SAME_SYNTH_REFERENCE)"; exit 1; fi

# the 1.2 synthesis, made for 1.0 ns, must fail the comparison
spare-same-synthesis-fault: $(FAST_SRC)/applied
	@$(LP_MAKE) synth
	@if $(MAKE) --no-print-directory spare-same-synthesis SPARE_SAME_SYNTH_REFERENCE=$(LP_BUILD)/synth/nbe.v; then \
		echo "spare-same-synthesis-fault: the 1.2 synthesis passed"; exit 1; fi
	@echo "spare-same-synthesis-fault: the 1.2 synthesis failed the comparison, as it must"

# How far a spare may stand from the logic that a fix changes, from the
# kit's tables (specification, section Spare cells)
.PHONY: spare-reach
spare-reach:
	python3 scripts/spare_reach.py --budget 45 --budget 65 --budget 90

# The spare inventory of the routed block: count and area by kind, the
# largest distance from a logic cell to the nearest spare of each kind, the
# ties, and no output driving a net; the spare list of the hand-off views.
SPARE_INVENTORY_DIR := $(SPARE_BUILD)/inventory
SPARE_REACH_LIMIT ?= 20
SPARE_INVENTORY = python3 $(REPO_DIR)/scripts/spare_inventory.py --reach $(SPARE_REACH_LIMIT) \
	--tie-fanout 16 --platform $(PLATFORM_DIR)

.PHONY: spare-inventory spare-inventory-fault spare-power-sources spare-handoff-views spare-lef-check \
	spare-lef-check-fault spare-power-breakdown spare-clock-trunk-fault

spare-inventory:
	mkdir -p $(SPARE_INVENTORY_DIR)
	$(SPARE_INVENTORY) $(SPARE_RESULTS)/6_final.def --list $(SPARE_INVENTORY_DIR)/spare_list.csv

# a spare input cut from its tie, and a spare output joined to a net of the
# logic: each must fail the inventory
spare-inventory-fault:
	mkdir -p $(SPARE_INVENTORY_DIR)/faults
	python3 tests/faults/break_spares.py $(SPARE_RESULTS)/6_final.def $(SPARE_INVENTORY_DIR)/faults
	@if $(SPARE_INVENTORY) $(SPARE_INVENTORY_DIR)/faults/untied.def > $(SPARE_INVENTORY_DIR)/faults/untied.log 2>&1; then \
		cat $(SPARE_INVENTORY_DIR)/faults/untied.log; echo "spare-inventory-fault: the untied input passed"; exit 1; fi
	@grep -q "^FAIL spare: tie" $(SPARE_INVENTORY_DIR)/faults/untied.log || \
		{ cat $(SPARE_INVENTORY_DIR)/faults/untied.log; echo "spare-inventory-fault: the check failed, but not on the tie"; exit 1; }
	@if $(SPARE_INVENTORY) $(SPARE_INVENTORY_DIR)/faults/driving.def > $(SPARE_INVENTORY_DIR)/faults/driving.log 2>&1; then \
		cat $(SPARE_INVENTORY_DIR)/faults/driving.log; echo "spare-inventory-fault: the driving output passed"; exit 1; fi
	@grep -q "^FAIL spare: output" $(SPARE_INVENTORY_DIR)/faults/driving.log || \
		{ cat $(SPARE_INVENTORY_DIR)/faults/driving.log; echo "spare-inventory-fault: the check failed, but not on the output"; exit 1; }
	@echo "spare-inventory-fault: both faults failed the inventory"

spare-power-sources: $(FAST_SRC)/applied
	@$(SPARE_MAKE) power-sources POWER_TOML=signoff/nbe_spare.toml

# Views of release 1.5 by the rules of 1.0, in build/spare/handoff, with the
# spare list beside them
SPARE_HANDOFF := $(SPARE_BUILD)/handoff
SPARE_LEF_FAULTS := $(SPARE_BUILD)/faults/lef

spare-handoff-views: $(FAST_SRC)/applied
	@$(SPARE_MAKE) handoff-views RUN="$(RUN)"
	@$(MAKE) --no-print-directory spare-inventory
	cp $(SPARE_INVENTORY_DIR)/spare_list.csv $(SPARE_HANDOFF)/nbe_spares.csv

# The 1.5 abstract must drop into the top in place of that of 1.4: the same
# outline, pins and places.
spare-lef-check:
	python3 $(REPO_DIR)/scripts/compare_lef.py $(COMPACT_HANDOFF)/nbe.lef $(SPARE_HANDOFF)/nbe.lef

spare-lef-check-fault:
	mkdir -p $(SPARE_LEF_FAULTS)
	python3 tests/faults/break_lef.py $(SPARE_HANDOFF)/nbe.lef $(SPARE_LEF_FAULTS)
	@fails=0; for lef in $(SPARE_LEF_FAULTS)/*.lef; do \
		if python3 $(REPO_DIR)/scripts/compare_lef.py $(COMPACT_HANDOFF)/nbe.lef $$lef > $$lef.log 2>&1; then \
			echo "spare-lef-check-fault: $$(basename $$lef) passed"; fails=1; fi; done; \
	[ $$fails -eq 0 ] && echo "spare-lef-check-fault: every broken abstract failed the check"

spare-power-breakdown:
	@$(MAKE) --no-print-directory power-breakdown POWER_SIGNOFF=$(BUILD)/signoff/nbe_spare \
		POWER_LIMITS=signoff/nbe_spare.limits.toml

# The clock trunk script of 1.4, which 1.5 runs too, must stop when its last
# buffer has no row under it: the placed 1.5 block with the rows across the
# middle of the core removed.
spare-clock-trunk-fault:
	@LIBS="$(SLOW_LIBS)" ODB=$(SPARE_RESULTS)/3_5_place_dp.odb TRUNK_SCRIPT=$(REPO_DIR)/flow/compact/clock_trunk.tcl \
		$(LAYOUT_RUN) $(REPO_DIR)/tests/faults/trunk_off_row.tcl > $(SPARE_LOGS)/trunk_fault.log 2>&1; status=$$?; \
	grep "^trunk fault\|^PASS trunk\|^FAIL trunk" $(SPARE_LOGS)/trunk_fault.log || tail -20 $(SPARE_LOGS)/trunk_fault.log; \
	[ $$status -eq 0 ] && grep -q "^PASS trunk fault" $(SPARE_LOGS)/trunk_fault.log

# the routed block with its spare groups marked
.PHONY: spare-picture-spares
spare-picture-spares: spare-inventory
	@DEF=$(SPARE_RESULTS)/6_final.def PNG=$(SPARE_REPORTS)/spares_full.png PLATFORM_DIR=$(PLATFORM_DIR) \
		QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $(THREADS) -exit scripts/picture_spares.tcl \
		> $(SPARE_LOGS)/picture_spares.log 2>&1 || { tail -20 $(SPARE_LOGS)/picture_spares.log; exit 1; }
	python3 scripts/mark_spares.py $(SPARE_INVENTORY_DIR)/spare_list.csv 229.446 $(SPARE_REPORTS)/spares_full.png \
		$(SPARE_REPORTS)/spares.png

# the area budget of the routed 1.5 block against its synthesis, as for 1.4
.PHONY: spare-area-budget
spare-area-budget:
	@mkdir -p $(SPARE_BUILD)/budget
	@ODB=$(SPARE_RESULTS)/6_final.odb SYNTH=$(SPARE_BUILD)/synth/nbe.v REPORT=$(SPARE_BUILD)/budget/area_budget_routed.txt \
		GOAL_DIE_AREA=37672 $(LAYOUT_RUN) $(REPO_DIR)/scripts/area_budget.tcl > $(SPARE_BUILD)/budget/area_budget_routed.log 2>&1 || \
		{ grep "^FAIL" $(SPARE_BUILD)/budget/area_budget_routed.log || tail -20 $(SPARE_BUILD)/budget/area_budget_routed.log; exit 1; }
	@cat $(SPARE_BUILD)/budget/area_budget_routed.txt

# The 1.4 and 1.5 clock trees side by side at SS on the routed blocks: depth,
# arrivals and skew by branch, with and without the spare flops, and the hold
# buffers by the flop they end at. A report without a limit, for the cause of
# the 1.5 skew and hold buffers (run record "Spare cells", section Clock tree).
SPARE_TREE := $(SPARE_BUILD)/tree
.PHONY: spare-tree-compare
spare-tree-compare:
	@mkdir -p $(SPARE_TREE)
	@for release in compact spare; do \
		LIBS="$(SLOW_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR) ODB=$(BUILD)/$$release/flow/results/asap7/nbe/base/6_final.odb \
		SPEF=$(BUILD)/$$release/flow/results/asap7/nbe/base/6_final.spef SDC=$(REPO_DIR)/$(FAST_SDC_DIR)/nbe_func.sdc \
		SINKS=$(SPARE_TREE)/sinks_$$release.txt HOLD=$(SPARE_TREE)/hold_$$release.txt \
		$(LAYOUT_RUN) $(REPO_DIR)/scripts/clock_tree_dump.tcl > $(SPARE_TREE)/dump_$$release.log 2>&1 || \
		{ grep "^FAIL" $(SPARE_TREE)/dump_$$release.log || tail -20 $(SPARE_TREE)/dump_$$release.log; exit 1; }; \
	done
	@python3 scripts/clock_tree_compare.py 1.4=$(SPARE_TREE)/sinks_compact.txt,$(SPARE_TREE)/hold_compact.txt \
		1.5=$(SPARE_TREE)/sinks_spare.txt,$(SPARE_TREE)/hold_spare.txt | tee $(SPARE_TREE)/compare.txt
