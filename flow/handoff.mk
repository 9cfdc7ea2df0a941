HANDOFF ?= $(BUILD)/handoff
HANDOFF_WORK ?= $(BUILD)/handoff-work
HANDOFF_CORNERS := SS TT FF
HANDOFF_FILES = nbe.gds nbe.lef nbe.v nbe_func.sdc nbe_shift.sdc \
	$(foreach corner,$(HANDOFF_CORNERS),nbe_$(corner).lib nbe_$(corner).spef)
TECH_LEF = $(firstword $(wildcard $(PLATFORM_DIR)/lef/asap7_tech_*.lef))
RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules

.PHONY: handoff handoff-views

handoff: $(RESULTS)/6_final.gds
	@$(MAKE) --no-print-directory handoff-views

# Views of the final block. The timing views are written in one session per
# corner, because with several corners loaded the fast view takes the slow
# clock-to-output. They read the functional constraints without the driving
# cell, which would otherwise be counted into every arc of the model.
handoff-views:
	rm -rf $(HANDOFF) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	cp $(RESULTS)/6_final.gds $(HANDOFF)/nbe.gds
	cp $(REPO_DIR)/constraints/nbe_func.sdc $(REPO_DIR)/constraints/nbe_shift.sdc $(HANDOFF)/
	grep -v '^set_driving_cell' $(REPO_DIR)/constraints/nbe_func.sdc > $(HANDOFF_WORK)/nbe_func_views.sdc
	! grep -q 'set_driving_cell' $(HANDOFF_WORK)/nbe_func_views.sdc

	ODB=$(RESULTS)/6_final.odb LEF=$(HANDOFF)/nbe.lef $(LAYOUT_RUN) $(REPO_DIR)/flow/write_abstract.tcl \
		> $(HANDOFF_WORK)/abstract.log 2>&1 || { tail -20 $(HANDOFF_WORK)/abstract.log; exit 1; }
	ODB=$(RESULTS)/6_final.odb NETLIST=$(HANDOFF)/nbe.v $(LAYOUT_RUN) $(REPO_DIR)/flow/write_netlist.tcl \
		> $(HANDOFF_WORK)/netlist.log 2>&1 || { tail -20 $(HANDOFF_WORK)/netlist.log; exit 1; }

	@$(foreach corner,$(HANDOFF_CORNERS), \
		echo "timing views $(corner), log in $(HANDOFF_WORK)/views_$(corner).log"; \
		CORNER=$(corner) LIBS="$(call corner_libs,$(corner))" ODB=$(RESULTS)/6_final.odb RCX_RULES=$(RCX_RULES) \
		SDC=$(HANDOFF_WORK)/nbe_func_views.sdc SPEF=$(HANDOFF)/nbe_$(corner).spef LIB=$(HANDOFF)/nbe_$(corner).lib \
		$(LAYOUT_RUN) $(REPO_DIR)/flow/write_views.tcl > $(HANDOFF_WORK)/views_$(corner).log 2>&1 || \
		{ tail -20 $(HANDOFF_WORK)/views_$(corner).log; exit 1; };)

	@for file in $(HANDOFF_FILES); do \
		test -s $(HANDOFF)/$$file || { echo "FAIL views: $$file is missing or empty"; exit 1; }; done
	@if grep -q '^ *\(TAPCELL\|FILLER\|DECAP\)' $(HANDOFF)/nbe.v; then \
		echo "FAIL views: nbe.v holds tap, fill or decap cells"; exit 1; fi

	@DEF=$(RESULTS)/6_final.def TECH_LEF=$(TECH_LEF) LEF=$(HANDOFF)/nbe.lef \
		VIEWS="$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/nbe_$(corner).lib)" \
		openroad -no_init -no_splash -threads 1 -exit $(REPO_DIR)/flow/check_views.tcl \
		> $(HANDOFF_WORK)/check_views.log 2>&1 || { tail -20 $(HANDOFF_WORK)/check_views.log; exit 1; }
	@grep "^views:" $(HANDOFF_WORK)/check_views.log
	@ls -l $(addprefix $(HANDOFF)/,$(HANDOFF_FILES))
