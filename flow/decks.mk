# Layout checks beyond the main sign-off: the kit's extra DRC rules, the strict antenna deck and density

DECKS_BUILD = build/decks
DECKS_KIT_DRC = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc
DECKS_PYTHON ?= $(PYTHON_EXE)
DECKS_FILL = $(DECKS_BUILD)/fill

# Layouts
# The current build by default. Point these at copies to check a layout that the flow has moved on from.
DECKS_LANE_SYNTH ?= build/lane/synth/rgc_lane.v
DECKS_LANE_RESULTS ?= build/lane/layout/results/ihp-sg13g2/rgc_lane/eco
DECKS_LANE_VIEWS ?= build/lane/views
DECKS_LANE_REPORT ?= build/signoff/rgc_lane/report.json
DECKS_TOP_SYNTH ?= build/top/synth/rgc_top.v
DECKS_TOP_RESULTS ?= build/top/layout/results/ihp-sg13g2/rgc_top/eco

DECKS_LANE_VARS = -D lane_synth=$(DECKS_LANE_SYNTH) -D lane_results=$(DECKS_LANE_RESULTS)
DECKS_TOP_VARS = -D lane_views=$(DECKS_LANE_VIEWS) -D lane_gds=$(DECKS_LANE_RESULTS)/6_final.gds \
                 -D lane_report=$(DECKS_LANE_REPORT) -D top_synth=$(DECKS_TOP_SYNTH) \
                 -D top_results=$(DECKS_TOP_RESULTS)

.PHONY: decks decks-lane decks-top antenna-strict antenna-strict-lane antenna-strict-top \
        antenna-strict-bad density density-lane density-top density-fill-lane density-fill-top \
        fill fill-lane fill-top fill-check fill-check-lane fill-check-top

# Extra DRC rules
# On one core the kit's extra deck took 71 minutes for the lane on a loaded machine and about three
# hours for the top; with more jobs sign-off splits the deck into parts that run side by side. A run
# with --only ends PARTIAL when its checks pass, so the target reads the drc line itself.
DECKS_JOBS ?= 8

define decks_drc
	@mkdir -p $(DECKS_BUILD)
	nice -n 5 signoff run $(1) -j $(DECKS_JOBS) --only drc --out $(2) $(3) > $(2).log 2>&1 || true
	@grep -E '^(PASS|FAIL|ERROR) +drc|^  +note: the kit|^SIGNOFF' $(2).log
	@grep -q '^PASS  *drc' $(2).log || { echo "decks: FAIL, drc with the extra rules, markers in $(2)/drc"; exit 1; }
endef

decks: decks-lane decks-top

decks-lane:
	$(call decks_drc,signoff/rgc_lane_decks.toml,$(DECKS_BUILD)/lane,$(DECKS_LANE_VARS))

decks-top:
	$(call decks_drc,signoff/rgc_top_decks.toml,$(DECKS_BUILD)/top,$(DECKS_TOP_VARS))

# Strict antenna deck
# Built from the kit's deck at run time in the output folder. A ratio over 200 may stand only as a
# row of scripts/antenna_strict.allow, and never over 220.
antenna-strict: antenna-strict-lane antenna-strict-top

antenna-strict-lane:
	nice -n 5 scripts/antenna_strict.sh rgc_lane $(DECKS_LANE_RESULTS)/6_final.gds rgc_lane \
	  $(DECKS_BUILD)/antenna_lane $(DECKS_LANE_RESULTS)/6_final.def

antenna-strict-top:
	nice -n 5 scripts/antenna_strict.sh rgc_top $(DECKS_TOP_RESULTS)/6_final.gds rgc_top \
	  $(DECKS_BUILD)/antenna_top $(DECKS_TOP_RESULTS)/6_final.def $(DECKS_LANE_RESULTS)/6_final.def

# Two gates on long Metal2 wires, one of them with a diode that only Metal3 joins: both must fail
antenna-strict-bad:
	@mkdir -p $(DECKS_BUILD)
	@if scripts/antenna_strict.sh bad tests/cases/antenna_bad.cif antenna_bad $(DECKS_BUILD)/antenna_bad \
	  > $(DECKS_BUILD)/antenna_bad.log 2>&1; then \
	  cat $(DECKS_BUILD)/antenna_bad.log; echo "FAIL the strict antenna check passed a bad input"; exit 1; fi
	@cat $(DECKS_BUILD)/antenna_bad.log
	@test $$(grep -c '^FAIL   Ant.b' $(DECKS_BUILD)/antenna_bad.log) -eq 2 \
	  || { echo "FAIL the strict antenna check did not flag both gates of the bad input"; exit 1; }
	@echo "antenna-strict-bad: the check failed on the bad input, as it must"

# Density
# The kit's density rules alone, on one thread. Its runner exits 1 on a marker as on a crash, so the
# target reads the deck's last line and counts the markers in the report itself.
define decks_density
	@rm -rf $(3) && mkdir -p $(3)
	nice -n 5 $(DECKS_PYTHON) $(DECKS_KIT_DRC)/run_drc.py --path=$(abspath $(1)) --topcell=$(2) \
	  --run_dir=$(abspath $(3)) --density_only --density_thr=1 > $(3)/density.log 2>&1 || true
	@grep -q 'density table completed' $(3)/density.log || { tail -5 $(3)/density.log; echo "density $(2): ERROR, the deck did not finish"; exit 1; }
	@grep -E 'Density % =' $(3)/density.log | sed 's/.*: //'
	@markers=$$(cat $(3)/*.lyrdb | grep -c '<item>'); \
	  echo "density $(2): $$markers markers in $$(grep -o "<category>'[^<]*" $(3)/*.lyrdb | sed "s/.*'//" | sort -u | tr '\n' ' ')"; \
	  test $$markers -eq 0 || { echo "density $(2): FAIL"; exit 1; }
endef

density: density-lane density-top

density-lane:
	$(call decks_density,$(DECKS_LANE_RESULTS)/6_final.gds,rgc_lane,$(DECKS_BUILD)/density_lane)

density-top:
	$(call decks_density,$(DECKS_TOP_RESULTS)/6_final.gds,rgc_top,$(DECKS_BUILD)/density_top)

density-fill-lane:
	$(call decks_density,$(DECKS_FILL)/rgc_lane.gds,rgc_lane,$(DECKS_BUILD)/density_fill_lane)

density-fill-top:
	$(call decks_density,$(DECKS_FILL)/rgc_top.gds,rgc_top,$(DECKS_BUILD)/density_fill_top)

# Metal fill
# Tiles on Metal1 to TopMetal1 in the lane's own top cell, clear of its SRAMs. The top takes the
# filled lane in place of the lane cell and fills the same layers around the lanes and its SRAMs.
# TopMetal2 gets none: the supply grid alone covers 52% of the die, and fill over the lanes took
# it past the rule's 70%.
fill: fill-lane fill-top

fill-lane:
	@mkdir -p $(DECKS_FILL)
	nice -n 5 $(DECKS_PYTHON) scripts/metal_fill.py $(DECKS_LANE_RESULTS)/6_final.gds $(DECKS_FILL)/rgc_lane.gds \
	  --top rgc_lane --hard 'RM_IHPSG13_*'

fill-top: fill-lane
	nice -n 5 $(DECKS_PYTHON) scripts/metal_fill.py $(DECKS_TOP_RESULTS)/6_final.gds $(DECKS_FILL)/rgc_top.gds \
	  --top rgc_top --hard 'RM_IHPSG13_*' --hard rgc_lane --replace rgc_lane=$(DECKS_FILL)/rgc_lane.gds

# Density, drc and lvs on the filled copies
# The top's run takes each lane as a black box on the filled lane's own run, so the lane goes first.
define decks_fill_check
	nice -n 5 signoff run $(1) -j 1 --only drc,lvs --out $(2) $(3) > $(2).log 2>&1 || true
	@grep -E '^(PASS|FAIL|ERROR) +(drc|lvs)|^FAIL |^  +note: (density|the kit)|^SIGNOFF' $(2).log
	@grep -q '^PASS  *lvs' $(2).log || { echo "fill: FAIL, lvs on the filled $(4), see $(2)"; exit 1; }
	@grep -q '^PASS  *drc' $(2).log || { echo "fill: FAIL, drc or density on the filled $(4), see $(2)/drc"; exit 1; }
endef

fill-check: fill-check-lane fill-check-top

fill-check-lane:
	$(call decks_fill_check,signoff/rgc_lane_fill.toml,$(DECKS_BUILD)/fill_lane,$(DECKS_LANE_VARS) \
	  -D lane_filled=$(DECKS_FILL)/rgc_lane.gds,lane)

fill-check-top:
	$(call decks_fill_check,signoff/rgc_top_fill.toml,$(DECKS_BUILD)/fill_top,-D lane_views=$(DECKS_LANE_VIEWS) \
	  -D lane_filled=$(DECKS_FILL)/rgc_lane.gds -D lane_report=$(DECKS_BUILD)/fill_lane/report.json \
	  -D top_synth=$(DECKS_TOP_SYNTH) -D top_results=$(DECKS_TOP_RESULTS) -D top_filled=$(DECKS_FILL)/rgc_top.gds,top)
