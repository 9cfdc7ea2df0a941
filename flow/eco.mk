.PHONY: eco eco-demo

# the platform's fill and decap cells in each threshold voltage, as the fill step places them
ECO_FILL_CELLS = $(foreach vt,L R SL,$(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10, \
	$(cell)_ASAP7_75t_$(vt)))
# Releases 1.0 to 1.6 repair on the 1.0 constraints with no setup margin;
# release 1.7 passes the constraints it is signed off with, and a margin.
ECO_SDC_DIR ?= constraints
ECO_SETUP_MARGIN ?= 0
ECO_ENV = LIBS_SS="$(call corner_libs,SS)" LIBS_FF="$(call corner_libs,FF)" RCX_RULES=$(RCX_RULES) \
	SDC_FUNC=$(REPO_DIR)/$(ECO_SDC_DIR)/nbe_func.sdc SDC_SHIFT=$(REPO_DIR)/$(ECO_SDC_DIR)/nbe_shift.sdc \
	SETUP_MARGIN=$(ECO_SETUP_MARGIN) FILL_CELLS="$(strip $(ECO_FILL_CELLS))"

# ECO of a routed database $(1): outputs $(2).odb, .def and .spef, reports $(3).rpt and $(3)_drc.rpt, log $(4)
RUN_ECO = $(ECO_ENV) ODB=$(1) OUT_ODB=$(2).odb OUT_DEF=$(2).def SPEF=$(2).spef REPORT=$(3).rpt \
	DRC_REPORT=$(3)_drc.rpt $(LAYOUT_RUN) $(REPO_DIR)/flow/eco.tcl > $(4) 2>&1 || { tail -30 $(4); exit 1; }
SHOW_ECO = grep -v '^\(added\|removed\|resized\|moved\) ' $(1)

# post-route ECO: repairs what violates at SS and FF in both modes
$(STAMPS)/eco: $(RESULTS)/5_route.def FORCE
	@scripts/stamp.sh $@ $(THREADS) $(ECO_SETUP_MARGIN) -- $(RESULTS)/5_route.def flow/eco.tcl flow/eco.mk \
		$(ECO_SDC_DIR)/nbe_func.sdc $(ECO_SDC_DIR)/nbe_shift.sdc

$(RESULTS)/5_4_eco.def: $(STAMPS)/eco
	rm -f $(RESULTS)/5_4_* $(LOGS)/5_4_* $(REPORTS)/5_4_*
	@$(call RUN_ECO,$(RESULTS)/5_route.odb,$(RESULTS)/5_4_eco,$(REPORTS)/5_4_eco,$(LOGS)/5_4_eco.log)
	@$(call SHOW_ECO,$(REPORTS)/5_4_eco.rpt)

eco: $(RESULTS)/5_4_eco.def

# The ECO on a spoilt copy of the routed block. It passes only when the copy
# had violations, none remain, and the router leaves none.
ECO_DEMO = $(BUILD)/eco-demo

eco-demo: $(RESULTS)/5_route.def
	rm -rf $(ECO_DEMO)
	mkdir -p $(ECO_DEMO)
	cp $(RESULTS)/5_route.odb $(ECO_DEMO)/5_route.odb
	@$(ECO_ENV) ODB=$(ECO_DEMO)/5_route.odb SDC=$(REPO_DIR)/constraints/nbe_func.sdc SPEF=$(ECO_DEMO)/5_route.spef \
		DRC_REPORT=$(ECO_DEMO)/damaged_drc.rpt OUT_ODB=$(ECO_DEMO)/damaged.odb \
		$(LAYOUT_RUN) $(REPO_DIR)/scripts/eco_damage.tcl > $(ECO_DEMO)/damage.log 2>&1 || \
		{ tail -30 $(ECO_DEMO)/damage.log; exit 1; }
	@grep "^damage" $(ECO_DEMO)/damage.log
	@$(call RUN_ECO,$(ECO_DEMO)/damaged.odb,$(ECO_DEMO)/eco,$(ECO_DEMO)/eco,$(ECO_DEMO)/eco.log)
	@$(call SHOW_ECO,$(ECO_DEMO)/eco.rpt)
	@! grep -q "^no violation" $(ECO_DEMO)/eco.rpt || { echo "eco-demo: the spoilt copy has no violation"; exit 1; }
	@grep -q "router left 0 violations" $(ECO_DEMO)/eco.rpt || { echo "eco-demo: the router left violations"; exit 1; }
	@grep -q "^eco: 0 violations remain" $(ECO_DEMO)/eco.rpt || { echo "eco-demo: violations remain"; exit 1; }
	@echo "eco-demo: every violation was repaired and the router left none"
