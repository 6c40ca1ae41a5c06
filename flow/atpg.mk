# Stuck-at patterns and fault coverage of the final netlists in scan mode

ATPG_BUILD = build/atpg
ATPG_LANE_NETLIST ?= build/lane/views/rgc_lane.v
ATPG_TOP_NETLIST ?= build/top/layout/results/ihp-sg13g2/rgc_top/eco/6_final.v
ATPG_LIBERTY ?= $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
ATPG_SRAM_LIBERTY ?= $(SRAM_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
ATPG_YOSYS ?= yosys
ATPG_CXX ?= g++
ATPG_THREADS ?= 2
ATPG_SAT_BUDGET ?= 20000

# Fault simulator and the SAT package
# The SAT checks import python-sat, which is installed into a virtual environment of its own.
ATPG_ENGINE = $(ATPG_BUILD)/bin/libfaultsim.so
ATPG_PYTHON = $(ATPG_BUILD)/venv/bin/python
ATPG_SAT_PACKAGE = python-sat==1.9.dev27
ATPG_SOURCES = $(wildcard scripts/atpg/*.py)

$(ATPG_ENGINE): scripts/atpg/faultsim.cpp
	@mkdir -p $(dir $@)
	$(ATPG_CXX) -O2 -std=c++17 -Wall -shared -fPIC -pthread -o $@ $<

$(ATPG_PYTHON):
	python3 -m venv $(ATPG_BUILD)/venv
	$(ATPG_BUILD)/venv/bin/pip install --quiet $(ATPG_SAT_PACKAGE)

atpg_common = --liberty $(ATPG_LIBERTY) --macro-liberty $(ATPG_SRAM_LIBERTY) --engine $(ATPG_ENGINE) --yosys $(ATPG_YOSYS)

# One level: $(1) level folder, $(2) top, $(3) netlist, $(4) black-box netlists.
# The netlists are copied first, since their build folders are rebuilt under a long run.
define atpg_level
	@for file in $(3) $(4); do test -s $$file || { echo "FAIL $$file is missing"; exit 1; }; done
	@rm -rf $(1) && mkdir -p $(1)/input
	@cp $(3) $(1)/input/$(2).v
	@$(if $(4),cp $(4) $(1)/input/black_box.v,true)
	@git rev-parse --short HEAD > $(1)/input/commit.txt
	@echo "$(2): $(3) of $$(date -r $(3) '+%Y-%m-%d %H:%M:%S'), at commit $$(cat $(1)/input/commit.txt)"
	taskset -c 0-$$(($(ATPG_THREADS) - 1)) $(ATPG_PYTHON) scripts/atpg/atpg.py --top $(2) --netlist $(1)/input/$(2).v \
	  $(if $(4),--black-box $(1)/input/black_box.v) $(atpg_common) --out $(1) --threads $(ATPG_THREADS) \
	  --budget $(ATPG_SAT_BUDGET) --commit $$(cat $(1)/input/commit.txt) > $(1)/atpg.log 2>&1 \
	  || { tail -20 $(1)/atpg.log; exit 1; }
	@cat $(1)/summary.txt
	$(ATPG_PYTHON) scripts/atpg/check.py --top $(2) --netlist $(1)/input/$(2).v $(if $(4),--black-box $(1)/input/black_box.v) \
	  $(atpg_common) --patterns $(1)/patterns.txt --out $(1)/check > $(1)/check.log 2>&1; status=$$?; \
	  grep -E '^(FAIL|MISMATCH|ATPG CHECK)' $(1)/check.log; test $$status -eq 0
endef

.PHONY: atpg atpg-lane atpg-top atpg-bad

atpg: atpg-lane atpg-top

atpg-lane: $(ATPG_ENGINE) $(ATPG_PYTHON)
	$(call atpg_level,$(ATPG_BUILD)/lane,rgc_lane,$(ATPG_LANE_NETLIST),)

atpg-top: $(ATPG_ENGINE) $(ATPG_PYTHON)
	$(call atpg_level,$(ATPG_BUILD)/top,rgc_top,$(ATPG_TOP_NETLIST),$(ATPG_LANE_NETLIST))

# A copy of the lane netlist with one detected fault built in must fail the pattern check, first
# at the pattern and observation that the fault simulator gave for that fault.
ATPG_BAD = $(ATPG_BUILD)/bad
atpg-bad: $(ATPG_ENGINE) $(ATPG_PYTHON)
	@test -s $(ATPG_BUILD)/lane/patterns.txt -a -s $(ATPG_BUILD)/lane/faults.txt || $(MAKE) --no-print-directory atpg-lane
	@rm -rf $(ATPG_BAD) && mkdir -p $(ATPG_BAD)
	$(ATPG_PYTHON) scripts/atpg/inject.py --netlist $(ATPG_BUILD)/lane/input/rgc_lane.v --faults $(ATPG_BUILD)/lane/faults.txt \
	  --out $(ATPG_BAD)/rgc_lane.v --expect $(ATPG_BAD)/expect.txt
	@if $(ATPG_PYTHON) scripts/atpg/check.py --top rgc_lane --netlist $(ATPG_BAD)/rgc_lane.v $(atpg_common) \
	  --patterns $(ATPG_BUILD)/lane/patterns.txt --out $(ATPG_BAD)/check > $(ATPG_BAD)/check.log 2>&1; then \
	  echo "FAIL the pattern check passed the netlist with a fault built in"; exit 1; fi
	@grep -E '^(first mismatch|ATPG CHECK)' $(ATPG_BAD)/check.log | head -8
	@pattern=$$(sed -n 's/^pattern //p' $(ATPG_BAD)/expect.txt); observation=$$(sed -n 's/^observation //p' $(ATPG_BAD)/expect.txt); \
	grep -q "^ATPG CHECK FAIL: .* first at pattern $$pattern$$" $(ATPG_BAD)/check.log \
	  || { echo "FAIL the first mismatch is not at pattern $$pattern"; exit 1; }; \
	grep -F -q "first mismatch pattern $$pattern " $(ATPG_BAD)/check.log && \
	grep -E "^first mismatch pattern $$pattern (output|chain [0-9]+ flop) " $(ATPG_BAD)/check.log | grep -F -q " $$observation expected" \
	  || { echo "FAIL pattern $$pattern does not mismatch at $$observation"; exit 1; }; \
	echo "the pattern check failed on the built-in fault at pattern $$pattern, $$observation, as it must"
