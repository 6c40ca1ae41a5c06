# Regrowth canceller: flow targets

.DEFAULT_GOAL := help
SHELL := /bin/bash
.DELETE_ON_ERROR:

# Content stamp: $(1) stamp file, $(2) files, $(3) words that count as well.
# The stamp is written, and looks new to make, only when what it covers has changed.
define content_stamp
	@mkdir -p $(dir $(1))
	@{ cat $(2); echo '$(3)'; } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

# A flow stage redone on content: $(1) stage database to remove, $(2) files it is made from.
define stage_inputs
	@{ cat $(2); } | sha256sum > $(dir $(1)).$(notdir $(1)).sha.new
	@if cmp -s $(dir $(1)).$(notdir $(1)).sha.new $(dir $(1)).$(notdir $(1)).sha; then \
	  rm $(dir $(1)).$(notdir $(1)).sha.new; \
	else \
	  rm -f $(1); mv $(dir $(1)).$(notdir $(1)).sha.new $(dir $(1)).$(notdir $(1)).sha; \
	fi
endef

# A file copied only when its content differs, so that make sees it as new only then.
define copy_on_change
	@mkdir -p $(dir $(2))
	@cmp -s $(1) $(2) || cp $(1) $(2)
endef

.PHONY: FORCE
FORCE:

include tools/flow.mk
include flow/lane.mk
-include flow/top.mk
include flow/eco.mk
-include tools/sim.mk
include flow/ci.mk
-include formal/model.mk
include flow/power_checks.mk
include flow/checks.mk
include flow/xtalk_views.mk
include flow/noise_cells.mk
include flow/signoff.mk
include flow/atpg.mk
-include flow/atpg_sim.mk
include flow/handoff_check.mk
include flow/decks.mk
include flow/workload.mk

.PHONY: help ci-flow
help:
	@echo "lane-synth lane-floorplan lane-place lane-cts lane-route lane-final"
	@echo "lane-equivalence lane-early lane-check-floorplan lane-check-floorplan-bad"
	@echo "lane-views lane-handoff lane-picture"
	@echo "top-synth top-floorplan top-place top-cts top-route top-final"
	@echo "top-early top-layout-checks top-check-floorplan top-check-floorplan-bad top-ci"
	@echo "top-views top-handoff top-picture"
	@echo "handoff handoff-check handoff-check-bad signoff checks checks-bad check-power check-power-bad"
	@echo "check-crosstalk check-crosstalk-bad check-crosstalk-unity check-crosstalk-windows-bad check-crosstalk-ports-bad"
	@echo "lane-xtalk-views check-noise check-noise-bad noise-cells"
	@echo "bench bench-lane bench-lane-xcheck xcheck test-overrange test-overrange-bad"
	@echo "atpg atpg-lane atpg-top atpg-bad"
	@echo "workload-compare paths-record"
	@echo "decks decks-lane decks-top antenna-strict antenna-strict-bad density fill fill-check"
	@echo "ci-flow"

ci-flow: lane-ci
