# Hand-off of both levels, and the sign-off of a clean build

# Hand-off
# The lane's views and the top's stand side by side, with one checksum list over both.
HANDOFF_DIR = build/handoff

.PHONY: handoff signoff

handoff: lane-handoff top-handoff
	cd $(HANDOFF_DIR) && sha256sum rgc_lane/* rgc_top/* > SHA256SUMS
	@echo "hand-off in $(HANDOFF_DIR): $$(grep -c . $(HANDOFF_DIR)/SHA256SUMS) files"

# Sign-off
# Each level is built again from nothing: the folders that its layout, views, sign-off and own checks
# are made in are removed first. The lane is built and signed off before the top, whose levels check
# reads the lane's verdict. One whole sign-off runs at a time. Every step is run and summed up, and
# the target fails where a step fails. A sign-off that is OPEN, or an own check that fails under a
# row of signoff/pending, counts as open, not failed.
SIGNOFF_LOG_DIR = build/signoff_logs
SIGNOFF_CLEAN = build/lane build/top build/handoff build/checks build/power_checks build/netlist_sim \
                build/signoff/rgc_lane build/signoff/rgc_top $(SIGNOFF_LOG_DIR)
SIGNOFF_ARGS ?=
SIGNOFF_OWN_CHECKS = check-flat-timing check-crosstalk check-noise check-clock check-trunk check-scan-shift check-power-grid \
                     check-tm2-spacing check-latency

# The steps call a plain make, so that make -n prints them instead of running them.
SIGNOFF_MAKE = make --no-print-directory

signoff:
	@start=$$(date +%s); \
	rm -rf $(SIGNOFF_CLEAN) && mkdir -p $(SIGNOFF_LOG_DIR); \
	echo "build: lane and top to GDS, ECO, views and hand-off"; \
	$(SIGNOFF_MAKE) handoff > $(SIGNOFF_LOG_DIR)/build.log 2>&1 \
	  || { tail -30 $(SIGNOFF_LOG_DIR)/build.log; echo "make signoff: FAIL, the build stopped after $$(( $$(date +%s) - start )) s"; exit 1; }; \
	echo "build: done after $$(( $$(date +%s) - start )) s"; \
	failed=0; open=0; summary=""; \
	for level in rgc_lane rgc_top; do \
	  signoff run signoff/$$level.toml -j $(NUM_CORES) $(SIGNOFF_ARGS) > $(SIGNOFF_LOG_DIR)/$$level.log 2>&1; \
	  verdict=$$(grep '^SIGNOFF ' $(SIGNOFF_LOG_DIR)/$$level.log | tail -1); \
	  grep -E '^(FAIL|ERROR|OPEN) ' $(SIGNOFF_LOG_DIR)/$$level.log; \
	  echo "$${verdict:-no verdict in $(SIGNOFF_LOG_DIR)/$$level.log} after $$(( $$(date +%s) - start )) s"; \
	  case "$$verdict" in \
	    "SIGNOFF PASS"*) state=PASS;; \
	    "SIGNOFF OPEN"*) state=OPEN; open=$$((open + 1));; \
	    *) state=FAIL; failed=$$((failed + 1));; \
	  esac; \
	  summary="$$summary$$(printf '%-20s %s' "signoff $$level" $$state)\n"; \
	done; \
	for check in $(SIGNOFF_OWN_CHECKS); do \
	  if $(SIGNOFF_MAKE) $$check > $(SIGNOFF_LOG_DIR)/$$check.log 2>&1; then state=PASS; \
	  elif grep -q "^$$check " signoff/pending; then state=OPEN; open=$$((open + 1)); \
	  else state=FAIL; failed=$$((failed + 1)); fi; \
	  grep -E '^FAIL|: (PASS|FAIL)|^SCAN SHIFT' $(SIGNOFF_LOG_DIR)/$$check.log | head -12; \
	  echo "$$check: $$state after $$(( $$(date +%s) - start )) s"; \
	  summary="$$summary$$(printf '%-20s %s' $$check $$state)\n"; \
	done; \
	echo; echo "make signoff in $$(( $$(date +%s) - start )) s, logs in $(SIGNOFF_LOG_DIR)"; \
	printf "$$summary"; \
	if test $$failed -ne 0; then echo "make signoff: FAIL, $$failed failed and $$open open"; exit 1; fi; \
	if test $$open -ne 0; then echo "make signoff: not signed off, $$open open"; exit 0; fi; \
	echo "make signoff: signed off"
