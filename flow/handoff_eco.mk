ECO_HANDOFF_RESULTS ?= $(BUILD)/eco/flow/results/asap7/nbe/base
ECO_HANDOFF ?= $(BUILD)/eco/handoff
ECO_HANDOFF_WORK ?= $(BUILD)/eco/handoff-work

.PHONY: eco-handoff eco-handoff-views eco-lef-check eco-lef-check-fault

eco-handoff: $(ECO_HANDOFF_RESULTS)/6_final.gds
	@$(MAKE) --no-print-directory eco-handoff-views

# Views of release 1.1, written by the rules of 1.0 with the ECO's final layout
# as input and folders of their own. The views of 1.0 must survive, so the
# rule refuses to write over them.
eco-handoff-views:
	@for folder in $(HANDOFF) $(HANDOFF_WORK) $(RESULTS); do \
		for own in $(ECO_HANDOFF) $(ECO_HANDOFF_WORK); do \
		if [ "$$(realpath -m $$own)" = "$$(realpath -m $$folder)" ]; then \
			echo "eco-handoff: $$own is a folder of release 1.0"; exit 1; fi; done; done
	@for file in 6_final.odb 6_final.def 6_final.gds; do \
		test -s $(ECO_HANDOFF_RESULTS)/$$file || \
		{ echo "FAIL views: $(ECO_HANDOFF_RESULTS)/$$file is missing or empty"; exit 1; }; done
	@echo "views of $(ECO_HANDOFF_RESULTS) into $(ECO_HANDOFF)"
	@$(MAKE) --no-print-directory handoff-views RESULTS=$(ECO_HANDOFF_RESULTS) HANDOFF=$(ECO_HANDOFF) \
		HANDOFF_WORK=$(ECO_HANDOFF_WORK)

# The abstract of 1.1 must drop into the top in place of that of 1.0.
eco-lef-check:
	python3 $(REPO_DIR)/scripts/compare_lef.py $(HANDOFF)/nbe.lef $(ECO_HANDOFF)/nbe.lef

# The check must pass on the abstract as written, and fail on a copy with
# in_valid moved along the edge and on a copy with a wider SIZE.
ECO_LEF_FAULTS = $(ECO_HANDOFF_WORK)/lef-faults

eco-lef-check-fault:
	rm -rf $(ECO_LEF_FAULTS)
	mkdir -p $(ECO_LEF_FAULTS)
	@python3 $(REPO_DIR)/scripts/compare_lef.py $(HANDOFF)/nbe.lef $(ECO_HANDOFF)/nbe.lef > $(ECO_LEF_FAULTS)/intact.log || \
		{ cat $(ECO_LEF_FAULTS)/intact.log; echo "eco-lef-check-fault: the intact abstract failed"; exit 1; }
	@cat $(ECO_LEF_FAULTS)/intact.log
	python3 $(REPO_DIR)/tests/faults/break_lef.py $(ECO_HANDOFF)/nbe.lef $(ECO_LEF_FAULTS)

	@if python3 $(REPO_DIR)/scripts/compare_lef.py $(HANDOFF)/nbe.lef $(ECO_LEF_FAULTS)/pin_moved.lef \
		> $(ECO_LEF_FAULTS)/pin_moved.log; then \
		cat $(ECO_LEF_FAULTS)/pin_moved.log; echo "eco-lef-check-fault: the moved pin passed"; exit 1; fi
	@cat $(ECO_LEF_FAULTS)/pin_moved.log
	@grep -q "^FAIL lef: pin in_valid: " $(ECO_LEF_FAULTS)/pin_moved.log || \
		{ echo "eco-lef-check-fault: the check failed, but not on in_valid"; exit 1; }

	@if python3 $(REPO_DIR)/scripts/compare_lef.py $(HANDOFF)/nbe.lef $(ECO_LEF_FAULTS)/size_changed.lef \
		> $(ECO_LEF_FAULTS)/size_changed.log; then \
		cat $(ECO_LEF_FAULTS)/size_changed.log; echo "eco-lef-check-fault: the wider SIZE passed"; exit 1; fi
	@cat $(ECO_LEF_FAULTS)/size_changed.log
	@grep -q "^FAIL lef: SIZE: " $(ECO_LEF_FAULTS)/size_changed.log || \
		{ echo "eco-lef-check-fault: the check failed, but not on SIZE"; exit 1; }
	@echo "eco-lef-check-fault: both faults failed the check"
