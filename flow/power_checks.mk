# Own checks of the power grid, TopMetal2 spacing and latency, which sign-off does not measure

-include tools/netlist_sim.mk

PYTHON_EXE ?= python3
GRID_PYTHON = openroad -python -exit -no_splash
TECH_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
POWER_CHECKS_DIR = build/power_checks
LANE_SIGNOFF_OUT = build/signoff/rgc_lane
TOP_SIGNOFF_OUT = build/signoff/rgc_top

# Each level's share of the drop at peak, in % of the supply
LANE_DROP_SHARE = 0.3
TOP_DROP_SHARE = 1.2

.PHONY: check-power check-power-bad check-power-grid check-power-grid-lane check-power-grid-bad \
        check-tm2-spacing check-tm2-spacing-bad check-latency check-latency-bad

check-power: check-power-grid check-tm2-spacing check-latency

check-power-bad: check-power-grid-bad check-tm2-spacing-bad check-latency-bad

# Power grid: both levels, and the sum of their drops
check-power-grid:
	@mkdir -p $(POWER_CHECKS_DIR)
	$(GRID_PYTHON) scripts/power_grid_check.py --lef $(TECH_LEF) \
	  --level rgc_lane $(LANE_SIGNOFF_OUT) $(LANE_DROP_SHARE) --level rgc_top $(TOP_SIGNOFF_OUT) $(TOP_DROP_SHARE) \
	  2>&1 | grep -v ORD-0039 | tee $(POWER_CHECKS_DIR)/power_grid.log; exit $${PIPESTATUS[0]}

# The lane alone, while the top has no sign-off run
check-power-grid-lane:
	@mkdir -p $(POWER_CHECKS_DIR)
	$(GRID_PYTHON) scripts/power_grid_check.py --lef $(TECH_LEF) --level rgc_lane $(LANE_SIGNOFF_OUT) $(LANE_DROP_SHARE) \
	  2>&1 | grep -v ORD-0039 | tee $(POWER_CHECKS_DIR)/power_grid_lane.log; exit $${PIPESTATUS[0]}

# One segment over its limit, and drops over each share and over 2% together
check-power-grid-bad:
	@mkdir -p $(POWER_CHECKS_DIR)
	@if $(GRID_PYTHON) scripts/power_grid_check.py --lef $(TECH_LEF) --level rgc_lane tests/cases/power_grid_bad $(LANE_DROP_SHARE) \
	    > $(POWER_CHECKS_DIR)/power_grid_bad.log 2>&1; then \
	  echo "the power grid check passed a segment over its limit"; exit 1; fi
	@grep '^FAIL' $(POWER_CHECKS_DIR)/power_grid_bad.log
	@grep -q '^FAIL rgc_lane VDD: Metal5 at 104.2% of its derated limit' $(POWER_CHECKS_DIR)/power_grid_bad.log
	@! grep -q 'cannot run' $(POWER_CHECKS_DIR)/power_grid_bad.log
	@if $(GRID_PYTHON) scripts/power_grid_check.py --lef $(TECH_LEF) --level rgc_lane tests/cases/power_grid_drop_bad $(LANE_DROP_SHARE) \
	    --level rgc_top tests/cases/power_grid_drop_bad $(TOP_DROP_SHARE) > $(POWER_CHECKS_DIR)/power_grid_drop_bad.log 2>&1; then \
	  echo "the power grid check passed drops over their shares"; exit 1; fi
	@grep '^FAIL' $(POWER_CHECKS_DIR)/power_grid_drop_bad.log
	@test $$(grep -c -E '^FAIL rgc_(lane|top) VDD: drop .* over the level|^FAIL VDD: drops at 1.25 x peak add to' \
	  $(POWER_CHECKS_DIR)/power_grid_drop_bad.log) -eq 3
	@! grep -q -E 'cannot run|^FAIL.*(VSS|derated)' $(POWER_CHECKS_DIR)/power_grid_drop_bad.log
	@echo "the power grid check failed both bad cases, as it must"

# TopMetal2 spacing: the top must have TopMetal2, the lane may not
check-tm2-spacing:
	@mkdir -p $(POWER_CHECKS_DIR)
	$(PYTHON_EXE) scripts/tm2_spacing.py $(TOP_ECO_RESULTS)/6_final.gds --require | tee $(POWER_CHECKS_DIR)/tm2_spacing_top.log; \
	  top=$${PIPESTATUS[0]}; \
	$(PYTHON_EXE) scripts/tm2_spacing.py $(LANE_ECO_RESULTS)/6_final.gds | tee $(POWER_CHECKS_DIR)/tm2_spacing_lane.log; \
	  lane=$${PIPESTATUS[0]}; test $$top -eq 0 -a $$lane -eq 0

check-tm2-spacing-bad:
	@mkdir -p $(POWER_CHECKS_DIR)
	$(PYTHON_EXE) tests/cases/tm2_spacing_cases.py $(POWER_CHECKS_DIR)
	@if $(PYTHON_EXE) scripts/tm2_spacing.py $(POWER_CHECKS_DIR)/tm2_spacing_bad.gds > $(POWER_CHECKS_DIR)/tm2_spacing_bad.log 2>&1; then \
	  echo "the TopMetal2 spacing check passed lines 3 um apart"; exit 1; fi
	@cat $(POWER_CHECKS_DIR)/tm2_spacing_bad.log
	@grep -q '^TopMetal2 spacing: FAIL, 3 violations' $(POWER_CHECKS_DIR)/tm2_spacing_bad.log
	@grep -q '^FAIL space 3.000 um over 60.0 um, box (0.000, 10.000) (60.000, 13.000)' $(POWER_CHECKS_DIR)/tm2_spacing_bad.log
	$(PYTHON_EXE) scripts/tm2_spacing.py $(POWER_CHECKS_DIR)/tm2_spacing_good.gds
	@echo "the TopMetal2 spacing check failed the bad layout and passed the good one, as it must"

# Latency and update rate from the workload run on the final netlists
check-latency: netlist-sim-workload
	$(PYTHON_EXE) scripts/latency_check.py $(NETLIST_SIM_DIR)/workload.log --status $(NETLIST_SIM_DIR)/workload.status \
	  --source "$$(head -1 $(NETLIST_SIM_DIR)/workload.what)"

check-latency-bad:
	@mkdir -p $(POWER_CHECKS_DIR)
	@if $(PYTHON_EXE) scripts/latency_check.py tests/cases/latency_17.log > $(POWER_CHECKS_DIR)/latency_bad.log 2>&1; then \
	  cat $(POWER_CHECKS_DIR)/latency_bad.log; echo "the latency check passed a latency of 17"; exit 1; fi
	@cat $(POWER_CHECKS_DIR)/latency_bad.log
	@grep -q '^FAIL latency 17 cycles is over 16' $(POWER_CHECKS_DIR)/latency_bad.log
	@echo "the latency check failed a latency of 17, as it must"
