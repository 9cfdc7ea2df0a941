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
