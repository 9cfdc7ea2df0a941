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
