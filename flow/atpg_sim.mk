# Stuck-at patterns shifted through the chains of the final netlists in the simulator

include tools/atpg_sim.mk

ATPG_SIM_BUILD = build/atpg_sim
ATPG_SIM_PATTERNS ?= build/atpg
ATPG_SIM_CPUS ?= 11-14
ATPG_SIM_PLUSARGS ?=
ATPG_SIM_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
ATPG_SIM_CELLS = $(ATPG_SIM_KIT)/sg13g2_udp.v $(ATPG_SIM_KIT)/sg13g2_stdcell.v

# Bad case: the pattern and chain (PATTERN:CHAIN) whose first known expected unload bit is inverted
ATPG_SIM_FLIP ?= 456:1

.PHONY: atpg-sim atpg-sim-lane atpg-sim-top atpg-sim-bad

atpg-sim: atpg-sim-lane atpg-sim-top

# Inputs copied from the pattern run, and the stimulus made from them: $(1) level, $(2) design,
# $(3) folder
define atpg_sim_inputs
	@for file in $(ATPG_SIM_PATTERNS)/$(1)/patterns.txt $(ATPG_SIM_PATTERNS)/$(1)/input/$(2).v; do \
	  test -s $$file || { echo "FAIL $$file is missing"; exit 1; }; done
	@rm -rf $(3) && mkdir -p $(3)/input
	@cp $(ATPG_SIM_PATTERNS)/$(1)/patterns.txt $(ATPG_SIM_PATTERNS)/$(1)/input/*.v $(3)/input/
	@cp $(ATPG_SIM_PATTERNS)/$(1)/faults.txt $(3)/input/ 2>/dev/null || true
	python3 scripts/atpg_apply.py --patterns $(3)/input/patterns.txt --netlist $(3)/input/$(2).v --out $(3)/stimulus
endef

# One run: $(1) folder for its log, $(2) stimulus folder, $(3) netlists, $(4) plusargs.
# The status and the log's last line are left in the folder for the caller.
define atpg_sim_run
	@mkdir -p $(1)
	@start=$$(date +%s); \
	taskset -c $(ATPG_SIM_CPUS) $(call atpg_simulation,$(2),$(ATPG_SIM_CELLS) $(3),$(4)) > $(1)/simulation.log 2>&1; \
	echo $$? > $(1)/status; \
	echo "$(1): exit $$(cat $(1)/status) after $$(( $$(date +%s) - start )) s"; \
	grep -E '^(chain test|MISMATCH|ATPG SIM)|[Ee]rror|ERROR' $(1)/simulation.log | head -24; \
	grep -v '^\s*$$' $(1)/simulation.log | tail -1 > $(1)/verdict
endef

atpg_sim_passed = { test "$$(cat $(1)/status)" = 0 && grep -q '^ATPG SIM PASS' $(1)/verdict; }

atpg-sim-lane:
	$(call atpg_sim_inputs,lane,rgc_lane,$(ATPG_SIM_BUILD)/lane)
	$(call atpg_sim_run,$(ATPG_SIM_BUILD)/lane,$(ATPG_SIM_BUILD)/lane/stimulus,$(ATPG_SIM_BUILD)/lane/input/rgc_lane.v,$(ATPG_SIM_PLUSARGS))
	@$(call atpg_sim_passed,$(ATPG_SIM_BUILD)/lane)

# The top's lanes are the lane netlist that the top's patterns were made with
atpg-sim-top:
	$(call atpg_sim_inputs,top,rgc_top,$(ATPG_SIM_BUILD)/top)
	@test -s $(ATPG_SIM_BUILD)/top/input/black_box.v || { echo "FAIL the top's lane netlist is missing"; exit 1; }
	$(call atpg_sim_run,$(ATPG_SIM_BUILD)/top,$(ATPG_SIM_BUILD)/top/stimulus,\
	  $(ATPG_SIM_BUILD)/top/input/black_box.v $(ATPG_SIM_BUILD)/top/input/rgc_top.v,$(ATPG_SIM_PLUSARGS))
	@$(call atpg_sim_passed,$(ATPG_SIM_BUILD)/top)

# Two bad cases on the lane, each of which must fail at a known pattern. The first builds a stuck-at
# fault into a copy of the netlist (the detected input-pin fault that the patterns find last) and
# must fail first at the pattern and observation that the fault simulator gave for it. The second
# inverts one expected bit and must fail there alone.
ATPG_SIM_BAD = $(ATPG_SIM_BUILD)/bad

atpg-sim-bad:
	$(call atpg_sim_inputs,lane,rgc_lane,$(ATPG_SIM_BAD))
	@test -s $(ATPG_SIM_BAD)/input/faults.txt || { echo "FAIL the lane's fault list is missing"; exit 1; }
	@mkdir -p $(ATPG_SIM_BAD)/fault $(ATPG_SIM_BAD)/flip
	python3 scripts/atpg/inject.py --netlist $(ATPG_SIM_BAD)/input/rgc_lane.v \
	  --faults $(ATPG_SIM_BAD)/input/faults.txt --out $(ATPG_SIM_BAD)/fault/rgc_lane.v --expect $(ATPG_SIM_BAD)/fault/expect.txt
	$(call atpg_sim_run,$(ATPG_SIM_BAD)/fault,$(ATPG_SIM_BAD)/stimulus,$(ATPG_SIM_BAD)/fault/rgc_lane.v,+report=1000)
	@! $(call atpg_sim_passed,$(ATPG_SIM_BAD)/fault) || { echo "FAIL the simulation passed the netlist with a fault built in"; exit 1; }
	@pattern=$$(sed -n 's/^pattern //p' $(ATPG_SIM_BAD)/fault/expect.txt); \
	observation=$$(sed -n 's/^observation //p' $(ATPG_SIM_BAD)/fault/expect.txt); \
	grep -q "^ATPG SIM FAIL: .*, first at pattern $$pattern$$" $(ATPG_SIM_BAD)/fault/verdict \
	  || { echo "FAIL the first mismatch is not at pattern $$pattern"; exit 1; }; \
	grep "^MISMATCH pattern $$pattern " $(ATPG_SIM_BAD)/fault/simulation.log | grep -F -q " $$observation expected" \
	  || { echo "FAIL pattern $$pattern does not mismatch at $$observation"; exit 1; }; \
	echo "the simulation failed on the built-in fault at pattern $$pattern, $$observation, as it must"
	python3 scripts/atpg_apply.py --patterns $(ATPG_SIM_BAD)/input/patterns.txt \
	  --netlist $(ATPG_SIM_BAD)/input/rgc_lane.v --out $(ATPG_SIM_BAD)/flip/stimulus --flip $(ATPG_SIM_FLIP) \
	  > $(ATPG_SIM_BAD)/flip/flip.txt || { cat $(ATPG_SIM_BAD)/flip/flip.txt; exit 1; }
	@cat $(ATPG_SIM_BAD)/flip/flip.txt
	$(call atpg_sim_run,$(ATPG_SIM_BAD)/flip,$(ATPG_SIM_BAD)/flip/stimulus,$(ATPG_SIM_BAD)/input/rgc_lane.v,)
	@! $(call atpg_sim_passed,$(ATPG_SIM_BAD)/flip) || { echo "FAIL the simulation passed an inverted expected bit"; exit 1; }
	@pattern=$(word 1,$(subst :, ,$(ATPG_SIM_FLIP))); chain=$(word 2,$(subst :, ,$(ATPG_SIM_FLIP))); \
	cell=$$(sed -n "s/^inverted expected bit: pattern $$pattern chain $$chain cell \([^ ]*\) expected .*/\1/p" $(ATPG_SIM_BAD)/flip/flip.txt); \
	grep -q "^ATPG SIM FAIL: 1 mismatches in 1 patterns of rgc_lane, first at pattern $$pattern$$" $(ATPG_SIM_BAD)/flip/verdict \
	  || { echo "FAIL the inverted bit did not fail alone at pattern $$pattern"; exit 1; }; \
	grep -F -q "MISMATCH pattern $$pattern chain $$chain cell $$cell expected" $(ATPG_SIM_BAD)/flip/simulation.log \
	  || { echo "FAIL pattern $$pattern does not mismatch at $$cell"; exit 1; }; \
	echo "the simulation failed on the inverted bit at pattern $$pattern, chain $$chain, $$cell, as it must"
