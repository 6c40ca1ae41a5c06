# rgc_lane: synthesis, layout stages and the lane's CI steps

LANE_BUILD = build/lane
LANE_CONFIG = flow/rgc_lane/config.mk
LANE_SDC = constraints/rgc_lane.sdc
LANE_DESIGN = designs/rgc_lane.json
LANE_RTL ?= $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(LANE_DESIGN) 2>/dev/null)
LANE_NETLIST = $(abspath $(LANE_BUILD)/synth/rgc_lane.v)
LANE_LAYOUT = $(LANE_BUILD)/layout
LANE_RESULTS = $(LANE_LAYOUT)/results/ihp-sg13g2/rgc_lane/base
# The ECO stage's copy or repair of the routed layout, which the views, the hand-off and sign-off take
ECO_VARIANT = eco
LANE_ECO_RESULTS = $(LANE_LAYOUT)/results/ihp-sg13g2/rgc_lane/$(ECO_VARIANT)
LANE_SRAM = RM_IHPSG13_2P_256x32_c2_bm_bist

# Synthesis
# Every register maps to sg13g2_dfrbp_1, which the scan swap turns into sg13g2_sdfrbp_1.
LANE_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
            $(SRAM_DIR)/lib/$(LANE_SRAM)_slow_1p08V_125C.lib
LANE_LEFS = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_DIR)/lef/$(LANE_SRAM).lef
LANE_DONT_USE = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dfrbpq_1 sg13g2_dfrbpq_2 \
                sg13g2_sdfbbp_1 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 \
                sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1

.PHONY: lane-synth lane-floorplan lane-place lane-cts lane-route lane-final

$(LANE_BUILD)/synth/inputs.sha: FORCE
	@test -n "$(LANE_RTL)" || { echo "no RTL for rgc_lane ($(LANE_DESIGN))"; exit 1; }
	$(call content_stamp,$@,$(LANE_RTL) $(LANE_SDC) tools/synth.tcl tools/flow.mk,$(LANE_RTL) $(LANE_DONT_USE))

$(LANE_NETLIST): $(LANE_BUILD)/synth/inputs.sha
	$(call synthesize,rgc_lane,$(LANE_RTL),$(LANE_SDC),$(LANE_BUILD)/synth,$(LANE_LIBS),$(LANE_LEFS),$(LANE_DONT_USE))

lane-synth: $(LANE_NETLIST)

# Layout inputs
# The flow's own make follows file times between its stages. Here each stage database is removed
# when the scripts or settings that made it change, so that the flow makes it and all after it again.
.PHONY: lane-layout-inputs
lane-layout-inputs: $(LANE_NETLIST)
	@mkdir -p $(LANE_RESULTS)
	$(call copy_on_change,$(LANE_NETLIST),$(LANE_RESULTS)/1_2_yosys.v)
	$(call copy_on_change,$(LANE_SDC),$(LANE_RESULTS)/1_2_yosys.sdc)
	$(call stage_inputs,$(LANE_RESULTS)/1_synth.odb,$(LANE_RESULTS)/1_2_yosys.v $(LANE_RESULTS)/1_2_yosys.sdc tools/flow.mk)
	$(call stage_inputs,$(LANE_RESULTS)/2_1_floorplan.odb,$(LANE_CONFIG) flow/scripts/tracks.tcl flow/scripts/fastroute.tcl flow/scripts/scan_swap.tcl)
	$(call stage_inputs,$(LANE_RESULTS)/2_2_floorplan_macro.odb,flow/scripts/lane_macros.tcl)
	$(call stage_inputs,$(LANE_RESULTS)/2_3_floorplan_tapcell.odb,flow/scripts/macro_rows.tcl)
	$(call stage_inputs,$(LANE_RESULTS)/2_4_floorplan_pdn.odb,flow/scripts/lane_grid.tcl flow/scripts/supply_check.tcl)
	$(call stage_inputs,$(LANE_RESULTS)/3_1_place_gp_skip_io.odb,flow/scripts/scan_stitch.tcl)
	$(call stage_inputs,$(LANE_RESULTS)/3_2_place_iop.odb,flow/scripts/lane_pins.tcl)
	$(call stage_inputs,$(LANE_RESULTS)/3_5_place_dp.odb,flow/scripts/place_checks.tcl)
	$(call stage_inputs,$(LANE_RESULTS)/4_1_cts.odb,flow/scripts/post_cts.tcl flow/scripts/corner_rc.tcl)
	$(call stage_inputs,$(LANE_RESULTS)/5_1_grt.odb,flow/scripts/lane_pre_route.tcl flow/scripts/corner_rc.tcl flow/scripts/clock_spacing.tcl flow/scripts/signal_spacing.tcl)

# The flow streams the GDS again on every call, with a new time stamp, unless its KLayout check is
# taken as done. The GDS then changes only with the layout, and stays the file that sign-off judged.
LANE_FLOW = $(call layout_flow,$(LANE_CONFIG),$(LANE_LAYOUT),$(1)) LANE_NETLIST=$(LANE_NETLIST) -o check-klayout

lane-floorplan: lane-layout-inputs
	$(call LANE_FLOW,floorplan)

lane-place: lane-layout-inputs
	$(call LANE_FLOW,place)

lane-cts: lane-layout-inputs
	$(call LANE_FLOW,cts)

lane-route: lane-layout-inputs
	$(call LANE_FLOW,route)

lane-final: lane-layout-inputs
	$(call LANE_FLOW,finish)

# CI steps on the placed lane
LANE_PLACED_DB = $(LANE_RESULTS)/3_place.odb
LANE_PLACED_DEF = $(LANE_RESULTS)/3_place.def
LANE_FLOORPLAN_DEF = $(LANE_RESULTS)/2_floorplan.def
LANE_MODE_SDC = $(foreach mode,func bist shift,$(abspath constraints/rgc_lane_$(mode).sdc))
LANE_ALL_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(LANE_LEFS)
LANE_SIGNOFF = signoff/rgc_lane.toml

.PHONY: lane-layout-checks lane-equivalence lane-early lane-check-floorplan lane-check-floorplan-bad lane-ci

lane-layout-checks: lane-place
	$(call layout_checks,$(LANE_PLACED_DB),$(abspath $(LANE_SDC)) $(LANE_MODE_SDC),$(LANE_ALL_LEFS),$(LANE_LIBS))

lane-equivalence: lane-place
	$(call equivalence,rgc_lane,$(LANE_RTL),$(LANE_PLACED_DB),$(LANE_BUILD)/equivalence,$(LANE_LIBS),$(LANE_BUILD)/synth/stages,$(LANE_ALL_LEFS),scan_out,scan_en)

lane-early: lane-place
	signoff run $(LANE_SIGNOFF) --early $(LANE_PLACED_DEF)

lane-check-floorplan: lane-place
	$(call check_floorplan,$(LANE_FLOORPLAN_DEF),$(LANE_PLACED_DEF),$(LANE_CONFIG),$(LANE_ALL_LEFS))

# A floorplan that breaks the targets, with an SRAM facing north and a port on the west edge
lane-check-floorplan-bad:
	@mkdir -p $(LANE_BUILD)
	@if $(call check_floorplan,tests/cases/lane_floorplan_bad.def,tests/cases/lane_floorplan_bad.def,$(LANE_CONFIG),$(LANE_ALL_LEFS)) \
	  > $(LANE_BUILD)/check_floorplan_bad.log 2>&1; then \
	  echo "check_floorplan passed a bad floorplan"; exit 1; \
	fi
	@grep -E '^FAIL|faults$$' $(LANE_BUILD)/check_floorplan_bad.log
	@grep -q '^FAIL u_tap1.u_even.u_macro (MX) has pins away from its south edge' $(LANE_BUILD)/check_floorplan_bad.log
	@grep -q '^FAIL 1 ports off the south edge' $(LANE_BUILD)/check_floorplan_bad.log
	@grep -q '^check_floorplan: [0-9]* faults' $(LANE_BUILD)/check_floorplan_bad.log
	@echo "check_floorplan refused the bad floorplan for its SRAM and its port"

lane-ci: lane-place
	$(MAKE) --no-print-directory lane-layout-checks
	$(MAKE) --no-print-directory lane-equivalence
	$(MAKE) --no-print-directory lane-early
	$(MAKE) --no-print-directory lane-check-floorplan
	$(MAKE) --no-print-directory lane-check-floorplan-bad

# Hand-off views of the routed lane
# Each corner's timing view and parasitics come from a session of their own, and the SDC is read
# without its driving cell. The extraction rules are the kit's, with capacitance scaled per corner.
LANE_VIEWS_DIR = $(LANE_BUILD)/views
LANE_FINAL_DB = $(LANE_ECO_RESULTS)/6_final.odb
LANE_RCX_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
LANE_FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
LANE_CORNER_LIBS_slow = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_DIR)/lib/$(LANE_SRAM)_slow_1p08V_125C.lib
LANE_CORNER_LIBS_typ = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(SRAM_DIR)/lib/$(LANE_SRAM)_typ_1p20V_25C.lib
LANE_CORNER_LIBS_fast = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_DIR)/lib/$(LANE_SRAM)_fast_1p32V_m55C.lib
# The ECO stage's timing with coupling reads the same files
LANE_CORNER_LIBS_XTALK_slow = $(LANE_CORNER_LIBS_slow)
LANE_CORNER_LIBS_XTALK_fast = $(LANE_CORNER_LIBS_fast)
LANE_CAP_SCALE_slow = 1.12
LANE_CAP_SCALE_typ = 1
LANE_CAP_SCALE_fast = 0.88

.PHONY: lane-views lane-handoff

# The views are written into a folder of their own and copied over only where their content
# changed, so that a later call leaves the top's inputs with their dates and the top is not redone.
LANE_VIEW_NAMES = rgc_lane.lef rgc_lane.v $(foreach corner,slow typ fast,rgc_lane_$(corner).lib rgc_lane_$(corner).spef)

lane-views: lane-eco
	@rm -rf $(LANE_VIEWS_DIR)/next && mkdir -p $(LANE_VIEWS_DIR)/next
	VIEW_DIR=$(LANE_VIEWS_DIR)/next VIEW_DB=$(LANE_FINAL_DB) VIEW_FILL_CELLS="$(LANE_FILL_CELLS)" \
	  $(LAYOUT_SHELL) flow/scripts/lane_abstract.tcl > $(LANE_VIEWS_DIR)/abstract.log 2>&1 \
	  || { tail -20 $(LANE_VIEWS_DIR)/abstract.log; exit 1; }
	@for corner in slow typ fast; do \
	  case $$corner in \
	    slow) libs="$(LANE_CORNER_LIBS_slow)"; scale=$(LANE_CAP_SCALE_slow);; \
	    typ) libs="$(LANE_CORNER_LIBS_typ)"; scale=$(LANE_CAP_SCALE_typ);; \
	    fast) libs="$(LANE_CORNER_LIBS_fast)"; scale=$(LANE_CAP_SCALE_fast);; \
	  esac; \
	  echo "lane views: $$corner"; \
	  VIEW_CORNER=$$corner VIEW_DIR=$(LANE_VIEWS_DIR)/next VIEW_DB=$(LANE_FINAL_DB) VIEW_LIBS="$$libs" \
	  VIEW_SDC=$(LANE_SDC) VIEW_RULES=$(LANE_RCX_RULES) VIEW_CAP_SCALE=$$scale \
	  $(LAYOUT_SHELL) flow/scripts/lane_views.tcl > $(LANE_VIEWS_DIR)/views_$$corner.log 2>&1 \
	  || { tail -20 $(LANE_VIEWS_DIR)/views_$$corner.log; exit 1; }; \
	  grep -A8 '^rise -> rise' $(LANE_VIEWS_DIR)/views_$$corner.log; \
	done
	@for name in $(LANE_VIEW_NAMES); do \
	  test -s $(LANE_VIEWS_DIR)/next/$$name || { echo "lane views: no $$name written"; exit 1; }; \
	  cmp -s $(LANE_VIEWS_DIR)/next/$$name $(LANE_VIEWS_DIR)/$$name || cp $(LANE_VIEWS_DIR)/next/$$name $(LANE_VIEWS_DIR)/$$name; \
	done
	@rm -rf $(LANE_VIEWS_DIR)/next

# Everything the chip integrator takes: layout, abstract, timing views, netlist, parasitics and constraints
LANE_HANDOFF_DIR = build/handoff/rgc_lane

lane-handoff: lane-views lane-xtalk-views
	@rm -rf $(LANE_HANDOFF_DIR) && mkdir -p $(LANE_HANDOFF_DIR)
	cp $(LANE_ECO_RESULTS)/6_final.gds $(LANE_HANDOFF_DIR)/rgc_lane.gds
	cp $(LANE_VIEWS_DIR)/rgc_lane.lef $(LANE_VIEWS_DIR)/rgc_lane.v $(LANE_HANDOFF_DIR)/
	cp $(foreach corner,slow typ fast,$(LANE_VIEWS_DIR)/rgc_lane_$(corner).lib $(LANE_VIEWS_DIR)/rgc_lane_$(corner).spef) $(LANE_HANDOFF_DIR)/
	cp $(foreach corner,slow fast,$(foreach kind,late early,$(LANE_VIEWS_DIR)/rgc_lane_$(corner)_xtalk_$(kind).lib)) $(LANE_HANDOFF_DIR)/
	@for mode in func bist shift; do for corner in slow typ fast; do \
	  case $$corner in \
	    slow) libs="$(LANE_CORNER_LIBS_slow)";; \
	    typ) libs="$(LANE_CORNER_LIBS_typ)";; \
	    fast) libs="$(LANE_CORNER_LIBS_fast)";; \
	  esac; \
	  sdc=$(LANE_HANDOFF_DIR)/rgc_lane_$${mode}_$$corner.sdc; \
	  HANDOFF_DESIGN=rgc_lane HANDOFF_NETLIST=$(LANE_VIEWS_DIR)/rgc_lane.v HANDOFF_SPEF=$(LANE_VIEWS_DIR)/rgc_lane_$$corner.spef \
	  HANDOFF_LIBS="$$libs" HANDOFF_MODE_SDC=constraints/rgc_lane_$$mode.sdc HANDOFF_CORNER=$$corner HANDOFF_OUT=$$sdc \
	  HANDOFF_COMMIT=$$(git rev-parse HEAD) sta -no_init -no_splash -exit scripts/handoff_sdc.tcl > $$sdc.log 2>&1 \
	  || { tail -20 $$sdc.log; exit 1; }; \
	  tail -1 $$sdc.log; rm $$sdc.log; \
	done; done
	scripts/handoff_manifest.sh rgc_lane $(LANE_HANDOFF_DIR)
	cd $(LANE_HANDOFF_DIR) && sha256sum * > SHA256SUMS
	@echo "lane hand-off in $(LANE_HANDOFF_DIR)"

# Layout picture for the documents
# The picture is drawn without a display and reduced to 48 colours to keep it small.
LANE_PICTURE = doc/images/rgc_lane.png

.PHONY: lane-picture
lane-picture: lane-eco
	@mkdir -p $(dir $(LANE_PICTURE)) $(LANE_BUILD)/picture
	PICTURE_LEFS="$(LANE_ALL_LEFS)" PICTURE_DEF=$(abspath $(LANE_ECO_RESULTS)/6_final.def) \
	  PICTURE_PNG=$(abspath $(LANE_BUILD)/picture/rgc_lane_full.png) QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init flow/scripts/lane_picture.tcl > $(LANE_BUILD)/picture/picture.log 2>&1 \
	  || { tail -20 $(LANE_BUILD)/picture/picture.log; exit 1; }
	magick $(LANE_BUILD)/picture/rgc_lane_full.png -colors 48 -define png:compression-level=9 $(LANE_PICTURE)
