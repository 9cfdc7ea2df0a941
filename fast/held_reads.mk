# Held reads of release 1.2 on the 1.3 RTL: the bench with the rules of lp/tb bound into the
# units, over the twelve sign-off runs and the stall-burst run. Mutants that
# the ports cannot see, since a gated macro keeps its output, are patches in
# lp/mutants, and each must fail some run.
FAST_HELD_DIR = $(FAST_BENCH_DIR)/held_reads
FAST_HELD_RULES = $(REPO_DIR)/lp/tb/nbe_held_read_rules.sv
FAST_HELD_MUTANTS = $(basename $(notdir $(sort $(wildcard $(REPO_DIR)/lp/mutants/*.patch))))

.PHONY: fast-held-reads fast-held-reads-mutants

# $(1) folder, $(2) RTL folder
FAST_HELD_BUILD = mkdir -p $(1) && \
	verilator $(VERILATOR_FLAGS) --top-module nbe_tb --Mdir $(1)/obj -o Vnbe_tb \
		$(subst $(FAST_SRC)/rtl/,$(2)/,$(FAST_RTL_FILES) $(FAST_BENCH_MODELS)) $(FAST_SRC)/tb/nbe_tb.sv $(FAST_HELD_RULES) \
		> $(1)/build.log 2>&1 && \
	verilator $(VERILATOR_FLAGS) +define+NBE_STALL_BURST +incdir+$(FAST_SRC)/tb --top-module nbe_tb --Mdir $(1)/burst -o Vnbe_tb \
		$(subst $(FAST_SRC)/rtl/,$(2)/,$(FAST_RTL_FILES) $(FAST_BENCH_MODELS)) $(FAST_SRC)/tb/nbe_tb.sv $(FAST_HELD_RULES) \
		>> $(1)/build.log 2>&1 || (tail -20 $(1)/build.log; exit 1)

# $(1) folder
FAST_HELD_RUNS = cd $(FAST_SRC) && \
	$(REPO_DIR)/scripts/run_bench.sh $(1)/obj/Vnbe_tb tb/runs.txt "$(FAST_PLUSARGS)" > $(1)/runs.log 2>&1; \
	$(REPO_DIR)/scripts/run_bench.sh $(1)/burst/Vnbe_tb tb/burst_runs.txt "$(FAST_PLUSARGS)" >> $(1)/runs.log 2>&1

$(FAST_HELD_DIR)/obj/Vnbe_tb: $(FAST_SRC)/applied $(FAST_HELD_RULES) fast/held_reads.mk
	@$(call FAST_HELD_BUILD,$(FAST_HELD_DIR),$(FAST_SRC)/rtl)

fast-held-reads: $(FAST_CASES)/generated $(FAST_HELD_DIR)/obj/Vnbe_tb
	@$(call FAST_HELD_RUNS,$(FAST_HELD_DIR)); grep "^PASS\|^FAIL\|^bench:\|BENCH FAIL" $(FAST_HELD_DIR)/runs.log; \
	! grep -q "^FAIL" $(FAST_HELD_DIR)/runs.log

fast-held-reads-mutants: $(FAST_CASES)/generated
	@test -n "$(FAST_HELD_MUTANTS)" || (echo "fast-held-reads-mutants: no patch in lp/mutants"; exit 1)
	@status=0; \
	for mutant in $(FAST_HELD_MUTANTS); do \
		folder=$(FAST_HELD_DIR)/mutant/$$mutant; \
		rm -rf $$folder; mkdir -p $$folder; cp -r $(FAST_SRC)/rtl $$folder/rtl; \
		patch -d $$folder -p1 -s --no-backup-if-mismatch < lp/mutants/$$mutant.patch || exit 1; \
		( $(call FAST_HELD_BUILD,$$folder,$$folder/rtl) ) || exit 1; \
		( $(call FAST_HELD_RUNS,$$folder) ); \
		if grep -q '^FAIL' $$folder/runs.log; then \
			echo "CAUGHT      $$mutant  $$(grep -c '^FAIL' $$folder/runs.log) runs fail: $$(grep -m1 'BENCH FAIL' $$folder/runs.log)"; \
		else \
			echo "NOT CAUGHT  $$mutant  every run passes"; status=1; \
		fi; \
	done; \
	exit $$status
