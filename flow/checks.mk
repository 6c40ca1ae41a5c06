# Project checks on the final layouts: flat timing, flat clock insertion and skew, trunk widths, scan shift

include tools/scan_shift.mk

CHECKS_BUILD = build/checks
CHECK_JOBS ?= 3
CHECK_STA ?= sta
CHECK_OPENROAD ?= openroad
CHECK_YOSYS ?= yosys

# Final netlists, layouts and parasitics
# The top's parasitics at each corner are its final extraction with the capacitance scaled by the
# lane views' factors.
CHECK_LANE_NETLIST = $(LANE_VIEWS_DIR)/rgc_lane.v
CHECK_LANE_LEF = $(LANE_VIEWS_DIR)/rgc_lane.lef
CHECK_LANE_SPEF_slow = $(LANE_VIEWS_DIR)/rgc_lane_slow.spef
CHECK_LANE_SPEF_fast = $(LANE_VIEWS_DIR)/rgc_lane_fast.spef
CHECK_TOP_NETLIST = $(TOP_ECO_RESULTS)/6_final.v
CHECK_TOP_DEF = $(TOP_ECO_RESULTS)/6_final.def
CHECK_TOP_EXTRACTED = $(TOP_ECO_RESULTS)/6_final.spef
CHECK_LIBS_slow = $(LANE_CORNER_LIBS_slow)
CHECK_LIBS_fast = $(LANE_CORNER_LIBS_fast)
CHECK_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
             $(SRAM_DIR)/lef/$(LANE_SRAM).lef $(CHECK_LANE_LEF)

# Limits of the specification's clock plan
CLOCK_INSERTION_LIMIT = 5.1
CLOCK_SKEW_LIMIT = 0.7

.PHONY: checks checks-bad check-flat-timing check-flat-timing-bad check-clock check-clock-bad \
        check-trunk check-trunk-bad check-scan-shift check-scan-shift-bad \
        check-crosstalk check-crosstalk-bad check-crosstalk-unity check-crosstalk-windows-bad \
        check-crosstalk-ports-bad check-noise check-noise-bad

checks: check-flat-timing check-crosstalk check-noise check-clock check-trunk check-scan-shift
checks-bad: check-flat-timing-bad check-crosstalk-bad check-crosstalk-windows-bad check-crosstalk-ports-bad check-noise-bad check-clock-bad check-trunk-bad check-scan-shift-bad

# Inputs present, each listed with its time
define check_inputs
	@for file in $(1); do \
	  test -s $$file || { echo "FAIL $$file is missing"; exit 1; }; \
	  echo "input $$(date -r $$file '+%Y-%m-%d %H:%M:%S') $$file"; \
	done
endef

# A run that must fail: $(1) command, $(2) log, $(3) line that the failure must print
define must_fail
	@if $(1) > $(2) 2>&1; then echo "FAIL the check passed a bad input ($(2))"; exit 1; fi
	@grep -E '^FAIL|FAIL$$|ERROR|SCAN SHIFT FAIL' $(2) | head -8
	@grep -q -E '$(3)' $(2) || { echo "FAIL the check failed without '$(3)' ($(2))"; exit 1; }
endef

# The top's parasitics: $(1) corner, $(2) file. They are made afresh for every run, so that they
# never lag the netlist.
define top_parasitics
	@mkdir -p $(dir $(2))
	@sed '0,/^\*C_UNIT 1 PF$$/s//*C_UNIT $(LANE_CAP_SCALE_$(1)) PF/' $(CHECK_TOP_EXTRACTED) > $(2)
	@grep -q -x '\*C_UNIT $(LANE_CAP_SCALE_$(1)) PF' $(2) || { echo "FAIL no *C_UNIT 1 PF line in $(CHECK_TOP_EXTRACTED)"; exit 1; }
endef

# Flat timing
# One session for each mode and corner, CHECK_JOBS at a time, each on one thread.
FLAT_DIR = $(CHECKS_BUILD)/flat_timing
FLAT_SESSIONS = func:slow func:fast bist:slow bist:fast shift:slow shift:fast

flat_session = FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_OUT=$(3) FLAT_SDC=$(4) FLAT_TOP_SPEF=$(5) \
	FLAT_LIBS="$(CHECK_LIBS_$(2))" FLAT_NETLISTS="$(CHECK_LANE_NETLIST) $(CHECK_TOP_NETLIST)" \
	FLAT_LANE_SPEF=$(CHECK_LANE_SPEF_$(2)) \
	$(CHECK_STA) -no_init -exit -threads 1 scripts/flat_timing.tcl

check-flat-timing:
	$(call check_inputs,$(CHECK_LANE_NETLIST) $(CHECK_TOP_NETLIST) $(CHECK_LANE_SPEF_slow) $(CHECK_LANE_SPEF_fast) $(CHECK_TOP_EXTRACTED))
	$(call top_parasitics,slow,$(FLAT_DIR)/rgc_top_slow.spef)
	$(call top_parasitics,fast,$(FLAT_DIR)/rgc_top_fast.spef)
	@mkdir -p $(FLAT_DIR)
	@rm -f $(foreach session,$(FLAT_SESSIONS),$(FLAT_DIR)/$(subst :,_,$(session))/result.txt)
	@printf '%s\n' $(FLAT_SESSIONS) | xargs -P $(CHECK_JOBS) -I{} sh -c ' \
	  mode=$${1%%:*}; corner=$${1##*:}; out=$(FLAT_DIR)/$${mode}_$${corner}; mkdir -p $$out; \
	  case $$corner in \
	    slow) $(call flat_session,$$mode,slow,$$out,constraints/rgc_top_$$mode.sdc,$(FLAT_DIR)/rgc_top_slow.spef) > $$out/session.log 2>&1;; \
	    fast) $(call flat_session,$$mode,fast,$$out,constraints/rgc_top_$$mode.sdc,$(FLAT_DIR)/rgc_top_fast.spef) > $$out/session.log 2>&1;; \
	  esac; true' _ {}
	@failed=0; for session in $(FLAT_SESSIONS); do \
	  out=$(FLAT_DIR)/$$(echo $$session | tr : _); \
	  if test -s $$out/result.txt; then cat $$out/result.txt; \
	  else echo "FAIL flat timing $$session gave no result:"; grep -E 'Error|error' $$out/session.log | head -3; failed=1; fi; \
	  grep -q FAIL $$out/result.txt 2>/dev/null && failed=1; \
	done; \
	if test $$failed -ne 0; then echo "flat timing: FAIL"; exit 1; fi; echo "flat timing: PASS"

# The functional mode with its period cut to 5 ns must fail setup
check-flat-timing-bad:
	$(call check_inputs,$(CHECK_LANE_NETLIST) $(CHECK_TOP_NETLIST) $(CHECK_LANE_SPEF_slow) $(CHECK_TOP_EXTRACTED))
	$(call top_parasitics,slow,$(FLAT_DIR)/bad/rgc_top_slow.spef)
	$(call must_fail,$(call flat_session,func,slow,$(FLAT_DIR)/bad,tests/cases/flat_timing_cut_period.sdc,$(FLAT_DIR)/bad/rgc_top_slow.spef),$(FLAT_DIR)/bad/session.log,flat timing func +slow setup .* FAIL)
	@echo "flat timing failed on the cut period, as it must"

# Crosstalk
# Each level's routed layout is extracted again with every coupling capacitance kept, and timed in
# every mode at both corners with late arrivals reading the coupling at twice its value and early
# ones without it: each level alone (the top with its lanes' crosstalk views) and the top with its
# lanes flat. The flat sessions write each net's switching window, and the check is then run again
# with the factors applied only where two nets' windows overlap (factor 1 elsewhere). The refined
# figures are judged, and the flat arrivals under them must lie inside the windows that made their
# copies. The slow sessions also give setup at a factor of three, which is recorded and not judged.
# One session for each level, mode and corner, CHECK_JOBS at a time, each on one thread.
XTALK_DIR = $(CHECKS_BUILD)/crosstalk
XTALK_LEVELS = lane top flat
XTALK_MODES = func bist shift
XTALK_CORNERS = slow fast
XTALK_SENSITIVITY = 3
XTALK_SESSIONS = $(foreach level,$(XTALK_LEVELS),$(foreach mode,$(XTALK_MODES),$(foreach corner,$(XTALK_CORNERS),$(level):$(mode):$(corner))))
XTALK_WINDOWS = $(XTALK_DIR)/windows
XTALK_REFINED = $(XTALK_DIR)/refined
XTALK_LANE_PREFIXES = u_lane0/ u_lane1/ u_lane2/ u_lane3/
# Refined arrivals can end a few ps past the unrefined ones (four nets by 6 ps on a working build of
# run crosstalk-r2), so the copies widen every window by a guard and the containment test allows
# the same.
XTALK_WINDOW_GUARD = 0.010
CHECK_LANE_DB = $(LANE_FINAL_DB)
CHECK_TOP_DB = $(TOP_ECO_RESULTS)/6_final.odb

# The level's extraction: $(1) database, $(2) folder, $(3) label. Late copies at the check's and
# the sensitivity's factor, early copies without coupling, and the unscaled coupling for the
# comparison with the nominal timing.
define xtalk_extract
	@set -o pipefail; $(call coupled_extract,$(1),$(2),$(3)); \
	python3 scripts/coupling_spef.py $(2)/extracted.spef --label $(3) \
	  $(foreach corner,slow fast,--scaled $(XTALK_SENSITIVITY) $(LANE_CAP_SCALE_$(corner)) $(2)/sensitivity_$(corner).spef \
	    --scaled 1 $(LANE_CAP_SCALE_$(corner)) $(2)/unity_$(corner).spef) > /dev/null
endef

# One session: $(1) level, $(2) mode, $(3) corner, $(4) folder, $(5) name of the late copies (late
# or unity), $(6) of the early copies (early or unity), $(7) of the sensitivity's copies or nothing
xtalk_session = XTALK_LEVEL=$(1) XTALK_MODE=$(2) XTALK_CORNER=$(3) XTALK_OUT=$(4) XTALK_LATE=$(5) XTALK_EARLY=$(6) \
	XTALK_SENSITIVITY_COPIES=$(7) XTALK_SENSITIVITY=$(XTALK_SENSITIVITY) XTALK_DIR=$(XTALK_DIR) \
	XTALK_LIBS_slow="$(CHECK_LIBS_slow)" XTALK_LIBS_fast="$(CHECK_LIBS_fast)" XTALK_LANE_VIEWS=$(LANE_VIEWS_DIR) \
	CHECK_STA="$(CHECK_STA)" bash scripts/crosstalk_session.sh

# Sessions in parallel, then their results: $(1) sessions as level:mode:corner, $(2) late, $(3)
# early copies' name (MODE stands for the session's mode), $(4) sensitivity's or nothing, $(5)
# folder, $(6) windows folder or nothing, $(7) judged or unjudged. Every session counts its port
# budgets from the reference register at factor 1, which a session without windows folder records.
define xtalk_run
	@mkdir -p $(5) $(6)
	@rm -f $(foreach session,$(1),$(5)/$(subst :,_,$(session))/result.txt $(5)/$(subst :,_,$(session))/sensitivity.txt)
	@printf '%s\n' $(1) | xargs -P $(CHECK_JOBS) -I{} sh -c ' \
	  set -- $$(echo $$1 | tr : " "); out=$(5)/$$1_$$2_$$3; mkdir -p $$out; \
	  sensitivity=; test $$3 = slow && sensitivity=$$(echo "$(4)" | sed "s/MODE/$$2/"); \
	  late=$$(echo $(2) | sed "s/MODE/$$2/"); early=$$(echo $(3) | sed "s/MODE/$$2/"); \
	  windows=; test -n "$(6)" -a $$1 != top && windows=$(6)/$$(test $$1 = flat || echo $$1_)$$2_$$3.csv; \
	  record=; test $(5) = $(XTALK_DIR) && record=1; \
	  XTALK_WINDOWS=$$windows XTALK_REFERENCE=$(XTALK_DIR)/$$1_$$2_$$3/port_reference.txt XTALK_RECORD_REFERENCE=$$record \
	  $(call xtalk_session,$$1,$$2,$$3,$$out,$$late,$$early,$$sensitivity) > $$out/session.log 2>&1; true' _ {}
	@failed=0; for session in $(1); do \
	  out=$(5)/$$(echo $$session | tr : _); \
	  if test -s $$out/result.txt; then cat $$out/result.txt; \
	  else echo "FAIL crosstalk $$session gave no result:"; grep -E 'Error|error|FAIL' $$out/session.log | head -3; failed=1; fi; \
	  test $(7) = unjudged || ! grep -q FAIL $$out/result.txt 2>/dev/null || failed=1; \
	  test -z "$(4)" -o "$${session##*:}" != slow || test -s $$out/sensitivity.txt || { echo "FAIL crosstalk $$session gave no sensitivity"; failed=1; }; \
	  test -z "$(6)" -o "$${session%%:*}" = top || grep -q 'windows .* written to' $$out/session.log \
	    || { echo "FAIL crosstalk $$session wrote no windows"; failed=1; }; \
	done; \
	test -z "$(4)" || cat $(5)/*/sensitivity.txt 2>/dev/null; \
	exit $$failed
endef

# Windowed copies of one level's extraction, one mode and corner at a time: $(1) level, $(2)
# windows folder, $(3) folder of the copies, $(4) prefixes of the level's nets in the windows
define xtalk_windowed
	@mkdir -p $(3)
	@printf '%s\n' $(foreach mode,$(XTALK_MODES),$(foreach corner,$(XTALK_CORNERS),$(mode):$(corner))) | xargs -P $(CHECK_JOBS) -I{} sh -c ' \
	  mode=$${1%%:*}; corner=$${1##*:}; case $$corner in slow) scale=$(LANE_CAP_SCALE_slow);; fast) scale=$(LANE_CAP_SCALE_fast);; esac; \
	  python3 scripts/coupling_spef.py $(XTALK_DIR)/$(1)/extracted.spef --label "$(1) $$mode $$corner" \
	    --windows $(2)/$${mode}_$$corner.csv --guard $(XTALK_WINDOW_GUARD) $(foreach prefix,$(4),--prefix $(prefix)) \
	    --windowed 2 $$scale $(3)/refined_late_$${mode}_$$corner.spef --windowed 0 $$scale $(3)/refined_early_$${mode}_$$corner.spef \
	    $$(test $$corner = slow && echo --windowed $(XTALK_SENSITIVITY) $$scale $(3)/refined_sensitivity_$${mode}_$$corner.spef) \
	    > $(3)/refined_$${mode}_$$corner.log 2>&1 || { cat $(3)/refined_$${mode}_$$corner.log; exit 1; }; \
	  grep "^windows" $(3)/refined_$${mode}_$$corner.log' _ {}
endef

# Refined flat arrivals inside the windows: $(1) windows folder, $(2) refined windows folder
define xtalk_contain
	@failed=0; for mode in $(XTALK_MODES); do for corner in $(XTALK_CORNERS); do \
	  python3 scripts/window_check.py contain $(1)/$${mode}_$$corner.csv $(2)/$${mode}_$$corner.csv \
	    --label "flat $$mode $$corner" --tolerance $(XTALK_WINDOW_GUARD) || failed=1; \
	done; done; exit $$failed
endef

check-crosstalk:
	$(call check_inputs,$(CHECK_LANE_DB) $(CHECK_TOP_DB) $(foreach corner,slow fast,$(LANE_VIEWS_DIR)/rgc_lane_$(corner).lib))
	$(call xtalk_extract,$(CHECK_LANE_DB),$(XTALK_DIR)/lane,rgc_lane)
	$(call xtalk_extract,$(CHECK_TOP_DB),$(XTALK_DIR)/top,rgc_top)
	@cat $(XTALK_DIR)/lane/summary.txt $(XTALK_DIR)/top/summary.txt
	@$(MAKE) --no-print-directory lane-xtalk-views
	@rm -rf $(XTALK_WINDOWS) $(XTALK_REFINED)
	@$(MAKE) --no-print-directory xtalk-sessions > $(XTALK_DIR)/sessions.log 2>&1; status=$$?; \
	echo "unrefined (factors 2 and 0 on every coupling), not judged:"; cat $(XTALK_DIR)/sessions.log; \
	test $$status -eq 0 || { echo "crosstalk: FAIL"; exit 1; }
	@$(MAKE) --no-print-directory xtalk-refined > $(XTALK_REFINED).log 2>&1; status=$$?; \
	echo "refined (factors 2 and 0 where the windows overlap, 1 elsewhere):"; cat $(XTALK_REFINED).log; \
	if test $$status -ne 0; then echo "crosstalk: FAIL"; exit 1; fi; echo "crosstalk: PASS"

.PHONY: xtalk-sessions xtalk-refined xtalk-refined-sessions
xtalk-sessions:
	$(call xtalk_run,$(XTALK_SESSIONS),late,early,sensitivity,$(XTALK_DIR),$(XTALK_WINDOWS),unjudged)

xtalk-refined:
	$(call xtalk_windowed,lane,$(XTALK_WINDOWS),$(XTALK_DIR)/lane,$(XTALK_LANE_PREFIXES))
	$(call xtalk_windowed,top,$(XTALK_WINDOWS),$(XTALK_DIR)/top,)
	@$(MAKE) --no-print-directory xtalk-refined-sessions; status=$$?; \
	$(MAKE) --no-print-directory xtalk-contain || status=1; exit $$status

xtalk-refined-sessions:
	$(call xtalk_run,$(XTALK_SESSIONS),refined_late_MODE,refined_early_MODE,refined_sensitivity_MODE,$(XTALK_REFINED),$(XTALK_REFINED)/windows,judged)

.PHONY: xtalk-contain
xtalk-contain:
	$(call xtalk_contain,$(XTALK_WINDOWS),$(XTALK_REFINED)/windows)

# With both factors at 1 the check must give the nominal figures of the flat check, which shows
# that the late and early parasitics take effect in the scene where they are read and that the
# port budgets count from the same arrivals.
check-crosstalk-unity:
	$(call check_inputs,$(XTALK_DIR)/lane/unity_slow.spef $(XTALK_DIR)/top/unity_slow.spef $(foreach session,$(FLAT_SESSIONS),$(FLAT_DIR)/$(subst :,_,$(session))/result.txt $(XTALK_DIR)/flat_$(subst :,_,$(session))/port_reference.txt))
	@$(MAKE) --no-print-directory xtalk-unity-sessions > $(XTALK_DIR)/unity.log 2>&1; cat $(XTALK_DIR)/unity.log
	python3 scripts/crosstalk_unity.py --tolerance 0.005 $(XTALK_DIR)/unity $(FLAT_DIR) $(FLAT_SESSIONS)

.PHONY: xtalk-unity-sessions
xtalk-unity-sessions:
	$(call xtalk_run,$(addprefix flat:,$(FLAT_SESSIONS)),unity,unity,,$(XTALK_DIR)/unity,,judged)

# The lane's late copy at ten times the coupling must fail setup, and a SPEF with the coupling
# taken out must be refused
check-crosstalk-bad:
	$(call check_inputs,$(XTALK_DIR)/lane/extracted.spef $(XTALK_DIR)/lane/netlist.v $(XTALK_DIR)/lane/early_slow.spef)
	@mkdir -p $(XTALK_DIR)/bad
	python3 scripts/coupling_spef.py $(XTALK_DIR)/lane/extracted.spef --label bad \
	  --scaled 10 $(LANE_CAP_SCALE_slow) $(XTALK_DIR)/bad/tenfold_slow.spef \
	  --scaled 0 1 $(XTALK_DIR)/bad/grounded.spef > /dev/null
	$(call must_fail,python3 scripts/coupling_spef.py $(XTALK_DIR)/bad/grounded.spef --label grounded,$(XTALK_DIR)/bad/grounded.log,^FAIL .* holds no coupling capacitance)
	@echo "the extraction without coupling was refused, as it must be"
	@cp $(XTALK_DIR)/lane/early_slow.spef $(XTALK_DIR)/bad/early_slow.spef
	@cp $(XTALK_DIR)/lane/netlist.v $(XTALK_DIR)/bad/netlist.v
	$(call must_fail,XTALK_LANE_DIR=$(XTALK_DIR)/bad $(call xtalk_session,lane,func,slow,$(XTALK_DIR)/bad/lane_func_slow,tenfold,early,),$(XTALK_DIR)/bad/session.log,crosstalk lane func +slow setup .* FAIL)
	@echo "the crosstalk check failed on tenfold coupling, as it must"

# Windows that miss arrivals must fail the containment test: every flat window cut to the point
# halfway between its earliest and latest arrival, and the lane nets' windows taken from the lane's
# own session in place of flat. The second runs the refined flat session in the functional mode at
# the slow corner on copies made from those windows.
XTALK_BAD_WINDOWS = $(XTALK_DIR)/windows_bad

check-crosstalk-windows-bad:
	$(call check_inputs,$(XTALK_WINDOWS)/func_slow.csv $(XTALK_WINDOWS)/lane_func_slow.csv $(XTALK_REFINED)/windows/func_slow.csv $(XTALK_DIR)/flat_func_slow/port_reference.txt $(XTALK_DIR)/lane/netlist.v $(XTALK_DIR)/top/netlist.v)
	@mkdir -p $(XTALK_BAD_WINDOWS)/lane $(XTALK_BAD_WINDOWS)/top
	python3 scripts/window_check.py shrink $(XTALK_WINDOWS)/func_slow.csv --output $(XTALK_BAD_WINDOWS)/points_func_slow.csv
	$(call must_fail,python3 scripts/window_check.py contain $(XTALK_BAD_WINDOWS)/points_func_slow.csv $(XTALK_REFINED)/windows/func_slow.csv --label "flat func slow against points",$(XTALK_BAD_WINDOWS)/points.log,^windows .* outside the window that made the copies.*  FAIL)
	@echo "the refined arrivals fell outside windows cut to points, as they must"
	python3 scripts/window_check.py lane-only $(XTALK_WINDOWS)/func_slow.csv $(XTALK_WINDOWS)/lane_func_slow.csv \
	  $(foreach prefix,$(XTALK_LANE_PREFIXES),--prefix $(prefix)) --output $(XTALK_BAD_WINDOWS)/func_slow.csv
	@cp $(XTALK_DIR)/lane/netlist.v $(XTALK_BAD_WINDOWS)/lane/netlist.v
	@cp $(XTALK_DIR)/top/netlist.v $(XTALK_BAD_WINDOWS)/top/netlist.v
	python3 scripts/coupling_spef.py $(XTALK_DIR)/lane/extracted.spef --label "lane func slow, lane windows" \
	  --windows $(XTALK_BAD_WINDOWS)/func_slow.csv $(foreach prefix,$(XTALK_LANE_PREFIXES),--prefix $(prefix)) \
	  --windowed 2 $(LANE_CAP_SCALE_slow) $(XTALK_BAD_WINDOWS)/lane/refined_late_func_slow.spef \
	  --windowed 0 $(LANE_CAP_SCALE_slow) $(XTALK_BAD_WINDOWS)/lane/refined_early_func_slow.spef
	python3 scripts/coupling_spef.py $(XTALK_DIR)/top/extracted.spef --label "top func slow, lane windows" \
	  --windows $(XTALK_BAD_WINDOWS)/func_slow.csv \
	  --windowed 2 $(LANE_CAP_SCALE_slow) $(XTALK_BAD_WINDOWS)/top/refined_late_func_slow.spef \
	  --windowed 0 $(LANE_CAP_SCALE_slow) $(XTALK_BAD_WINDOWS)/top/refined_early_func_slow.spef
	@rm -f $(XTALK_BAD_WINDOWS)/refined_func_slow.csv
	@XTALK_LANE_DIR=$(XTALK_BAD_WINDOWS)/lane XTALK_TOP_DIR=$(XTALK_BAD_WINDOWS)/top XTALK_WINDOWS=$(XTALK_BAD_WINDOWS)/refined_func_slow.csv \
	  XTALK_REFERENCE=$(XTALK_DIR)/flat_func_slow/port_reference.txt \
	  $(call xtalk_session,flat,func,slow,$(XTALK_BAD_WINDOWS)/flat_func_slow,refined_late_func,refined_early_func,) \
	  > $(XTALK_BAD_WINDOWS)/session.log 2>&1; cat $(XTALK_BAD_WINDOWS)/flat_func_slow/result.txt
	@test -s $(XTALK_BAD_WINDOWS)/refined_func_slow.csv || { echo "FAIL the session wrote no windows"; exit 1; }
	$(call must_fail,python3 scripts/window_check.py contain $(XTALK_BAD_WINDOWS)/func_slow.csv $(XTALK_BAD_WINDOWS)/refined_func_slow.csv --label "flat func slow against lane windows",$(XTALK_BAD_WINDOWS)/lane_windows.log,^windows .* outside the window that made the copies.*  FAIL)
	@echo "the flat arrivals fell outside the lane's own windows, as they must"

# Port budgets: the top with one down-stream input register clocked 1.5 ns late must fail hold
# there under the check, although the reference register keeps its nominal arrival.
check-crosstalk-ports-bad:
	$(call check_inputs,$(XTALK_DIR)/top/refined_late_func_slow.spef $(XTALK_DIR)/top_func_slow/port_reference.txt)
	@mkdir -p $(XTALK_DIR)/ports_bad
	$(call must_fail,XTALK_SDC=tests/cases/crosstalk_port_clock_late.sdc XTALK_REFERENCE=$(XTALK_DIR)/top_func_slow/port_reference.txt \
	  $(call xtalk_session,top,func,slow,$(XTALK_DIR)/ports_bad,refined_late_func,refined_early_func,),$(XTALK_DIR)/ports_bad/session.log,crosstalk top func +slow hold .* worst at ds_port_data\[41\].* FAIL)
	@echo "the register clocked past its budget failed hold, as it must"

# Crosstalk noise
# Every net of both levels, from the crosstalk check's extraction, at each characterized point of
# the cells (noise/, made by make noise-cells): that point's holding resistances, DC margins and
# rejection curves together. Aggressors switch with their drivers' fastest transition at the fast
# corner over all modes, slowed by their own wire to the coupling node, and add only where the
# crosstalk check's switching windows overlap. Capacitance is taken at the slow corner's scale.
NOISE_DIR = $(CHECKS_BUILD)/noise
NOISE_MARGINS = noise/margins.csv
NOISE_HOLDING = noise/holding.csv
NOISE_CURVES = noise/curves.csv
NOISE_WINDOWS = $(XTALK_DIR)/windows
NOISE_MODES = func bist shift
NOISE_WINDOW_FILES = $(foreach mode,$(NOISE_MODES),$(foreach corner,slow fast,$(NOISE_WINDOWS)/$(mode)_$(corner).csv))
# Largest setup and hold in the scan flops' tables at the slow corner, in ns
NOISE_SETUP = 0.80
NOISE_HOLD = 0.15
# Late ends of the windows stretched by this share of the arrival, for the cold slow section
NOISE_WINDOW_STRETCH = 0.05
# Largest height of a curve's widest width over its DC margin, in fractions of the supply
NOISE_CURVE_TOLERANCE = 0.2

slew_session = SLEW_LIBS="$(CHECK_LIBS_fast) $(2)" SLEW_NETLISTS="$(3)" SLEW_DESIGN=$(1) SLEW_SPEF=$(4) \
	SLEW_SDC=$(5) SLEW_OUT=$(6) $(CHECK_STA) -no_init -exit -threads 1 scripts/net_slews.tcl

# One run: $(1) margins, $(2) holding resistances, $(3) curves, $(4) windows folder, $(5) lane and
# $(6) top extraction, $(7) report, $(8) nets to print
noise_check = python3 scripts/noise_check.py --lane-spef $(5) --top-spef $(6) \
	--lane-slews $(foreach mode,func bist shift,$(NOISE_DIR)/lane_$(mode).slews) \
	--top-slews $(foreach mode,func bist shift,$(NOISE_DIR)/top_$(mode).slews) \
	--margins $(1) --holding $(2) --curves $(3) --curve-tolerance $(NOISE_CURVE_TOLERANCE) \
	--windows $(4) --modes $(NOISE_MODES) --window-stretch $(NOISE_WINDOW_STRETCH) --setup $(NOISE_SETUP) --hold $(NOISE_HOLD) \
	--lane-sdc $(foreach mode,$(NOISE_MODES),constraints/rgc_lane_$(mode).sdc) \
	--top-sdc $(foreach mode,$(NOISE_MODES),constraints/rgc_top_$(mode).sdc) \
	--cap-scale $(LANE_CAP_SCALE_slow) --edge-cap-scale $(LANE_CAP_SCALE_fast) --report $(7) $(if $(8),--watch $(8))
noise_inputs = $(NOISE_MARGINS) $(NOISE_HOLDING) $(NOISE_CURVES) $(NOISE_WINDOW_FILES)
noise_lane_spef = $(XTALK_DIR)/lane/extracted.spef
noise_top_spef = $(XTALK_DIR)/top/extracted.spef

check-noise:
	$(call check_inputs,$(CHECK_LANE_DB) $(CHECK_TOP_DB) $(noise_inputs) $(LANE_VIEWS_DIR)/rgc_lane_fast.lib)
	$(call xtalk_extract,$(CHECK_LANE_DB),$(XTALK_DIR)/lane,rgc_lane)
	$(call xtalk_extract,$(CHECK_TOP_DB),$(XTALK_DIR)/top,rgc_top)
	@mkdir -p $(NOISE_DIR)
	@rm -f $(NOISE_DIR)/*.slews
	@printf '%s\n' lane:func lane:bist lane:shift top:func top:bist top:shift | xargs -P $(CHECK_JOBS) -I{} sh -c ' \
	  level=$${1%%:*}; mode=$${1##*:}; \
	  case $$level in \
	    lane) $(call slew_session,rgc_lane,,$(XTALK_DIR)/lane/netlist.v,$(XTALK_DIR)/lane/unity_fast.spef,constraints/rgc_lane_$$mode.sdc,$(NOISE_DIR)/lane_$$mode.slews);; \
	    top) $(call slew_session,rgc_top,$(LANE_VIEWS_DIR)/rgc_lane_fast.lib,$(XTALK_DIR)/top/netlist.v,$(XTALK_DIR)/top/unity_fast.spef,constraints/rgc_top_$$mode.sdc,$(NOISE_DIR)/top_$$mode.slews);; \
	  esac > $(NOISE_DIR)/$${level}_$${mode}.log 2>&1 || { echo "FAIL slews $$1:"; grep -E "Error" $(NOISE_DIR)/$${level}_$${mode}.log | head -3; exit 1; }; \
	  grep "^net slews" $(NOISE_DIR)/$${level}_$${mode}.log' _ {}
	@$(call noise_check,$(NOISE_MARGINS),$(NOISE_HOLDING),$(NOISE_CURVES),$(NOISE_WINDOWS),$(noise_lane_spef),$(noise_top_spef),$(NOISE_DIR)/report.csv) > $(NOISE_DIR)/noise.log 2>&1; status=$$?; cat $(NOISE_DIR)/noise.log; exit $$status

# Bad inputs, each of which must fail for its own reason:
# - every holding resistance a thousand times its value leaves nets over their margin;
# - a curve raised above its DC margin at the widest width is refused by the reader;
# - scan_en coupled onto a lane clock net fails there, although every mode holds scan_en constant;
# - a data net coupled onto another lane clock net, with its windows moved half a period away from
#   every other net's, still fails there, since a clock pin counts a glitch at any time;
# - a lane net with most of its capacitance in coupling and its resistors at ten thousand times
#   their value, so that its coupling nodes lie far from its driver, fails at the coupling site.
NOISE_BAD = $(NOISE_DIR)/bad
NOISE_BAD_AGGRESSOR = us_data_q[1]
NOISE_BAD_COUPLING = 0.5

# The lane's extraction with the three nets changed; their roles and names go to $(NOISE_BAD)/nets.txt
define noise_bad_spef
/^\*NAME_MAP/ { map = 1 }
map && /^\*[0-9]+ / { name[$$1] = $$2 }
/^\*D_NET/ { map = 0; net = name[$$2] ? name[$$2] : $$2; section = ""; clock = 0; logic = 0; node = ""; ground = 0; coupled = 0; inner = 0 }
/^\*CONN/ { section = "conn" }
/^\*CAP/ { section = "cap" }
section == "conn" && $$1 == "*I" && $$2 ~ /:CLK$$/ && $$5 ~ /^sg13g2_sdfrbp/ { clock = 1 }
section == "conn" && $$1 == "*I" && $$3 == "O" && $$5 ~ /^sg13g2_(nand|nor|a2|o2|and|or|inv_1|buf_1)/ { logic = 1 }
section == "cap" && NF == 3 { ground += $$3; if (node == "") node = $$2; if ($$2 ~ /^\*[0-9]+:[0-9]+$$/) inner = 1 }
section == "cap" && NF == 4 { coupled += $$4 }
/^\*RES/ {
  if (clock && !scan_en_done) { print "90001 " node " scan_en $(NOISE_BAD_COUPLING)"; print "scan_en", net > names; scan_en_done = 1 }
  else if (clock && !data_done) { print "90001 " node " $(NOISE_BAD_AGGRESSOR):1 $(NOISE_BAD_COUPLING)"; print "data", net > names; data_done = 1 }
  else if (logic && inner && !far_done && coupled > 0.75 * (ground + coupled)) { section = "far"; print "far", net > names; far_done = 1 }
}
section == "far" && NF == 4 && $$1 ~ /^[0-9]+$$/ { $$4 = $$4 * 10000 }
{ print }
endef
export noise_bad_spef

check-noise-bad:
	$(call check_inputs,$(noise_lane_spef) $(noise_top_spef) $(NOISE_DIR)/top_func.slews $(noise_inputs))
	@mkdir -p $(NOISE_BAD)/windows
	awk -F, 'BEGIN { OFS = "," } /^#/ || $$1 == "cell" { print; next } { $$5 = $$5 * 1000; print }' $(NOISE_HOLDING) > $(NOISE_BAD)/holding.csv
	$(call must_fail,$(call noise_check,$(NOISE_MARGINS),$(NOISE_BAD)/holding.csv,$(NOISE_CURVES),$(NOISE_WINDOWS),$(noise_lane_spef),$(noise_top_spef),$(NOISE_BAD)/holding_report.csv),$(NOISE_BAD)/holding.log,^noise check: FAIL)
	@echo "the noise check failed with weak holding drivers, as it must"
	@widest=$$(awk -F, '!/^#/ && $$1 != "cell" { print $$5 }' $(NOISE_CURVES) | sort -g | tail -1); \
	awk -F, -v widest=$$widest 'BEGIN { OFS = "," } /^#/ || $$1 == "cell" { print; next } $$5 == widest { $$6 = 1 } { print }' $(NOISE_CURVES) > $(NOISE_BAD)/curves.csv
	$(call must_fail,$(call noise_check,$(NOISE_MARGINS),$(NOISE_HOLDING),$(NOISE_BAD)/curves.csv,$(NOISE_WINDOWS),$(noise_lane_spef),$(noise_top_spef),$(NOISE_BAD)/curves_report.csv),$(NOISE_BAD)/curves.log,at its widest width .* above its DC margin)
	@echo "the noise check refused curves above their DC margin, as it must"
	@rm -f $(NOISE_BAD)/nets.txt
	@awk -v names=$(NOISE_BAD)/nets.txt "$$noise_bad_spef" $(noise_lane_spef) > $(NOISE_BAD)/lane.spef
	@test $$(wc -l < $(NOISE_BAD)/nets.txt) -eq 3 || { echo "FAIL the bad extraction did not change three nets"; exit 1; }
	@for file in $(NOISE_WINDOW_FILES); do \
	  awk -F, -v aggressor='$(NOISE_BAD_AGGRESSOR)' 'BEGIN { OFS = "," } \
	    { net = $$1; sub(/^u_lane[0-3]\//, "", net) } \
	    NR > 1 && net == aggressor && $$4 != "" { $$4 += $$3 / 2; $$5 += $$3 / 2 } { print }' $$file > $(NOISE_BAD)/windows/$$(basename $$file); \
	done
	$(call must_fail,$(call noise_check,$(NOISE_MARGINS),$(NOISE_HOLDING),$(NOISE_CURVES),$(NOISE_WINDOWS),$(NOISE_BAD)/lane.spef,$(noise_top_spef),$(NOISE_BAD)/report.csv,$$(cut -d" " -f2 $(NOISE_BAD)/nets.txt)),$(NOISE_BAD)/noise.log,^noise check: FAIL)
	@clock=$$(awk '$$1 == "scan_en" { print $$2 }' $(NOISE_BAD)/nets.txt); grep -F "watch rgc_lane $$clock quiet" $(NOISE_BAD)/noise.log | grep 'windows FAIL.*dominant scan_en' \
	  || { echo "FAIL scan_en beside the clock net $$clock passed"; exit 1; }
	@echo "the noise check failed on scan_en beside a clock net, as it must"
	@far=$$(awk '$$1 == "far" { print $$2 }' $(NOISE_BAD)/nets.txt); grep -F "watch rgc_lane $$far quiet" $(NOISE_BAD)/noise.log | grep 'coupling site FAIL' \
	  || { echo "FAIL the net $$far with its coupling far from its driver passed"; exit 1; }
	@echo "the noise check failed on a net with its coupling behind its resistors, as it must"
	$(call must_fail,$(call noise_check,$(NOISE_MARGINS),$(NOISE_HOLDING),$(NOISE_CURVES),$(NOISE_BAD)/windows,$(NOISE_BAD)/lane.spef,$(noise_top_spef),$(NOISE_BAD)/moved_report.csv,$$(cut -d" " -f2 $(NOISE_BAD)/nets.txt)),$(NOISE_BAD)/moved.log,^noise check: FAIL)
	@clock=$$(awk '$$1 == "data" { print $$2 }' $(NOISE_BAD)/nets.txt); grep -F "watch rgc_lane $$clock quiet" $(NOISE_BAD)/moved.log | grep -F 'windows FAIL' | grep -F 'dominant $(NOISE_BAD_AGGRESSOR)' \
	  || { echo "FAIL the clock net $$clock beside a data net with moved windows passed"; exit 1; }
	@echo "the noise check failed on a clock net beside a data net whose windows were moved, as it must"

# Clock insertion and skew
CLOCK_DIR = $(CHECKS_BUILD)/clock

clock_session = CLOCK_OUT=$(1) CLOCK_TOP_SPEF=$(2) CLOCK_SDC=constraints/rgc_top_func.sdc \
	CLOCK_LIBS="$(CHECK_LIBS_slow)" CLOCK_LANE_NETLIST=$(CHECK_LANE_NETLIST) CLOCK_TOP_NETLIST=$(CHECK_TOP_NETLIST) \
	CLOCK_LANE_SPEF=$(CHECK_LANE_SPEF_slow) CLOCK_INSERTION_LIMIT=$(CLOCK_INSERTION_LIMIT) CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) \
	$(CHECK_STA) -no_init -exit -threads 1 scripts/clock_check.tcl

check-clock:
	$(call check_inputs,$(CHECK_LANE_NETLIST) $(CHECK_TOP_NETLIST) $(CHECK_LANE_SPEF_slow) $(CHECK_TOP_EXTRACTED))
	$(call top_parasitics,slow,$(CLOCK_DIR)/rgc_top_slow.spef)
	@$(call clock_session,$(CLOCK_DIR),$(CLOCK_DIR)/rgc_top_slow.spef) > $(CLOCK_DIR)/session.log 2>&1; status=$$?; \
	sed -n '/^clk registers/,$$p' $(CLOCK_DIR)/session.log | grep -v '^ *[0-9.]* ns '; \
	grep -E '^Error' $(CLOCK_DIR)/session.log; \
	test $$status -eq 0 && tail -1 $(CLOCK_DIR)/session.log | grep -q '^clock check: PASS'

# The top's parasitics with ten times their capacitance slow its tree past both limits
check-clock-bad:
	$(call check_inputs,$(CHECK_LANE_NETLIST) $(CHECK_TOP_NETLIST) $(CHECK_LANE_SPEF_slow) $(CHECK_TOP_EXTRACTED))
	@mkdir -p $(CLOCK_DIR)/bad
	sed '0,/^\*C_UNIT 1 PF$$/s//*C_UNIT 11.2 PF/' $(CHECK_TOP_EXTRACTED) > $(CLOCK_DIR)/bad/rgc_top_slow.spef
	@grep -q -x '\*C_UNIT 11.2 PF' $(CLOCK_DIR)/bad/rgc_top_slow.spef
	$(call must_fail,$(call clock_session,$(CLOCK_DIR)/bad,$(CLOCK_DIR)/bad/rgc_top_slow.spef),$(CLOCK_DIR)/bad/session.log,^FAIL clk (insertion|skew))
	@echo "the clock check failed on the slowed tree, as it must"

# Trunk widths
TRUNK_DIR = $(CHECKS_BUILD)/trunk
trunk_session = TRUNK_DEF=$(1) TRUNK_LEFS="$(CHECK_LEFS)" $(CHECK_OPENROAD) -no_init -exit -threads 1 scripts/trunk_check.tcl

check-trunk:
	$(call check_inputs,$(CHECK_TOP_DEF) $(CHECK_LANE_LEF))
	@mkdir -p $(TRUNK_DIR)
	@$(call trunk_session,$(CHECK_TOP_DEF)) > $(TRUNK_DIR)/session.log 2>&1; status=$$?; \
	grep -v -E '^\[(INFO|WARNING)|^OpenROAD|^Features|^This program|^Components|^$$' $(TRUNK_DIR)/session.log; \
	test $$status -eq 0 && tail -1 $(TRUNK_DIR)/session.log | grep -q '^trunk check: PASS'

# The final layout with the rule taken off the net into u_lane0's clk pin, whose wires then fall to
# the default width
check-trunk-bad:
	$(call check_inputs,$(CHECK_TOP_DEF))
	@mkdir -p $(TRUNK_DIR)/bad
	sed '/^ *- [^ ]* .*( u_lane0 clk )/s/ + NONDEFAULTRULE [^ ]*//' $(CHECK_TOP_DEF) > $(TRUNK_DIR)/bad/rgc_top.def
	@net=$$(sed -n 's/^ *- \([^ ]*\) .*( u_lane0 clk ).*/\1/p' $(TRUNK_DIR)/bad/rgc_top.def); \
	test -n "$$net" && ! grep -q "^ *- $$net .*NONDEFAULTRULE" $(TRUNK_DIR)/bad/rgc_top.def \
	  || { echo "FAIL no rule taken off the net into u_lane0/clk"; exit 1; }; \
	echo "$$net" > $(TRUNK_DIR)/bad/net.txt
	$(call must_fail,$(call trunk_session,$(TRUNK_DIR)/bad/rgc_top.def),$(TRUNK_DIR)/bad/session.log,^FAIL [^ ]* has no non-default rule)
	@grep -q "^FAIL $$(cat $(TRUNK_DIR)/bad/net.txt) has no non-default rule" $(TRUNK_DIR)/bad/session.log
	@echo "the trunk check failed on the net without its rule, as it must"

# Scan shift
# Chains are traced in the netlist first, then shifted in the simulator with cells made from the
# kit's Liberty, the lane alone and the top with its four lanes.
SCAN_DIR = $(CHECKS_BUILD)/scan_shift
SCAN_CELLS = $(SCAN_DIR)/cells.v $(SCAN_DIR)/macros.v

$(SCAN_CELLS) &:
	@mkdir -p $(SCAN_DIR)
	$(CHECK_YOSYS) -q -p "read_liberty -ignore_miss_func $(word 1,$(CHECK_LIBS_slow)); \
	  read_liberty -lib $(SRAM_DIR)/lib/$(LANE_SRAM)_slow_1p08V_125C.lib; \
	  write_verilog -noattr $(SCAN_DIR)/cells.v; write_verilog -noattr -blackboxes $(SCAN_DIR)/macros.v" \
	  > $(SCAN_DIR)/cells.log 2>&1 || { tail -5 $(SCAN_DIR)/cells.log; exit 1; }

scan_trace = SCAN_OUT=$(1) SCAN_TOP=$(2) SCAN_NETLISTS="$(3)" SCAN_LIBS="$(CHECK_LIBS_slow)" \
	$(CHECK_STA) -no_init -exit -threads 1 scripts/scan_shift.tcl

# Trace, then shift: $(1) folder, $(2) top, $(3) netlists, $(4) simulator defines.
# The shift runs whenever the trace wrote its table, so that it shows the chains even where the
# trace has failed. It passes on exit 0 with SCAN SHIFT PASS as its last line.
define scan_check
	@mkdir -p $(1)
	@rm -f $(1)/chains.svh $(1)/simulation.log
	@$(call scan_trace,$(1),$(2),$(3)) > $(1)/trace.log 2>&1; traced=$$?; \
	grep -E '^(chain|scan chains|FAIL|Error)' $(1)/trace.log; \
	test -s $(1)/chains.svh || { echo "FAIL the trace wrote no chain table"; exit 1; }; \
	$(call scan_simulation,$(1),$(SCAN_CELLS) $(3),$(4)) > $(1)/simulation.log 2>&1; shifted=$$?; \
	grep -E '^(chain|SCAN SHIFT)|ERROR|rror:' $(1)/simulation.log | head -40; \
	test $$traced -eq 0 -a $$shifted -eq 0 && tail -1 $(1)/simulation.log | grep -q '^SCAN SHIFT PASS'
endef

check-scan-shift: $(SCAN_CELLS)
	$(call check_inputs,$(CHECK_LANE_NETLIST) $(CHECK_TOP_NETLIST))
	@echo "rgc_lane"
	$(call scan_check,$(SCAN_DIR)/lane,rgc_lane,$(CHECK_LANE_NETLIST),)
	@echo "rgc_top"
	$(call scan_check,$(SCAN_DIR)/top,rgc_top,$(CHECK_LANE_NETLIST) $(CHECK_TOP_NETLIST),-DSCAN_TOP)

# Two broken copies of the lane's netlist: the first scan flop's scan input tied low, which the
# trace must refuse, and the first clock gate's test input tied low, which only the shift shows
tie_pin = awk -v cell=$(1) -v pin=$(2) 'BEGIN { tied = "." pin "(1\047b0)" } \
	!done && $$1 == cell { inside = 1 } \
	inside && sub("[.]" pin "[(][^)]*[)]", tied) { inside = 0; done = 1 } \
	{ print } END { exit !done }' $(3) > $(4)

check-scan-shift-bad: $(SCAN_CELLS)
	$(call check_inputs,$(CHECK_LANE_NETLIST))
	@mkdir -p $(SCAN_DIR)/bad_chain $(SCAN_DIR)/bad_gate
	$(call tie_pin,sg13g2_sdfrbp_1,SCD,$(CHECK_LANE_NETLIST),$(SCAN_DIR)/bad_chain/rgc_lane.v)
	$(call tie_pin,sg13g2_slgcp_1,SCE,$(CHECK_LANE_NETLIST),$(SCAN_DIR)/bad_gate/rgc_lane.v)
	$(call must_fail,$(call scan_trace,$(SCAN_DIR)/bad_chain,rgc_lane,$(SCAN_DIR)/bad_chain/rgc_lane.v),$(SCAN_DIR)/bad_chain/trace.log,^FAIL [0-9]+ of [0-9]+ scan flops are on no chain)
	@echo "the trace refused the broken chain, as it must"
	@$(call scan_trace,$(SCAN_DIR)/bad_gate,rgc_lane,$(SCAN_DIR)/bad_gate/rgc_lane.v) > $(SCAN_DIR)/bad_gate/trace.log 2>&1 \
	  || { echo "FAIL the trace refused the copy with the clock gate's test input tied"; exit 1; }
	$(call must_fail,$(call scan_simulation,$(SCAN_DIR)/bad_gate,$(SCAN_CELLS) $(SCAN_DIR)/bad_gate/rgc_lane.v,),$(SCAN_DIR)/bad_gate/simulation.log,SCAN SHIFT FAIL)
	@echo "the shift failed behind the clock gate without its test input, as it must"

# Worst paths of the last sign-off runs and of the flat check, for the run records
# make paths-record PATHS_RUN=NAME writes runs/paths-NAME.rst.
PATHS_RUN ?= latest
PATHS_MODES = func bist shift
PATHS_SLOW = slow_1p08V_125C
PATHS_FAST = fast_1p32V_m40C

.PHONY: paths-record
paths-record:
	@{ echo "Worst paths of run $(PATHS_RUN)"; echo "================================"; echo; \
	   echo "Generated by \`\`make paths-record\`\` (scripts/worst_paths.py) from sign-off's timing reports in"; \
	   echo "build/signoff/rgc_lane and build/signoff/rgc_top and the flat check's in $(FLAT_DIR), at commit"; \
	   echo "$$(git rev-parse --short HEAD). Each table gives the five worst paths over all path groups, and the"; \
	   echo "three largest stage delays of each path's data path."; echo; } > runs/paths-$(PATHS_RUN).rst
	@for level in rgc_lane rgc_top; do for mode in $(PATHS_MODES); do \
	  python3 scripts/worst_paths.py \
	    --entry "$$level, $$mode, setup at the slow corner" build/signoff/$$level/timing/$$mode/$(PATHS_SLOW)/setup.rpt \
	    --entry "$$level, $$mode, hold at the fast corner" build/signoff/$$level/timing/$$mode/$(PATHS_FAST)/hold.rpt \
	    >> runs/paths-$(PATHS_RUN).rst || exit 1; \
	done; done
	@for mode in $(PATHS_MODES); do \
	  python3 scripts/worst_paths.py \
	    --entry "flat, $$mode, setup at the slow corner" $(FLAT_DIR)/$${mode}_slow/setup_worst.rpt \
	    --entry "flat, $$mode, hold at the fast corner" $(FLAT_DIR)/$${mode}_fast/hold_worst.rpt \
	    >> runs/paths-$(PATHS_RUN).rst || exit 1; \
	done
	@echo "wrote runs/paths-$(PATHS_RUN).rst"
