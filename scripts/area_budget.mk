.PHONY: compact-area-budget

# Area and routing budget of the routed 1.3 block, against the 1.4 outline.
# It reads finished results only, so no stage is named as a prerequisite.
AREA_BUDGET_DIR ?= $(BUILD)/compact/budget
AREA_BUDGET_DIE_GOAL ?= 37672
# the core that flow/compact/outline.tcl gives for that die area
AREA_BUDGET_CORE_GOAL ?= 2.160 2.160 227.286 162.000
# the tightest area that the 1.3 global route reported, um
ROUTE_BUDGET_SPOT ?= 123.1 148.2 125.4 150.5
AREA_BUDGET_INPUTS = $(FAST_RESULTS)/6_final.odb $(FAST_BUILD)/synth/nbe.v $(FAST_RESULTS)/5_1_grt.def \
	$(FAST_RESULTS)/route.guide $(FAST_LOGS)/5_1_grt.log

compact-area-budget:
	@for file in $(AREA_BUDGET_INPUTS); do \
		test -s $$file || { echo "FAIL compact-area-budget: $$file is missing"; exit 1; }; done
	@mkdir -p $(AREA_BUDGET_DIR)
	@ODB=$(FAST_RESULTS)/6_final.odb SYNTH=$(FAST_BUILD)/synth/nbe.v REPORT=$(AREA_BUDGET_DIR)/area_budget.txt \
		GOAL_DIE_AREA=$(AREA_BUDGET_DIE_GOAL) GOAL_CORE="$(AREA_BUDGET_CORE_GOAL)" \
		$(LAYOUT_RUN) $(REPO_DIR)/scripts/area_budget.tcl > $(AREA_BUDGET_DIR)/area_budget.log 2>&1 || \
		{ grep "^FAIL" $(AREA_BUDGET_DIR)/area_budget.log || tail -20 $(AREA_BUDGET_DIR)/area_budget.log; exit 1; }
	@cat $(AREA_BUDGET_DIR)/area_budget.txt
	@python3 scripts/route_budget.py --def $(FAST_RESULTS)/5_1_grt.def --guide $(FAST_RESULTS)/route.guide \
		--lef-dir $(PLATFORM_DIR)/lef --log $(FAST_LOGS)/5_1_grt.log \
		--spot $(ROUTE_BUDGET_SPOT) --out $(AREA_BUDGET_DIR)/route_budget.txt

# The same budget of the routed 1.4 block, for the before-and-after table
.PHONY: compact-area-budget-routed

compact-area-budget-routed:
	@for file in $(COMPACT_RESULTS)/6_final.odb $(COMPACT_BUILD)/synth/nbe.v; do \
		test -s $$file || { echo "FAIL compact-area-budget-routed: $$file is missing"; exit 1; }; done
	@mkdir -p $(AREA_BUDGET_DIR)
	@ODB=$(COMPACT_RESULTS)/6_final.odb SYNTH=$(COMPACT_BUILD)/synth/nbe.v \
		REPORT=$(AREA_BUDGET_DIR)/area_budget_routed.txt GOAL_DIE_AREA=$(AREA_BUDGET_DIE_GOAL) \
		$(LAYOUT_RUN) $(REPO_DIR)/scripts/area_budget.tcl > $(AREA_BUDGET_DIR)/area_budget_routed.log 2>&1 || \
		{ grep "^FAIL" $(AREA_BUDGET_DIR)/area_budget_routed.log || tail -20 $(AREA_BUDGET_DIR)/area_budget_routed.log; exit 1; }
	@cat $(AREA_BUDGET_DIR)/area_budget_routed.txt

# routing supply and demand of the 1.4 global route
.PHONY: compact-route-budget

compact-route-budget:
	@mkdir -p $(AREA_BUDGET_DIR)
	@python3 scripts/route_budget.py --def $(COMPACT_RESULTS)/5_1_grt.def --guide $(COMPACT_RESULTS)/route.guide \
		--lef-dir $(PLATFORM_DIR)/lef --log $(COMPACT_LOGS)/5_1_grt.log --out $(AREA_BUDGET_DIR)/route_budget_compact.txt
