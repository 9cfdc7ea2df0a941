.PHONY: signoff signoff-base signoff-eco signoff-lp signoff-fast signoff-compact signoff-spare signoff-metal \
	signoff-respin signoff-fix

# Every release from a clean checkout: the 1.0 layout, the 1.1 ECO on it, the
# 1.2, 1.3, 1.4 and 1.5 implementations, the 1.6 metal-only ECO on 1.5, the
# 1.7 implementation of the 1.6 RTL, the 1.7.1 metal-only ECO on 1.7, their
# hand-off views, the sign-off command with each configuration and the
# project's own checks. Every item runs, whatever
# failed before it. A level
# is signed off only when the command prints SIGNOFF PASS and every project
# check passes: SIGNOFF OPEN fails the item and lists the pending rows. The
# target ends with "signed off" only when every level is.
SIGNOFF_OUT ?= $(BUILD)/signoff/nbe
SIGNOFF_LOGS ?= $(BUILD)/signoff-logs
SIGNOFF_FLAGS ?=
SIGNOFF_CHECKS = clock-report path-report stall-slack sram-margin slvt-share check-routed equiv scan-shift reset-x \
	bench bench-four-state
ECO_SIGNOFF_OUT ?= $(BUILD)/signoff/nbe_eco
ECO_SIGNOFF_LOGS ?= $(BUILD)/eco/signoff-logs
ECO_SIGNOFF_CHECKS = eco-lef-check $(addprefix eco-,$(ECO_LAYOUT_CHECKS) $(ECO_NETLIST_CHECKS) reset-x) \
	eco-bench eco-bench-four-state
LP_SIGNOFF_OUT ?= $(BUILD)/signoff/nbe_lp
LP_SIGNOFF_LOGS ?= $(LP_BUILD)/signoff-logs
LP_SIGNOFF_CHECKS = lp-lef-check $(addprefix lp-,$(LP_CHECKS) $(LP_NETLIST_CHECKS)) lp-equiv-release \
	lp-bench lp-bench-four-state lp-gate-rules lp-held-reads lp-power-breakdown
FAST_SIGNOFF_OUT ?= $(BUILD)/signoff/nbe_fast
FAST_SIGNOFF_LOGS ?= $(FAST_BUILD)/signoff-logs
FAST_SIGNOFF_CHECKS = fast-lef-check $(addprefix fast-,clock-report path-report stall-slack sram-margin slvt-share \
	check-routed reset-x $(FAST_NETLIST_CHECKS)) fast-equiv-release fast-bench fast-bench-four-state fast-gate-rules \
	fast-held-reads fast-power-breakdown
COMPACT_SIGNOFF_OUT ?= $(BUILD)/signoff/nbe_compact
COMPACT_SIGNOFF_LOGS ?= $(COMPACT_BUILD)/signoff-logs
COMPACT_SIGNOFF_CHECKS = compact-lef-check $(addprefix compact-,clock-report path-report stall-slack sram-margin \
	slvt-share check-routed reset-x $(COMPACT_NETLIST_CHECKS)) compact-same-synthesis compact-power-breakdown
SPARE_SIGNOFF_OUT ?= $(BUILD)/signoff/nbe_spare
SPARE_SIGNOFF_LOGS ?= $(SPARE_BUILD)/signoff-logs
SPARE_SIGNOFF_CHECKS = spare-lef-check $(addprefix spare-,clock-report path-report stall-slack sram-margin \
	slvt-share check-routed reset-x $(SPARE_NETLIST_CHECKS)) spare-same-synthesis spare-inventory \
	spare-inventory-fault spare-clock-trunk-fault spare-power-breakdown
METAL_SIGNOFF_OUT ?= $(BUILD)/signoff/nbe_metal
METAL_SIGNOFF_LOGS ?= $(METAL_BUILD)/signoff-logs
METAL_SIGNOFF_CHECKS = metal-lef-check $(addprefix metal-,clock-report path-report stall-slack sram-margin \
	slvt-share check-routed reset-x equiv $(METAL_NETLIST_CHECKS)) metal-equiv-fault metal-inventory \
	metal-inventory-fault metal-layer-diff \
	metal-layer-diff-fault metal-cases-check metal-bench-fault metal-power-breakdown
RESPIN_SIGNOFF_OUT ?= $(BUILD)/signoff/nbe_respin
RESPIN_SIGNOFF_LOGS ?= $(RESPIN_BUILD)/signoff-logs
RESPIN_SIGNOFF_CHECKS = respin-lef-check $(addprefix respin-,clock-report path-report stall-slack sram-margin \
	slvt-share check-routed reset-x $(RESPIN_NETLIST_CHECKS)) respin-same-synthesis respin-inventory \
	respin-readback-fault respin-overflow respin-overflow-fault respin-flow-timing respin-power-breakdown
FIX_SIGNOFF_OUT ?= $(BUILD)/signoff/nbe_fix
FIX_SIGNOFF_LOGS ?= $(FIX_BUILD)/signoff-logs
FIX_SIGNOFF_CHECKS = fix-lef-check $(addprefix fix-,clock-report path-report stall-slack sram-margin \
	slvt-share check-routed reset-x $(FIX_NETLIST_CHECKS)) fix-port-paths fix-readback-fault fix-inventory \
	fix-inventory-fault fix-layer-diff fix-layer-diff-fault fix-cases-check fix-bench fix-bench-four-state \
	fix-bench-fault fix-power-breakdown

# items of one level: $(1) title, $(2) configuration, $(3) its output folder,
# $(4) hand-off target, $(5) project checks, $(6) log folder
SIGNOFF_LEVEL = mkdir -p $(6); \
	passed=0; failed=0; \
	echo "== $(1)"; \
	for item in handoff command $(5); do \
		log=$(6)/$$item.log; \
		case $$item in \
		handoff) $(MAKE) --no-print-directory $(4) ;; \
		command) signoff run $(2) --out $(3) $(SIGNOFF_FLAGS) ;; \
		equiv|scan-shift) $(MAKE) --no-print-directory $$item CHECK_DEF=$(RESULTS)/6_final.def ;; \
		*) $(MAKE) --no-print-directory $$item ;; \
		esac > $$log 2>&1; \
		status=$$?; \
		verdict=PASS; \
		if [ $$item = command ]; then \
			last=$$(grep '^SIGNOFF ' $$log | tail -1); \
			case "$$status $$last" in \
			"0 SIGNOFF PASS"*) ;; \
			"0 SIGNOFF OPEN"*) verdict=OPEN; failed=$$((failed + 1)) ;; \
			*) verdict=FAIL ;; \
			esac; \
		elif [ $$status -ne 0 ]; then \
			verdict=FAIL; \
		fi; \
		if [ $$verdict = FAIL ]; then \
			failed=$$((failed + 1)); \
			echo "FAIL  $$item  (exit $$status, log in $$log)"; \
		elif [ $$verdict = OPEN ]; then \
			echo "OPEN  $$item  (pending rows below, log in $$log)"; \
			cat signoff/pending tb/pending 2>/dev/null | grep -v '^ *\(\#\|$$\)' | sed 's/^/      pending: /' \
				| grep . || echo "      pending: no row in signoff/pending or tb/pending"; \
		else \
			passed=$$((passed + 1)); \
			echo "$$verdict  $$item"; \
		fi; \
		if [ $$item = command ]; then \
			grep '^SIGNOFF ' $$log | tail -1 | grep . || echo "no verdict"; \
		elif [ $$verdict = FAIL ]; then \
			tail -5 $$log; \
		fi | sed 's/^/      /'; \
	done; \
	echo "$(1): $$passed passed, $$failed failed"; \
	if [ $$failed -eq 0 ]; then echo "$(1): signed off"; else echo "$(1): not signed off"; false; fi

signoff-base: $(RESULTS)/6_final.gds
	@$(call SIGNOFF_LEVEL,release 1.0,signoff/nbe.toml,$(SIGNOFF_OUT),handoff-views,$(SIGNOFF_CHECKS),$(SIGNOFF_LOGS))

# The 1.1 configuration's bench reads the cases of the patched model, which
# a clean checkout does not have until they are generated.
signoff-eco: $(ECO_RESULTS)/6_final.gds $(ECO_CASES)/generated
	@$(call SIGNOFF_LEVEL,release 1.1,signoff/nbe_eco.toml,$(ECO_SIGNOFF_OUT),eco-handoff-views,$(ECO_SIGNOFF_CHECKS),$(ECO_SIGNOFF_LOGS))

# Release 1.2 is a new implementation in build/lp, whose abstract is compared
# with that of 1.0, so it comes after signoff-base.
signoff-lp: $(LP_RESULTS)/6_final.gds $(LP_CASES)/generated
	@$(call SIGNOFF_LEVEL,release 1.2,signoff/nbe_lp.toml,$(LP_SIGNOFF_OUT),lp-handoff-views,$(LP_SIGNOFF_CHECKS),$(LP_SIGNOFF_LOGS))

# Release 1.3 is a new implementation in build/fast, whose abstract is also
# compared with that of 1.0.
signoff-fast: $(FAST_RESULTS)/6_final.gds $(FAST_CASES)/generated
	@$(call SIGNOFF_LEVEL,release 1.3,signoff/nbe_fast.toml,$(FAST_SIGNOFF_OUT),fast-handoff-views,$(FAST_SIGNOFF_CHECKS),$(FAST_SIGNOFF_LOGS))

# Release 1.4 is a new implementation in build/compact on the 1.3 RTL, whose
# abstract keeps the pins of 1.0 at new places.
signoff-compact: $(COMPACT_RESULTS)/6_final.gds $(FAST_CASES)/generated
	@$(call SIGNOFF_LEVEL,release 1.4,signoff/nbe_compact.toml,$(COMPACT_SIGNOFF_OUT),compact-handoff-views,$(COMPACT_SIGNOFF_CHECKS),$(COMPACT_SIGNOFF_LOGS))

# Release 1.5 is the 1.4 block with spare cells, in build/spare, whose
# abstract must equal that of 1.4, so it comes after signoff-compact.
signoff-spare: $(SPARE_RESULTS)/6_final.gds $(FAST_CASES)/generated
	@$(call SIGNOFF_LEVEL,release 1.5,signoff/nbe_spare.toml,$(SPARE_SIGNOFF_OUT),spare-handoff-views,$(SPARE_SIGNOFF_CHECKS),$(SPARE_SIGNOFF_LOGS))

# Release 1.6 is a metal-only ECO on the routed 1.5 block in build/metal,
# whose abstract must equal that of 1.5, so it comes after signoff-spare.
signoff-metal: $(METAL_RESULTS)/6_final.gds $(METAL_BUILD)/cases/generated $(METAL_BUILD)/synth/nbe.v
	@$(call SIGNOFF_LEVEL,release 1.6,signoff/nbe_metal.toml,$(METAL_SIGNOFF_OUT),metal-handoff-views,$(METAL_SIGNOFF_CHECKS),$(METAL_SIGNOFF_LOGS))

# Release 1.7 is a new implementation of the 1.6 RTL in build/respin, whose
# abstract must equal that of 1.6, so it comes after signoff-metal.
signoff-respin: $(RESPIN_RESULTS)/6_final.gds $(METAL_BUILD)/cases/generated
	@$(call SIGNOFF_LEVEL,release 1.7,signoff/nbe_respin.toml,$(RESPIN_SIGNOFF_OUT),respin-handoff-views,$(RESPIN_SIGNOFF_CHECKS),$(RESPIN_SIGNOFF_LOGS))

# Release 1.7.1 is a metal-only ECO on the routed 1.7 block in build/fix,
# whose abstract must equal that of 1.7, so it comes after signoff-respin.
signoff-fix: $(FIX_RESULTS)/6_final.gds $(FIX_BUILD)/cases/generated $(FIX_BUILD)/synth/nbe.v
	@$(call SIGNOFF_LEVEL,release 1.7.1,signoff/nbe_fix.toml,$(FIX_SIGNOFF_OUT),fix-handoff-views,$(FIX_SIGNOFF_CHECKS),$(FIX_SIGNOFF_LOGS))

signoff: $(RESULTS)/6_final.gds $(ECO_RESULTS)/6_final.gds $(ECO_CASES)/generated $(LP_RESULTS)/6_final.gds \
		$(LP_CASES)/generated $(FAST_RESULTS)/6_final.gds $(FAST_CASES)/generated $(COMPACT_RESULTS)/6_final.gds \
		$(SPARE_RESULTS)/6_final.gds $(METAL_RESULTS)/6_final.gds $(METAL_BUILD)/cases/generated $(METAL_BUILD)/synth/nbe.v \
		$(RESPIN_RESULTS)/6_final.gds $(FIX_RESULTS)/6_final.gds $(FIX_BUILD)/cases/generated $(FIX_BUILD)/synth/nbe.v
	@status=0; \
	$(MAKE) --no-print-directory signoff-base || status=1; \
	$(MAKE) --no-print-directory signoff-eco || status=1; \
	$(MAKE) --no-print-directory signoff-lp || status=1; \
	$(MAKE) --no-print-directory signoff-fast || status=1; \
	$(MAKE) --no-print-directory signoff-compact || status=1; \
	$(MAKE) --no-print-directory signoff-spare || status=1; \
	$(MAKE) --no-print-directory signoff-metal || status=1; \
	$(MAKE) --no-print-directory signoff-respin || status=1; \
	$(MAKE) --no-print-directory signoff-fix || status=1; \
	if [ $$status -eq 0 ]; then echo "signoff: signed off"; else echo "signoff: not signed off"; exit 1; fi
