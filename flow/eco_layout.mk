# Release 1.1 layout: the changed logic of the patched RTL goes into the
# routed 1.0 block. The 1.0 synthesis and final layout are read from build/
# as `make gds` leaves them, and are never rebuilt from here, so that a run
# with another thread count cannot redo them.
ECO_SYNTH := $(ECO_BUILD)/synth
ECO_FLOW := $(ECO_BUILD)/flow
ECO_RESULTS ?= $(ECO_FLOW)/results/asap7/nbe/base
ECO_REPORTS ?= $(ECO_FLOW)/reports/asap7/nbe/base
ECO_LOGS ?= $(ECO_FLOW)/logs/asap7/nbe/base
ECO_BASE := $(FLOW_WORK)/results/asap7/nbe/base
ECO_SIGNAL_LAYERS := M2-M7
ECO_CLOCK_LAYERS := M5-M7

ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(REPO_DIR)/flow/config.mk WORK_HOME=$(ECO_FLOW) NUM_CORES=$(THREADS)

.PHONY: eco-synth eco-cones eco-change eco-route eco-repair eco-gds eco-layout

# synthesis of the patched RTL, as for 1.0
$(STAMPS)/eco-synth: $(ECO_SRC)/applied FORCE
	@scripts/stamp.sh $@ $(THREADS) $(SYNTH_EFFORT) -- $(ECO_RTL_FILES) tools/synth.tcl constraints/nbe_func.sdc

$(ECO_SYNTH)/nbe.v: $(STAMPS)/eco-synth
	rm -rf $(ECO_SYNTH)
	mkdir -p $(ECO_SYNTH)
	@echo "synthesis of the 1.1 RTL, log in $(ECO_SYNTH)/synth.log"
	@SYNTH_OUT=$(ECO_SYNTH) SYNTH_TOP=nbe SYNTH_RTL="$(ECO_RTL_FILES)" SYNTH_SDC=$(REPO_DIR)/constraints/nbe_func.sdc \
		SYNTH_EFFORT=$(SYNTH_EFFORT) THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
		$(SYNTH_RUN) > $(ECO_SYNTH)/synth.log 2>&1 || { tail -20 $(ECO_SYNTH)/synth.log; exit 1; }
	python3 scripts/cell_counts.py $(ECO_SYNTH)/nbe.v > $(ECO_SYNTH)/cell_counts.txt
	@cat $(ECO_SYNTH)/cell_counts.txt

eco-synth: $(ECO_SYNTH)/nbe.v

# registers and ports whose logic changed, and their fan-in cones
$(STAMPS)/eco-cones: $(ECO_SYNTH)/nbe.v FORCE
	@scripts/stamp.sh $@ -- $(ECO_SYNTH)/nbe.v $(ECO_SYNTH)/registers.tsv $(SYNTH_DIR)/nbe.v \
		$(SYNTH_DIR)/registers.tsv scripts/eco_cones.py

$(ECO_RESULTS)/eco_cones.tsv: $(STAMPS)/eco-cones
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS)
	python3 scripts/eco_cones.py --old $(SYNTH_DIR)/nbe.v --old-registers $(SYNTH_DIR)/registers.tsv \
		--new $(ECO_SYNTH)/nbe.v --new-registers $(ECO_SYNTH)/registers.tsv --patch $@ \
		$(call corner_libs,SS) > $(ECO_REPORTS)/eco_cones.txt || { cat $(ECO_REPORTS)/eco_cones.txt; rm -f $@; exit 1; }
	@grep -v "^  " $(ECO_REPORTS)/eco_cones.txt

eco-cones: $(ECO_RESULTS)/eco_cones.tsv

# cones, scan twins, clock leaves, legal places and scan links in the routed block
$(STAMPS)/eco-change: $(ECO_RESULTS)/eco_cones.tsv FORCE
	@scripts/stamp.sh $@ $(THREADS) -- $(ECO_RESULTS)/eco_cones.tsv $(ECO_BASE)/6_final.odb $(ECO_BASE)/scan_chains.txt \
		flow/eco_change.tcl

$(ECO_RESULTS)/5_1_change.odb: $(STAMPS)/eco-change
	rm -f $(ECO_RESULTS)/5_1_* $(ECO_RESULTS)/scan_chains.txt
	ODB=$(ECO_BASE)/6_final.odb PATCH=$(ECO_RESULTS)/eco_cones.tsv CHAINS_IN=$(ECO_BASE)/scan_chains.txt \
		CHAINS_OUT=$(ECO_RESULTS)/scan_chains.txt NETS=$(ECO_RESULTS)/5_1_change_nets.txt OUT_ODB=$@ \
		REPORT=$(ECO_REPORTS)/5_1_change.rpt $(LAYOUT_RUN) $(REPO_DIR)/flow/eco_change.tcl \
		> $(ECO_LOGS)/5_1_change.log 2>&1 || { tail -30 $(ECO_LOGS)/5_1_change.log; exit 1; }
	@grep "^eco_change\|^fill\|^placement\|^removed\|^port" $(ECO_REPORTS)/5_1_change.rpt

eco-change: $(ECO_RESULTS)/5_1_change.odb

# the changed nets routed again, and fill in the gaps
$(STAMPS)/eco-route: $(ECO_RESULTS)/5_1_change.odb FORCE
	@scripts/stamp.sh $@ $(THREADS) -- $(ECO_RESULTS)/5_1_change.odb flow/eco_change_route.tcl

$(ECO_RESULTS)/5_2_change_route.odb: $(STAMPS)/eco-route
	rm -f $(ECO_RESULTS)/5_2_*
	ODB=$(ECO_RESULTS)/5_1_change.odb NETS=$(ECO_RESULTS)/5_1_change_nets.txt SIGNAL_LAYERS=$(ECO_SIGNAL_LAYERS) \
		CLOCK_LAYERS=$(ECO_CLOCK_LAYERS) FILL_CELLS="$(strip $(ECO_FILL_CELLS))" \
		DRC_REPORT=$(ECO_REPORTS)/5_2_change_route_drc.rpt REPORT=$(ECO_REPORTS)/5_2_change_route.rpt \
		OUT_ODB=$@ OUT_DEF=$(ECO_RESULTS)/5_2_change_route.def $(LAYOUT_RUN) $(REPO_DIR)/flow/eco_change_route.tcl \
		> $(ECO_LOGS)/5_2_change_route.log 2>&1 || { tail -30 $(ECO_LOGS)/5_2_change_route.log; exit 1; }
	@cat $(ECO_REPORTS)/5_2_change_route.rpt

eco-route: $(ECO_RESULTS)/5_2_change_route.odb

# the 1.0 post-route ECO, unchanged, on the changed block
$(STAMPS)/eco-repair: $(ECO_RESULTS)/5_2_change_route.odb FORCE
	@scripts/stamp.sh $@ $(THREADS) -- $(ECO_RESULTS)/5_2_change_route.odb flow/eco.tcl flow/eco.mk \
		constraints/nbe_func.sdc constraints/nbe_shift.sdc

$(ECO_RESULTS)/5_4_eco.def: $(STAMPS)/eco-repair
	rm -f $(ECO_RESULTS)/5_4_*
	@$(call RUN_ECO,$(ECO_RESULTS)/5_2_change_route.odb,$(ECO_RESULTS)/5_4_eco,$(ECO_REPORTS)/5_4_eco,$(ECO_LOGS)/5_4_eco.log)
	@$(call SHOW_ECO,$(ECO_REPORTS)/5_4_eco.rpt)

eco-repair: $(ECO_RESULTS)/5_4_eco.def

# Final database, DEF and GDS, as the 6_final.gds rule makes them for 1.0.
# The block keeps the 1.0 floorplan, whose DEF the floorplan check reads.
$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/5_4_eco.def
	rm -f $(ECO_RESULTS)/6_* $(ECO_LOGS)/6_* $(ECO_REPORTS)/6_*
	cp $(ECO_RESULTS)/5_4_eco.odb $(ECO_RESULTS)/6_1_fill.odb
	cp $(ECO_BASE)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	cp $(ECO_BASE)/5_route.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(ECO_BASE)/2_floorplan.def $(ECO_RESULTS)/2_floorplan.def
	$(ECO_ORFS) do-6_final.sdc do-6_report > $(ECO_LOGS)/final.log 2>&1 || { tail -30 $(ECO_LOGS)/final.log; exit 1; }
	test -s $(ECO_RESULTS)/6_final.def
	$(ECO_ORFS) do-gds > $(ECO_LOGS)/gds.log 2>&1 || { tail -30 $(ECO_LOGS)/gds.log; exit 1; }
	test -s $@

eco-gds: $(ECO_RESULTS)/6_final.gds

eco-layout: eco-gds
