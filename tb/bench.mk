BENCH_DIR := $(BUILD)/bench
BENCH_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
BENCH_MODELS = $(wildcard rtl/models/*.sv) tb/cells/ICGx2_ASAP7_75t_L.sv
BENCH_FILES = $(BENCH_RTL) $(BENCH_MODELS) tb/nbe_tb.sv
VERILATOR_FLAGS = --binary --timing -j $(THREADS) --x-initial unique --x-assign unique \
	-Wno-fatal -Wno-lint -Wno-style -CFLAGS -O1

.PHONY: bench bench-four-state bench-lanes1 waterbox cases-check

# every run of the testbench in the two-state simulator, from a random start
$(BENCH_DIR)/obj/Vnbe_tb: $(BENCH_FILES) tb/bench.mk
	mkdir -p $(BENCH_DIR)
	verilator $(VERILATOR_FLAGS) --top-module nbe_tb --Mdir $(BENCH_DIR)/obj -o Vnbe_tb \
		$(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 || (tail -20 $(BENCH_DIR)/build.log; exit 1)

bench: $(BENCH_DIR)/obj/Vnbe_tb
	@scripts/run_bench.sh $(BENCH_DIR)/obj/Vnbe_tb tb/runs.txt "+verilator+rand+reset+2"

# the same runs in the four-state simulator
bench-four-state:
	@$(SIM_BENCH) tb/runs.txt $(BENCH_DIR)/four_state $(BENCH_FILES)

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
