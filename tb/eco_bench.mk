# Release 1.1 testbench, on the patched copy under build/eco/src. The cases
# stand beside that copy, because eco-sources empties it whenever a patch or
# a source changes, and every run names them with +cases.
ifndef ECO_SRC
$(error tb/eco_bench.mk needs ECO_SRC, so it must be included after flow/function_eco.mk)
endif

ECO_BENCH_DIR = $(ECO_BUILD)/bench
ECO_CASES = $(ECO_BUILD)/cases
ECO_PLUSARGS = +verilator+rand+reset+2 +cases=$(ECO_CASES)
ECO_BENCH_MODELS = $(sort $(wildcard $(ECO_SRC)/rtl/models/*.sv)) $(ECO_SRC)/tb/cells/ICGx2_ASAP7_75t_L.sv
ECO_BENCH_TB = $(ECO_SRC)/tb/nbe_tb.sv $(ECO_SRC)/tb/nbe_rules.sv
ECO_BENCH_FILES = $(ECO_RTL_FILES) $(ECO_BENCH_MODELS) $(ECO_BENCH_TB)
ECO_FAULTS = $(sort $(wildcard $(REPO_DIR)/eco/faults/*.patch))

.PHONY: eco-cases eco-bench eco-bench-four-state eco-cases-check eco-bench-fault

# cases from the patched model, swapped in whole so that a run never reads
# a half-written case
$(ECO_CASES)/generated: $(ECO_SRC)/applied
	rm -rf $(ECO_CASES).new
	cd $(ECO_SRC) && python3 -m model.cases --out $(ECO_CASES).new > $(ECO_BUILD)/cases.log
	touch $(ECO_CASES).new/generated
	rm -rf $(ECO_CASES)
	mv $(ECO_CASES).new $(ECO_CASES)

eco-cases: $(ECO_CASES)/generated

$(ECO_BENCH_DIR)/obj/Vnbe_tb: $(ECO_SRC)/applied tb/eco_bench.mk
	mkdir -p $(ECO_BENCH_DIR)
	verilator $(VERILATOR_FLAGS) --top-module nbe_tb --Mdir $(ECO_BENCH_DIR)/obj -o Vnbe_tb \
		$(ECO_BENCH_FILES) > $(ECO_BENCH_DIR)/build.log 2>&1 || (tail -20 $(ECO_BENCH_DIR)/build.log; exit 1)

$(ECO_BENCH_DIR)/burst/obj/Vnbe_tb: $(ECO_SRC)/applied tb/eco_bench.mk
	mkdir -p $(ECO_BENCH_DIR)/burst
	verilator $(VERILATOR_FLAGS) +define+NBE_STALL_BURST +incdir+$(ECO_SRC)/tb --top-module nbe_tb \
		--Mdir $(ECO_BENCH_DIR)/burst/obj -o Vnbe_tb $(ECO_BENCH_FILES) \
		> $(ECO_BENCH_DIR)/burst/build.log 2>&1 || (tail -20 $(ECO_BENCH_DIR)/burst/build.log; exit 1)

eco-bench: $(ECO_CASES)/generated $(ECO_BENCH_DIR)/obj/Vnbe_tb $(ECO_BENCH_DIR)/burst/obj/Vnbe_tb
	@cd $(ECO_SRC) && status=0; \
	$(REPO_DIR)/scripts/run_bench.sh $(ECO_BENCH_DIR)/obj/Vnbe_tb tb/runs.txt "$(ECO_PLUSARGS)" || status=1; \
	$(REPO_DIR)/scripts/run_bench.sh $(ECO_BENCH_DIR)/obj/Vnbe_tb tb/rules_runs.txt "$(ECO_PLUSARGS)" || status=1; \
	$(REPO_DIR)/scripts/run_bench.sh $(ECO_BENCH_DIR)/burst/obj/Vnbe_tb tb/burst_runs.txt "$(ECO_PLUSARGS)" || status=1; \
	exit $$status

# the four-state script takes no extra plusargs, so the run lists get them
eco-bench-four-state: $(ECO_CASES)/generated
	mkdir -p $(ECO_BENCH_DIR)/four_state_runs
	for list in runs rules_runs burst_runs; do \
		sed 's|$$| +cases=$(ECO_CASES)|' $(ECO_SRC)/tb/$$list.txt > $(ECO_BENCH_DIR)/four_state_runs/$$list.txt; done
	@cd $(ECO_SRC) && status=0; runs=$(ECO_BENCH_DIR)/four_state_runs; \
	$(SIM_BENCH) $$runs/runs.txt $(ECO_BENCH_DIR)/four_state $(ECO_BENCH_FILES) || status=1; \
	$(SIM_BENCH) $$runs/rules_runs.txt $(ECO_BENCH_DIR)/four_state_rules $(ECO_BENCH_FILES) || status=1; \
	$(SIM_BENCH) $$runs/burst_runs.txt $(ECO_BENCH_DIR)/four_state_burst +define+NBE_STALL_BURST +incdir+$(ECO_SRC)/tb \
		$(ECO_BENCH_FILES) || status=1; \
	exit $$status

# A second run of the generator gives the same bytes, and against the 1.0
# cases only bit 126 of word 1,023 of a drain changes, apart from the
# segments that 1.1 appends.
eco-cases-check: $(ECO_CASES)/generated
	rm -rf $(ECO_BENCH_DIR)/cases
	cd $(ECO_SRC) && python3 -m model.cases --out $(ECO_BENCH_DIR)/cases > /dev/null
	diff -r -x generated $(ECO_CASES) $(ECO_BENCH_DIR)/cases
	cd $(ECO_SRC) && python3 -m model.release_diff $(REPO_DIR)/tests/cases $(ECO_CASES)
	cd $(ECO_SRC) && python3 -m model.cases --check

# Each fault is a patch on the 1.1 RTL, and some run must fail on it. The
# runs are those of eco-bench without the rule checks, so that a failure
# comes from the ports or, in the stall-burst run, from the pair counts.
$(ECO_BENCH_DIR)/fault/%/rtl/applied: $(REPO_DIR)/eco/faults/%.patch $(ECO_SRC)/applied
	rm -rf $(ECO_BENCH_DIR)/fault/$*
	mkdir -p $(ECO_BENCH_DIR)/fault/$*
	cp -r $(ECO_SRC)/rtl $(ECO_BENCH_DIR)/fault/$*/rtl
	patch -d $(ECO_BENCH_DIR)/fault/$* -p1 -s --no-backup-if-mismatch < $<
	touch $@

$(ECO_BENCH_DIR)/fault/%/obj/Vnbe_tb: $(ECO_BENCH_DIR)/fault/%/rtl/applied
	verilator $(VERILATOR_FLAGS) --top-module nbe_tb --Mdir $(ECO_BENCH_DIR)/fault/$*/obj -o Vnbe_tb \
		$(subst $(ECO_SRC)/rtl/,$(ECO_BENCH_DIR)/fault/$*/rtl/,$(ECO_RTL_FILES) $(ECO_BENCH_MODELS)) \
		$(ECO_SRC)/tb/nbe_tb.sv \
		> $(ECO_BENCH_DIR)/fault/$*/build.log 2>&1 || (tail -20 $(ECO_BENCH_DIR)/fault/$*/build.log; exit 1)

$(ECO_BENCH_DIR)/fault/%/burst/Vnbe_tb: $(ECO_BENCH_DIR)/fault/%/rtl/applied
	verilator $(VERILATOR_FLAGS) +define+NBE_STALL_BURST +incdir+$(ECO_SRC)/tb --top-module nbe_tb \
		--Mdir $(ECO_BENCH_DIR)/fault/$*/burst -o Vnbe_tb \
		$(subst $(ECO_SRC)/rtl/,$(ECO_BENCH_DIR)/fault/$*/rtl/,$(ECO_RTL_FILES) $(ECO_BENCH_MODELS)) \
		$(ECO_SRC)/tb/nbe_tb.sv \
		> $(ECO_BENCH_DIR)/fault/$*/burst.log 2>&1 || (tail -20 $(ECO_BENCH_DIR)/fault/$*/burst.log; exit 1)

ECO_FAULT_NAMES = $(basename $(notdir $(ECO_FAULTS)))

.PRECIOUS: %/rtl/applied

eco-bench-fault: $(ECO_CASES)/generated \
		$(foreach fault,$(ECO_FAULT_NAMES),$(ECO_BENCH_DIR)/fault/$(fault)/obj/Vnbe_tb $(ECO_BENCH_DIR)/fault/$(fault)/burst/Vnbe_tb)
	@test -n "$(ECO_FAULT_NAMES)" || (echo "eco-bench-fault: no patch in eco/faults"; exit 1)
	@cd $(ECO_SRC) && status=0; \
	for fault in $(ECO_FAULT_NAMES); do \
		log=$(ECO_BENCH_DIR)/fault/$$fault/runs.log; \
		$(REPO_DIR)/scripts/run_bench.sh $(ECO_BENCH_DIR)/fault/$$fault/obj/Vnbe_tb tb/runs.txt \
			"$(ECO_PLUSARGS)" > $$log 2>&1; \
		$(REPO_DIR)/scripts/run_bench.sh $(ECO_BENCH_DIR)/fault/$$fault/burst/Vnbe_tb tb/burst_runs.txt \
			"$(ECO_PLUSARGS)" >> $$log 2>&1; \
		if grep -q '^FAIL' $$log; then \
			echo "CAUGHT      $$fault  $$(grep -c '^FAIL' $$log) runs fail: $$(grep '^FAIL' $$log | cut -c7- | sed 's/  (exit.*//' | paste -sd, -)"; \
		else \
			echo "NOT CAUGHT  $$fault  every run passes"; status=1; \
		fi; \
	done; \
	[ $$status -eq 0 ] && echo "eco-bench-fault: every fault failed some run"; \
	exit $$status
