# Release 1.2 testbench: the 1.1 bench and model, unchanged, on the 1.2 RTL
# under build/lp/src. The cases are generated from that copy's model, which
# is the 1.1 model, and stand beside it, as for 1.1.
ifndef LP_SRC
$(error lp/bench.mk needs LP_SRC, so it must be included after flow/lp.mk)
endif

LP_BENCH_DIR = $(LP_BUILD)/bench
LP_CASES = $(LP_BUILD)/cases
LP_PLUSARGS = +verilator+rand+reset+2 +cases=$(LP_CASES)
LP_BENCH_MODELS = $(sort $(wildcard $(LP_SRC)/rtl/models/*.sv)) $(LP_SRC)/tb/cells/ICGx2_ASAP7_75t_L.sv
LP_BENCH_TB = $(LP_SRC)/tb/nbe_tb.sv $(LP_SRC)/tb/nbe_rules.sv
LP_BENCH_FILES = $(LP_RTL_FILES) $(LP_BENCH_MODELS) $(LP_BENCH_TB)

.PHONY: lp-cases lp-bench lp-bench-four-state

$(LP_CASES)/generated: $(LP_SRC)/applied
	rm -rf $(LP_CASES).new
	cd $(LP_SRC) && python3 -m model.cases --out $(LP_CASES).new > $(LP_BUILD)/cases.log
	touch $(LP_CASES).new/generated
	rm -rf $(LP_CASES)
	mv $(LP_CASES).new $(LP_CASES)

lp-cases: $(LP_CASES)/generated

$(LP_BENCH_DIR)/obj/Vnbe_tb: $(LP_SRC)/applied lp/bench.mk
	mkdir -p $(LP_BENCH_DIR)
	verilator $(VERILATOR_FLAGS) --top-module nbe_tb --Mdir $(LP_BENCH_DIR)/obj -o Vnbe_tb \
		$(LP_BENCH_FILES) > $(LP_BENCH_DIR)/build.log 2>&1 || (tail -20 $(LP_BENCH_DIR)/build.log; exit 1)

$(LP_BENCH_DIR)/burst/obj/Vnbe_tb: $(LP_SRC)/applied lp/bench.mk
	mkdir -p $(LP_BENCH_DIR)/burst
	verilator $(VERILATOR_FLAGS) +define+NBE_STALL_BURST +incdir+$(LP_SRC)/tb --top-module nbe_tb \
		--Mdir $(LP_BENCH_DIR)/burst/obj -o Vnbe_tb $(LP_BENCH_FILES) \
		> $(LP_BENCH_DIR)/burst/build.log 2>&1 || (tail -20 $(LP_BENCH_DIR)/burst/build.log; exit 1)

# the 1.1 run lists: twelve sign-off runs and the cycles run, the rule
# checks' runs and the stall-burst run
lp-bench: $(LP_CASES)/generated $(LP_BENCH_DIR)/obj/Vnbe_tb $(LP_BENCH_DIR)/burst/obj/Vnbe_tb
	@cd $(LP_SRC) && status=0; \
	$(REPO_DIR)/scripts/run_bench.sh $(LP_BENCH_DIR)/obj/Vnbe_tb tb/runs.txt "$(LP_PLUSARGS)" || status=1; \
	$(REPO_DIR)/scripts/run_bench.sh $(LP_BENCH_DIR)/obj/Vnbe_tb tb/rules_runs.txt "$(LP_PLUSARGS)" || status=1; \
	$(REPO_DIR)/scripts/run_bench.sh $(LP_BENCH_DIR)/burst/obj/Vnbe_tb tb/burst_runs.txt "$(LP_PLUSARGS)" || status=1; \
	exit $$status

lp-bench-four-state: $(LP_CASES)/generated
	mkdir -p $(LP_BENCH_DIR)/four_state_runs
	for list in runs rules_runs burst_runs; do \
		sed 's|$$| +cases=$(LP_CASES)|' $(LP_SRC)/tb/$$list.txt > $(LP_BENCH_DIR)/four_state_runs/$$list.txt; done
	@cd $(LP_SRC) && status=0; runs=$(LP_BENCH_DIR)/four_state_runs; \
	$(SIM_BENCH) $$runs/runs.txt $(LP_BENCH_DIR)/four_state $(LP_BENCH_FILES) || status=1; \
	$(SIM_BENCH) $$runs/rules_runs.txt $(LP_BENCH_DIR)/four_state_rules $(LP_BENCH_FILES) || status=1; \
	$(SIM_BENCH) $$runs/burst_runs.txt $(LP_BENCH_DIR)/four_state_burst +define+NBE_STALL_BURST +incdir+$(LP_SRC)/tb \
		$(LP_BENCH_FILES) || status=1; \
	exit $$status

# Gate and read rules of release 1.2 (lp/tb/nbe_gate_rules.sv) bound into
# the 1.2 bench: the 1.1 run lists, and two reset runs with scan_en toggled
# while the post-reset clear runs
LP_GATE_DIR = $(LP_BUILD)/gate_rules
LP_GATE_RULES = $(REPO_DIR)/lp/tb/nbe_gate_rules.sv
LP_GATE_RUNS = $(REPO_DIR)/lp/tb/gate_runs.txt
LP_GATE_FAULTS = $(REPO_DIR)/lp/faults/read_gate.patch $(REPO_DIR)/lp/tb/faults/held_read.patch

.PHONY: lp-gate-rules lp-gate-rules-four-state lp-gate-rules-fault

# the bench with the rules on the RTL folder $(1), built in $(2) with the options $(3)
LP_GATE_BUILD = mkdir -p $(2) && verilator $(VERILATOR_FLAGS) $(3) --top-module nbe_tb --Mdir $(2) -o Vnbe_tb \
	$(subst $(LP_SRC)/rtl/,$(1)/,$(LP_RTL_FILES) $(LP_BENCH_MODELS)) $(LP_BENCH_TB) $(LP_GATE_RULES) \
	> $(2)/build.log 2>&1 || (tail -20 $(2)/build.log; exit 1)

# the runs of list $(2) on the binary $(1), logs in $(3)
LP_GATE_RUN = mkdir -p $(3); \
	while read -r run; do \
		[ -z "$$run" ] && continue; \
		log=$(3)/$$(echo "$$run" | tr -c 'a-zA-Z0-9=\n' '_').log; \
		timeout 600 $(1) $$run $(LP_PLUSARGS) +period_ns=1 > $$log 2>&1; code=$$?; \
		if [ $$code -eq 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
			passed=$$((passed + 1)); \
			echo "PASS  $$run  $$(grep '^FIGURE cycles' $$log | cut -d' ' -f3) cycles$$(grep '^- gate rules' $$log | cut -c13-)"; \
		else \
			failed=$$((failed + 1)); \
			echo "FAIL  $$run  $$(grep -m1 'BENCH FAIL' $$log)"; \
		fi; \
	done < $(2)

$(LP_GATE_DIR)/obj/Vnbe_tb: $(LP_SRC)/applied $(LP_GATE_RULES) lp/bench.mk
	@$(call LP_GATE_BUILD,$(LP_SRC)/rtl,$(LP_GATE_DIR)/obj,)

$(LP_GATE_DIR)/burst/Vnbe_tb: $(LP_SRC)/applied $(LP_GATE_RULES) lp/bench.mk
	@$(call LP_GATE_BUILD,$(LP_SRC)/rtl,$(LP_GATE_DIR)/burst,+define+NBE_STALL_BURST +incdir+$(LP_SRC)/tb)

lp-gate-rules: $(LP_CASES)/generated $(LP_GATE_DIR)/obj/Vnbe_tb $(LP_GATE_DIR)/burst/Vnbe_tb
	@cd $(LP_SRC) && passed=0; failed=0; \
	for list in tb/runs.txt tb/rules_runs.txt $(LP_GATE_RUNS); do \
		$(call LP_GATE_RUN,$(LP_GATE_DIR)/obj/Vnbe_tb,$$list,$(LP_GATE_DIR)/logs); done; \
	$(call LP_GATE_RUN,$(LP_GATE_DIR)/burst/Vnbe_tb,tb/burst_runs.txt,$(LP_GATE_DIR)/logs); \
	echo "gate rules: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]

# the same runs in the four-state simulator
lp-gate-rules-four-state: $(LP_CASES)/generated
	mkdir -p $(LP_GATE_DIR)/four_state_runs
	cat $(LP_SRC)/tb/runs.txt $(LP_SRC)/tb/rules_runs.txt $(LP_GATE_RUNS) | sed 's|$$| +cases=$(LP_CASES)|' \
		> $(LP_GATE_DIR)/four_state_runs/runs.txt
	sed 's|$$| +cases=$(LP_CASES)|' $(LP_SRC)/tb/burst_runs.txt > $(LP_GATE_DIR)/four_state_runs/burst_runs.txt
	@cd $(LP_SRC) && status=0; runs=$(LP_GATE_DIR)/four_state_runs; \
	$(SIM_BENCH) $$runs/runs.txt $(LP_GATE_DIR)/four_state $(LP_BENCH_FILES) $(LP_GATE_RULES) || status=1; \
	$(SIM_BENCH) $$runs/burst_runs.txt $(LP_GATE_DIR)/four_state_burst +define+NBE_STALL_BURST +incdir+$(LP_SRC)/tb \
		$(LP_BENCH_FILES) $(LP_GATE_RULES) || status=1; \
	logs="$(LP_GATE_DIR)/four_state/*.log $(LP_GATE_DIR)/four_state_burst/*.log"; \
	bound=$$(grep -l '^- gate rules' $$logs | wc -l); total=$$(ls $$logs | wc -l); \
	echo "gate rules reported in $$bound of $$total runs"; [ $$bound -eq $$total ] || status=1; \
	exit $$status

# Each fault is applied to a copy of the 1.2 RTL in a folder of its own, and
# the rules must fail on it. The bench's own verdict is read from lp-bench.
$(LP_GATE_DIR)/fault/%/obj/Vnbe_tb: $(LP_SRC)/applied $(LP_GATE_RULES) $(LP_GATE_FAULTS) lp/bench.mk
	rm -rf $(LP_GATE_DIR)/fault/$*
	mkdir -p $(LP_GATE_DIR)/fault/$*
	cp -r $(LP_SRC)/rtl $(LP_GATE_DIR)/fault/$*/rtl
	patch -d $(LP_GATE_DIR)/fault/$* -p1 -s --no-backup-if-mismatch < $(filter %/$*.patch,$(LP_GATE_FAULTS))
	@$(call LP_GATE_BUILD,$(LP_GATE_DIR)/fault/$*/rtl,$(LP_GATE_DIR)/fault/$*/obj,)

lp-gate-rules-fault: $(LP_CASES)/generated $(foreach fault,$(LP_GATE_FAULTS),$(LP_GATE_DIR)/fault/$(basename $(notdir $(fault)))/obj/Vnbe_tb)
	@cd $(LP_SRC) && status=0; \
	for fault in $(basename $(notdir $(LP_GATE_FAULTS))); do \
		passed=0; failed=0; \
		$(call LP_GATE_RUN,$(LP_GATE_DIR)/fault/$$fault/obj/Vnbe_tb,tb/runs.txt,$(LP_GATE_DIR)/fault/$$fault/logs) \
			> $(LP_GATE_DIR)/fault/$$fault/runs.log; \
		if [ $$failed -gt 0 ]; then \
			echo "CAUGHT      $$fault  $$failed of $$((passed + failed)) runs fail, first: $$(grep -m1 '^FAIL' $(LP_GATE_DIR)/fault/$$fault/runs.log | sed 's/.*BENCH FAIL: //')"; \
		else \
			echo "NOT CAUGHT  $$fault  every run passes"; status=1; \
		fi; \
	done; \
	[ $$status -eq 0 ] && echo "lp-gate-rules-fault: the rules failed on every fault"; \
	exit $$status

# Each fault is a patch on the 1.2 RTL, and some run of the twelve must fail on it
LP_FAULTS = $(sort $(wildcard $(REPO_DIR)/lp/faults/*.patch))
LP_FAULT_NAMES = $(basename $(notdir $(LP_FAULTS)))

.PHONY: lp-bench-fault

$(LP_BENCH_DIR)/fault/%/obj/Vnbe_tb: $(REPO_DIR)/lp/faults/%.patch $(LP_SRC)/applied
	rm -rf $(LP_BENCH_DIR)/fault/$*
	mkdir -p $(LP_BENCH_DIR)/fault/$*
	cp -r $(LP_SRC)/rtl $(LP_BENCH_DIR)/fault/$*/rtl
	patch -d $(LP_BENCH_DIR)/fault/$* -p1 -s --no-backup-if-mismatch < $<
	verilator $(VERILATOR_FLAGS) --top-module nbe_tb --Mdir $(LP_BENCH_DIR)/fault/$*/obj -o Vnbe_tb \
		$(subst $(LP_SRC)/rtl/,$(LP_BENCH_DIR)/fault/$*/rtl/,$(LP_RTL_FILES) $(LP_BENCH_MODELS)) \
		$(LP_SRC)/tb/nbe_tb.sv \
		> $(LP_BENCH_DIR)/fault/$*/build.log 2>&1 || (tail -20 $(LP_BENCH_DIR)/fault/$*/build.log; exit 1)

lp-bench-fault: $(LP_CASES)/generated $(foreach fault,$(LP_FAULT_NAMES),$(LP_BENCH_DIR)/fault/$(fault)/obj/Vnbe_tb)
	@test -n "$(LP_FAULT_NAMES)" || (echo "lp-bench-fault: no patch in lp/faults"; exit 1)
	@cd $(LP_SRC) && status=0; \
	for fault in $(LP_FAULT_NAMES); do \
		log=$(LP_BENCH_DIR)/fault/$$fault/runs.log; \
		$(REPO_DIR)/scripts/run_bench.sh $(LP_BENCH_DIR)/fault/$$fault/obj/Vnbe_tb tb/runs.txt \
			"$(LP_PLUSARGS)" > $$log 2>&1; \
		if grep -q '^FAIL' $$log; then \
			echo "CAUGHT      $$fault  $$(grep -c '^FAIL' $$log) runs fail: $$(grep '^FAIL' $$log | cut -c7- | sed 's/  (exit.*//' | paste -sd, -)"; \
		else \
			echo "NOT CAUGHT  $$fault  every run passes"; status=1; \
		fi; \
	done; \
	[ $$status -eq 0 ] && echo "lp-bench-fault: every fault failed some run"; \
	exit $$status

# The locked rule checks, unpatched, on the 1.2 RTL: a listed miss. Their bank
# rules sample on the accumulator macro's clock pin, which 1.2 gates, so every
# run fails; lp-bench runs the copy that takes the testbench's clock.
.PHONY: lp-bench-locked-rules

$(LP_BENCH_DIR)/locked_rules/obj/Vnbe_tb: $(LP_SRC)/applied $(ECO_SRC)/applied lp/bench.mk
	mkdir -p $(LP_BENCH_DIR)/locked_rules
	verilator $(VERILATOR_FLAGS) --top-module nbe_tb --Mdir $(LP_BENCH_DIR)/locked_rules/obj -o Vnbe_tb \
		$(LP_RTL_FILES) $(LP_BENCH_MODELS) $(LP_SRC)/tb/nbe_tb.sv $(ECO_SRC)/tb/nbe_rules.sv \
		> $(LP_BENCH_DIR)/locked_rules/build.log 2>&1 || (tail -20 $(LP_BENCH_DIR)/locked_rules/build.log; exit 1)

lp-bench-locked-rules: $(LP_CASES)/generated $(LP_BENCH_DIR)/locked_rules/obj/Vnbe_tb
	@cd $(LP_SRC) && $(REPO_DIR)/scripts/run_bench.sh $(LP_BENCH_DIR)/locked_rules/obj/Vnbe_tb tb/runs.txt "$(LP_PLUSARGS)"
