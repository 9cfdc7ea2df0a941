GATESYN := gatesyn
LAYPNR := /usr/local/bin/laypnr
POPPY := poppy
EQCHECK := eqcheck

# layout flow
export OPENROAD_EXE := $(LAYPNR)
LAYOUT_RUN = $(LAYPNR) -no_init -no_splash -threads $(THREADS) -exit

# synthesis
SYNTH_RUN = $(GATESYN) $(REPO_DIR)/tools/synth.tcl

# simulation and equivalence
SIM_RUN = $(POPPY) sim
EQUIV_RUN = $(EQCHECK) --config
SIM_BENCH = $(REPO_DIR)/tools/bench_four_state.sh

# checks of the RTL and the placed netlist, each followed by the testbench top
RTL_SIM_RUN = $(POPPY) sim --threads $(CHECK_THREADS) --top
GATE_SIM_RUN = $(POPPY) sim -nospecify --threads $(CHECK_THREADS) --top
EQUIV_SCRIPT = EQUIV_REF="$(GATESYN) ref" EQUIV_RUN="$(EQUIV_RUN)" $(REPO_DIR)/tools/equiv.sh

# release against release: a clock gate of one may stand for the enable that the other's macros take
EQUIV_RELEASE_SCRIPT = EQUIV_JOB_KEYS="clock_gates: as_enables" $(EQUIV_SCRIPT)
