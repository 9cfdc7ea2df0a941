.PHONY: sram-margin sram-margin-fault

# How far the SRAMs' clock-to-output delay and setup time can grow before SS
# setup fails, and how far their clock-to-output delay can shrink, with their
# hold time growing by the same factor, before FF hold fails, on the final
# block in mode func.
MARGIN_LOGS ?= $(LOGS)
SRAM_MARGIN = mkdir -p $(MARGIN_LOGS); status=0; $(foreach corner,SS FF, \
	CORNER=$(corner) CHECK=$(if $(filter SS,$(corner)),setup,hold) LIBS="$(call corner_libs,$(corner))" \
	PLATFORM_DIR=$(PLATFORM_DIR) ODB=$(RESULTS)/6_final.odb SPEF=$(1) SDC=$(REPO_DIR)/$(SDC_DIR)/nbe_func.sdc \
	SRAM_MACROS="$(SRAM_MACROS)" $(LAYOUT_RUN) $(REPO_DIR)/scripts/sram_margin.tcl \
	> $(MARGIN_LOGS)/$(2)_$(corner).log 2>&1 || status=$$?; \
	grep "^sram " $(MARGIN_LOGS)/$(2)_$(corner).log || tail -5 $(MARGIN_LOGS)/$(2)_$(corner).log;)

sram-margin: $(RESULTS)/6_final.gds
	@$(call SRAM_MARGIN,$(RESULTS)/6_final.spef,sram_margin) exit $$status

# A SPEF cut off part way must fail the target.
sram-margin-fault: $(RESULTS)/6_final.gds
	@mkdir -p $(BUILD)/faults
	@head -n 200000 $(RESULTS)/6_final.spef > $(BUILD)/faults/sram_margin_cut.spef
	@if ( $(call SRAM_MARGIN,$(BUILD)/faults/sram_margin_cut.spef,sram_margin_cut) exit $$status ); then \
		echo "sram-margin-fault: a SPEF cut off part way passed"; exit 1; fi
	@echo "sram-margin-fault: the cut SPEF failed the target"
