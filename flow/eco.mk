# ECO stage on the routed layouts: hold repair against sign-off's own parasitics

# Targets
# While the repair runs, the new cells' wires are missing from sign-off's parasitics, so the
# repair aims at twice the hold that the stage must reach. It must leave setup at the slow corner
# above its own floor.
# The stage repairs a level whose worst hold is under ECO_HOLD_TRIGGER: the flat check counts the
# port budgets from the mean clock arrival over both levels' registers, and there the top's input
# port registers read up to 0.06 ns less hold than at the top's own level, so the level needs about
# 0.09 ns for 0.03 ns flat.
ECO_VARIANT ?= eco
ECO_HOLD_TARGET = 0.03
ECO_HOLD_TRIGGER = 0.09
ECO_HOLD_MARGIN = 0.12
ECO_SETUP_MARGIN = 0.15
ECO_MODES = func bist shift

# Crosstalk
# The repair also reads the crosstalk check's parasitics: coupling grounded at twice its value for
# late arrivals and left out for early ones. The stage repairs a level that misses setup or hold or
# the constraints' transition limit under them, and aims at these margins, since new wires are not
# yet extracted while it repairs.
COUPLING_LATE = 2
COUPLING_EARLY = 0
ECO_COUPLED_SETUP_MARGIN = 0.2
ECO_COUPLED_HOLD_MARGIN = 0.05

# Each round repairs on the extraction of the round before, and the last round only times. The
# repair estimates the wires of the cells that it adds without their coupling: on the routed top
# its first round ended at setup -0.02 ns and hold +0.05 ns by its own timing, and read -0.24 ns
# and -0.33 ns once routed and extracted; the second round took hold to +0.05 ns.
ECO_ROUNDS = 4
ECO_ROUND_LIST = $(shell seq 1 $(ECO_ROUNDS))
ECO_CORNERS = slow fast
ECO_ROUTING_LAYERS = Metal2-TopMetal1

# Options of the layout tool's own for the repair
include tools/eco.mk

# Sign-off's parasitics of the routed layout, one file a corner
# Sign-off extracts them from the routed DEF in a run of their own, which reads the layout of the
# flow's base variant instead of the ECO's.
ECO_SPEF_slow = slow_1p08V_125C.spef
ECO_SPEF_fast = fast_1p32V_m40C.spef
LANE_ECO_SIGNOFF = $(LANE_LAYOUT)/eco_signoff
TOP_ECO_SIGNOFF = $(TOP_LAYOUT)/eco_signoff
LANE_ECO_PARASITICS ?= $(LANE_ECO_SIGNOFF)/parasitics
TOP_ECO_PARASITICS ?= $(TOP_ECO_SIGNOFF)/parasitics
LANE_ECO_SIGNOFF_VARS = -D lane_synth=$(LANE_NETLIST) -D lane_results=$(LANE_RESULTS)
TOP_ECO_SIGNOFF_VARS = -D top_build=$(TOP_BUILD) -D top_results=$(TOP_RESULTS) -D lane_views=$(LANE_VIEWS) -D lane_gds=$(LANE_GDS)

# The stage starts from the layout that each level's flow leaves
LANE_ECO_AFTER ?= lane-final
TOP_ECO_AFTER ?= top-final

# The levels' own settings may name these folders first, where they read the ECO's results.
LANE_ECO_RESULTS ?= $(LANE_LAYOUT)/results/ihp-sg13g2/rgc_lane/$(ECO_VARIANT)
TOP_ECO_RESULTS ?= $(TOP_LAYOUT)/results/ihp-sg13g2/rgc_top/$(ECO_VARIANT)
ECO_FINAL_FILES = 6_final.odb 6_final.def 6_final.v 6_final.sdc 6_final.spef 6_final.gds

# Timing of one layout in every mode at both corners, one session each, as a shell fragment:
# $(1) layout database, $(2) parasitics at the slow corner, $(3) at the fast corner, $(4) mode SDC
# with MODE in its name, $(5) prefix of the variables that hold the Liberty files of each corner,
# $(6) folder of the results, which ends with slack.txt.
define eco_timing
mkdir -p $(6); \
for mode in $(ECO_MODES); do for corner in $(ECO_CORNERS); do \
  case $$corner in slow) spef=$(2); libs="$($(5)slow)";; fast) spef=$(3); libs="$($(5)fast)";; esac; \
  ECO_DB=$(abspath $(1)) ECO_SPEF=$$spef ECO_LIBS="$$libs" ECO_SDC=$(subst MODE,$$mode,$(4)) \
  ECO_MODE=$$mode ECO_CORNER=$$corner ECO_RESULT=$(6)/$${mode}_$${corner}.txt \
  $(LAYOUT_SHELL) flow/scripts/eco_check.tcl > $(6)/$${mode}_$${corner}.log 2>&1 \
  || { tail -20 $(6)/$${mode}_$${corner}.log; exit 1; }; \
done; done; \
cat $(foreach mode,$(ECO_MODES),$(foreach corner,$(ECO_CORNERS),$(6)/$(mode)_$(corner).txt)) > $(6)/slack.txt; \
awk '{ printf "eco timing: %-5s %-4s setup %+.3f ns hold %+.3f ns\n", $$1, $$2, $$3, $$4 }' $(6)/slack.txt
endef

# Parasitics with every coupling capacitance kept, as a shell fragment: $(1) layout database (an
# absolute path or a shell variable),
# $(2) folder, $(3) label. The folder gets the extraction, the netlist that it names, and copies
# for late and early arrivals at each corner, with the coupling scaled and the capacitance scaled
# by corner as for the views.
define coupled_extract
mkdir -p $(2); \
COUPLING_DB=$(1) COUPLING_RULES=$(LANE_RCX_RULES) COUPLING_SPEF=$(abspath $(2))/extracted.spef \
  COUPLING_NETLIST=$(abspath $(2))/netlist.v COUPLING_FILL_CELLS="$(LANE_FILL_CELLS)" \
  $(LAYOUT_SHELL) scripts/coupling_extract.tcl > $(2)/extract.log 2>&1 || { tail -20 $(2)/extract.log; exit 1; }; \
rm -f $(2)/summary.txt; \
python3 scripts/coupling_spef.py $(2)/extracted.spef --label $(3) --summary $(2)/summary.txt \
  $(foreach corner,$(ECO_CORNERS),--scaled $(COUPLING_LATE) $(LANE_CAP_SCALE_$(corner)) $(2)/late_$(corner).spef \
    --scaled $(COUPLING_EARLY) $(LANE_CAP_SCALE_$(corner)) $(2)/early_$(corner).spef) || exit 1
endef

# Timing under the crosstalk check's parasitics, as eco_timing: $(1) layout database (absolute), $(2) folder of
# coupled_extract, $(3) mode SDC with MODE, $(4) prefix of the Liberty variables, $(5) results.
# The variables ending in XTALK_ name the files read for both kinds of arrival, those in LATE_ the
# views read for late arrivals only and those in EARLY_ for early ones: the top times its lanes by
# their crosstalk views, which the lane's coupled parasitics made at the check's two factors.
define eco_timing_coupled
mkdir -p $(5); \
for mode in $(ECO_MODES); do for corner in $(ECO_CORNERS); do \
  case $$corner in \
    slow) libs="$($(4)XTALK_slow)"; late="$($(4)LATE_slow)"; early="$($(4)EARLY_slow)";; \
    fast) libs="$($(4)XTALK_fast)"; late="$($(4)LATE_fast)"; early="$($(4)EARLY_fast)";; \
  esac; \
  ECO_DB=$(1) ECO_SPEF=$(abspath $(2))/late_$$corner.spef ECO_SPEF_EARLY=$(abspath $(2))/early_$$corner.spef \
  ECO_LIBS="$$libs" ECO_LIBS_LATE="$$late" ECO_LIBS_EARLY="$$early" ECO_SDC=$(subst MODE,$$mode,$(3)) \
  ECO_MODE=$$mode ECO_CORNER=$$corner ECO_RESULT=$(5)/$${mode}_$${corner}.txt \
  $(LAYOUT_SHELL) flow/scripts/eco_check.tcl > $(5)/$${mode}_$${corner}.log 2>&1 \
  || { tail -20 $(5)/$${mode}_$${corner}.log; exit 1; }; \
done; done; \
cat $(foreach mode,$(ECO_MODES),$(foreach corner,$(ECO_CORNERS),$(5)/$(mode)_$(corner).txt)) > $(5)/slack.txt; \
awk '{ printf "eco timing with coupling: %-5s %-4s setup %+.3f ns hold %+.3f ns, %d pins over the transition limit\n", $$1, $$2, $$3, $$4, $$5 }' $(5)/slack.txt
endef

# Whether a timing summary misses the hold target, or the setup floor at the slow corner
eco_hold_missed = awk -v target=$(2) '$$4 < target { missed = 1 } END { exit !missed }' $(1)
eco_setup_missed = awk -v floor=$(ECO_SETUP_MARGIN) '$$2 == "slow" && $$3 < floor { missed = 1 } END { exit !missed }' $(1)
eco_coupled_missed = awk '$$3 < 0 || $$4 < 0 || $$5 > 0 { missed = 1 } END { exit !missed }' $(1)

# One level: $(1) level, $(2) routed results, $(3) ECO results, $(4) sign-off's parasitics,
# $(5) prefix of the Liberty variables by corner, $(6) flow SDC, $(7) mode SDC with MODE,
# $(8) flow call for the final report and GDS, $(9) script sourced after detailed routing.
# A layout that meets the targets is copied through unchanged. Otherwise the repaired database
# stands as 6_1_fill.odb of the ECO variant, and the flow's own final report and stream write
# its DEF, netlist, parasitics and GDS, as they do for the routed layout. The repaired layout is
# timed again on the flow's extraction, scaled by corner as for the views. The flow's call stands
# on a line of its own, because make runs every line that calls make even under -n.
define eco_stage
	@rm -rf $(3) && mkdir -p $(3)
	@set -o pipefail; \
	echo "$(1) eco: timing of the routed layout with sign-off's parasitics"; \
	$(call eco_timing,$(2)/6_final.odb,$(abspath $(4)/$(ECO_SPEF_slow)),$(abspath $(4)/$(ECO_SPEF_fast)),$(7),$(5),$(3)/before); \
	cp $(2)/6_final.sdc $(3)/6_1_fill.sdc; \
	db=$(abspath $(2)/6_final.odb); \
	for round in $(ECO_ROUND_LIST); do \
	  echo "$(1) eco: round $$round, timing with the crosstalk check's parasitics"; \
	  $(call coupled_extract,$$db,$(3)/coupled_$$round,$(1)); \
	  $(call eco_timing_coupled,$$db,$(3)/coupled_$$round,$(7),$(5),$(3)/timing_$$round); \
	  if test $$round = 1 && ! $(call eco_hold_missed,$(3)/before/slack.txt,$(ECO_HOLD_TRIGGER)) \
	    && ! $(call eco_coupled_missed,$(3)/timing_1/slack.txt); then \
	    cp $(addprefix $(2)/,$(ECO_FINAL_FILES)) $(3)/; \
	    echo "$(1) eco: hold meets $(ECO_HOLD_TRIGGER) ns in every mode and timing with coupling is met, routed layout copied through"; \
	    exit 0; \
	  fi; \
	  rm -f $(3)/coupled_$$round/extracted.spef; \
	  if test $$round -gt 1 && ! $(call eco_coupled_missed,$(3)/timing_$$round/slack.txt); then break; fi; \
	  if test $$round = $(ECO_ROUNDS); then echo "$(1) eco: timing with coupling still missed after $$((round - 1)) rounds"; break; fi; \
	  echo "$(1) eco: round $$round, setup repair to $(ECO_COUPLED_SETUP_MARGIN) ns and hold repair to $(ECO_COUPLED_HOLD_MARGIN) ns with coupling"; \
	  ECO_DB=$$db ECO_OUT=$(abspath $(3)) ECO_REPORTS=$(abspath $(3)) \
	  ECO_SPEF_SLOW=$(abspath $(3))/coupled_$$round/late_slow.spef ECO_SPEF_FAST=$(abspath $(3))/coupled_$$round/late_fast.spef \
	  ECO_SPEF_SLOW_EARLY=$(abspath $(3))/coupled_$$round/early_slow.spef ECO_SPEF_FAST_EARLY=$(abspath $(3))/coupled_$$round/early_fast.spef \
	  ECO_LIBS_SLOW="$($(5)XTALK_slow)" ECO_LIBS_FAST="$($(5)XTALK_fast)" \
	  ECO_LIBS_SLOW_LATE="$($(5)LATE_slow)" ECO_LIBS_SLOW_EARLY="$($(5)EARLY_slow)" \
	  ECO_LIBS_FAST_LATE="$($(5)LATE_fast)" ECO_LIBS_FAST_EARLY="$($(5)EARLY_fast)" \
	  ECO_SDC=$(abspath $(6)) ECO_FILL_CELLS="$(LANE_FILL_CELLS)" ECO_ROUTING_LAYERS=$(ECO_ROUTING_LAYERS) \
	  ECO_HOLD_MARGIN=$(ECO_COUPLED_HOLD_MARGIN) ECO_SETUP_MARGIN=$(ECO_COUPLED_SETUP_MARGIN) \
	  ECO_REPAIR_ARGS="$(ECO_REPAIR_ARGS)" \
	  ECO_POST_ROUTE_TCL="$(9)" PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(LAYOUT_SHELL) flow/scripts/eco_repair.tcl > $(3)/eco_repair_$$round.log 2>&1 \
	    || { tail -20 $(3)/eco_repair_$$round.log; exit 1; }; \
	  grep '^eco:' $(3)/eco_repair_$$round.log | cut -c1-400; \
	  rm -f $(3)/coupled_$$round/*.spef; \
	  db=$(abspath $(3))/6_1_fill.odb; \
	done; \
	cp $(2)/6_final.sdc $(3)/6_final.sdc
	if test -f $(3)/6_1_fill.odb; then $(8) > $(3)/final.log 2>&1 || { tail -20 $(3)/final.log; exit 1; }; fi
	@if test -f $(3)/6_1_fill.odb; then \
	  for file in $(ECO_FINAL_FILES); do \
	    test -s $(3)/$$file || { echo "$(1) eco: no $$file written"; exit 1; }; \
	  done; \
	  for corner in $(ECO_CORNERS); do \
	    case $$corner in slow) scale=$(LANE_CAP_SCALE_slow);; fast) scale=$(LANE_CAP_SCALE_fast);; esac; \
	    sed "0,/^\*C_UNIT 1 PF$$/s//*C_UNIT $$scale PF/" $(3)/6_final.spef > $(3)/after_$$corner.spef; \
	    grep -q -x "\*C_UNIT $$scale PF" $(3)/after_$$corner.spef || { echo "$(1) eco: no *C_UNIT 1 PF line in 6_final.spef"; exit 1; }; \
	  done; \
	  echo "$(1) eco: timing of the repaired layout with the flow's extraction"; \
	  $(call eco_timing,$(3)/6_final.odb,$(abspath $(3)/after_slow.spef),$(abspath $(3)/after_fast.spef),$(7),$(5),$(3)/after); \
	  rm -f $(3)/after_slow.spef $(3)/after_fast.spef; \
	  echo "$(1) eco: timing of the repaired layout with the crosstalk check's parasitics"; \
	  $(call coupled_extract,$(abspath $(3)/6_final.odb),$(3)/coupled_after,$(1)); \
	  $(call eco_timing_coupled,$(abspath $(3)/6_final.odb),$(3)/coupled_after,$(7),$(5),$(3)/after_coupled); \
	  rm -f $(3)/coupled_before/*.spef $(3)/coupled_after/*.spef; \
	  if $(call eco_hold_missed,$(3)/after/slack.txt,$(ECO_HOLD_TARGET)); then echo "$(1) eco: FAIL, hold under $(ECO_HOLD_TARGET) ns after the repair"; exit 1; fi; \
	  if $(call eco_setup_missed,$(3)/after/slack.txt); then echo "$(1) eco: FAIL, setup under $(ECO_SETUP_MARGIN) ns after the repair"; exit 1; fi; \
	  echo "$(1) eco: repaired layout in $(3)"; \
	fi
	@touch $(3)/eco.done
endef

# Sign-off's extraction: $(1) configuration, $(2) its variables, $(3) folder of the run
define eco_parasitics
	@mkdir -p $(3)
	signoff run $(1) --only parasitics $(2) --out $(3) > $(3).log 2>&1 || { tail -20 $(3).log; exit 1; }
	@grep -E '^(PASS|FAIL|ERROR) ' $(3).log
endef

.PHONY: lane-eco top-eco eco

# Lane
LANE_ECO_INPUTS = $(addprefix $(LANE_RESULTS)/,$(ECO_FINAL_FILES)) \
                  $(LANE_ECO_PARASITICS)/$(ECO_SPEF_slow) $(LANE_ECO_PARASITICS)/$(ECO_SPEF_fast) \
                  $(LANE_SDC) $(foreach mode,$(ECO_MODES),constraints/rgc_lane_$(mode).sdc) \
                  flow/eco.mk flow/scripts/eco_check.tcl flow/scripts/eco_repair.tcl tools/flow.mk tools/eco.mk \
                  scripts/coupling_extract.tcl scripts/coupling_spef.py

lane-eco: $(LANE_ECO_RESULTS)/eco.done

$(LANE_LAYOUT)/eco_inputs.sha: FORCE $(LANE_ECO_AFTER) $(LANE_ECO_PARASITICS)/$(ECO_SPEF_slow) $(LANE_ECO_PARASITICS)/$(ECO_SPEF_fast)
	$(call content_stamp,$@,$(LANE_ECO_INPUTS),$(ECO_HOLD_TARGET) $(ECO_HOLD_TRIGGER) $(ECO_HOLD_MARGIN) $(ECO_SETUP_MARGIN) $(ECO_ROUTING_LAYERS) $(LANE_FILL_CELLS) $(ECO_REPAIR_ARGS) $(COUPLING_LATE) $(COUPLING_EARLY) $(ECO_COUPLED_SETUP_MARGIN) $(ECO_COUPLED_HOLD_MARGIN) $(ECO_ROUNDS))

$(LANE_ECO_SIGNOFF)/parasitics/$(ECO_SPEF_slow) $(LANE_ECO_SIGNOFF)/parasitics/$(ECO_SPEF_fast) &: $(LANE_RESULTS)/6_final.def
	$(call eco_parasitics,$(LANE_SIGNOFF),$(LANE_ECO_SIGNOFF_VARS),$(LANE_ECO_SIGNOFF))

$(LANE_ECO_RESULTS)/eco.done: $(LANE_LAYOUT)/eco_inputs.sha
	$(call eco_stage,rgc_lane,$(LANE_RESULTS),$(LANE_ECO_RESULTS),$(LANE_ECO_PARASITICS),LANE_CORNER_LIBS_,$(LANE_SDC),constraints/rgc_lane_MODE.sdc,$(call LANE_FLOW,do-6_report do-gds) FLOW_VARIANT=$(ECO_VARIANT),)

# Top
# The lanes are timed by their views at each corner, and the lane layout goes into the top's GDS.
# After routing, the trunk script takes the trunk to its rule's width again wherever the router
# has written a trunk net anew.
TOP_ECO_INPUTS = $(addprefix $(TOP_RESULTS)/,$(ECO_FINAL_FILES)) \
                 $(TOP_ECO_PARASITICS)/$(ECO_SPEF_slow) $(TOP_ECO_PARASITICS)/$(ECO_SPEF_fast) \
                 $(LANE_VIEW_FILES) $(LANE_XTALK_VIEW_FILES) $(LANE_GDS) \
                 $(TOP_SDC) constraints/rgc_top.sdc $(foreach mode,$(ECO_MODES),constraints/rgc_top_$(mode).sdc) \
                 flow/rgc_top/trunk_taper.tcl flow/eco.mk flow/scripts/eco_check.tcl flow/scripts/eco_repair.tcl tools/flow.mk tools/eco.mk \
                 scripts/coupling_extract.tcl scripts/coupling_spef.py

top-eco: $(TOP_ECO_RESULTS)/eco.done

$(TOP_LAYOUT)/eco_inputs.sha: FORCE $(TOP_ECO_AFTER) $(TOP_ECO_PARASITICS)/$(ECO_SPEF_slow) $(TOP_ECO_PARASITICS)/$(ECO_SPEF_fast) lane-xtalk-views
	$(call content_stamp,$@,$(TOP_ECO_INPUTS),$(ECO_HOLD_TARGET) $(ECO_HOLD_TRIGGER) $(ECO_HOLD_MARGIN) $(ECO_SETUP_MARGIN) $(ECO_ROUTING_LAYERS) $(LANE_FILL_CELLS) $(ECO_REPAIR_ARGS) $(COUPLING_LATE) $(COUPLING_EARLY) $(ECO_COUPLED_SETUP_MARGIN) $(ECO_COUPLED_HOLD_MARGIN) $(ECO_ROUNDS))

$(TOP_ECO_SIGNOFF)/parasitics/$(ECO_SPEF_slow) $(TOP_ECO_SIGNOFF)/parasitics/$(ECO_SPEF_fast) &: $(TOP_RESULTS)/6_final.def
	$(call eco_parasitics,$(TOP_SIGNOFF),$(TOP_ECO_SIGNOFF_VARS),$(TOP_ECO_SIGNOFF))

$(TOP_ECO_RESULTS)/eco.done: $(TOP_LAYOUT)/eco_inputs.sha
	$(call eco_stage,rgc_top,$(TOP_RESULTS),$(TOP_ECO_RESULTS),$(TOP_ECO_PARASITICS),TOP_CORNER_LIBS_,$(TOP_SDC),constraints/rgc_top_MODE.sdc,$(call TOP_FLOW,do-6_report do-gds) FLOW_VARIANT=$(ECO_VARIANT),$(abspath flow/rgc_top/trunk_taper.tcl))

eco: lane-eco top-eco
