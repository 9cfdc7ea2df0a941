THREADS ?= 8
SYNTH_EFFORT ?= medium
REPO_DIR := $(CURDIR)

include tools/tools.mk

BUILD := $(REPO_DIR)/build
STAMPS := $(BUILD)/stamps

include tb/bench.mk
RTL_FILES ?= $(REPO_DIR)/rtl/nbe_pkg.sv $(filter-out %/nbe_pkg.sv,$(sort $(wildcard $(REPO_DIR)/rtl/*.sv)))

SYNTH_DIR := $(BUILD)/synth
FLOW_WORK := $(BUILD)/flow
RESULTS := $(FLOW_WORK)/results/asap7/nbe/base
REPORTS := $(FLOW_WORK)/reports/asap7/nbe/base
LOGS := $(FLOW_WORK)/logs/asap7/nbe/base
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
SRAM_MACROS := fakeram7_256x256 fakeram_256x128 fakeregfile_128x64
corner_libs = $(filter-out %_250407.lib.gz,$(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE, \
	$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_*.lib*)))) \
	$(foreach macro,$(SRAM_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
SLOW_LIBS := $(call corner_libs,SS)
TIMING_ENV = LIBS="$(SLOW_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR)

# The flow's configuration, and the files whose content decides each stage.
# Release 1.2 passes its own, which includes 1.0's.
FLOW_CONFIG ?= flow/config.mk
FLOW_CONFIG_FILES ?= $(FLOW_CONFIG)
CTS_SCRIPTS ?= flow/clock_trunk.tcl
# the constraints of each mode; release 1.3 passes its own folder
SDC_DIR ?= constraints

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(REPO_DIR)/$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) NUM_CORES=$(THREADS)

# one DEF for each stage, for tools that can't read the layout database
SAVE_DEF = for stage in $(1); do \
	ODB=$(RESULTS)/$$stage.odb DEF=$(RESULTS)/$$stage.def $(LAYOUT_RUN) $(REPO_DIR)/flow/write_def.tcl \
	> $(LOGS)/$$stage.def.log 2>&1 || { tail -20 $(LOGS)/$$stage.def.log; exit 1; }; done

.PHONY: all synth floorplan place globalplace resize detailplace cts groute route final gds clock-report \
	clock-report-cts clock-report-fault slvt-share slvt-share-fault check-routed \
	check-routed-fault power-sources flow-ci \
	check-floorplan check-floorplan-fault place-report picture picture-routed clean-flow FORCE
all: place

FORCE:

# synthesis
SYNTH_INPUTS = $(RTL_FILES) tools/synth.tcl $(SDC_DIR)/nbe_func.sdc

$(STAMPS)/synth: FORCE
	@scripts/stamp.sh $@ "$(RTL_FILES)" $(THREADS) $(SYNTH_EFFORT) -- $(SYNTH_INPUTS)

$(SYNTH_DIR)/nbe.v: $(STAMPS)/synth
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	@echo "synthesis, log in $(SYNTH_DIR)/synth.log"
	@SYNTH_OUT=$(SYNTH_DIR) SYNTH_TOP=nbe SYNTH_RTL="$(RTL_FILES)" SYNTH_SDC=$(REPO_DIR)/$(SDC_DIR)/nbe_func.sdc \
		SYNTH_EFFORT=$(SYNTH_EFFORT) THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
		$(SYNTH_RUN) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	python3 scripts/cell_counts.py $(SYNTH_DIR)/nbe.v > $(SYNTH_DIR)/cell_counts.txt
	@cat $(SYNTH_DIR)/cell_counts.txt

synth: $(SYNTH_DIR)/nbe.v

# floorplan: outline, scan flops, macros, pins, taps, grid
FLOORPLAN_INPUTS = $(SYNTH_DIR)/nbe.v $(SDC_DIR)/nbe_func.sdc $(FLOW_CONFIG_FILES) tools/tools.mk \
	flow/outline.tcl flow/scan_swap.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl

$(STAMPS)/floorplan: $(SYNTH_DIR)/nbe.v FORCE
	@scripts/stamp.sh $@ $(THREADS) -- $(FLOORPLAN_INPUTS)

$(RESULTS)/2_floorplan.def: $(STAMPS)/floorplan
	mkdir -p $(RESULTS) $(LOGS) $(REPORTS)
	rm -f $(RESULTS)/1_* $(RESULTS)/2_* $(LOGS)/2_* $(REPORTS)/2_*
	cp $(SYNTH_DIR)/nbe.v $(RESULTS)/1_2_yosys.v
	cp $(SYNTH_DIR)/nbe.v $(RESULTS)/1_synth.v
	cp $(SYNTH_DIR)/nbe.sdc $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan > $(LOGS)/floorplan.log 2>&1 || { tail -30 $(LOGS)/floorplan.log; exit 1; }
	@grep -h "^Outline\|^Scan:\|^Macro " $(LOGS)/2_1_floorplan.log $(LOGS)/2_2_floorplan_macro.log
	@$(call SAVE_DEF,2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_floorplan)

floorplan: $(RESULTS)/2_floorplan.def

# placement: a first placement orders the scan chains, then the timing-driven one
$(STAMPS)/globalplace: $(RESULTS)/2_floorplan.def FORCE
	@scripts/stamp.sh $@ $(THREADS) -- $(RESULTS)/2_floorplan.def flow/scan_stitch.tcl $(FLOW_CONFIG_FILES)

$(RESULTS)/3_3_place_gp.def: $(STAMPS)/globalplace
	rm -f $(RESULTS)/3_* $(RESULTS)/scan_chains.txt $(LOGS)/3_* $(REPORTS)/3_*
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp > $(LOGS)/globalplace.log 2>&1 || \
		{ tail -30 $(LOGS)/globalplace.log; exit 1; }
	@grep -h "^Scan chain" $(LOGS)/3_1_place_gp_skip_io.log
	@$(call SAVE_DEF,3_1_place_gp_skip_io 3_3_place_gp)

$(STAMPS)/resize: $(RESULTS)/3_3_place_gp.def FORCE
	@scripts/stamp.sh $@ $(THREADS) -- $(RESULTS)/3_3_place_gp.def $(FLOW_CONFIG_FILES) flow/repair_timing.tcl

$(RESULTS)/3_4_place_resized.def: $(STAMPS)/resize
	$(ORFS) do-3_4_place_resized > $(LOGS)/resize.log 2>&1 || { tail -30 $(LOGS)/resize.log; exit 1; }
	@$(call SAVE_DEF,3_4_place_resized)

$(STAMPS)/detailplace: $(RESULTS)/3_4_place_resized.def FORCE
	@scripts/stamp.sh $@ $(THREADS) -- $(RESULTS)/3_4_place_resized.def $(FLOW_CONFIG_FILES)

$(RESULTS)/3_5_place_dp.def: $(STAMPS)/detailplace
	$(ORFS) do-3_5_place_dp do-3_place do-3_place.sdc > $(LOGS)/detailplace.log 2>&1 || \
		{ tail -30 $(LOGS)/detailplace.log; exit 1; }
	@$(call SAVE_DEF,3_5_place_dp)

globalplace: $(RESULTS)/3_3_place_gp.def
resize: $(RESULTS)/3_4_place_resized.def
detailplace place: $(RESULTS)/3_5_place_dp.def

# clock tree, from the detailed placement
$(STAMPS)/cts: $(RESULTS)/3_5_place_dp.def FORCE
	@scripts/stamp.sh $@ $(THREADS) -- $(RESULTS)/3_5_place_dp.def $(FLOW_CONFIG_FILES) $(CTS_SCRIPTS) \
		flow/clock_finish.tcl $(SDC_DIR)/nbe_func.sdc

$(RESULTS)/4_cts.def: $(STAMPS)/cts
	rm -f $(RESULTS)/4_* $(LOGS)/4_* $(REPORTS)/4_*
	$(ORFS) do-cts > $(LOGS)/cts.log 2>&1 || { tail -30 $(LOGS)/cts.log; exit 1; }
	@grep -h "^Clock:" $(LOGS)/4_1_cts.log
	@$(call SAVE_DEF,4_cts)

cts: $(RESULTS)/4_cts.def

# global route, judged before the detailed route starts
$(STAMPS)/groute: $(RESULTS)/4_cts.def FORCE
	@scripts/stamp.sh $@ $(THREADS) -- $(RESULTS)/4_cts.def $(FLOW_CONFIG_FILES)

# The later stages' results go too, and with them their stamps, since an
# identical global route would otherwise leave them missing.
$(RESULTS)/5_1_grt.def: $(STAMPS)/groute
	rm -f $(RESULTS)/5_* $(LOGS)/5_* $(REPORTS)/5_* $(STAMPS)/route $(STAMPS)/eco
	$(ORFS) do-5_1_grt > $(LOGS)/groute.log 2>&1 || { tail -30 $(LOGS)/groute.log; exit 1; }
	@$(call SAVE_DEF,5_1_grt)

groute: $(RESULTS)/5_1_grt.def

# detailed route and fill
$(STAMPS)/route: $(RESULTS)/5_1_grt.def FORCE
	@scripts/stamp.sh $@ $(THREADS) -- $(RESULTS)/5_1_grt.def $(FLOW_CONFIG_FILES)

$(RESULTS)/5_route.def: $(STAMPS)/route
	rm -f $(RESULTS)/5_2_* $(RESULTS)/5_3_* $(RESULTS)/5_route.* $(LOGS)/5_2_* $(LOGS)/5_3_*
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc > $(LOGS)/route.log 2>&1 || \
		{ tail -30 $(LOGS)/route.log; exit 1; }
	@$(call SAVE_DEF,5_2_route 5_route)

route: $(RESULTS)/5_route.def

# Final database, DEF and the GDS merged by KLayout, from the ECO's database.
# The platform sets no metal fill, so the flow's fill step would only copy the
# routed block: the ECO's database is copied in its place.
$(STAMPS)/final: $(RESULTS)/5_4_eco.def FORCE
	@scripts/stamp.sh $@ $(THREADS) -- $(RESULTS)/5_4_eco.def $(FLOW_CONFIG_FILES)

$(RESULTS)/6_final.gds: $(STAMPS)/final
	rm -f $(RESULTS)/6_* $(LOGS)/6_* $(REPORTS)/6_*
	cp $(RESULTS)/5_4_eco.odb $(RESULTS)/6_1_fill.odb
	cp $(RESULTS)/5_route.sdc $(RESULTS)/6_1_fill.sdc
	$(ORFS) do-6_final.sdc do-6_report > $(LOGS)/final.log 2>&1 || { tail -30 $(LOGS)/final.log; exit 1; }
	test -s $(RESULTS)/6_final.def
	$(ORFS) do-gds > $(LOGS)/gds.log 2>&1 || { tail -30 $(LOGS)/gds.log; exit 1; }
	test -s $@

final gds: $(RESULTS)/6_final.gds

# Clock insertion delay and skew at each corner, SRAM clock pins included.
# clock-report reads the final block with its extracted parasitics, and
# clock-report-cts the tree as built, on estimated wires.
INSERTION_LIMIT ?= 350
SKEW_LIMIT ?= 80
CLOCK_REPORT = status=0; $(foreach corner,SS TT FF, \
	CORNER=$(corner) LIBS="$(call corner_libs,$(corner))" PLATFORM_DIR=$(PLATFORM_DIR) ODB=$(1) SPEF=$(2) \
	SDC=$(REPO_DIR)/$(SDC_DIR)/nbe_func.sdc INSERTION_LIMIT=$(INSERTION_LIMIT) SKEW_LIMIT=$(SKEW_LIMIT) \
	$(LAYOUT_RUN) $(REPO_DIR)/scripts/clock_report.tcl > $(LOGS)/clock_$(corner).log 2>&1 || status=$$?; \
	grep "^clock \|^FAIL" $(LOGS)/clock_$(corner).log || tail -5 $(LOGS)/clock_$(corner).log;)

clock-report: $(RESULTS)/6_final.gds
	@$(call CLOCK_REPORT,$(RESULTS)/6_final.odb,$(RESULTS)/6_final.spef) exit $$status

clock-report-cts: $(RESULTS)/4_cts.def
	@$(call CLOCK_REPORT,$(RESULTS)/4_cts.odb,) exit $$status

# The report must fail on limits that the tree cannot meet, and on parasitics
# that cannot be read.
clock-report-fault: $(RESULTS)/4_cts.def
	@if $(MAKE) --no-print-directory clock-report-cts INSERTION_LIMIT=200 SKEW_LIMIT=10; then \
		echo "clock-report-fault: limits of 200 and 10 ps passed"; exit 1; fi
	@if ( $(call CLOCK_REPORT,$(RESULTS)/4_cts.odb,$(BUILD)/faults/missing.spef) exit $$status ); then \
		echo "clock-report-fault: a missing SPEF passed"; exit 1; fi
	@echo "clock-report-fault: both faults failed the report"

# SLVT share of the final block's cells
SLVT_LIMIT ?= 35

slvt-share: $(RESULTS)/6_final.gds
	python3 scripts/slvt_share.py $(RESULTS)/6_final.def --limit $(SLVT_LIMIT)

slvt-share-fault: $(RESULTS)/6_final.gds
	@if python3 scripts/slvt_share.py $(RESULTS)/6_final.def --limit 5; then \
		echo "slvt-share-fault: a limit of 5% passed"; exit 1; fi
	@if python3 scripts/slvt_share.py $(BUILD)/faults/missing.def; then \
		echo "slvt-share-fault: a missing DEF passed"; exit 1; fi
	@echo "slvt-share-fault: both faults failed the check"

# the floorplan check on the routed and filled block, with its wiring layers and fill
check-routed: $(RESULTS)/6_final.gds
	$(CHECK_FLOORPLAN) --placed $(RESULTS)/6_final.def --chains $(RESULTS)/scan_chains.txt --routed

check-routed-fault: $(RESULTS)/6_final.gds
	mkdir -p $(BUILD)/faults/routed
	python3 tests/faults/break_floorplan.py $(RESULTS)/6_final.def $(RESULTS)/scan_chains.txt $(BUILD)/faults/routed
	python3 tests/faults/break_routed.py $(BUILD)/faults/routed/broken.def $(BUILD)/faults/routed/broken_routed.def
	@if $(CHECK_FLOORPLAN) --placed $(BUILD)/faults/routed/broken_routed.def \
		--chains $(BUILD)/faults/routed/broken_chains.txt --routed > $(BUILD)/faults/routed/check.log 2>&1; then \
		cat $(BUILD)/faults/routed/check.log; echo "check-routed-fault: the broken layout passed"; exit 1; fi
	@cat $(BUILD)/faults/routed/check.log
	@for item in halo orientation grid pins chain_balance signal_layers fill; do \
		grep -q "^FAIL $$item:" $(BUILD)/faults/routed/check.log || \
		{ echo "check-routed-fault: no FAIL for $$item"; exit 1; }; done
	@echo "check-routed-fault: every planted fault was caught"

# Sign-off's static IR is fed where the top level's M8 straps cross the M7
# straps; the points in signoff/nbe.toml are written from the final DEF.
POWER_TOML ?= signoff/nbe.toml

power-sources: $(RESULTS)/6_final.gds
	python3 scripts/power_sources.py $(RESULTS)/6_final.def --toml $(POWER_TOML)

# Checks of the placed block. Cells of a global placement still overlap the
# halos until they are legalized, so the checks read the detailed placement.
FLOORPLAN_RULES ?= --config flow/config.mk
CHECK_FLOORPLAN = python3 scripts/check_floorplan.py $(FLOORPLAN_RULES) --platform $(PLATFORM_DIR) \
	--floorplan $(RESULTS)/2_floorplan.def

check-floorplan: $(RESULTS)/3_5_place_dp.def
	$(CHECK_FLOORPLAN) --placed $(RESULTS)/3_5_place_dp.def --chains $(RESULTS)/scan_chains.txt

check-floorplan-fault: $(RESULTS)/3_5_place_dp.def
	mkdir -p $(BUILD)/faults
	python3 tests/faults/break_floorplan.py $(RESULTS)/3_5_place_dp.def $(RESULTS)/scan_chains.txt $(BUILD)/faults
	@if $(CHECK_FLOORPLAN) --placed $(BUILD)/faults/broken.def --chains $(BUILD)/faults/broken_chains.txt \
		> $(BUILD)/faults/check.log 2>&1; then \
		cat $(BUILD)/faults/check.log; echo "check-floorplan-fault: the broken floorplan passed"; exit 1; fi
	@cat $(BUILD)/faults/check.log
	@for item in halo orientation grid pins chain_balance; do \
		grep -q "^FAIL $$item:" $(BUILD)/faults/check.log || \
		{ echo "check-floorplan-fault: no FAIL for $$item"; exit 1; }; done
	@echo "check-floorplan-fault: every planted fault was caught"

flow-ci: $(RESULTS)/3_5_place_dp.def
	@for mode in func shift; do \
		$(TIMING_ENV) ODB=$(RESULTS)/3_5_place_dp.odb SDC=$(REPO_DIR)/$(SDC_DIR)/nbe_$$mode.sdc \
		REPORT=$(REPORTS)/ci_setup_$$mode.txt $(LAYOUT_RUN) $(REPO_DIR)/flow/ci_checks.tcl \
		> $(LOGS)/ci_checks_$$mode.log 2>&1; status=$$?; \
		grep "^CI " $(LOGS)/ci_checks_$$mode.log || tail -20 $(LOGS)/ci_checks_$$mode.log; \
		[ $$status -eq 0 ] || exit 1; done
	$(CHECK_FLOORPLAN) --placed $(RESULTS)/3_5_place_dp.def --chains $(RESULTS)/scan_chains.txt

# reports and a picture of the placed block
place-report: $(RESULTS)/3_5_place_dp.def
	@$(TIMING_ENV) ODB=$(RESULTS)/3_5_place_dp.odb SDC=$(REPO_DIR)/$(SDC_DIR)/nbe_func.sdc \
		REPORT=$(REPORTS)/place_summary.txt $(LAYOUT_RUN) $(REPO_DIR)/flow/report_place.tcl \
		> $(LOGS)/place_report.log 2>&1 || { tail -20 $(LOGS)/place_report.log; exit 1; }
	@cat $(REPORTS)/place_summary.txt

picture: $(RESULTS)/3_5_place_dp.def
	@DEF=$(RESULTS)/3_5_place_dp.def PNG=$(REPORTS)/placed_full.png PLATFORM_DIR=$(PLATFORM_DIR) \
		QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $(THREADS) -exit scripts/picture.tcl \
		> $(LOGS)/picture.log 2>&1 || { tail -20 $(LOGS)/picture.log; exit 1; }
	magick $(REPORTS)/placed_full.png -resize 800x $(REPORTS)/placed.png
	test -s $(REPORTS)/placed.png

picture-routed: $(RESULTS)/6_final.gds
	@DEF=$(RESULTS)/6_final.def PNG=$(REPORTS)/routed_full.png PLATFORM_DIR=$(PLATFORM_DIR) \
		QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $(THREADS) -exit scripts/picture.tcl \
		> $(LOGS)/picture_routed.log 2>&1 || { tail -20 $(LOGS)/picture_routed.log; exit 1; }
	magick $(REPORTS)/routed_full.png -resize 640x -colors 128 $(REPORTS)/routed.png
	test -s $(REPORTS)/routed.png

clean-flow:
	rm -rf $(FLOW_WORK) $(STAMPS)/floorplan $(STAMPS)/globalplace $(STAMPS)/resize $(STAMPS)/detailplace \
		$(STAMPS)/cts $(STAMPS)/groute $(STAMPS)/route $(STAMPS)/eco $(STAMPS)/final

# Equivalence with the RTL, the scan shift, and unknown values after reset.
# The netlist checks read a netlist written from the database beside
# CHECK_DEF, which is the detailed placement unless another is given.
CHECK_DEF ?= $(RESULTS)/3_5_place_dp.def
CHECK_CHAINS ?= $(dir $(CHECK_DEF))scan_chains.txt
CHECK_SYNTH ?= $(SYNTH_DIR)
CHECK_DIR ?= $(BUILD)/checks
CHECK_THREADS ?= 4
CHECK_NETLIST = $(CHECK_DIR)/$(notdir $(basename $(CHECK_DEF))).v
EQUIV_WALL_S ?= 600
EQUIV_ENV = RTL_FILES="$(RTL_FILES)" LIBS="$(SLOW_LIBS)" SYNTH_DIR=$(CHECK_SYNTH) THREADS=$(CHECK_THREADS) \
	WALL_S=$(EQUIV_WALL_S)
SCAN_ENV = GATE_SIM="$(GATE_SIM_RUN)" PLATFORM_DIR=$(PLATFORM_DIR)
RESET_X_FILES = $(RTL_FILES) $(sort $(wildcard $(REPO_DIR)/rtl/models/*.sv)) \
	$(sort $(wildcard $(REPO_DIR)/tb/cells/*.sv)) $(REPO_DIR)/tb/reset_x_tb.sv

.PHONY: equiv equiv-fault scan-shift scan-shift-fault reset-x reset-x-fault

$(CHECK_NETLIST): $(CHECK_DEF)
	mkdir -p $(CHECK_DIR)
	ODB=$(basename $(CHECK_DEF)).odb NETLIST=$@ $(LAYOUT_RUN) $(REPO_DIR)/flow/write_netlist.tcl \
		> $(CHECK_DIR)/netlist.log 2>&1 || { tail -20 $(CHECK_DIR)/netlist.log; exit 1; }

equiv: $(CHECK_NETLIST)
	@$(EQUIV_ENV) $(EQUIV_SCRIPT) $< $(CHECK_DIR)/equiv equivalent

# one AND gate in front of in_ready made an OR, which must be found
equiv-fault: $(CHECK_NETLIST)
	python3 tests/faults/break_netlist.py gate $< $(CHECK_DIR)/gate_fault.v
	@$(EQUIV_ENV) $(EQUIV_SCRIPT) $(CHECK_DIR)/gate_fault.v $(CHECK_DIR)/equiv_fault different

scan-shift: $(CHECK_NETLIST)
	@$(SCAN_ENV) scripts/scan_shift.sh $< $(CHECK_CHAINS) $(CHECK_DIR)/scan_shift

# scan_in[0] and scan_in[1] swapped: chains 0 and 1 must fail, the other six pass
scan-shift-fault: $(CHECK_NETLIST)
	python3 tests/faults/break_netlist.py scan $< $(CHECK_DIR)/scan_fault.v
	@if $(SCAN_ENV) scripts/scan_shift.sh $(CHECK_DIR)/scan_fault.v $(CHECK_CHAINS) $(CHECK_DIR)/scan_fault \
		> $(CHECK_DIR)/scan_fault.log 2>&1; then \
		cat $(CHECK_DIR)/scan_fault.log; echo "scan-shift-fault: the swapped chains passed"; exit 1; fi
	@cat $(CHECK_DIR)/scan_fault.log
	@grep -q "^FAIL chain 0:" $(CHECK_DIR)/scan_fault.log && grep -q "^FAIL chain 1:" $(CHECK_DIR)/scan_fault.log \
		&& [ $$(grep -c "^PASS chain" $(CHECK_DIR)/scan_fault.log) -eq 6 ] || \
		{ echo "scan-shift-fault: the failures are not those of chains 0 and 1"; exit 1; }
	@echo "scan-shift-fault: chains 0 and 1 failed, as planted"

RESET_X = mkdir -p $(CHECK_DIR); \
	timeout 300 $(RTL_SIM_RUN) reset_x_tb $(RESET_X_FILES) $(1) > $(CHECK_DIR)/reset_x$(2).log 2>&1; status=$$?; \
	grep "^RESET X\|^cycle" $(CHECK_DIR)/reset_x$(2).log || tail -20 $(CHECK_DIR)/reset_x$(2).log; \
	[ $$status -eq 0 ] && grep -q "^RESET X PASS" $(CHECK_DIR)/reset_x$(2).log

reset-x:
	@$(call RESET_X,,)

# without a reset the control outputs stay unknown
reset-x-fault:
	@if $(call RESET_X,+reset_cycles=0,_fault); then echo "reset-x-fault: a run without reset passed"; exit 1; fi
	@echo "reset-x-fault: the run without reset failed, as it must"
include flow/eco.mk
include flow/handoff.mk
include scripts/stall.mk
include scripts/reports.mk
include scripts/margin.mk
include scripts/power.mk
include flow/function_eco.mk
include flow/handoff_eco.mk
include flow/eco_layout.mk
include tb/eco_bench.mk
include flow/lp.mk
include flow/fast.mk
include flow/compact.mk
include flow/spare.mk
include flow/metal.mk
include flow/respin.mk
include flow/fix.mk
include eco/metal/bench.mk
include eco/fix/bench.mk
include scripts/area_budget.mk
include lp/bench.mk
include lp/held_reads.mk
include fast/bench.mk
include fast/held_reads.mk
# last, since its prerequisites name both releases' results
include flow/signoff.mk
