.PHONY: stall-slack stall-slack-fault

# Worst slack of the stall path at SS, TT and FF, from the final block, in two
# halves: the decision logic into the stall registers, and the stall
# registers out to the held units.
STALL_MARGIN ?= 0
STALL_REGS ?= u_scatter.stall_*
STALL_DECISION_REGS ?= $(STALL_REGS)
STALL_SRAM_GATES ?=
STALL_LOGS ?= $(LOGS)
STALL_SLACK = mkdir -p $(STALL_LOGS); status=0; $(foreach corner,SS TT FF, \
	CORNER=$(corner) LIBS="$(call corner_libs,$(corner))" PLATFORM_DIR=$(PLATFORM_DIR) ODB=$(RESULTS)/6_final.odb \
	SPEF=$(1) SDC=$(REPO_DIR)/$(SDC_DIR)/nbe_func.sdc STALL_MARGIN=$(3) STALL_REGS="$(STALL_REGS)" \
	STALL_DECISION_REGS="$(4)" STALL_SRAM_GATES="$(STALL_SRAM_GATES)" \
	$(LAYOUT_RUN) $(REPO_DIR)/scripts/stall_slack.tcl > $(STALL_LOGS)/$(2)_$(corner).log 2>&1 || status=$$?; \
	grep "^stall " $(STALL_LOGS)/$(2)_$(corner).log || tail -5 $(STALL_LOGS)/$(2)_$(corner).log;)

stall-slack: $(RESULTS)/6_final.gds
	@$(call STALL_SLACK,$(RESULTS)/6_final.spef,stall,$(STALL_MARGIN),$(STALL_DECISION_REGS)) exit $$status

# The check must fail on a margin that the path cannot meet, on parasitics
# that cannot be read, and on a decision half that finds no path.
stall-slack-fault: $(RESULTS)/6_final.gds
	@if ( $(call STALL_SLACK,$(RESULTS)/6_final.spef,stall_margin,1000,$(STALL_DECISION_REGS)) exit $$status ); then \
		echo "stall-slack-fault: a required slack of 1000 ps passed"; exit 1; fi
	@if ( $(call STALL_SLACK,$(BUILD)/faults/missing.spef,stall_spef,$(STALL_MARGIN),$(STALL_DECISION_REGS)) \
		exit $$status ); then echo "stall-slack-fault: a missing SPEF passed"; exit 1; fi
	@if ( $(call STALL_SLACK,$(RESULTS)/6_final.spef,stall_no_path,$(STALL_MARGIN),u_scatter.no_stall_*) \
		exit $$status ); then echo "stall-slack-fault: a decision half with no path passed"; exit 1; fi
	@echo "stall-slack-fault: all three faults failed the check"
