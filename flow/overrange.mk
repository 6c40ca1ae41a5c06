# Release 1.6: the residual overrange counter, a functional ECO on the routed top

# ECO sources
# rtl/, model/ and tb/ stay as the base layout was built from them. The ECO's RTL, model and bench
# changes stand in one patch, which is applied to a copy of the three folders. The copy is made
# again when the patch or a file that it starts from changes.
OVERRANGE_PATCH = eco/overrange.patch
OVERRANGE_SOURCE = build/eco/source
OVERRANGE_SOURCE_FOLDERS = rtl model tb

.PHONY: eco-source

eco-source: $(OVERRANGE_SOURCE)/patched.sha

$(OVERRANGE_SOURCE)/inputs.sha: FORCE
	$(call content_stamp,$@,$(OVERRANGE_PATCH) $(sort $(wildcard $(addsuffix /*,$(OVERRANGE_SOURCE_FOLDERS)))),$(OVERRANGE_SOURCE_FOLDERS))

$(OVERRANGE_SOURCE)/patched.sha: $(OVERRANGE_SOURCE)/inputs.sha
	@rm -rf $(addprefix $(OVERRANGE_SOURCE)/,$(OVERRANGE_SOURCE_FOLDERS))
	cp -r $(OVERRANGE_SOURCE_FOLDERS) $(OVERRANGE_SOURCE)/
	patch -p1 -s --no-backup-if-mismatch -d $(OVERRANGE_SOURCE) < $(OVERRANGE_PATCH)
	@cp $< $@

# ECO synthesis
# The counter is the new RTL's own module, and the read path's override is a module of the ECO's.
# Each is synthesized on its own with the top's settings, so that the logic already in the layout
# is not mapped anew.
OVERRANGE_BUILD = $(TOP_BUILD)/overrange
OVERRANGE_SYNTH = $(OVERRANGE_BUILD)/synth
OVERRANGE_SDC = eco/overrange.sdc
OVERRANGE_COUNTER_RTL = $(addprefix $(OVERRANGE_SOURCE)/rtl/,rgc_pkg.sv rgc_clock_gate.sv rgc_overrange.sv)
OVERRANGE_READ_RTL = $(addprefix $(OVERRANGE_SOURCE)/rtl/,rgc_pkg.sv rgc_top_pkg.sv) eco/rgc_overrange_read.sv
OVERRANGE_NETLISTS = $(OVERRANGE_SYNTH)/rgc_overrange/rgc_overrange.v $(OVERRANGE_SYNTH)/rgc_overrange_read/rgc_overrange_read.v

.PHONY: overrange-synth

overrange-synth: $(OVERRANGE_NETLISTS)

$(OVERRANGE_SYNTH)/inputs.sha: FORCE $(OVERRANGE_SOURCE)/patched.sha $(LANE_VIEW_FILES)
	$(call content_stamp,$@,$(OVERRANGE_COUNTER_RTL) $(OVERRANGE_READ_RTL) $(OVERRANGE_SDC) tools/synth.tcl tools/flow.mk,$(TOP_DONT_USE))

$(OVERRANGE_SYNTH)/rgc_overrange/rgc_overrange.v: $(OVERRANGE_SYNTH)/inputs.sha
	$(call synthesize,rgc_overrange,$(OVERRANGE_COUNTER_RTL),$(OVERRANGE_SDC),$(dir $@),$(TOP_LIBS),$(TOP_LEFS),$(TOP_DONT_USE))

$(OVERRANGE_SYNTH)/rgc_overrange_read/rgc_overrange_read.v: $(OVERRANGE_SYNTH)/inputs.sha
	$(call synthesize,rgc_overrange_read,$(OVERRANGE_READ_RTL),$(OVERRANGE_SDC),$(dir $@),$(TOP_LIBS),$(TOP_LEFS),$(TOP_DONT_USE))

# Start
# The base release's top after its hold ECO, copied aside before anything else runs, since the
# base's hold stage empties its own folder whenever it runs again.
OVERRANGE_START = $(OVERRANGE_BUILD)/start
OVERRANGE_START_FILES = $(addprefix $(OVERRANGE_START)/,$(ECO_FINAL_FILES))

.PHONY: overrange-start

overrange-start: $(OVERRANGE_START)/start.sha

$(OVERRANGE_START)/start.sha: $(TOP_ECO_RESULTS)/eco.done
	@mkdir -p $(OVERRANGE_START)
	@for file in $(ECO_FINAL_FILES); do cmp -s $(TOP_ECO_RESULTS)/$$file $(OVERRANGE_START)/$$file || cp $(TOP_ECO_RESULTS)/$$file $(OVERRANGE_START)/$$file; done
	$(call content_stamp,$@,$(OVERRANGE_START_FILES),start)

# Netlist before layout
# The base synthesis with the new modules joined by the layout ECO's own join script. Sign-off
# compares the ECO's final netlist with it.
OVERRANGE_NETLIST = $(OVERRANGE_BUILD)/netlist/rgc_top.v
OVERRANGE_JOIN = flow/rgc_top/overrange_join.tcl
OVERRANGE_JOIN_ENV = OVERRANGE_COUNTER_NETLIST=$(abspath $(word 1,$(OVERRANGE_NETLISTS))) \
                     OVERRANGE_READ_NETLIST=$(abspath $(word 2,$(OVERRANGE_NETLISTS)))

.PHONY: overrange-netlist

overrange-netlist: $(OVERRANGE_NETLIST)

$(OVERRANGE_NETLIST): $(TOP_NETLIST) $(OVERRANGE_NETLISTS) $(OVERRANGE_JOIN) flow/rgc_top/overrange_netlist.tcl
	@mkdir -p $(dir $@)
	JOIN_LIBS="$(TOP_LIBS)" JOIN_LEFS="$(TOP_ALL_LEFS)" JOIN_NETLIST=$(TOP_NETLIST) JOIN_OUT=$(abspath $@).next \
	  $(OVERRANGE_JOIN_ENV) $(LAYOUT_SHELL) flow/rgc_top/overrange_netlist.tcl > $(dir $@)join.log 2>&1 \
	  || { tail -20 $(dir $@)join.log; exit 1; }
	@grep '^overrange join:' $(dir $@)join.log
	mv $@.next $@

# Layout ECO
# The join, placement of the new cells, repair of their nets and the route of the joined nets run
# on the start database. The flow's final report and stream then write the variant's DEF, netlist,
# parasitics and GDS, with the final stage's TopMetal2 straps, as they do for the routed layout.
OVERRANGE_VARIANT = overrange
OVERRANGE_RESULTS = $(TOP_LAYOUT)/results/ihp-sg13g2/rgc_top/$(OVERRANGE_VARIANT)
OVERRANGE_LAYOUT_INPUTS = $(OVERRANGE_START_FILES) $(OVERRANGE_NETLISTS) $(OVERRANGE_JOIN) \
                          flow/rgc_top/overrange_eco.tcl flow/scripts/scan_swap.tcl flow/rgc_top/trunk_taper.tcl \
                          $(TOP_SDC) constraints/rgc_top.sdc $(TOP_CONFIG) tools/flow.mk

# Settings of the layout ECO
# The repair's setup margin stands well above the base's, because the global routes read the new
# paths about 0.7 ns faster than sign-off's extraction of the routed layout did (run eco-r2).
OVERRANGE_SETUP_MARGIN = 1.5
OVERRANGE_PLACE_DENSITY = 0.60
OVERRANGE_CLOCK_BUFFER = sg13g2_buf_8
OVERRANGE_TREE_REACH = 150
OVERRANGE_MAX_FANOUT = 8
OVERRANGE_TREE_BUFFER = sg13g2_buf_4
OVERRANGE_COUNT_CLOCK_LEAD = 1.0
OVERRANGE_SCAN_CHAINS = 8 9 10
OVERRANGE_SCAN_FLOP_MAP = sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2
OVERRANGE_SCAN_FLOPS = sg13g2_sdfrbp_1 sg13g2_sdfrbp_2
OVERRANGE_SETTINGS = $(ECO_ROUTING_LAYERS) $(LANE_FILL_CELLS) $(OVERRANGE_SETUP_MARGIN) $(OVERRANGE_PLACE_DENSITY) \
                     $(OVERRANGE_CLOCK_BUFFER) $(OVERRANGE_TREE_REACH) $(OVERRANGE_MAX_FANOUT) $(OVERRANGE_TREE_BUFFER) $(OVERRANGE_COUNT_CLOCK_LEAD) $(OVERRANGE_SCAN_CHAINS) $(OVERRANGE_SCAN_FLOP_MAP)

.PHONY: overrange-layout

overrange-layout: $(OVERRANGE_RESULTS)/overrange.done

$(OVERRANGE_BUILD)/layout_inputs.sha: FORCE $(OVERRANGE_START)/start.sha $(OVERRANGE_NETLISTS)
	$(call content_stamp,$@,$(OVERRANGE_LAYOUT_INPUTS),$(OVERRANGE_SETTINGS))

$(OVERRANGE_RESULTS)/overrange.done: $(OVERRANGE_BUILD)/layout_inputs.sha $(LANE_MERGE_GDS) $(LANE_FLOW_LEF)
	@rm -rf $(OVERRANGE_RESULTS) && mkdir -p $(OVERRANGE_RESULTS)
	cp $(OVERRANGE_START)/6_final.sdc $(OVERRANGE_RESULTS)/6_1_fill.sdc
	cp $(OVERRANGE_START)/6_final.sdc $(OVERRANGE_RESULTS)/6_final.sdc
	ECO_DB=$(abspath $(OVERRANGE_START)/6_final.odb) ECO_OUT=$(abspath $(OVERRANGE_RESULTS)) ECO_REPORTS=$(abspath $(OVERRANGE_RESULTS)) \
	ECO_LIBS_SLOW="$(TOP_CORNER_LIBS_slow)" ECO_LIBS_FAST="$(TOP_CORNER_LIBS_fast)" ECO_SDC=$(abspath $(TOP_SDC)) \
	ECO_FILL_CELLS="$(LANE_FILL_CELLS)" ECO_ROUTING_LAYERS=$(ECO_ROUTING_LAYERS) PLATFORM_DIR=$(PLATFORM_DIR) \
	ECO_JOIN_TCL=$(abspath $(OVERRANGE_JOIN)) ECO_COUNTER_NETLIST=$(abspath $(word 1,$(OVERRANGE_NETLISTS))) \
	ECO_READ_NETLIST=$(abspath $(word 2,$(OVERRANGE_NETLISTS))) ECO_SCAN_SWAP_TCL=$(abspath flow/scripts/scan_swap.tcl) \
	SCAN_FLOP_MAP="$(OVERRANGE_SCAN_FLOP_MAP)" SCAN_ENABLE_PORT=scan_en SCAN_IN_PORT=scan_in \
	ECO_SCAN_FLOPS="$(OVERRANGE_SCAN_FLOPS)" ECO_SCAN_CHAINS="$(OVERRANGE_SCAN_CHAINS)" ECO_CLOCK_BUFFER=$(OVERRANGE_CLOCK_BUFFER) \
	ECO_SETUP_MARGIN=$(OVERRANGE_SETUP_MARGIN) ECO_PLACE_DENSITY=$(OVERRANGE_PLACE_DENSITY) ECO_TREE_REACH_UM=$(OVERRANGE_TREE_REACH) ECO_MAX_FANOUT=$(OVERRANGE_MAX_FANOUT) ECO_TREE_BUFFER=$(OVERRANGE_TREE_BUFFER) ECO_COUNT_CLOCK_LEAD=$(OVERRANGE_COUNT_CLOCK_LEAD) \
	ECO_POST_ROUTE_TCL=$(abspath flow/rgc_top/trunk_taper.tcl) \
	  $(LAYOUT_SHELL) flow/rgc_top/overrange_eco.tcl > $(OVERRANGE_RESULTS)/overrange_eco.log 2>&1 \
	  || { tail -20 $(OVERRANGE_RESULTS)/overrange_eco.log; exit 1; }
	@grep '^overrange ' $(OVERRANGE_RESULTS)/overrange_eco.log
	$(call TOP_FLOW,do-6_report do-gds) FLOW_VARIANT=$(OVERRANGE_VARIANT) > $(OVERRANGE_RESULTS)/final.log 2>&1 || { tail -20 $(OVERRANGE_RESULTS)/final.log; exit 1; }
	@for file in $(ECO_FINAL_FILES); do test -s $(OVERRANGE_RESULTS)/$$file || { echo "overrange eco: no $$file written"; exit 1; }; done
	@touch $@


# Hold stage after the ECO
# The ECO's layout is extracted by sign-off afresh and goes through the same hold stage as the base
# layout, into a folder of its own. Sign-off, the views, the patterns and the hand-off read that
# folder.
OVERRANGE_FINAL_VARIANT = $(notdir $(TOP_RELEASE_RESULTS))
OVERRANGE_SIGNOFF = $(OVERRANGE_BUILD)/eco_signoff
OVERRANGE_PARASITICS = $(OVERRANGE_SIGNOFF)/parasitics
OVERRANGE_SIGNOFF_VARS = -D top_build=$(TOP_BUILD) -D top_results=$(OVERRANGE_RESULTS) -D lane_views=$(LANE_VIEWS) -D lane_gds=$(LANE_GDS)
OVERRANGE_FINAL_INPUTS = $(addprefix $(OVERRANGE_RESULTS)/,$(ECO_FINAL_FILES)) \
                         $(OVERRANGE_PARASITICS)/$(ECO_SPEF_slow) $(OVERRANGE_PARASITICS)/$(ECO_SPEF_fast) \
                         $(TOP_SDC) constraints/rgc_top.sdc $(foreach mode,$(ECO_MODES),constraints/rgc_top_$(mode).sdc) \
                         flow/rgc_top/trunk_taper.tcl flow/eco.mk flow/scripts/eco_check.tcl flow/scripts/eco_repair.tcl tools/flow.mk tools/eco.mk

.PHONY: top-release

top-release: $(TOP_RELEASE_RESULTS)/eco.done $(OVERRANGE_NETLIST)

$(OVERRANGE_PARASITICS)/$(ECO_SPEF_slow) $(OVERRANGE_PARASITICS)/$(ECO_SPEF_fast) &: $(OVERRANGE_RESULTS)/overrange.done
	$(call eco_parasitics,$(TOP_SIGNOFF),$(OVERRANGE_SIGNOFF_VARS),$(OVERRANGE_SIGNOFF))

$(OVERRANGE_BUILD)/final_inputs.sha: FORCE $(OVERRANGE_RESULTS)/overrange.done $(OVERRANGE_PARASITICS)/$(ECO_SPEF_slow) $(OVERRANGE_PARASITICS)/$(ECO_SPEF_fast)
	$(call content_stamp,$@,$(OVERRANGE_FINAL_INPUTS),$(ECO_HOLD_TARGET) $(ECO_HOLD_TRIGGER) $(ECO_HOLD_MARGIN) $(ECO_SETUP_MARGIN) $(ECO_ROUTING_LAYERS) $(LANE_FILL_CELLS) $(ECO_REPAIR_ARGS))

$(TOP_RELEASE_RESULTS)/eco.done: $(OVERRANGE_BUILD)/final_inputs.sha
	$(call eco_stage,rgc_top,$(OVERRANGE_RESULTS),$(TOP_RELEASE_RESULTS),$(OVERRANGE_PARASITICS),TOP_CORNER_LIBS_,$(TOP_SDC),constraints/rgc_top_MODE.sdc,$(call TOP_FLOW,do-6_report do-gds) FLOW_VARIANT=$(OVERRANGE_FINAL_VARIANT),$(abspath flow/rgc_top/trunk_taper.tcl))
