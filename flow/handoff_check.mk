# Hand-off check, as on the integrator's machine: the hand-off folder and the kit, nothing else

HANDOFF_CHECK_DIR ?= build/handoff
HANDOFF_CHECK_WORK ?= build/handoff_check
HANDOFF_CHECK_KIT ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
HANDOFF_CHECK_JOBS ?= 2
HANDOFF_CHECK = HANDOFF_KIT=$(HANDOFF_CHECK_KIT) HANDOFF_JOBS=$(HANDOFF_CHECK_JOBS) scripts/handoff_check.sh

.PHONY: handoff-check handoff-check-bad

handoff-check:
	$(HANDOFF_CHECK) $(HANDOFF_CHECK_DIR) $(HANDOFF_CHECK_WORK)

# Two damaged copies of the hand-off, each of which the check must refuse for its own reason:
# the lane's slow timing view removed, and the upstream input delays cut from the top's functional
# SDC at the slow corner. The copies are hard links, and a damaged file is written anew, so the
# hand-off itself is never changed.
HANDOFF_BAD_WORK ?= $(HANDOFF_CHECK_WORK)/bad
HANDOFF_BAD_SDC = rgc_top/rgc_top_func_slow.sdc

handoff-check-bad:
	@rm -rf $(HANDOFF_BAD_WORK) && mkdir -p $(HANDOFF_BAD_WORK)
	@cp -al $(HANDOFF_CHECK_DIR) $(HANDOFF_BAD_WORK)/removed
	@rm $(HANDOFF_BAD_WORK)/removed/rgc_lane/rgc_lane_slow.lib
	@if $(HANDOFF_CHECK) $(HANDOFF_BAD_WORK)/removed $(HANDOFF_BAD_WORK)/removed_check > $(HANDOFF_BAD_WORK)/removed.log 2>&1; then \
	  echo "handoff-check passed a hand-off without rgc_lane_slow.lib"; exit 1; \
	fi
	@grep '^FAIL' $(HANDOFF_BAD_WORK)/removed.log | head -8
	@grep -q '^FAIL rgc_top func slow: missing rgc_lane_slow.lib' $(HANDOFF_BAD_WORK)/removed.log
	@grep -q '^FAIL rgc_lane checksums: .*rgc_lane_slow.lib' $(HANDOFF_BAD_WORK)/removed.log
	@cp -al $(HANDOFF_CHECK_DIR) $(HANDOFF_BAD_WORK)/corrupted
	@grep -v '^set_input_delay .*us_data' $(HANDOFF_CHECK_DIR)/$(HANDOFF_BAD_SDC) > $(HANDOFF_BAD_WORK)/cut.sdc
	@! cmp -s $(HANDOFF_BAD_WORK)/cut.sdc $(HANDOFF_CHECK_DIR)/$(HANDOFF_BAD_SDC)
	@rm $(HANDOFF_BAD_WORK)/corrupted/$(HANDOFF_BAD_SDC) && mv $(HANDOFF_BAD_WORK)/cut.sdc $(HANDOFF_BAD_WORK)/corrupted/$(HANDOFF_BAD_SDC)
	@if $(HANDOFF_CHECK) $(HANDOFF_BAD_WORK)/corrupted $(HANDOFF_BAD_WORK)/corrupted_check > $(HANDOFF_BAD_WORK)/corrupted.log 2>&1; then \
	  echo "handoff-check passed a hand-off whose $(HANDOFF_BAD_SDC) lost the upstream input delays"; exit 1; \
	fi
	@grep '^FAIL' $(HANDOFF_BAD_WORK)/corrupted.log | head -8
	@grep -q '^FAIL rgc_top func slow: us_\* has [0-9]* unconstrained ports' $(HANDOFF_BAD_WORK)/corrupted.log
	@grep -q '^FAIL rgc_top checksums: rgc_top_func_slow.sdc does not match' $(HANDOFF_BAD_WORK)/corrupted.log
	@echo "handoff-check refused the hand-off without the lane's slow view and the one with the cut SDC"
