BENCH_DIR := $(BUILD)/bench
BENCH_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
BENCH_MODELS = $(wildcard rtl/models/*.sv) tb/cells/ICGx2_ASAP7_75t_L.sv
BENCH_FILES = $(BENCH_RTL) $(BENCH_MODELS) tb/nbe_tb.sv tb/nbe_rules.sv
VERILATOR_FLAGS = --binary --timing -j $(THREADS) --x-initial unique --x-assign unique \
	-Wno-fatal -Wno-lint -Wno-style -CFLAGS -O1

BURST_DEFINES = +define+NBE_STALL_BURST +incdir+tb

.PHONY: bench bench-four-state bench-lanes1 waterbox cases-check stall-burst-fault

# every run of the testbench in the two-state simulator, from a random start
$(BENCH_DIR)/obj/Vnbe_tb: $(BENCH_FILES) tb/bench.mk
	mkdir -p $(BENCH_DIR)
	verilator $(VERILATOR_FLAGS) --top-module nbe_tb --Mdir $(BENCH_DIR)/obj -o Vnbe_tb \
		$(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 || (tail -20 $(BENCH_DIR)/build.log; exit 1)

# the stall-burst runs reach inside the design, so they have a build of their own
$(BENCH_DIR)/burst/obj/Vnbe_tb: $(BENCH_FILES) tb/nbe_stall_burst.svh tb/bench.mk
	mkdir -p $(BENCH_DIR)/burst
	verilator $(VERILATOR_FLAGS) $(BURST_DEFINES) --top-module nbe_tb --Mdir $(BENCH_DIR)/burst/obj -o Vnbe_tb \
		$(BENCH_FILES) > $(BENCH_DIR)/burst/build.log 2>&1 || (tail -20 $(BENCH_DIR)/burst/build.log; exit 1)

bench: $(BENCH_DIR)/obj/Vnbe_tb $(BENCH_DIR)/burst/obj/Vnbe_tb
	@status=0; \
	scripts/run_bench.sh $(BENCH_DIR)/obj/Vnbe_tb tb/runs.txt "+verilator+rand+reset+2" || status=1; \
	scripts/run_bench.sh $(BENCH_DIR)/obj/Vnbe_tb tb/rules_runs.txt "+verilator+rand+reset+2" || status=1; \
	scripts/run_bench.sh $(BENCH_DIR)/burst/obj/Vnbe_tb tb/burst_runs.txt "+verilator+rand+reset+2" || status=1; \
	exit $$status

# the same runs in the four-state simulator
bench-four-state:
	@status=0; \
	$(SIM_BENCH) tb/runs.txt $(BENCH_DIR)/four_state $(BENCH_FILES) || status=1; \
	$(SIM_BENCH) tb/rules_runs.txt $(BENCH_DIR)/four_state_rules $(BENCH_FILES) || status=1; \
	$(SIM_BENCH) tb/burst_runs.txt $(BENCH_DIR)/four_state_burst $(BURST_DEFINES) $(BENCH_FILES) || status=1; \
	exit $$status

# one lane: a copy of the bench that sets the parameter, since the sign-off
# bench must instantiate the design with its defaults
$(BENCH_DIR)/lanes1/nbe_tb.sv: tb/nbe_tb.sv
	mkdir -p $(dir $@)
	sed 's/^\(\s*\)nbe dut (/\1nbe #(.LANES(1)) dut (/' $< > $@
	grep -q 'LANES(1)' $@

$(BENCH_DIR)/lanes1/obj/Vnbe_tb: $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_DIR)/lanes1/nbe_tb.sv
	verilator $(VERILATOR_FLAGS) --top-module nbe_tb -GLANES=1 --Mdir $(BENCH_DIR)/lanes1/obj -o Vnbe_tb \
		$(BENCH_RTL) $(BENCH_MODELS) $(BENCH_DIR)/lanes1/nbe_tb.sv > $(BENCH_DIR)/lanes1/build.log 2>&1 \
		|| (tail -20 $(BENCH_DIR)/lanes1/build.log; exit 1)

bench-lanes1: $(BENCH_DIR)/lanes1/obj/Vnbe_tb
	@scripts/run_bench.sh $(BENCH_DIR)/lanes1/obj/Vnbe_tb tb/runs.txt "+verilator+rand+reset+2"

# the whole water-box pair list, outside sign-off
waterbox: $(BENCH_DIR)/obj/Vnbe_tb
	@echo "+test=waterbox_full" > $(BENCH_DIR)/waterbox_runs.txt
	@scripts/run_bench.sh $(BENCH_DIR)/obj/Vnbe_tb $(BENCH_DIR)/waterbox_runs.txt ""

# the committed cases equal a fresh run of their generator
cases-check:
	rm -rf $(BUILD)/cases
	python3 -m model.cases --out $(BUILD)/cases
	diff -r -x README.rst tests/cases $(BUILD)/cases
	python3 -m model.cases --check

# the stall-burst run must fail on each copy with a held block on the free
# clock, and without bursts, where the lane bank conflict never fires
BURST_FAULTS = nbe_i_reducer.acc nbe_pair_sequencer.tag_stage nbe_cluster_buffer.i_next
BURST_RUN = $(shell head -1 tb/burst_runs.txt)

$(BENCH_DIR)/burst_fault/%/obj/Vnbe_tb: $(BENCH_FILES) tb/nbe_stall_burst.svh tests/faults/free_clock.py tb/bench.mk
	mkdir -p $(BENCH_DIR)/burst_fault/$*
	python3 tests/faults/free_clock.py rtl/$(word 1,$(subst ., ,$*)).sv $(word 2,$(subst ., ,$*)) \
		$(BENCH_DIR)/burst_fault/$*/$(word 1,$(subst ., ,$*)).sv
	verilator $(VERILATOR_FLAGS) $(BURST_DEFINES) --top-module nbe_tb --Mdir $(BENCH_DIR)/burst_fault/$*/obj -o Vnbe_tb \
		$(patsubst rtl/$(word 1,$(subst ., ,$*)).sv,$(BENCH_DIR)/burst_fault/$*/$(word 1,$(subst ., ,$*)).sv,$(BENCH_FILES)) \
		> $(BENCH_DIR)/burst_fault/$*/build.log 2>&1 || (tail -20 $(BENCH_DIR)/burst_fault/$*/build.log; exit 1)

stall-burst-fault: $(BENCH_DIR)/burst/obj/Vnbe_tb $(foreach fault,$(BURST_FAULTS),$(BENCH_DIR)/burst_fault/$(fault)/obj/Vnbe_tb)
	@status=0; \
	for fault in $(BURST_FAULTS); do \
		log=$(BENCH_DIR)/burst_fault/$$fault/run.log; \
		$(BENCH_DIR)/burst_fault/$$fault/obj/Vnbe_tb $(BURST_RUN) +verilator+rand+reset+2 +period_ns=1 > $$log 2>&1; \
		if grep -q "BENCH FAIL.*\(pair count\|differs\)" $$log; then \
			echo "PASS  $$fault  $$(grep -m1 'BENCH FAIL' $$log)"; \
		else \
			echo "FAIL  $$fault  the stall-burst run did not report a pair-count or force mismatch"; status=1; \
		fi; \
	done; \
	log=$(BENCH_DIR)/burst_fault/no_bursts.log; \
	$(BENCH_DIR)/burst/obj/Vnbe_tb $(BURST_RUN) +no_bursts +verilator+rand+reset+2 +period_ns=1 > $$log 2>&1; \
	if grep -q "BENCH FAIL.*bank-conflict stall never fired" $$log; then \
		echo "PASS  no bursts  $$(grep -m1 'BENCH FAIL' $$log)"; \
	else \
		echo "FAIL  no bursts  the run did not fail on the missing lane bank conflict"; status=1; \
	fi; \
	[ $$status -eq 0 ] && echo "stall-burst-fault: every fault failed the stall-burst run"; \
	exit $$status
