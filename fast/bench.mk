# Release 1.3 testbench: the 1.2 bench, model and rules, unchanged, on the
# 1.3 RTL under build/fast/src. The cases are generated from that copy's
# model and stand beside it, as for 1.2. The rules are the 1.2 files of lp/.
ifndef FAST_SRC
$(error fast/bench.mk needs FAST_SRC, so it must be included after flow/fast.mk)
endif

FAST_BENCH_DIR = $(FAST_BUILD)/bench
FAST_CASES = $(FAST_BUILD)/cases
FAST_PLUSARGS = +verilator+rand+reset+2 +cases=$(FAST_CASES)
FAST_BENCH_MODELS = $(sort $(wildcard $(FAST_SRC)/rtl/models/*.sv)) $(FAST_SRC)/tb/cells/ICGx2_ASAP7_75t_L.sv
FAST_BENCH_TB = $(FAST_SRC)/tb/nbe_tb.sv $(FAST_SRC)/tb/nbe_rules.sv
FAST_BENCH_FILES = $(FAST_RTL_FILES) $(FAST_BENCH_MODELS) $(FAST_BENCH_TB)

.PHONY: fast-cases fast-bench fast-bench-four-state

$(FAST_CASES)/generated: $(FAST_SRC)/applied
	rm -rf $(FAST_CASES).new
	cd $(FAST_SRC) && python3 -m model.cases --out $(FAST_CASES).new > $(FAST_BUILD)/cases.log
	touch $(FAST_CASES).new/generated
	rm -rf $(FAST_CASES)
	mv $(FAST_CASES).new $(FAST_CASES)

fast-cases: $(FAST_CASES)/generated

$(FAST_BENCH_DIR)/obj/Vnbe_tb: $(FAST_SRC)/applied fast/bench.mk
	mkdir -p $(FAST_BENCH_DIR)
	verilator $(VERILATOR_FLAGS) --top-module nbe_tb --Mdir $(FAST_BENCH_DIR)/obj -o Vnbe_tb \
		$(FAST_BENCH_FILES) > $(FAST_BENCH_DIR)/build.log 2>&1 || (tail -20 $(FAST_BENCH_DIR)/build.log; exit 1)

$(FAST_BENCH_DIR)/burst/obj/Vnbe_tb: $(FAST_SRC)/applied fast/bench.mk
	mkdir -p $(FAST_BENCH_DIR)/burst
	verilator $(VERILATOR_FLAGS) +define+NBE_STALL_BURST +incdir+$(FAST_SRC)/tb --top-module nbe_tb \
		--Mdir $(FAST_BENCH_DIR)/burst/obj -o Vnbe_tb $(FAST_BENCH_FILES) \
		> $(FAST_BENCH_DIR)/burst/build.log 2>&1 || (tail -20 $(FAST_BENCH_DIR)/burst/build.log; exit 1)

# the 1.1 run lists: twelve sign-off runs and the cycles run, the rule
# checks' runs and the stall-burst run
fast-bench: $(FAST_CASES)/generated $(FAST_BENCH_DIR)/obj/Vnbe_tb $(FAST_BENCH_DIR)/burst/obj/Vnbe_tb
	@cd $(FAST_SRC) && status=0; \
	$(REPO_DIR)/scripts/run_bench.sh $(FAST_BENCH_DIR)/obj/Vnbe_tb tb/runs.txt "$(FAST_PLUSARGS)" || status=1; \
	$(REPO_DIR)/scripts/run_bench.sh $(FAST_BENCH_DIR)/obj/Vnbe_tb tb/rules_runs.txt "$(FAST_PLUSARGS)" || status=1; \
	$(REPO_DIR)/scripts/run_bench.sh $(FAST_BENCH_DIR)/burst/obj/Vnbe_tb tb/burst_runs.txt "$(FAST_PLUSARGS)" || status=1; \
	exit $$status

fast-bench-four-state: $(FAST_CASES)/generated
	mkdir -p $(FAST_BENCH_DIR)/four_state_runs
	for list in runs rules_runs burst_runs; do \
		sed 's|$$| +cases=$(FAST_CASES)|' $(FAST_SRC)/tb/$$list.txt > $(FAST_BENCH_DIR)/four_state_runs/$$list.txt; done
	@cd $(FAST_SRC) && status=0; runs=$(FAST_BENCH_DIR)/four_state_runs; \
	$(SIM_BENCH) $$runs/runs.txt $(FAST_BENCH_DIR)/four_state $(FAST_BENCH_FILES) || status=1; \
	$(SIM_BENCH) $$runs/rules_runs.txt $(FAST_BENCH_DIR)/four_state_rules $(FAST_BENCH_FILES) || status=1; \
	$(SIM_BENCH) $$runs/burst_runs.txt $(FAST_BENCH_DIR)/four_state_burst +define+NBE_STALL_BURST +incdir+$(FAST_SRC)/tb \
		$(FAST_BENCH_FILES) || status=1; \
	exit $$status

# Gate and read rules of release 1.2 (lp/tb/nbe_gate_rules.sv) bound into
# the 1.3 bench: the 1.1 run lists, and two reset runs with scan_en toggled
# while the post-reset clear runs
FAST_GATE_DIR = $(FAST_BUILD)/gate_rules
FAST_GATE_RULES = $(REPO_DIR)/lp/tb/nbe_gate_rules.sv
FAST_GATE_RUNS = $(REPO_DIR)/lp/tb/gate_runs.txt
FAST_GATE_FAULTS = $(REPO_DIR)/lp/faults/read_gate.patch $(REPO_DIR)/lp/tb/faults/held_read.patch

.PHONY: fast-gate-rules fast-gate-rules-four-state fast-gate-rules-fault

# the bench with the rules on the RTL folder $(1), built in $(2) with the options $(3)
FAST_GATE_BUILD = mkdir -p $(2) && verilator $(VERILATOR_FLAGS) $(3) --top-module nbe_tb --Mdir $(2) -o Vnbe_tb \
	$(subst $(FAST_SRC)/rtl/,$(1)/,$(FAST_RTL_FILES) $(FAST_BENCH_MODELS)) $(FAST_BENCH_TB) $(FAST_GATE_RULES) \
	> $(2)/build.log 2>&1 || (tail -20 $(2)/build.log; exit 1)

# the runs of list $(2) on the binary $(1), logs in $(3)
FAST_GATE_RUN = mkdir -p $(3); \
	while read -r run; do \
		[ -z "$$run" ] && continue; \
		log=$(3)/$$(echo "$$run" | tr -c 'a-zA-Z0-9=\n' '_').log; \
		timeout 600 $(1) $$run $(FAST_PLUSARGS) +period_ns=1 > $$log 2>&1; code=$$?; \
		if [ $$code -eq 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
			passed=$$((passed + 1)); \
			echo "PASS  $$run  $$(grep '^FIGURE cycles' $$log | cut -d' ' -f3) cycles$$(grep '^- gate rules' $$log | cut -c13-)"; \
		else \
			failed=$$((failed + 1)); \
			echo "FAIL  $$run  $$(grep -m1 'BENCH FAIL' $$log)"; \
		fi; \
	done < $(2)

$(FAST_GATE_DIR)/obj/Vnbe_tb: $(FAST_SRC)/applied $(FAST_GATE_RULES) fast/bench.mk
	@$(call FAST_GATE_BUILD,$(FAST_SRC)/rtl,$(FAST_GATE_DIR)/obj,)

$(FAST_GATE_DIR)/burst/Vnbe_tb: $(FAST_SRC)/applied $(FAST_GATE_RULES) fast/bench.mk
	@$(call FAST_GATE_BUILD,$(FAST_SRC)/rtl,$(FAST_GATE_DIR)/burst,+define+NBE_STALL_BURST +incdir+$(FAST_SRC)/tb)

fast-gate-rules: $(FAST_CASES)/generated $(FAST_GATE_DIR)/obj/Vnbe_tb $(FAST_GATE_DIR)/burst/Vnbe_tb
	@cd $(FAST_SRC) && passed=0; failed=0; \
	for list in tb/runs.txt tb/rules_runs.txt $(FAST_GATE_RUNS); do \
		$(call FAST_GATE_RUN,$(FAST_GATE_DIR)/obj/Vnbe_tb,$$list,$(FAST_GATE_DIR)/logs); done; \
	$(call FAST_GATE_RUN,$(FAST_GATE_DIR)/burst/Vnbe_tb,tb/burst_runs.txt,$(FAST_GATE_DIR)/logs); \
	echo "gate rules: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]

# the same runs in the four-state simulator
fast-gate-rules-four-state: $(FAST_CASES)/generated
	mkdir -p $(FAST_GATE_DIR)/four_state_runs
	cat $(FAST_SRC)/tb/runs.txt $(FAST_SRC)/tb/rules_runs.txt $(FAST_GATE_RUNS) | sed 's|$$| +cases=$(FAST_CASES)|' \
		> $(FAST_GATE_DIR)/four_state_runs/runs.txt
	sed 's|$$| +cases=$(FAST_CASES)|' $(FAST_SRC)/tb/burst_runs.txt > $(FAST_GATE_DIR)/four_state_runs/burst_runs.txt
	@cd $(FAST_SRC) && status=0; runs=$(FAST_GATE_DIR)/four_state_runs; \
	$(SIM_BENCH) $$runs/runs.txt $(FAST_GATE_DIR)/four_state $(FAST_BENCH_FILES) $(FAST_GATE_RULES) || status=1; \
	$(SIM_BENCH) $$runs/burst_runs.txt $(FAST_GATE_DIR)/four_state_burst +define+NBE_STALL_BURST +incdir+$(FAST_SRC)/tb \
		$(FAST_BENCH_FILES) $(FAST_GATE_RULES) || status=1; \
	logs="$(FAST_GATE_DIR)/four_state/*.log $(FAST_GATE_DIR)/four_state_burst/*.log"; \
	bound=$$(grep -l '^- gate rules' $$logs | wc -l); total=$$(ls $$logs | wc -l); \
	echo "gate rules reported in $$bound of $$total runs"; [ $$bound -eq $$total ] || status=1; \
	exit $$status

# Each fault is applied to a copy of the 1.3 RTL in a folder of its own, and
# the rules must fail on it. The bench's own verdict is read from fast-bench.
$(FAST_GATE_DIR)/fault/%/obj/Vnbe_tb: $(FAST_SRC)/applied $(FAST_GATE_RULES) $(FAST_GATE_FAULTS) fast/bench.mk
	rm -rf $(FAST_GATE_DIR)/fault/$*
	mkdir -p $(FAST_GATE_DIR)/fault/$*
	cp -r $(FAST_SRC)/rtl $(FAST_GATE_DIR)/fault/$*/rtl
	patch -d $(FAST_GATE_DIR)/fault/$* -p1 -s --no-backup-if-mismatch < $(filter %/$*.patch,$(FAST_GATE_FAULTS))
	@$(call FAST_GATE_BUILD,$(FAST_GATE_DIR)/fault/$*/rtl,$(FAST_GATE_DIR)/fault/$*/obj,)

fast-gate-rules-fault: $(FAST_CASES)/generated $(foreach fault,$(FAST_GATE_FAULTS),$(FAST_GATE_DIR)/fault/$(basename $(notdir $(fault)))/obj/Vnbe_tb)
	@cd $(FAST_SRC) && status=0; \
	for fault in $(basename $(notdir $(FAST_GATE_FAULTS))); do \
		passed=0; failed=0; \
		$(call FAST_GATE_RUN,$(FAST_GATE_DIR)/fault/$$fault/obj/Vnbe_tb,tb/runs.txt,$(FAST_GATE_DIR)/fault/$$fault/logs) \
			> $(FAST_GATE_DIR)/fault/$$fault/runs.log; \
		if [ $$failed -gt 0 ]; then \
			echo "CAUGHT      $$fault  $$failed of $$((passed + failed)) runs fail, first: $$(grep -m1 '^FAIL' $(FAST_GATE_DIR)/fault/$$fault/runs.log | sed 's/.*BENCH FAIL: //')"; \
		else \
			echo "NOT CAUGHT  $$fault  every run passes"; status=1; \
		fi; \
	done; \
	[ $$status -eq 0 ] && echo "fast-gate-rules-fault: the rules failed on every fault"; \
	exit $$status

# Each fault of 1.2 is a patch on the 1.3 RTL, and some run of the twelve must fail on it
FAST_FAULTS = $(sort $(wildcard $(REPO_DIR)/lp/faults/*.patch))
FAST_FAULT_NAMES = $(basename $(notdir $(FAST_FAULTS)))

.PHONY: fast-bench-fault

$(FAST_BENCH_DIR)/fault/%/obj/Vnbe_tb: $(REPO_DIR)/lp/faults/%.patch $(FAST_SRC)/applied
	rm -rf $(FAST_BENCH_DIR)/fault/$*
	mkdir -p $(FAST_BENCH_DIR)/fault/$*
	cp -r $(FAST_SRC)/rtl $(FAST_BENCH_DIR)/fault/$*/rtl
	patch -d $(FAST_BENCH_DIR)/fault/$* -p1 -s --no-backup-if-mismatch < $<
	verilator $(VERILATOR_FLAGS) --top-module nbe_tb --Mdir $(FAST_BENCH_DIR)/fault/$*/obj -o Vnbe_tb \
		$(subst $(FAST_SRC)/rtl/,$(FAST_BENCH_DIR)/fault/$*/rtl/,$(FAST_RTL_FILES) $(FAST_BENCH_MODELS)) \
		$(FAST_SRC)/tb/nbe_tb.sv \
		> $(FAST_BENCH_DIR)/fault/$*/build.log 2>&1 || (tail -20 $(FAST_BENCH_DIR)/fault/$*/build.log; exit 1)

fast-bench-fault: $(FAST_CASES)/generated $(foreach fault,$(FAST_FAULT_NAMES),$(FAST_BENCH_DIR)/fault/$(fault)/obj/Vnbe_tb)
	@test -n "$(FAST_FAULT_NAMES)" || (echo "fast-bench-fault: no patch in lp/faults"; exit 1)
	@cd $(FAST_SRC) && status=0; \
	for fault in $(FAST_FAULT_NAMES); do \
		log=$(FAST_BENCH_DIR)/fault/$$fault/runs.log; \
		$(REPO_DIR)/scripts/run_bench.sh $(FAST_BENCH_DIR)/fault/$$fault/obj/Vnbe_tb tb/runs.txt \
			"$(FAST_PLUSARGS)" > $$log 2>&1; \
		if grep -q '^FAIL' $$log; then \
			echo "CAUGHT      $$fault  $$(grep -c '^FAIL' $$log) runs fail: $$(grep '^FAIL' $$log | cut -c7- | sed 's/  (exit.*//' | paste -sd, -)"; \
		else \
			echo "NOT CAUGHT  $$fault  every run passes"; status=1; \
		fi; \
	done; \
	[ $$status -eq 0 ] && echo "fast-bench-fault: every fault failed some run"; \
	exit $$status

# The locked rule checks, unpatched, on the 1.3 RTL: a listed miss. Their bank
# rules sample on the accumulator macro's clock pin, which 1.2 and 1.3 gate, so every
# run fails; fast-bench runs the 1.2 copy that takes the testbench's clock.
.PHONY: fast-bench-locked-rules

$(FAST_BENCH_DIR)/locked_rules/obj/Vnbe_tb: $(FAST_SRC)/applied $(ECO_SRC)/applied fast/bench.mk
	mkdir -p $(FAST_BENCH_DIR)/locked_rules
	verilator $(VERILATOR_FLAGS) --top-module nbe_tb --Mdir $(FAST_BENCH_DIR)/locked_rules/obj -o Vnbe_tb \
		$(FAST_RTL_FILES) $(FAST_BENCH_MODELS) $(FAST_SRC)/tb/nbe_tb.sv $(ECO_SRC)/tb/nbe_rules.sv \
		> $(FAST_BENCH_DIR)/locked_rules/build.log 2>&1 || (tail -20 $(FAST_BENCH_DIR)/locked_rules/build.log; exit 1)

fast-bench-locked-rules: $(FAST_CASES)/generated $(FAST_BENCH_DIR)/locked_rules/obj/Vnbe_tb
	@cd $(FAST_SRC) && $(REPO_DIR)/scripts/run_bench.sh $(FAST_BENCH_DIR)/locked_rules/obj/Vnbe_tb tb/runs.txt "$(FAST_PLUSARGS)"
