HANDOFF ?= $(BUILD)/handoff
HANDOFF_WORK ?= $(BUILD)/handoff-work
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_SDC = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),nbe_$(mode)_$(corner).sdc))
HANDOFF_FILES = nbe.gds nbe.lef nbe.v $(HANDOFF_SDC) \
	$(foreach corner,$(HANDOFF_CORNERS),nbe_$(corner).lib nbe_$(corner).spef)
TECH_LEF = $(firstword $(wildcard $(PLATFORM_DIR)/lef/asap7_tech_*.lef))
RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
RUN ?= unrecorded

.PHONY: handoff handoff-views handoff-readback-fault

handoff: $(RESULTS)/6_final.gds
	@$(MAKE) --no-print-directory handoff-views

# read-back of one stand-alone constraint file: mode, corner, SDC, Liberty,
# stem of the top netlist and log, slack table
BUFFER_LIBS = $(foreach lib,$(call corner_libs,$(1)),$(if $(findstring _INVBUF_,$(lib)),$(lib)))
READ_BACK = MODE=$(1) CORNER=$(2) SDC=$(3) LIB=$(4) CELL_LIBS="$(call BUFFER_LIBS,$(2))" \
	SIGNOFF=$(HANDOFF_WORK)/signoff_ports_$(1)_$(2).tsv NETLIST=$(5).v REPORT=$(6) \
	sta -no_init -no_splash -threads 1 -exit $(REPO_DIR)/flow/read_back.tcl > $(5).log 2>&1
READ_BACK_STEM = $(HANDOFF_WORK)/readback

# Views of the final block. The timing views are written in one session per
# corner, because with several corners loaded the fast view takes the slow
# clock-to-output. They read the functional constraints without the driving
# cell, which would otherwise be counted into every arc of the model.
#
# The constraints are written for each mode and corner from the final database
# with that corner's parasitics. Their port delays count from a virtual clock
# at the block's mean clock arrival, so they need nothing of the sign-off
# command. The same sessions record the port slacks of the sign-off view, and
# each file is then read back with its corner's timing view in a top that
# wires every port of nbe out.
handoff-views:
	rm -rf $(HANDOFF) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	cp $(RESULTS)/6_final.gds $(HANDOFF)/nbe.gds
	grep -v '^set_driving_cell' $(REPO_DIR)/$(SDC_DIR)/nbe_func.sdc > $(HANDOFF_WORK)/nbe_func_views.sdc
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

	@$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
		echo "constraints $(mode) $(corner), log in $(HANDOFF_WORK)/sdc_$(mode)_$(corner).log"; \
		MODE=$(mode) CORNER=$(corner) LIBS="$(call corner_libs,$(corner))" ODB=$(RESULTS)/6_final.odb \
		SPEF=$(HANDOFF)/nbe_$(corner).spef SDC=$(REPO_DIR)/$(SDC_DIR)/nbe_$(mode).sdc \
		OUT=$(HANDOFF)/nbe_$(mode)_$(corner).sdc REPORT=$(HANDOFF_WORK)/signoff_ports_$(mode)_$(corner).tsv \
		$(LAYOUT_RUN) $(REPO_DIR)/flow/write_handoff_sdc.tcl > $(HANDOFF_WORK)/sdc_$(mode)_$(corner).log 2>&1 || \
		{ tail -20 $(HANDOFF_WORK)/sdc_$(mode)_$(corner).log; exit 1; }; \
		grep "^latency" $(HANDOFF_WORK)/sdc_$(mode)_$(corner).log;))

	@for file in $(HANDOFF_FILES); do \
		test -s $(HANDOFF)/$$file || { echo "FAIL views: $$file is missing or empty"; exit 1; }; done
	@if grep -q '^ *\(TAPCELL\|FILLER\|DECAP\)' $(HANDOFF)/nbe.v; then \
		echo "FAIL views: nbe.v holds tap, fill or decap cells"; exit 1; fi
	@if grep -l '^ *source\|at_mean_arrival\|/opt/signoff' $(addprefix $(HANDOFF)/,$(HANDOFF_SDC)); then \
		echo "FAIL views: the constraint files above do not stand alone"; exit 1; fi

	@DEF=$(RESULTS)/6_final.def TECH_LEF=$(TECH_LEF) LEF=$(HANDOFF)/nbe.lef \
		VIEWS="$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/nbe_$(corner).lib)" \
		openroad -no_init -no_splash -threads 1 -exit $(REPO_DIR)/flow/check_views.tcl \
		> $(HANDOFF_WORK)/check_views.log 2>&1 || { tail -20 $(HANDOFF_WORK)/check_views.log; exit 1; }
	@grep "^views:" $(HANDOFF_WORK)/check_views.log

	@$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
		$(call READ_BACK,$(mode),$(corner),$(HANDOFF)/nbe_$(mode)_$(corner).sdc,$(HANDOFF)/nbe_$(corner).lib,$(READ_BACK_STEM)_$(mode)_$(corner),$(HANDOFF_WORK)/port_slacks.txt) \
		|| { tail -30 $(READ_BACK_STEM)_$(mode)_$(corner).log; exit 1; };))
	@cat $(HANDOFF_WORK)/port_slacks.txt
	@grep -h "^read-back" $(HANDOFF_WORK)/readback_*.log

	python3 $(REPO_DIR)/scripts/manifest.py --repo $(REPO_DIR) --run "$(RUN)" --out $(HANDOFF)/MANIFEST.txt \
		$(addprefix $(HANDOFF)/,$(HANDOFF_FILES))
	@cat $(HANDOFF)/MANIFEST.txt

# The read-back must pass on the functional SS file as written, and fail on a
# copy without the in_ready budget and on a timing view that is not there.
FAULT_DIR = $(HANDOFF_WORK)/fault

handoff-readback-fault: $(HANDOFF)/nbe_func_SS.sdc $(HANDOFF)/nbe_SS.lib $(HANDOFF_WORK)/signoff_ports_func_SS.tsv
	rm -rf $(FAULT_DIR)
	mkdir -p $(FAULT_DIR)
	@$(call READ_BACK,func,SS,$(HANDOFF)/nbe_func_SS.sdc,$(HANDOFF)/nbe_SS.lib,$(FAULT_DIR)/intact,$(FAULT_DIR)/intact.txt) || \
		{ tail -30 $(FAULT_DIR)/intact.log; echo "handoff-readback-fault: the intact file failed"; exit 1; }
	@grep "^read-back" $(FAULT_DIR)/intact.log

	grep -v 'get_ports in_ready\]' $(HANDOFF)/nbe_func_SS.sdc > $(FAULT_DIR)/nbe_func_SS.sdc
	test $$(( $$(wc -l < $(HANDOFF)/nbe_func_SS.sdc) - $$(wc -l < $(FAULT_DIR)/nbe_func_SS.sdc) )) -eq 2
	@if $(call READ_BACK,func,SS,$(FAULT_DIR)/nbe_func_SS.sdc,$(HANDOFF)/nbe_SS.lib,$(FAULT_DIR)/budget,$(FAULT_DIR)/budget.txt); then \
		cat $(FAULT_DIR)/budget.log; echo "handoff-readback-fault: the file without the in_ready budget passed"; exit 1; fi
	@grep "in_ready\|^FAIL" $(FAULT_DIR)/budget.log
	@grep -q "^func *SS *in_ready .*no path" $(FAULT_DIR)/budget.log || \
		{ echo "handoff-readback-fault: the read-back failed, but not on in_ready"; exit 1; }

	@if $(call READ_BACK,func,SS,$(HANDOFF)/nbe_func_SS.sdc,$(FAULT_DIR)/nbe_SS.lib,$(FAULT_DIR)/view,$(FAULT_DIR)/view.txt); then \
		cat $(FAULT_DIR)/view.log; echo "handoff-readback-fault: a missing timing view passed"; exit 1; fi
	@grep "^FAIL" $(FAULT_DIR)/view.log
	@grep -q "^FAIL read-back func SS: cannot read $(FAULT_DIR)/nbe_SS.lib" $(FAULT_DIR)/view.log || \
		{ echo "handoff-readback-fault: the read-back failed, but not on the missing view"; exit 1; }
	@echo "handoff-readback-fault: both faults failed the read-back"
