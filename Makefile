THREADS ?= 6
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
SLOW_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE, \
	$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
	$(foreach macro,$(SRAM_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
TIMING_ENV = LIBS="$(SLOW_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR)

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(REPO_DIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) NUM_CORES=$(THREADS)

# one DEF for each stage, for tools that can't read the layout database
SAVE_DEF = for stage in $(1); do \
	ODB=$(RESULTS)/$$stage.odb DEF=$(RESULTS)/$$stage.def $(LAYOUT_RUN) $(REPO_DIR)/flow/write_def.tcl \
	> $(LOGS)/$$stage.def.log 2>&1 || { tail -20 $(LOGS)/$$stage.def.log; exit 1; }; done

.PHONY: all synth floorplan place globalplace resize detailplace flow-ci check-floorplan \
	check-floorplan-fault place-report picture clean-flow FORCE
all: place

FORCE:

# synthesis
SYNTH_INPUTS = $(RTL_FILES) tools/synth.tcl constraints/nbe_func.sdc

$(STAMPS)/synth: FORCE
	@scripts/stamp.sh $@ "$(RTL_FILES)" $(THREADS) $(SYNTH_EFFORT) -- $(SYNTH_INPUTS)

$(SYNTH_DIR)/nbe.v: $(STAMPS)/synth
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	@echo "synthesis, log in $(SYNTH_DIR)/synth.log"
	@SYNTH_OUT=$(SYNTH_DIR) SYNTH_TOP=nbe SYNTH_RTL="$(RTL_FILES)" SYNTH_SDC=$(REPO_DIR)/constraints/nbe_func.sdc \
		SYNTH_EFFORT=$(SYNTH_EFFORT) THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
		$(SYNTH_RUN) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	python3 scripts/cell_counts.py $(SYNTH_DIR)/nbe.v > $(SYNTH_DIR)/cell_counts.txt
	@cat $(SYNTH_DIR)/cell_counts.txt

synth: $(SYNTH_DIR)/nbe.v

# floorplan: outline, scan flops, macros, pins, taps, grid
FLOORPLAN_INPUTS = $(SYNTH_DIR)/nbe.v constraints/nbe_func.sdc flow/config.mk tools/tools.mk \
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
	@scripts/stamp.sh $@ $(THREADS) -- $(RESULTS)/2_floorplan.def flow/scan_stitch.tcl flow/config.mk

$(RESULTS)/3_3_place_gp.def: $(STAMPS)/globalplace
	rm -f $(RESULTS)/3_* $(RESULTS)/scan_chains.txt $(LOGS)/3_* $(REPORTS)/3_*
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp > $(LOGS)/globalplace.log 2>&1 || \
		{ tail -30 $(LOGS)/globalplace.log; exit 1; }
	@grep -h "^Scan chain" $(LOGS)/3_1_place_gp_skip_io.log
	@$(call SAVE_DEF,3_1_place_gp_skip_io 3_3_place_gp)

$(STAMPS)/resize: $(RESULTS)/3_3_place_gp.def FORCE
	@scripts/stamp.sh $@ $(THREADS) -- $(RESULTS)/3_3_place_gp.def flow/config.mk flow/repair_timing.tcl

$(RESULTS)/3_4_place_resized.def: $(STAMPS)/resize
	$(ORFS) do-3_4_place_resized > $(LOGS)/resize.log 2>&1 || { tail -30 $(LOGS)/resize.log; exit 1; }
	@$(call SAVE_DEF,3_4_place_resized)

$(STAMPS)/detailplace: $(RESULTS)/3_4_place_resized.def FORCE
	@scripts/stamp.sh $@ $(THREADS) -- $(RESULTS)/3_4_place_resized.def flow/config.mk

$(RESULTS)/3_5_place_dp.def: $(STAMPS)/detailplace
	$(ORFS) do-3_5_place_dp do-3_place do-3_place.sdc > $(LOGS)/detailplace.log 2>&1 || \
		{ tail -30 $(LOGS)/detailplace.log; exit 1; }
	@$(call SAVE_DEF,3_5_place_dp)

globalplace: $(RESULTS)/3_3_place_gp.def
resize: $(RESULTS)/3_4_place_resized.def
detailplace place: $(RESULTS)/3_5_place_dp.def

# Checks of the placed block. Cells of a global placement still overlap the
# halos until they are legalized, so the checks read the detailed placement.
CHECK_FLOORPLAN = python3 scripts/check_floorplan.py --config flow/config.mk --platform $(PLATFORM_DIR) \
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
		$(TIMING_ENV) ODB=$(RESULTS)/3_5_place_dp.odb SDC=$(REPO_DIR)/constraints/nbe_$$mode.sdc \
		REPORT=$(REPORTS)/ci_setup_$$mode.txt $(LAYOUT_RUN) $(REPO_DIR)/flow/ci_checks.tcl \
		> $(LOGS)/ci_checks_$$mode.log 2>&1; status=$$?; \
		grep "^CI " $(LOGS)/ci_checks_$$mode.log || tail -20 $(LOGS)/ci_checks_$$mode.log; \
		[ $$status -eq 0 ] || exit 1; done
	$(CHECK_FLOORPLAN) --placed $(RESULTS)/3_5_place_dp.def --chains $(RESULTS)/scan_chains.txt

# reports and a picture of the placed block
place-report: $(RESULTS)/3_5_place_dp.def
	@$(TIMING_ENV) ODB=$(RESULTS)/3_5_place_dp.odb SDC=$(REPO_DIR)/constraints/nbe_func.sdc \
		REPORT=$(REPORTS)/place_summary.txt $(LAYOUT_RUN) $(REPO_DIR)/flow/report_place.tcl \
		> $(LOGS)/place_report.log 2>&1 || { tail -20 $(LOGS)/place_report.log; exit 1; }
	@cat $(REPORTS)/place_summary.txt

picture: $(RESULTS)/3_5_place_dp.def
	@DEF=$(RESULTS)/3_5_place_dp.def PNG=$(REPORTS)/placed_full.png PLATFORM_DIR=$(PLATFORM_DIR) \
		QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $(THREADS) -exit scripts/picture.tcl \
		> $(LOGS)/picture.log 2>&1 || { tail -20 $(LOGS)/picture.log; exit 1; }
	magick $(REPORTS)/placed_full.png -resize 800x $(REPORTS)/placed.png
	test -s $(REPORTS)/placed.png

clean-flow:
	rm -rf $(FLOW_WORK) $(STAMPS)/floorplan $(STAMPS)/globalplace $(STAMPS)/resize $(STAMPS)/detailplace
