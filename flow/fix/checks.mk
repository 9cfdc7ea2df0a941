# Checks of the 1.7.1 layout against its plan and the 1.7 block. They read
# the results as they stand and never start a layout stage, so each one
# fails when a result is missing.
FIX_INVENTORY := $(FIX_BUILD)/inventory
FIX_LAYERS := $(FIX_BUILD)/layers
FIX_LAYER_DIFF = $(METAL_PYTHON) $(REPO_DIR)/flow/metal/layer_diff.py --before $(RESPIN_RESULTS)/6_final.def \
	--connections $(FIX_RESULTS)/fix_connections.txt --no-port-tie --tech $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
FIX_SPARE_INVENTORY = $(SPARE_INVENTORY) --kit flow/respin/kit.tcl --tied-flops

.PHONY: fix-inventory fix-inventory-fault fix-layer-diff fix-layer-diff-fault fix-picture

# the spare of the fix as planned, the others as in 1.7, and the reach left
fix-inventory:
	mkdir -p $(FIX_INVENTORY)
	@$(FIX_SPARE_INVENTORY) $(FIX_RESULTS)/6_final.def --used $(FIX_RESULTS)/fix_spares.csv \
		--list $(FIX_INVENTORY)/spare_list.csv > $(FIX_INVENTORY)/inventory.txt; status=$$?; \
	cat $(FIX_INVENTORY)/inventory.txt; exit $$status

# Each broken copy must fail on its own item: a free input cut from its tie,
# a free output on a net of the logic, a used input back on its tie and a
# used spare moved by a site.
fix-inventory-fault:
	mkdir -p $(FIX_INVENTORY)/faults
	python3 tests/faults/break_spares.py $(FIX_RESULTS)/6_final.def $(FIX_INVENTORY)/faults \
		--used $(FIX_RESULTS)/fix_spares.csv
	@for fault in untied:tie driving:output tied:used moved:used; do \
		copy=$(FIX_INVENTORY)/faults/$${fault%%:*}; \
		if $(FIX_SPARE_INVENTORY) $$copy.def --used $(FIX_RESULTS)/fix_spares.csv > $$copy.log 2>&1; then \
			cat $$copy.log; echo "fix-inventory-fault: $${fault%%:*}.def passed"; exit 1; fi; \
		grep -q "^FAIL spare: $${fault#*:}" $$copy.log || \
			{ cat $$copy.log; echo "fix-inventory-fault: $${fault%%:*}.def failed, but not on $${fault#*:}"; exit 1; }; \
		echo "$${fault%%:*}.def: $$(grep -m1 '^FAIL' $$copy.log)"; \
	done
	@echo "fix-inventory-fault: every broken copy failed the inventory"
	rm -f $(FIX_INVENTORY)/faults/*.def

# cells, ports, nets and layers of 1.7.1 against 1.7, from the DEFs and the GDSs
fix-layer-diff:
	mkdir -p $(FIX_LAYERS)
	@$(FIX_LAYER_DIFF) --after $(FIX_RESULTS)/6_final.def --report $(FIX_LAYERS)/layer_diff.txt \
		--gds $(RESPIN_RESULTS)/6_final.gds $(FIX_RESULTS)/6_final.gds \
		--layer-names $(PLATFORM_DIR)/KLayout/asap7.lyp > $(FIX_LAYERS)/layer_diff.log 2>&1; status=$$?; \
	cat $(FIX_LAYERS)/layer_diff.log; exit $$status

# the 1.7.1 DEF with the used spare moved by a site must fail on the cells
fix-layer-diff-fault:
	mkdir -p $(FIX_LAYERS)/faults
	python3 tests/faults/break_spares.py $(FIX_RESULTS)/6_final.def $(FIX_LAYERS)/faults \
		--used $(FIX_RESULTS)/fix_spares.csv
	@if $(FIX_LAYER_DIFF) --after $(FIX_LAYERS)/faults/moved.def --report $(FIX_LAYERS)/faults/moved.txt \
			> $(FIX_LAYERS)/faults/moved.log 2>&1; then \
		cat $(FIX_LAYERS)/faults/moved.log; echo "fix-layer-diff-fault: moved.def passed"; exit 1; fi
	@grep -q "^FAIL layer diff: 1 cells moved" $(FIX_LAYERS)/faults/moved.log || \
		{ cat $(FIX_LAYERS)/faults/moved.log; echo "fix-layer-diff-fault: moved.def failed, but not on the cell"; exit 1; }
	@grep "^  moved\|^FAIL" $(FIX_LAYERS)/faults/moved.log
	@echo "fix-layer-diff-fault: the moved spare failed the comparison"
	rm -f $(FIX_LAYERS)/faults/*.def

# the routed 1.7.1 block with the used spare and the changed nets drawn on it
fix-picture:
	mkdir -p $(FIX_REPORTS) $(FIX_LOGS) $(FIX_LAYERS)
	@DEF=$(FIX_RESULTS)/6_final.def PNG=$(FIX_REPORTS)/fix_full.png PLATFORM_DIR=$(PLATFORM_DIR) \
		QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $(THREADS) -exit scripts/picture_spares.tcl \
		> $(FIX_LOGS)/picture_fix.log 2>&1 || { tail -20 $(FIX_LOGS)/picture_fix.log; exit 1; }
	@$(FIX_LAYER_DIFF) --after $(FIX_RESULTS)/6_final.def --report $(FIX_LAYERS)/picture.txt \
		--used $(FIX_RESULTS)/fix_spares.csv --picture $(FIX_REPORTS)/fix_full.png $(FIX_REPORTS)/fix.png \
		> $(FIX_LOGS)/picture_diff.log 2>&1 || { tail -20 $(FIX_LOGS)/picture_diff.log; exit 1; }
	@grep "^picture" $(FIX_LOGS)/picture_diff.log
	@size=$$(stat -c %s $(FIX_REPORTS)/fix.png); echo "$(FIX_REPORTS)/fix.png: $$size bytes"; \
	[ $$size -gt 0 ] && [ $$size -lt 300000 ]
