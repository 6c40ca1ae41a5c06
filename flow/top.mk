# rgc_top: synthesis with the lanes as black boxes, layout stages and the top's CI steps

TOP_BUILD = build/top
TOP_CONFIG = flow/rgc_top/config.mk
TOP_SDC = constraints/rgc_top_flow.sdc
TOP_DESIGN = designs/rgc_top.json
TOP_RTL ?= $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TOP_DESIGN) 2>/dev/null)
TOP_NETLIST = $(abspath $(TOP_BUILD)/synth/rgc_top.v)
TOP_LAYOUT = $(TOP_BUILD)/layout
TOP_RESULTS = $(TOP_LAYOUT)/results/ihp-sg13g2/rgc_top/base
TOP_LOGS = $(TOP_LAYOUT)/logs/ihp-sg13g2/rgc_top/base
TOP_ECO_RESULTS = $(TOP_LAYOUT)/results/ihp-sg13g2/rgc_top/$(ECO_VARIANT)
TOP_SRAM = RM_IHPSG13_2P_256x32_c2_bm_bist

# Lane views
# The lane's abstract and its timing view at each corner, written from the lane's ECO result, and its layout.
LANE_VIEWS ?= $(abspath $(LANE_BUILD)/views)
LANE_VIEW_FILES = $(LANE_VIEWS)/rgc_lane.lef $(foreach corner,slow fast typ,$(LANE_VIEWS)/rgc_lane_$(corner).lib)
# The lane's crosstalk views, late and early at the slow and fast corner (make lane-xtalk-views)
LANE_XTALK_VIEW_FILES = $(foreach corner,slow fast,$(foreach kind,late early,$(LANE_VIEWS)/rgc_lane_$(corner)_xtalk_$(kind).lib))
LANE_GDS ?= $(abspath $(LANE_ECO_RESULTS)/6_final.gds)

# From a clean build the lane is taken to its views first
$(LANE_VIEW_FILES) $(LANE_GDS) &:
	$(MAKE) --no-print-directory lane-views


# The lane's abstract as the top's layout reads it
# The abstract gives each input pin's gate area on the layer where the lane's own wiring reaches the
# gate (Metal5 or TopMetal1 for most pins), so the layout's antenna check and repair count no top
# wire below that layer against the pin. Sign-off's antenna check counts the gate on every layer,
# and found a 250 um Metal2 run into a lane pin at a ratio of 274.92 against 200, whose diode the
# router had joined on Metal3 (run grid-r2). The layout reads a copy that gives the gate area on
# every layer, so that it repairs what sign-off counts. The hand-off keeps the abstract as written.
LANE_FLOW_LEF = $(abspath $(TOP_BUILD)/lane_flow/rgc_lane.lef)

$(LANE_FLOW_LEF): $(LANE_VIEWS)/rgc_lane.lef
	@mkdir -p $(dir $@)
	sed -E 's/^( *ANTENNAGATEAREA [0-9.eE+-]+) LAYER [A-Za-z0-9]+ ;$$/\1 ;/' $< > $(dir $@)next.lef
	@! grep -q 'ANTENNAGATEAREA.*LAYER' $(dir $@)next.lef || { echo "lane flow LEF: a gate area kept its layer"; exit 1; }
	@test $$(grep -c ANTENNAGATEAREA $(dir $@)next.lef) -eq $$(grep -c ANTENNAGATEAREA $<) || { echo "lane flow LEF: gate areas lost"; exit 1; }
	$(call copy_on_change,$(dir $@)next.lef,$@)
	@rm -f $(dir $@)next.lef

# The lane's layout for the top's GDS merge, with the kit's cells and the SRAM left empty, since
# the merge reads those from the kit as well and would otherwise draw them twice.
LANE_MERGE_GDS = $(abspath $(TOP_BUILD)/lane_merge/rgc_lane.gds)
LANE_MERGE_LIBRARY = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(SRAM_DIR)/gds/$(TOP_SRAM).gds

$(LANE_MERGE_GDS): $(LANE_GDS) scripts/gds_merge_view.py
	@mkdir -p $(dir $@)
	python3 scripts/gds_merge_view.py --block $(LANE_GDS) --top rgc_lane --library $(LANE_MERGE_LIBRARY) --out $(dir $@)next.gds
	$(call copy_on_change,$(dir $@)next.gds,$@)
	@rm -f $(dir $@)next.gds

# Synthesis
# The lane's slow view stands in for its RTL, so each lane is a black box with the lane's timing.
TOP_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
           $(SRAM_DIR)/lib/$(TOP_SRAM)_slow_1p08V_125C.lib \
           $(LANE_VIEWS)/rgc_lane_slow.lib
TOP_LEFS = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_DIR)/lef/$(TOP_SRAM).lef $(LANE_VIEWS)/rgc_lane.lef
TOP_DONT_USE = $(LANE_DONT_USE)

.PHONY: top-synth top-floorplan top-place top-cts top-route top-final

$(TOP_BUILD)/synth/inputs.sha: FORCE $(LANE_VIEW_FILES)
	@test -n "$(TOP_RTL)" || { echo "no RTL for rgc_top ($(TOP_DESIGN))"; exit 1; }
	$(call content_stamp,$@,$(TOP_RTL) $(TOP_SDC) constraints/rgc_top.sdc $(LANE_VIEW_FILES) tools/synth.tcl tools/flow.mk,$(TOP_RTL) $(TOP_DONT_USE))

$(TOP_NETLIST): $(TOP_BUILD)/synth/inputs.sha
	$(call synthesize,rgc_top,$(TOP_RTL),$(TOP_SDC),$(TOP_BUILD)/synth,$(TOP_LIBS),$(TOP_LEFS),$(TOP_DONT_USE))

top-synth: $(TOP_NETLIST)

# Layout inputs
# Each stage database is removed when the scripts or settings that made it change, so that the
# flow makes it and all after it again. The flow's SDC sources the shared one from its own folder,
# so that one also stands beside the copy in the results.
.PHONY: top-layout-inputs
top-layout-inputs: $(TOP_NETLIST) $(LANE_GDS) $(LANE_MERGE_GDS) $(LANE_FLOW_LEF)
	@mkdir -p $(TOP_RESULTS) $(TOP_LOGS)
	$(call copy_on_change,$(TOP_NETLIST),$(TOP_RESULTS)/1_2_yosys.v)
	$(call copy_on_change,$(TOP_SDC),$(TOP_RESULTS)/1_2_yosys.sdc)
	$(call copy_on_change,constraints/rgc_top.sdc,$(TOP_RESULTS)/rgc_top.sdc)
	$(call stage_inputs,$(TOP_RESULTS)/1_synth.odb,$(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_2_yosys.sdc constraints/rgc_top.sdc $(LANE_VIEW_FILES) $(LANE_FLOW_LEF) tools/flow.mk)
	$(call stage_inputs,$(TOP_RESULTS)/2_1_floorplan.odb,$(TOP_CONFIG) flow/scripts/tracks.tcl flow/scripts/fastroute.tcl flow/scripts/scan_swap.tcl)
	$(call stage_inputs,$(TOP_RESULTS)/2_2_floorplan_macro.odb,flow/rgc_top/floorplan.tcl flow/rgc_top/pins.tcl)
	$(call stage_inputs,$(TOP_RESULTS)/2_3_floorplan_tapcell.odb,flow/rgc_top/rows.tcl)
	$(call stage_inputs,$(TOP_RESULTS)/2_4_floorplan_pdn.odb,flow/rgc_top/pdn.tcl flow/rgc_top/taps.tcl)
	$(call stage_inputs,$(TOP_RESULTS)/3_1_place_gp_skip_io.odb,flow/scripts/scan_stitch.tcl)
	$(call stage_inputs,$(TOP_RESULTS)/3_5_place_dp.odb,flow/scripts/place_checks.tcl)
	$(call stage_inputs,$(TOP_RESULTS)/4_1_cts.odb,flow/rgc_top/clock_trunk.tcl flow/scripts/post_cts.tcl flow/scripts/corner_rc.tcl)
	$(call stage_inputs,$(TOP_RESULTS)/5_1_grt.odb,flow/rgc_top/pre_route.tcl flow/scripts/corner_rc.tcl flow/scripts/clock_spacing.tcl flow/scripts/signal_spacing.tcl flow/scripts/antenna_margin.tcl)
	$(call stage_inputs,$(TOP_RESULTS)/5_2_route.odb,flow/rgc_top/trunk_taper.tcl)
	$(call stage_inputs,$(TOP_RESULTS)/6_final.gds,$(LANE_MERGE_GDS))

# As for the lane, the flow's KLayout check is taken as done, or the flow streams the GDS again on
# every call with a new time stamp, and the ECO stage, which reads it, is redone each time.
TOP_FLOW = $(call layout_flow,$(TOP_CONFIG),$(TOP_LAYOUT),$(1)) TOP_NETLIST=$(TOP_NETLIST) LANE_VIEWS=$(LANE_VIEWS) LANE_FLOW_LEF=$(LANE_FLOW_LEF) LANE_MERGE_GDS=$(LANE_MERGE_GDS) -o check-klayout

top-floorplan: top-layout-inputs
	$(call TOP_FLOW,floorplan)

top-place: top-layout-inputs
	$(call TOP_FLOW,place)

top-cts: top-layout-inputs
	$(call TOP_FLOW,cts)

top-route: top-layout-inputs
	$(call TOP_FLOW,route)

top-final: top-layout-inputs
	$(call TOP_FLOW,finish)

# CI steps on the placed top
TOP_PLACED_DB = $(TOP_RESULTS)/3_place.odb
TOP_PLACED_DEF = $(TOP_RESULTS)/3_place.def
TOP_FLOORPLAN_DEF = $(TOP_RESULTS)/2_floorplan.def
TOP_MODE_SDC = $(foreach mode,func bist shift,$(abspath constraints/rgc_top_$(mode).sdc))
TOP_ALL_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(TOP_LEFS)
TOP_SIGNOFF = signoff/rgc_top.toml

.PHONY: top-layout-checks top-early top-check-floorplan top-check-floorplan-bad top-ci

top-layout-checks: top-place
	$(call layout_checks,$(TOP_PLACED_DB),$(abspath $(TOP_SDC)) $(TOP_MODE_SDC),$(TOP_ALL_LEFS),$(TOP_LIBS),$(TOP_LAYOUT_CHECKS_ALLOW))

top-early: top-place
	signoff run $(TOP_SIGNOFF) --early $(TOP_PLACED_DEF)

check_top_floorplan = START_DEF=$(abspath $(1)) PLACED_DEF=$(abspath $(2)) FLOW_SETTINGS=$(abspath $(TOP_CONFIG)) \
	CHECK_LEFS="$(TOP_ALL_LEFS)" $(LAYOUT_SHELL) scripts/check_top_floorplan.tcl

top-check-floorplan: top-place
	$(call check_top_floorplan,$(TOP_FLOORPLAN_DEF),$(TOP_PLACED_DEF))

# A floorplan that breaks the targets: a lane turned the wrong way and a residual pin on the west edge
top-check-floorplan-bad:
	@mkdir -p $(TOP_BUILD)
	@if $(call check_top_floorplan,tests/cases/top_floorplan_bad.def,tests/cases/top_floorplan_bad.def) \
	  > $(TOP_BUILD)/check_floorplan_bad.log 2>&1; then \
	  echo "check_top_floorplan passed a bad floorplan"; exit 1; \
	fi
	@grep -E '^FAIL|faults$$' $(TOP_BUILD)/check_floorplan_bad.log
	@grep -q '^FAIL u_lane1 is R0, MY expected' $(TOP_BUILD)/check_floorplan_bad.log
	@grep -q '^FAIL res_data\[0\] is on the west edge' $(TOP_BUILD)/check_floorplan_bad.log
	@grep -q '^check_top_floorplan: [0-9]* faults' $(TOP_BUILD)/check_floorplan_bad.log
	@echo "check_top_floorplan refused the bad floorplan for its lane and its pin"

# The lane is taken to its views first, so that the top is synthesized and placed against the
# lane's own timing and abstract.
top-ci:
	$(MAKE) --no-print-directory lane-views
	$(MAKE) --no-print-directory top-early
	$(MAKE) --no-print-directory top-layout-checks
	$(MAKE) --no-print-directory top-check-floorplan
	$(MAKE) --no-print-directory top-check-floorplan-bad

# Hand-off views of the routed top
# As for the lane, each corner's timing view and parasitics come from a session of their own, and
# the SDC is read without its driving cell. The lanes are timed by their own views at each corner.
TOP_VIEWS_DIR = $(TOP_BUILD)/views
TOP_FINAL_DB = $(TOP_ECO_RESULTS)/6_final.odb
TOP_CORNER_LIBS_slow = $(LANE_CORNER_LIBS_slow) $(LANE_VIEWS)/rgc_lane_slow.lib
TOP_CORNER_LIBS_typ = $(LANE_CORNER_LIBS_typ) $(LANE_VIEWS)/rgc_lane_typ.lib
TOP_CORNER_LIBS_fast = $(LANE_CORNER_LIBS_fast) $(LANE_VIEWS)/rgc_lane_fast.lib
# With coupling, the ECO stage times the lanes by their crosstalk views: late arrivals by the view
# from the lane's parasitics with coupling at twice its value, early ones by the view without it.
# One view could not serve both, since the view's clock-to-output arcs come from late arrivals only.
TOP_CORNER_LIBS_XTALK_slow = $(LANE_CORNER_LIBS_slow)
TOP_CORNER_LIBS_XTALK_fast = $(LANE_CORNER_LIBS_fast)
TOP_CORNER_LIBS_LATE_slow = $(LANE_VIEWS)/rgc_lane_slow_xtalk_late.lib
TOP_CORNER_LIBS_EARLY_slow = $(LANE_VIEWS)/rgc_lane_slow_xtalk_early.lib
TOP_CORNER_LIBS_LATE_fast = $(LANE_VIEWS)/rgc_lane_fast_xtalk_late.lib
TOP_CORNER_LIBS_EARLY_fast = $(LANE_VIEWS)/rgc_lane_fast_xtalk_early.lib

.PHONY: top-views top-handoff

top-views: top-eco
	@mkdir -p $(TOP_VIEWS_DIR)
	VIEW_DIR=$(TOP_VIEWS_DIR) VIEW_DB=$(TOP_FINAL_DB) VIEW_FILL_CELLS="$(LANE_FILL_CELLS)" \
	  $(LAYOUT_SHELL) flow/rgc_top/abstract.tcl > $(TOP_VIEWS_DIR)/abstract.log 2>&1 \
	  || { tail -20 $(TOP_VIEWS_DIR)/abstract.log; exit 1; }
	@for corner in slow typ fast; do \
	  case $$corner in \
	    slow) libs="$(TOP_CORNER_LIBS_slow)"; scale=$(LANE_CAP_SCALE_slow);; \
	    typ) libs="$(TOP_CORNER_LIBS_typ)"; scale=$(LANE_CAP_SCALE_typ);; \
	    fast) libs="$(TOP_CORNER_LIBS_fast)"; scale=$(LANE_CAP_SCALE_fast);; \
	  esac; \
	  echo "top views: $$corner"; \
	  VIEW_CORNER=$$corner VIEW_DIR=$(TOP_VIEWS_DIR) VIEW_DB=$(TOP_FINAL_DB) VIEW_LIBS="$$libs" \
	  VIEW_SDC=$(TOP_SDC) VIEW_RULES=$(LANE_RCX_RULES) VIEW_CAP_SCALE=$$scale \
	  $(LAYOUT_SHELL) flow/rgc_top/views.tcl > $(TOP_VIEWS_DIR)/views_$$corner.log 2>&1 \
	  || { tail -20 $(TOP_VIEWS_DIR)/views_$$corner.log; exit 1; }; \
	  grep -A8 '^rise -> rise' $(TOP_VIEWS_DIR)/views_$$corner.log; \
	done

TOP_HANDOFF_DIR = build/handoff/rgc_top

top-handoff: top-views
	@rm -rf $(TOP_HANDOFF_DIR) && mkdir -p $(TOP_HANDOFF_DIR)
	cp $(TOP_ECO_RESULTS)/6_final.gds $(TOP_HANDOFF_DIR)/rgc_top.gds
	cp $(TOP_VIEWS_DIR)/rgc_top.lef $(TOP_VIEWS_DIR)/rgc_top.v $(TOP_HANDOFF_DIR)/
	cp $(foreach corner,slow typ fast,$(TOP_VIEWS_DIR)/rgc_top_$(corner).lib $(TOP_VIEWS_DIR)/rgc_top_$(corner).spef) $(TOP_HANDOFF_DIR)/
	@for mode in func bist shift; do for corner in slow typ fast; do \
	  case $$corner in \
	    slow) libs="$(TOP_CORNER_LIBS_slow)";; \
	    typ) libs="$(TOP_CORNER_LIBS_typ)";; \
	    fast) libs="$(TOP_CORNER_LIBS_fast)";; \
	  esac; \
	  sdc=$(TOP_HANDOFF_DIR)/rgc_top_$${mode}_$$corner.sdc; \
	  HANDOFF_DESIGN=rgc_top HANDOFF_NETLIST=$(TOP_VIEWS_DIR)/rgc_top.v HANDOFF_SPEF=$(TOP_VIEWS_DIR)/rgc_top_$$corner.spef \
	  HANDOFF_LIBS="$$libs" HANDOFF_MODE_SDC=constraints/rgc_top_$$mode.sdc HANDOFF_CORNER=$$corner HANDOFF_OUT=$$sdc \
	  HANDOFF_COMMIT=$$(git rev-parse HEAD) sta -no_init -no_splash -exit scripts/handoff_sdc.tcl > $$sdc.log 2>&1 \
	  || { tail -20 $$sdc.log; exit 1; }; \
	  tail -1 $$sdc.log; rm $$sdc.log; \
	done; done
	scripts/handoff_manifest.sh rgc_top $(TOP_HANDOFF_DIR)
	cd $(TOP_HANDOFF_DIR) && sha256sum * > SHA256SUMS
	@echo "top hand-off in $(TOP_HANDOFF_DIR)"

# Picture of the routed top
TOP_PICTURE = doc/images/rgc_top.png

.PHONY: top-picture
top-picture: top-eco
	@mkdir -p $(dir $(TOP_PICTURE)) $(TOP_BUILD)/picture
	PICTURE_LEFS="$(TOP_ALL_LEFS)" PICTURE_DEF=$(abspath $(TOP_ECO_RESULTS)/6_final.def) \
	  PICTURE_PNG=$(abspath $(TOP_BUILD)/picture/rgc_top_full.png) QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init flow/scripts/lane_picture.tcl > $(TOP_BUILD)/picture/picture.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/picture/picture.log; exit 1; }
	magick $(TOP_BUILD)/picture/rgc_top_full.png -colors 48 -define png:compression-level=9 $(TOP_PICTURE)
