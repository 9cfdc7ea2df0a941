.PHONY: stall-slack stall-slack-fault

# worst slack of the stall path at SS and FF, from the final block
STALL_MARGIN ?= 0
STALL_SLACK = status=0; $(foreach corner,SS FF, \
	CORNER=$(corner) LIBS="$(call corner_libs,$(corner))" PLATFORM_DIR=$(PLATFORM_DIR) ODB=$(RESULTS)/6_final.odb \
	SPEF=$(1) SDC=$(REPO_DIR)/constraints/nbe_func.sdc STALL_MARGIN=$(STALL_MARGIN) \
	$(LAYOUT_RUN) $(REPO_DIR)/scripts/stall_slack.tcl > $(LOGS)/stall_$(corner).log 2>&1 || status=$$?; \
	grep "^stall \|^FAIL" $(LOGS)/stall_$(corner).log || tail -5 $(LOGS)/stall_$(corner).log;)

stall-slack: $(RESULTS)/6_final.gds
	@$(call STALL_SLACK,$(RESULTS)/6_final.spef) exit $$status

stall-slack-fault: $(RESULTS)/6_final.gds
	@if $(MAKE) --no-print-directory stall-slack STALL_MARGIN=1000; then \
		echo "stall-slack-fault: a required slack of 1000 ps passed"; exit 1; fi
	@if ( $(call STALL_SLACK,$(BUILD)/faults/missing.spef) exit $$status ); then \
		echo "stall-slack-fault: a missing SPEF passed"; exit 1; fi
	@echo "stall-slack-fault: both faults failed the check"
