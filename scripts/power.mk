.PHONY: power-breakdown power-breakdown-fault

# where the block's power goes, by kind and by unit, read from the output of
# the sign-off command; the instances and the SRAM access figures must add up
# to the total it reports; the folder is not rebuilt here.
POWER_SIGNOFF ?= $(BUILD)/signoff/nbe
POWER_LIMITS ?= signoff/nbe.limits.toml
POWER_OUT ?=
POWER_FAULTS := $(BUILD)/faults/power
POWER_INPUTS = report.json layout/final.def activity/activity.tcl power/instances.tsv \
	$(patsubst $(POWER_SIGNOFF)/%,%,$(wildcard $(POWER_SIGNOFF)/power/macro*.lib))
POWER_BREAKDOWN = python3 scripts/power_breakdown.py --limits $(POWER_LIMITS) --signoff

power-breakdown:
	@$(POWER_BREAKDOWN) $(POWER_SIGNOFF) $(if $(POWER_OUT),--out $(POWER_OUT))

# copy of the sign-off folder
POWER_COPY = rm -rf $(POWER_FAULTS)/$(1); \
	for file in $(POWER_INPUTS); do \
		mkdir -p $$(dirname $(POWER_FAULTS)/$(1)/$$file); \
		ln -s $(abspath $(POWER_SIGNOFF))/$$file $(POWER_FAULTS)/$(1)/$$file; \
	done; \
	rm -f $(POWER_FAULTS)/$(1)/$(2)

# a copy that must fail
POWER_FAULT = if $(POWER_BREAKDOWN) $(POWER_FAULTS)/$(1) > $(POWER_FAULTS)/$(1).log; then \
		echo "power-breakdown-fault: $(1) passed"; exit 1; fi; \
	grep "^FAIL power-breakdown: .*$(2)" $(POWER_FAULTS)/$(1).log | sed 's/^/$(1): /' | grep . || \
		{ echo "power-breakdown-fault: $(1) failed without \"$(2)\""; tail -3 $(POWER_FAULTS)/$(1).log; exit 1; }

# an instances table cut part way through a row, one without its leakage
# column, one without an SRAM, a total 0.1 mW off, and no activity file.
power-breakdown-fault:
	@$(call POWER_COPY,cut,power/instances.tsv); \
	head -n 40000 $(POWER_SIGNOFF)/power/instances.tsv | head -c -10 > $(POWER_FAULTS)/cut/power/instances.tsv; \
	$(call POWER_FAULT,cut,instances.tsv line 40000 is not a row)
	@$(call POWER_COPY,column,power/instances.tsv); \
	cut -f 1-4,6 $(POWER_SIGNOFF)/power/instances.tsv > $(POWER_FAULTS)/column/power/instances.tsv; \
	$(call POWER_FAULT,column,has no column leakage_w)
	@$(call POWER_COPY,sram,power/instances.tsv); \
	grep -v -P "^u_table1\.u_macro\t" $(POWER_SIGNOFF)/power/instances.tsv > $(POWER_FAULTS)/sram/power/instances.tsv; \
	$(call POWER_FAULT,sram,lacks 1 of the layout's .* u_table1.u_macro)
	@$(call POWER_COPY,total,report.json); \
	python3 -c "import json, sys; report = json.load(open(sys.argv[1])); \
		report['checks']['power']['figures']['power_mw']['value'] += 0.1; json.dump(report, open(sys.argv[2], 'w'))" \
		$(POWER_SIGNOFF)/report.json $(POWER_FAULTS)/total/report.json; \
	$(call POWER_FAULT,total,does not reconcile)
	@$(call POWER_COPY,missing,activity/activity.tcl); \
	$(call POWER_FAULT,missing,activity.tcl is missing)
	@echo "power-breakdown-fault: all five broken copies failed"
