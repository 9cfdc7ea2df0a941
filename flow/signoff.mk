.PHONY: signoff

# The whole level from a clean checkout: GDS, hand-off views, the sign-off
# command and the project's own checks on the final layout. Every item runs,
# whatever failed before it. The level is signed off only when the command
# prints SIGNOFF PASS and every project check passes: SIGNOFF OPEN fails
# the item and lists the pending rows, and the target then ends with a
# non-zero status and "not signed off".
SIGNOFF_OUT ?= $(BUILD)/signoff/nbe
SIGNOFF_LOGS ?= $(BUILD)/signoff-logs
SIGNOFF_FLAGS ?=
SIGNOFF_CHECKS = clock-report path-report stall-slack sram-margin slvt-share check-routed equiv scan-shift reset-x \
	bench bench-four-state

signoff: $(RESULTS)/6_final.gds
	@mkdir -p $(SIGNOFF_LOGS)
	@passed=0; failed=0; \
	for item in handoff command $(SIGNOFF_CHECKS); do \
		log=$(SIGNOFF_LOGS)/$$item.log; \
		case $$item in \
		handoff) $(MAKE) --no-print-directory handoff-views ;; \
		command) signoff run signoff/nbe.toml --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS) ;; \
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
			cat signoff/pending tb/pending 2>/dev/null | grep -v '^ *\(#\|$$\)' | sed 's/^/      pending: /' \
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
	echo "signoff: $$passed passed, $$failed failed"; \
	if [ $$failed -eq 0 ]; then echo "signoff: signed off"; else echo "signoff: not signed off"; exit 1; fi
