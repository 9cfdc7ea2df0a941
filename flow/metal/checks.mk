# Checks of the 1.6 layout against its plan and the 1.5 block. They read the
# results as they stand and never start a layout stage, so each one fails
# when a result is missing.
METAL_INVENTORY := $(METAL_BUILD)/inventory
METAL_LAYERS := $(METAL_BUILD)/layers
METAL_PYTHON := $(or $(PYTHON_EXE),python3)
METAL_LAYER_DIFF = $(METAL_PYTHON) $(REPO_DIR)/flow/metal/layer_diff.py --before $(SPARE_RESULTS)/6_final.def \
	--connections $(METAL_RESULTS)/metal_connections.txt --tech $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

.PHONY: metal-inventory metal-inventory-fault metal-layer-diff metal-layer-diff-fault metal-picture

# the spares of the fix as planned, the others as in 1.5, and the reach left
metal-inventory:
	mkdir -p $(METAL_INVENTORY)
	@$(SPARE_INVENTORY) $(METAL_RESULTS)/6_final.def --used $(METAL_RESULTS)/metal_spares.csv \
		--list $(METAL_INVENTORY)/spare_list.csv > $(METAL_INVENTORY)/inventory.txt; status=$$?; \
	cat $(METAL_INVENTORY)/inventory.txt; exit $$status

# Each broken copy must fail on its own item: a free input cut from its tie,
# a free output on a net of the logic, a used input back on its tie and a
# used spare moved by a site.
metal-inventory-fault:
	mkdir -p $(METAL_INVENTORY)/faults
	python3 tests/faults/break_spares.py $(METAL_RESULTS)/6_final.def $(METAL_INVENTORY)/faults \
		--used $(METAL_RESULTS)/metal_spares.csv
	@for fault in untied:tie driving:output tied:used moved:used; do \
		copy=$(METAL_INVENTORY)/faults/$${fault%%:*}; \
		if $(SPARE_INVENTORY) $$copy.def --used $(METAL_RESULTS)/metal_spares.csv > $$copy.log 2>&1; then \
			cat $$copy.log; echo "metal-inventory-fault: $${fault%%:*}.def passed"; exit 1; fi; \
		grep -q "^FAIL spare: $${fault#*:}" $$copy.log || \
			{ cat $$copy.log; echo "metal-inventory-fault: $${fault%%:*}.def failed, but not on $${fault#*:}"; exit 1; }; \
		echo "$${fault%%:*}.def: $$(grep -m1 '^FAIL' $$copy.log)"; \
	done
	@echo "metal-inventory-fault: every broken copy failed the inventory"
	rm -f $(METAL_INVENTORY)/faults/*.def

# cells, ports, nets and layers of 1.6 against 1.5, from the DEFs and the GDSs
metal-layer-diff:
	mkdir -p $(METAL_LAYERS)
	@$(METAL_LAYER_DIFF) --after $(METAL_RESULTS)/6_final.def --report $(METAL_LAYERS)/layer_diff.txt \
		--gds $(SPARE_RESULTS)/6_final.gds $(METAL_RESULTS)/6_final.gds \
		--layer-names $(PLATFORM_DIR)/KLayout/asap7.lyp > $(METAL_LAYERS)/layer_diff.log 2>&1; status=$$?; \
	cat $(METAL_LAYERS)/layer_diff.log; exit $$status

# the 1.6 DEF with one used spare moved by a site must fail on the cells
metal-layer-diff-fault:
	mkdir -p $(METAL_LAYERS)/faults
	python3 tests/faults/break_spares.py $(METAL_RESULTS)/6_final.def $(METAL_LAYERS)/faults \
		--used $(METAL_RESULTS)/metal_spares.csv
	@if $(METAL_LAYER_DIFF) --after $(METAL_LAYERS)/faults/moved.def --report $(METAL_LAYERS)/faults/moved.txt \
			> $(METAL_LAYERS)/faults/moved.log 2>&1; then \
		cat $(METAL_LAYERS)/faults/moved.log; echo "metal-layer-diff-fault: moved.def passed"; exit 1; fi
	@grep -q "^FAIL layer diff: 1 cells moved" $(METAL_LAYERS)/faults/moved.log || \
		{ cat $(METAL_LAYERS)/faults/moved.log; echo "metal-layer-diff-fault: moved.def failed, but not on the cell"; exit 1; }
	@grep "^  moved\|^FAIL" $(METAL_LAYERS)/faults/moved.log
	@echo "metal-layer-diff-fault: the moved spare failed the comparison"
	rm -f $(METAL_LAYERS)/faults/*.def

# the routed 1.6 block with the used spares and the changed nets drawn on it
metal-picture:
	mkdir -p $(METAL_REPORTS) $(METAL_LOGS) $(METAL_LAYERS)
	@DEF=$(METAL_RESULTS)/6_final.def PNG=$(METAL_REPORTS)/metal_full.png PLATFORM_DIR=$(PLATFORM_DIR) \
		QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $(THREADS) -exit scripts/picture_spares.tcl \
		> $(METAL_LOGS)/picture_metal.log 2>&1 || { tail -20 $(METAL_LOGS)/picture_metal.log; exit 1; }
	@$(METAL_LAYER_DIFF) --after $(METAL_RESULTS)/6_final.def --report $(METAL_LAYERS)/picture.txt \
		--used $(METAL_RESULTS)/metal_spares.csv --picture $(METAL_REPORTS)/metal_full.png $(METAL_REPORTS)/metal.png \
		> $(METAL_LOGS)/picture_diff.log 2>&1 || { tail -20 $(METAL_LOGS)/picture_diff.log; exit 1; }
	@grep "^picture" $(METAL_LOGS)/picture_diff.log
	@size=$$(stat -c %s $(METAL_REPORTS)/metal.png); echo "$(METAL_REPORTS)/metal.png: $$size bytes"; \
	[ $$size -gt 0 ] && [ $$size -lt 300000 ]
