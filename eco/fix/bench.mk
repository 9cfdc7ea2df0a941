# Release 1.7.1 testbench, on the patched copy under build/fix/src. As for
# 1.6, the cases stand beside that copy, which fix-sources empties whenever a
# patch changes, and every run names them with +cases.
ifndef FIX_SRC
$(error eco/fix/bench.mk needs FIX_SRC, so it must be included after flow/fix.mk)
endif

FIX_BENCH_DIR = $(FIX_BUILD)/bench
FIX_CASES = $(FIX_BUILD)/cases
FIX_PLUSARGS = +verilator+rand+reset+2 +cases=$(FIX_CASES)
FIX_BENCH_MODELS = $(sort $(wildcard $(FIX_SRC)/rtl/models/*.sv)) $(FIX_SRC)/tb/cells/ICGx2_ASAP7_75t_L.sv
FIX_BENCH_TB = $(FIX_SRC)/tb/nbe_tb.sv $(FIX_SRC)/tb/nbe_rules.sv
FIX_BENCH_FILES = $(FIX_RTL_FILES) $(FIX_BENCH_MODELS) $(FIX_BENCH_TB)
FIX_BURST_DEFINES = +define+NBE_STALL_BURST +incdir+$(FIX_SRC)/tb
FIX_FAULTS = $(sort $(wildcard $(REPO_DIR)/eco/fix/faults/*.patch))
FIX_FAULT_NAMES = $(basename $(notdir $(FIX_FAULTS)))

.PHONY: fix-cases fix-bench fix-bench-four-state fix-cases-check fix-bench-fault

# cases from the patched model, swapped in whole
$(FIX_CASES)/generated: $(FIX_SRC)/applied
	rm -rf $(FIX_CASES).new
	mkdir -p $(FIX_BENCH_DIR)
	cd $(FIX_SRC) && python3 -m model.cases --out $(FIX_CASES).new > $(FIX_BENCH_DIR)/cases.log
	touch $(FIX_CASES).new/generated
	rm -rf $(FIX_CASES)
	mv $(FIX_CASES).new $(FIX_CASES)

fix-cases: $(FIX_CASES)/generated

$(FIX_BENCH_DIR)/obj/Vnbe_tb: $(FIX_SRC)/applied eco/fix/bench.mk
	mkdir -p $(FIX_BENCH_DIR)
	verilator $(VERILATOR_FLAGS) --top-module nbe_tb --Mdir $(FIX_BENCH_DIR)/obj -o Vnbe_tb \
		$(FIX_BENCH_FILES) > $(FIX_BENCH_DIR)/build.log 2>&1 || (tail -20 $(FIX_BENCH_DIR)/build.log; exit 1)

$(FIX_BENCH_DIR)/burst/obj/Vnbe_tb: $(FIX_SRC)/applied eco/fix/bench.mk
	mkdir -p $(FIX_BENCH_DIR)/burst
	verilator $(VERILATOR_FLAGS) $(FIX_BURST_DEFINES) --top-module nbe_tb \
		--Mdir $(FIX_BENCH_DIR)/burst/obj -o Vnbe_tb $(FIX_BENCH_FILES) \
		> $(FIX_BENCH_DIR)/burst/build.log 2>&1 || (tail -20 $(FIX_BENCH_DIR)/burst/build.log; exit 1)

# the 1.7 run lists with the reset_drain runs added
fix-bench: $(FIX_CASES)/generated $(FIX_BENCH_DIR)/obj/Vnbe_tb $(FIX_BENCH_DIR)/burst/obj/Vnbe_tb
	@cd $(FIX_SRC) && status=0; \
	$(REPO_DIR)/scripts/run_bench.sh $(FIX_BENCH_DIR)/obj/Vnbe_tb tb/runs.txt "$(FIX_PLUSARGS)" || status=1; \
	$(REPO_DIR)/scripts/run_bench.sh $(FIX_BENCH_DIR)/obj/Vnbe_tb tb/rules_runs.txt "$(FIX_PLUSARGS)" || status=1; \
	$(REPO_DIR)/scripts/run_bench.sh $(FIX_BENCH_DIR)/burst/obj/Vnbe_tb tb/burst_runs.txt "$(FIX_PLUSARGS)" || status=1; \
	exit $$status

# The four-state script takes no extra plusargs, so the run lists get them.
# The start-state seeds of the reset_drain lines change nothing there, since
# every register starts unknown.
fix-bench-four-state: $(FIX_CASES)/generated
	mkdir -p $(FIX_BENCH_DIR)/four_state_runs
	for list in runs rules_runs burst_runs; do \
		sed 's|$$| +cases=$(FIX_CASES)|' $(FIX_SRC)/tb/$$list.txt > $(FIX_BENCH_DIR)/four_state_runs/$$list.txt; done
	@cd $(FIX_SRC) && status=0; runs=$(FIX_BENCH_DIR)/four_state_runs; \
	$(SIM_BENCH) $$runs/runs.txt $(FIX_BENCH_DIR)/four_state $(FIX_BENCH_FILES) || status=1; \
	$(SIM_BENCH) $$runs/rules_runs.txt $(FIX_BENCH_DIR)/four_state_rules $(FIX_BENCH_FILES) || status=1; \
	$(SIM_BENCH) $$runs/burst_runs.txt $(FIX_BENCH_DIR)/four_state_burst $(FIX_BURST_DEFINES) \
		$(FIX_BENCH_FILES) || status=1; \
	exit $$status

# A second run of the generator gives the same bytes, and every case but
# reset_drain is the 1.7 case unchanged. The comparison must also fail on a
# copy with bit 125 set on word 0 of a drain.
fix-cases-check: $(FIX_CASES)/generated $(METAL_CASES)/generated
	rm -rf $(FIX_BENCH_DIR)/cases
	cd $(FIX_SRC) && python3 -m model.cases --out $(FIX_BENCH_DIR)/cases > /dev/null
	diff -r -x generated $(FIX_CASES) $(FIX_BENCH_DIR)/cases
	test -s $(FIX_CASES)/reset_drain/beats.hex -a -s $(FIX_CASES)/reset_drain/expect.hex
	diff -r -x generated -x reset_drain $(METAL_CASES) $(FIX_CASES)
	rm -rf $(FIX_BENCH_DIR)/spoilt
	cp -r $(FIX_CASES) $(FIX_BENCH_DIR)/spoilt
	sed -i '1s/^00000/00002/' $(FIX_BENCH_DIR)/spoilt/drain/expect.hex
	@if diff -r -q -x generated -x reset_drain $(METAL_CASES) $(FIX_BENCH_DIR)/spoilt \
		> $(FIX_BENCH_DIR)/spoilt.log 2>&1; then \
		echo "fix-cases-check: the comparison passed a copy with bit 125 set on word 0 of a drain"; exit 1; fi; \
	echo "fix-cases-check: the comparison failed the spoilt copy, as it must: $$(cat $(FIX_BENCH_DIR)/spoilt.log)"
	cd $(FIX_SRC) && python3 -m model.cases --check

# Each fault is a patch on the 1.7.1 RTL, and some run must fail on it. The
# two-state runs are those of fix-bench without the rule checks, so that a
# failure comes from the ports or, in the stall-burst build, from the pair
# counts. The reset_drain runs also go through the four-state simulator.
.PRECIOUS: $(FIX_BENCH_DIR)/fault/%/rtl/applied

$(FIX_BENCH_DIR)/fault/%/rtl/applied: $(REPO_DIR)/eco/fix/faults/%.patch $(FIX_SRC)/applied
	rm -rf $(FIX_BENCH_DIR)/fault/$*
	mkdir -p $(FIX_BENCH_DIR)/fault/$*
	cp -r $(FIX_SRC)/rtl $(FIX_BENCH_DIR)/fault/$*/rtl
	patch -d $(FIX_BENCH_DIR)/fault/$* -p1 -s --no-backup-if-mismatch < $<
	touch $@

$(FIX_BENCH_DIR)/fault/%/obj/Vnbe_tb: $(FIX_BENCH_DIR)/fault/%/rtl/applied
	verilator $(VERILATOR_FLAGS) --top-module nbe_tb --Mdir $(FIX_BENCH_DIR)/fault/$*/obj -o Vnbe_tb \
		$(subst $(FIX_SRC)/rtl/,$(FIX_BENCH_DIR)/fault/$*/rtl/,$(FIX_RTL_FILES) $(FIX_BENCH_MODELS)) \
		$(FIX_SRC)/tb/nbe_tb.sv \
		> $(FIX_BENCH_DIR)/fault/$*/build.log 2>&1 || (tail -20 $(FIX_BENCH_DIR)/fault/$*/build.log; exit 1)

$(FIX_BENCH_DIR)/fault/%/burst/Vnbe_tb: $(FIX_BENCH_DIR)/fault/%/rtl/applied
	verilator $(VERILATOR_FLAGS) $(FIX_BURST_DEFINES) --top-module nbe_tb \
		--Mdir $(FIX_BENCH_DIR)/fault/$*/burst -o Vnbe_tb \
		$(subst $(FIX_SRC)/rtl/,$(FIX_BENCH_DIR)/fault/$*/rtl/,$(FIX_RTL_FILES) $(FIX_BENCH_MODELS)) \
		$(FIX_SRC)/tb/nbe_tb.sv \
		> $(FIX_BENCH_DIR)/fault/$*/burst.log 2>&1 || (tail -20 $(FIX_BENCH_DIR)/fault/$*/burst.log; exit 1)

fix-bench-fault: $(FIX_CASES)/generated \
		$(foreach fault,$(FIX_FAULT_NAMES),$(FIX_BENCH_DIR)/fault/$(fault)/obj/Vnbe_tb $(FIX_BENCH_DIR)/fault/$(fault)/burst/Vnbe_tb)
	@test -n "$(FIX_FAULT_NAMES)" || (echo "fix-bench-fault: no patch in eco/fix/faults"; exit 1)
	@grep '+test=reset_drain' $(FIX_SRC)/tb/runs.txt | sed 's|$$| +cases=$(FIX_CASES)|' \
		> $(FIX_BENCH_DIR)/fault/four_state_runs.txt
	@cd $(FIX_SRC) && status=0; \
	for fault in $(FIX_FAULT_NAMES); do \
		dir=$(FIX_BENCH_DIR)/fault/$$fault; log=$$dir/runs.log; four=$$dir/four_state.log; \
		$(REPO_DIR)/scripts/run_bench.sh $$dir/obj/Vnbe_tb tb/runs.txt "$(FIX_PLUSARGS)" > $$log 2>&1; \
		$(REPO_DIR)/scripts/run_bench.sh $$dir/burst/Vnbe_tb tb/burst_runs.txt "$(FIX_PLUSARGS)" >> $$log 2>&1; \
		rm -rf $$dir/four_state; \
		$(SIM_BENCH) $(FIX_BENCH_DIR)/fault/four_state_runs.txt $$dir/four_state \
			$(subst $(FIX_SRC)/rtl/,$$dir/rtl/,$(FIX_RTL_FILES) $(FIX_BENCH_MODELS)) $(FIX_SRC)/tb/nbe_tb.sv \
			> $$four 2>&1; \
		if grep -q '^FAIL' $$log $$four; then \
			echo "CAUGHT      $$fault  $$(grep -c '^FAIL' $$log) runs fail: $$(grep '^FAIL' $$log | cut -c7- | sed 's/  (exit.*//' | paste -sd, -)"; \
			echo "            first: $$(grep -m1 'BENCH FAIL' $$log)"; \
			awk '/^FAIL  \+test=reset_drain/ { run = $$0; sub(/^FAIL  /, "", run); sub(/  \(exit.*/, "", run); \
				getline; print "            " run ": " $$0 }' $$log; \
			echo "            four-state: $$(grep -c '^FAIL' $$four) of $$(grep -c . $(FIX_BENCH_DIR)/fault/four_state_runs.txt) reset_drain runs fail, first: $$(cat $$dir/four_state/*.log | grep -m1 'BENCH FAIL')"; \
		else \
			echo "NOT CAUGHT  $$fault  every run passes"; status=1; \
		fi; \
	done; \
	[ $$status -eq 0 ] && echo "fix-bench-fault: every fault failed some run"; \
	exit $$status
