# Release 1.1 as a functional ECO on the 1.0 layout. The patches in eco/
# apply to a copy of the sources, and every 1.1 result goes under build/eco.
ECO_BUILD := $(BUILD)/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard $(REPO_DIR)/eco/*.patch))
ECO_TREES := rtl tb model tests
ECO_RTL_FILES = $(ECO_SRC)/rtl/nbe_pkg.sv $(filter-out %/nbe_pkg.sv,$(sort $(wildcard $(ECO_SRC)/rtl/*.sv)))

.PHONY: eco-sources

$(STAMPS)/eco-sources: FORCE
	@scripts/stamp.sh $@ -- $(ECO_PATCHES) $(sort $(shell find $(ECO_TREES) -type f))

$(ECO_SRC)/applied: $(STAMPS)/eco-sources
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_TREES) $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
		echo "patch $$(basename $$patch)"; \
		patch -d $(ECO_SRC) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

eco-sources: $(ECO_SRC)/applied
