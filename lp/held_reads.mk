# Held reads of release 1.2: the bench with the rules of lp/tb bound into the
# units, over the twelve sign-off runs and the stall-burst run. Mutants that
# the ports cannot see, since a gated macro keeps its output, are patches in
# lp/mutants, and each must fail some run.
HELD_DIR = $(LP_BENCH_DIR)/held_reads
HELD_RULES = $(REPO_DIR)/lp/tb/nbe_held_read_rules.sv
HELD_MUTANTS = $(basename $(notdir $(sort $(wildcard $(REPO_DIR)/lp/mutants/*.patch))))

.PHONY: lp-held-reads lp-held-reads-mutants

# $(1) folder, $(2) RTL folder
HELD_BUILD = mkdir -p $(1) && \
	verilator $(VERILATOR_FLAGS) --top-module nbe_tb --Mdir $(1)/obj -o Vnbe_tb \
		$(subst $(LP_SRC)/rtl/,$(2)/,$(LP_RTL_FILES) $(LP_BENCH_MODELS)) $(LP_SRC)/tb/nbe_tb.sv $(HELD_RULES) \
		> $(1)/build.log 2>&1 && \
	verilator $(VERILATOR_FLAGS) +define+NBE_STALL_BURST +incdir+$(LP_SRC)/tb --top-module nbe_tb --Mdir $(1)/burst -o Vnbe_tb \
		$(subst $(LP_SRC)/rtl/,$(2)/,$(LP_RTL_FILES) $(LP_BENCH_MODELS)) $(LP_SRC)/tb/nbe_tb.sv $(HELD_RULES) \
		>> $(1)/build.log 2>&1 || (tail -20 $(1)/build.log; exit 1)

# $(1) folder
HELD_RUNS = cd $(LP_SRC) && \
	$(REPO_DIR)/scripts/run_bench.sh $(1)/obj/Vnbe_tb tb/runs.txt "$(LP_PLUSARGS)" > $(1)/runs.log 2>&1; \
	$(REPO_DIR)/scripts/run_bench.sh $(1)/burst/Vnbe_tb tb/burst_runs.txt "$(LP_PLUSARGS)" >> $(1)/runs.log 2>&1

$(HELD_DIR)/obj/Vnbe_tb: $(LP_SRC)/applied $(HELD_RULES) lp/held_reads.mk
	@$(call HELD_BUILD,$(HELD_DIR),$(LP_SRC)/rtl)

lp-held-reads: $(LP_CASES)/generated $(HELD_DIR)/obj/Vnbe_tb
	@$(call HELD_RUNS,$(HELD_DIR)); grep "^PASS\|^FAIL\|^bench:\|BENCH FAIL" $(HELD_DIR)/runs.log; \
	! grep -q "^FAIL" $(HELD_DIR)/runs.log

lp-held-reads-mutants: $(LP_CASES)/generated
	@test -n "$(HELD_MUTANTS)" || (echo "lp-held-reads-mutants: no patch in lp/mutants"; exit 1)
	@status=0; \
	for mutant in $(HELD_MUTANTS); do \
		folder=$(HELD_DIR)/mutant/$$mutant; \
		rm -rf $$folder; mkdir -p $$folder; cp -r $(LP_SRC)/rtl $$folder/rtl; \
		patch -d $$folder -p1 -s --no-backup-if-mismatch < lp/mutants/$$mutant.patch || exit 1; \
		( $(call HELD_BUILD,$$folder,$$folder/rtl) ) || exit 1; \
		( $(call HELD_RUNS,$$folder) ); \
		if grep -q '^FAIL' $$folder/runs.log; then \
			echo "CAUGHT      $$mutant  $$(grep -c '^FAIL' $$folder/runs.log) runs fail: $$(grep -m1 'BENCH FAIL' $$folder/runs.log)"; \
		else \
			echo "NOT CAUGHT  $$mutant  every run passes"; status=1; \
		fi; \
	done; \
	exit $$status
