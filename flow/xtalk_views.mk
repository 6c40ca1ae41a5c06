# Lane timing views under the crosstalk check
# The model writer takes each clock-to-output arc from late arrivals, so one view per corner would
# give the top's hold the lane's arcs at factor 2. Each corner gets two: the late view from the
# lane's copy at factor 2 and the early view from its copy without coupling. The top's crosstalk
# sessions read the late view for late arrivals and the early one for early arrivals.
XTALK_VIEWS = $(foreach corner,slow fast,$(foreach side,late early,$(LANE_VIEWS_DIR)/rgc_lane_$(corner)_xtalk_$(side).lib))

.PHONY: lane-xtalk-views
lane-xtalk-views: $(XTALK_VIEWS)

$(XTALK_DIR)/lane/extracted.spef: $(CHECK_LANE_DB)
	$(call xtalk_extract,$(CHECK_LANE_DB),$(XTALK_DIR)/lane,rgc_lane)

# One view: $(1) corner, $(2) late or early
define xtalk_view
	@mkdir -p $(LANE_VIEWS_DIR)
	@VIEW_CORNER=$(1) VIEW_OUT=$(LANE_VIEWS_DIR)/rgc_lane_$(1)_xtalk_$(2).lib VIEW_LIBS="$(CHECK_LIBS_$(1))" \
	  VIEW_NETLIST=$(XTALK_DIR)/lane/netlist.v VIEW_SPEF=$(XTALK_DIR)/lane/$(2)_$(1).spef VIEW_SDC=$(LANE_SDC) \
	  $(CHECK_STA) -no_init -exit -threads 1 scripts/lane_xtalk_views.tcl > $(LANE_VIEWS_DIR)/xtalk_$(1)_$(2).log 2>&1 \
	  || { tail -20 $(LANE_VIEWS_DIR)/xtalk_$(1)_$(2).log; exit 1; }
	@grep -q 'written$$' $(LANE_VIEWS_DIR)/xtalk_$(1)_$(2).log && test -s $(LANE_VIEWS_DIR)/rgc_lane_$(1)_xtalk_$(2).lib \
	  || { echo "FAIL lane crosstalk views: no rgc_lane_$(1)_xtalk_$(2).lib"; exit 1; }
	@echo "lane crosstalk views: rgc_lane_$(1)_xtalk_$(2).lib from $(2)_$(1).spef"
endef

$(LANE_VIEWS_DIR)/rgc_lane_%_xtalk_late.lib: $(XTALK_DIR)/lane/extracted.spef scripts/lane_xtalk_views.tcl
	$(call xtalk_view,$*,late)

$(LANE_VIEWS_DIR)/rgc_lane_%_xtalk_early.lib: $(XTALK_DIR)/lane/extracted.spef scripts/lane_xtalk_views.tcl
	$(call xtalk_view,$*,early)
