# timing reports of the final block
.PHONY: path-report path-report-fault

# Worst paths of the final block in mode func, one session per corner: setup
# and hold at SS, hold at FF. The targets read the built files and name no
# stage of the flow, because the flow's stamps hold the thread count and a
# report run on fewer threads would otherwise restart the flow.
PATH_CHECKS_SS = setup hold
PATH_CHECKS_FF = hold
GATE_ENABLE_PINS ?= */ENA
PATH_REPORT = status=0; $(foreach corner,SS FF, \
	CORNER=$(corner) CHECKS="$(PATH_CHECKS_$(corner))" LIBS="$(call corner_libs,$(corner))" \
	PLATFORM_DIR=$(PLATFORM_DIR) ODB=$(RESULTS)/6_final.odb SPEF=$(1) SDC=$(REPO_DIR)/$(SDC_DIR)/nbe_func.sdc \
	GATE_ENABLE_PINS='$(3)' REPORT=$(REPORTS)/paths_$(corner)$(2).txt \
	$(LAYOUT_RUN) $(REPO_DIR)/scripts/path_report.tcl > $(REPORTS)/paths_$(corner)$(2).log 2>&1 || status=$$?; \
	grep "^paths \|^FAIL" $(REPORTS)/paths_$(corner)$(2).log || tail -5 $(REPORTS)/paths_$(corner)$(2).log;)

path-report:
	@mkdir -p $(REPORTS)
	@$(call PATH_REPORT,$(RESULTS)/6_final.spef,,$(GATE_ENABLE_PINS)) exit $$status

# The report must fail on parasitics that cannot be read, and on a path group
# whose pins match nothing (here the clock-gate enables under a pin name that
# no cell has).
path-report-fault:
	@mkdir -p $(REPORTS)
	@if ( $(call PATH_REPORT,$(BUILD)/faults/missing.spef,_missing_spef,$(GATE_ENABLE_PINS)) exit $$status ); then \
		echo "path-report-fault: a missing SPEF passed"; exit 1; fi
	@grep -q "^FAIL paths SS: cannot read $(BUILD)/faults/missing.spef" $(REPORTS)/paths_SS_missing_spef.log || \
		{ echo "path-report-fault: the missing SPEF failed for another reason"; exit 1; }
	@if ( $(call PATH_REPORT,$(RESULTS)/6_final.spef,_no_gates,*/ENABLE) exit $$status ); then \
		echo "path-report-fault: a clock-gate pattern that matches nothing passed"; exit 1; fi
	@grep -q "^FAIL paths SS setup clock-gate enables: no path found" $(REPORTS)/paths_SS_no_gates.log || \
		{ echo "path-report-fault: no FAIL for the clock-gate group"; exit 1; }
	@echo "path-report-fault: both faults failed the report"
