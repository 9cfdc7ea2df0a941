# Release 1.6 testbench, on the patched copy under build/metal/src. The
# cases stand beside that copy, which metal-sources empties whenever a patch
# changes, and every run names them with +cases.
ifndef METAL_SRC
$(error eco/metal/bench.mk needs METAL_SRC, so it must be included after flow/metal.mk)
endif

METAL_BENCH_DIR = $(METAL_BUILD)/bench
METAL_CASES = $(METAL_BUILD)/cases
METAL_PLUSARGS = +verilator+rand+reset+2 +cases=$(METAL_CASES)
METAL_BENCH_MODELS = $(sort $(wildcard $(METAL_SRC)/rtl/models/*.sv)) $(METAL_SRC)/tb/cells/ICGx2_ASAP7_75t_L.sv
METAL_BENCH_TB = $(METAL_SRC)/tb/nbe_tb.sv $(METAL_SRC)/tb/nbe_rules.sv
METAL_BENCH_FILES = $(METAL_RTL_FILES) $(METAL_BENCH_MODELS) $(METAL_BENCH_TB)
METAL_BURST_DEFINES = +define+NBE_STALL_BURST +incdir+$(METAL_SRC)/tb
METAL_FAULTS = $(sort $(wildcard $(REPO_DIR)/eco/metal/faults/*.patch))
METAL_FAULT_NAMES = $(basename $(notdir $(METAL_FAULTS)))

.PHONY: metal-cases metal-bench metal-bench-four-state metal-cases-check metal-bench-fault

# cases from the patched model, swapped in whole
$(METAL_CASES)/generated: $(METAL_SRC)/applied
	rm -rf $(METAL_CASES).new
	cd $(METAL_SRC) && python3 -m model.cases --out $(METAL_CASES).new > $(METAL_BUILD)/cases.log
	touch $(METAL_CASES).new/generated
	rm -rf $(METAL_CASES)
	mv $(METAL_CASES).new $(METAL_CASES)

metal-cases: $(METAL_CASES)/generated

$(METAL_BENCH_DIR)/obj/Vnbe_tb: $(METAL_SRC)/applied eco/metal/bench.mk
	mkdir -p $(METAL_BENCH_DIR)
	verilator $(VERILATOR_FLAGS) --top-module nbe_tb --Mdir $(METAL_BENCH_DIR)/obj -o Vnbe_tb \
		$(METAL_BENCH_FILES) > $(METAL_BENCH_DIR)/build.log 2>&1 || (tail -20 $(METAL_BENCH_DIR)/build.log; exit 1)

$(METAL_BENCH_DIR)/burst/obj/Vnbe_tb: $(METAL_SRC)/applied eco/metal/bench.mk
	mkdir -p $(METAL_BENCH_DIR)/burst
	verilator $(VERILATOR_FLAGS) $(METAL_BURST_DEFINES) --top-module nbe_tb \
		--Mdir $(METAL_BENCH_DIR)/burst/obj -o Vnbe_tb $(METAL_BENCH_FILES) \
		> $(METAL_BENCH_DIR)/burst/build.log 2>&1 || (tail -20 $(METAL_BENCH_DIR)/burst/build.log; exit 1)

# the run lists of 1.5 with the discard runs added, and the stall-burst list
metal-bench: $(METAL_CASES)/generated $(METAL_BENCH_DIR)/obj/Vnbe_tb $(METAL_BENCH_DIR)/burst/obj/Vnbe_tb
	@cd $(METAL_SRC) && status=0; \
	$(REPO_DIR)/scripts/run_bench.sh $(METAL_BENCH_DIR)/obj/Vnbe_tb tb/runs.txt "$(METAL_PLUSARGS)" || status=1; \
	$(REPO_DIR)/scripts/run_bench.sh $(METAL_BENCH_DIR)/obj/Vnbe_tb tb/rules_runs.txt "$(METAL_PLUSARGS)" || status=1; \
	$(REPO_DIR)/scripts/run_bench.sh $(METAL_BENCH_DIR)/burst/obj/Vnbe_tb tb/burst_runs.txt "$(METAL_PLUSARGS)" || status=1; \
	exit $$status

# the four-state script takes no extra plusargs, so the run lists get them
metal-bench-four-state: $(METAL_CASES)/generated
	mkdir -p $(METAL_BENCH_DIR)/four_state_runs
	for list in runs rules_runs burst_runs; do \
		sed 's|$$| +cases=$(METAL_CASES)|' $(METAL_SRC)/tb/$$list.txt > $(METAL_BENCH_DIR)/four_state_runs/$$list.txt; done
	@cd $(METAL_SRC) && status=0; runs=$(METAL_BENCH_DIR)/four_state_runs; \
	$(SIM_BENCH) $$runs/runs.txt $(METAL_BENCH_DIR)/four_state $(METAL_BENCH_FILES) || status=1; \
	$(SIM_BENCH) $$runs/rules_runs.txt $(METAL_BENCH_DIR)/four_state_rules $(METAL_BENCH_FILES) || status=1; \
	$(SIM_BENCH) $$runs/burst_runs.txt $(METAL_BENCH_DIR)/four_state_burst $(METAL_BURST_DEFINES) \
		$(METAL_BENCH_FILES) || status=1; \
	exit $$status

# A second run of the generator gives the same bytes, and against the 1.5
# cases only bit 125 of word 1,023 of a drain changes, apart from the new
# discard case. The release diff must also fail on a copy with bit 125 set
# on word 0 of a drain.
metal-cases-check: $(METAL_CASES)/generated $(FAST_BUILD)/cases/generated
	rm -rf $(METAL_BENCH_DIR)/cases
	cd $(METAL_SRC) && python3 -m model.cases --out $(METAL_BENCH_DIR)/cases > /dev/null
	diff -r -x generated $(METAL_CASES) $(METAL_BENCH_DIR)/cases
	cd $(METAL_SRC) && python3 -m model.release_diff $(FAST_BUILD)/cases $(METAL_CASES) --bit 125
	rm -rf $(METAL_BENCH_DIR)/spoilt
	cp -r $(METAL_CASES) $(METAL_BENCH_DIR)/spoilt
	sed -i '1s/^00000/00002/' $(METAL_BENCH_DIR)/spoilt/drain/expect.hex
	! cmp -s $(METAL_CASES)/drain/expect.hex $(METAL_BENCH_DIR)/spoilt/drain/expect.hex
	@cd $(METAL_SRC) && if python3 -m model.release_diff $(FAST_BUILD)/cases $(METAL_BENCH_DIR)/spoilt --bit 125 \
		> $(METAL_BENCH_DIR)/spoilt.log 2>&1; then \
		echo "metal-cases-check: the release diff passed a copy with bit 125 set on word 0 of a drain"; exit 1; fi; \
	grep -q '^  segment 0 word 0 changed by 2' $(METAL_BENCH_DIR)/spoilt.log \
		|| (echo "metal-cases-check: the release diff failed the spoilt copy for another reason"; \
			cat $(METAL_BENCH_DIR)/spoilt.log; exit 1); \
	echo "metal-cases-check: the release diff failed the spoilt copy, as it must"
	cd $(METAL_SRC) && python3 -m model.cases --check

# Each fault is a patch on the 1.6 RTL, and some run must fail on it. The
# runs are those of metal-bench without the rule checks, so that a failure
# comes from the ports or, in the stall-burst build, from the pair counts.
$(METAL_BENCH_DIR)/fault/%/rtl/applied: $(REPO_DIR)/eco/metal/faults/%.patch $(METAL_SRC)/applied
	rm -rf $(METAL_BENCH_DIR)/fault/$*
	mkdir -p $(METAL_BENCH_DIR)/fault/$*
	cp -r $(METAL_SRC)/rtl $(METAL_BENCH_DIR)/fault/$*/rtl
	patch -d $(METAL_BENCH_DIR)/fault/$* -p1 -s --no-backup-if-mismatch < $<
	touch $@

$(METAL_BENCH_DIR)/fault/%/obj/Vnbe_tb: $(METAL_BENCH_DIR)/fault/%/rtl/applied
	verilator $(VERILATOR_FLAGS) --top-module nbe_tb --Mdir $(METAL_BENCH_DIR)/fault/$*/obj -o Vnbe_tb \
		$(subst $(METAL_SRC)/rtl/,$(METAL_BENCH_DIR)/fault/$*/rtl/,$(METAL_RTL_FILES) $(METAL_BENCH_MODELS)) \
		$(METAL_SRC)/tb/nbe_tb.sv \
		> $(METAL_BENCH_DIR)/fault/$*/build.log 2>&1 || (tail -20 $(METAL_BENCH_DIR)/fault/$*/build.log; exit 1)

$(METAL_BENCH_DIR)/fault/%/burst/Vnbe_tb: $(METAL_BENCH_DIR)/fault/%/rtl/applied
	verilator $(VERILATOR_FLAGS) $(METAL_BURST_DEFINES) --top-module nbe_tb \
		--Mdir $(METAL_BENCH_DIR)/fault/$*/burst -o Vnbe_tb \
		$(subst $(METAL_SRC)/rtl/,$(METAL_BENCH_DIR)/fault/$*/rtl/,$(METAL_RTL_FILES) $(METAL_BENCH_MODELS)) \
		$(METAL_SRC)/tb/nbe_tb.sv \
		> $(METAL_BENCH_DIR)/fault/$*/burst.log 2>&1 || (tail -20 $(METAL_BENCH_DIR)/fault/$*/burst.log; exit 1)

metal-bench-fault: $(METAL_CASES)/generated \
		$(foreach fault,$(METAL_FAULT_NAMES),$(METAL_BENCH_DIR)/fault/$(fault)/obj/Vnbe_tb $(METAL_BENCH_DIR)/fault/$(fault)/burst/Vnbe_tb)
	@test -n "$(METAL_FAULT_NAMES)" || (echo "metal-bench-fault: no patch in eco/metal/faults"; exit 1)
	@cd $(METAL_SRC) && status=0; \
	for fault in $(METAL_FAULT_NAMES); do \
		log=$(METAL_BENCH_DIR)/fault/$$fault/runs.log; \
		$(REPO_DIR)/scripts/run_bench.sh $(METAL_BENCH_DIR)/fault/$$fault/obj/Vnbe_tb tb/runs.txt \
			"$(METAL_PLUSARGS)" > $$log 2>&1; \
		$(REPO_DIR)/scripts/run_bench.sh $(METAL_BENCH_DIR)/fault/$$fault/burst/Vnbe_tb tb/burst_runs.txt \
			"$(METAL_PLUSARGS)" >> $$log 2>&1; \
		if grep -q '^FAIL' $$log; then \
			echo "CAUGHT      $$fault  $$(grep -c '^FAIL' $$log) runs fail: $$(grep '^FAIL' $$log | cut -c7- | sed 's/  (exit.*//' | paste -sd, -)"; \
			echo "            first: $$(grep -m1 'BENCH FAIL' $$log)"; \
		else \
			echo "NOT CAUGHT  $$fault  every run passes"; status=1; \
		fi; \
	done; \
	[ $$status -eq 0 ] && echo "metal-bench-fault: every fault failed some run"; \
	exit $$status
