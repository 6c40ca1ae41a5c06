# Testbench runs: two-state in Verilator as sign-off builds them, four-state in the simulator

PDK_ROOT ?= /opt/pdk
SIMULATOR_EXE ?= poppy
comma := ,
BENCH_DIR = build/bench
BENCH_JOBS ?= 4
CLK_PERIOD_NS = 7.324

# The table SRAM takes the bench's own model, which can inject stuck bits for the BIST tests
KIT_CELLS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM_MODEL = tb/rgc_sram_model.sv
KIT_MODELS = $(SRAM_MODEL) $(KIT_CELLS)/sg13g2_udp.v $(KIT_CELLS)/sg13g2_stdcell.v

# RTL in the order that the design's JSON gives, then the bench
BENCH_DESIGN = designs/rgc_top.json
BENCH_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(BENCH_DESIGN)"))["files"]))')
BENCH_SOURCES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(BENCH_DESIGN)"))["bench"]["files"]))')
BENCH_RTL_DIR = $(patsubst %/,%,$(dir $(firstword $(BENCH_RTL))))

# The runs of the design's JSON as name:plusargs, commas for spaces (random-1:+test=random,+seed=1)
BENCH_RUNS = $(shell python3 -c 'import json; \
  runs = json.load(open("$(BENCH_DESIGN)"))["bench"]["plusargs"]; \
  words = [dict(word.lstrip("+").split("=", 1) for word in run.split()) for run in runs]; \
  print(" ".join(w["test"] + ("-" + w["seed"] if "seed" in w else "") + ":" + run.replace(" ", ",") for w, run in zip(words, runs)))')
bench_name = $(word 1,$(subst :, ,$(1)))
bench_args = $(subst $(comma), ,$(word 2,$(subst :, ,$(1))))

VERILATOR_FLAGS = --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
                  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
                  --x-initial unique --x-assign unique --top-module rgc_tb

.PHONY: bench bench-build xcheck xcheck-bad $(foreach run,$(BENCH_RUNS),bench-$(call bench_name,$(run)))

# Verilator build of RTL, kit models and bench
$(BENCH_DIR)/obj/bench: $(BENCH_RTL) $(SRAM_MODEL) $(BENCH_SOURCES) $(BENCH_DESIGN)
	@mkdir -p $(BENCH_DIR)
	verilator $(VERILATOR_FLAGS) -j $(BENCH_JOBS) --Mdir $(BENCH_DIR)/obj -o bench \
	  $(BENCH_RTL) $(KIT_MODELS) $(BENCH_SOURCES) > $(BENCH_DIR)/build.log 2>&1 \
	  || { grep -E '%Error' $(BENCH_DIR)/build.log | head -20; exit 1; }

bench-build: $(BENCH_DIR)/obj/bench

# One run: its log, and a pass only on a last line of BENCH PASS
define bench_run
bench-$(call bench_name,$(1)): $(BENCH_DIR)/obj/bench
	@$(BENCH_DIR)/obj/bench $(call bench_args,$(1)) +period_ns=$(CLK_PERIOD_NS) +verilator+seed+1 \
	  > $(BENCH_DIR)/run.$(call bench_name,$(1)).log 2>&1; \
	grep -E '^(FIGURE|BENCH)|Verilator: cpu' $(BENCH_DIR)/run.$(call bench_name,$(1)).log | sed 's/^/$(call bench_name,$(1)): /'; \
	grep -v -E '^(FIGURE |- )' $(BENCH_DIR)/run.$(call bench_name,$(1)).log | tail -1 | grep -qx 'BENCH PASS'
endef
$(foreach run,$(BENCH_RUNS),$(eval $(call bench_run,$(run))))

bench: $(foreach run,$(BENCH_RUNS),bench-$(call bench_name,$(run)))

# Four-state run from unknown flops and tables: no control output may be unknown once reset has acted
XCHECK_DIR = build/xcheck

define xcheck_run
	@mkdir -p $(2)
	@printf '%s\n' -DFUNCTIONAL $(1) $(KIT_MODELS) $(BENCH_SOURCES) > $(2)/files.f
	$(SIMULATOR_EXE) sim -f $(2)/files.f --top rgc_tb --seed 1 +test=xcheck +period_ns=$(CLK_PERIOD_NS) \
	  > $(2)/xcheck.log 2>&1; status=$$?; grep -E '^BENCH|FAIL' $(2)/xcheck.log | head -5; \
	test $$status -eq 0 && grep -v -E '^(FIGURE |- )' $(2)/xcheck.log | grep -v '^\s*$$' | tail -1 | grep -qx 'BENCH PASS'
endef

xcheck:
	$(call xcheck_run,$(BENCH_RTL),$(XCHECK_DIR))

# The same run on a copy whose reset synchronizers never assert, which must fail
XCHECK_BAD_DIR = build/xcheck_bad
XCHECK_BAD_RTL = $(patsubst $(BENCH_RTL_DIR)/%,$(XCHECK_BAD_DIR)/rtl/%,$(BENCH_RTL))

xcheck-bad:
	@rm -rf $(XCHECK_BAD_DIR) && mkdir -p $(XCHECK_BAD_DIR)/rtl
	@cp $(BENCH_RTL) $(XCHECK_BAD_DIR)/rtl/
	@sed -i 's/assign rst_out_n = .*/assign rst_out_n = 1'"'"'b1;/' $(XCHECK_BAD_DIR)/rtl/rgc_reset_sync.sv
	@grep -q "assign rst_out_n = 1'b1;" $(XCHECK_BAD_DIR)/rtl/rgc_reset_sync.sv
	@if $(MAKE) --no-print-directory -f tools/sim.mk xcheck-copy XCHECK_RTL="$(XCHECK_BAD_RTL)" XCHECK_COPY_DIR=$(XCHECK_BAD_DIR); then \
	  echo "xcheck passed on a design whose resets never assert"; exit 1; \
	else echo "xcheck failed on the broken copy, as it must"; fi

xcheck-copy:
	$(call xcheck_run,$(XCHECK_RTL),$(XCHECK_COPY_DIR))

# Overrange counter alone, through the count's wrap at 2^32: a C++ harness on the simulator's
# Verilator interface, built at -O2, one thread a run
OVERRANGE_DIR ?= build/overrange
OVERRANGE_RTL = rtl/rgc_pkg.sv rtl/rgc_clock_gate.sv rtl/rgc_overrange.sv
OVERRANGE_HARNESS = tb/rgc_overrange_tb.cpp
OVERRANGE_CELLS = $(KIT_CELLS)/sg13g2_udp.v $(KIT_CELLS)/sg13g2_stdcell.v
OVERRANGE_RUNS = eight seven random
OVERRANGE_TIMEOUT = 600
OVERRANGE_BUILD_JOBS ?= 2
OVERRANGE_VERILATE ?= $(SIMULATOR_EXE) verilate
OVERRANGE_FLAGS = --cc --exe --build -O3 --threads 1 --build-jobs $(OVERRANGE_BUILD_JOBS) -CFLAGS -O2 \
                  --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
                  --top-module rgc_overrange -o bench

.PHONY: test-overrange test-overrange-bad overrange-random-verilator $(addprefix overrange-,$(OVERRANGE_RUNS))

# $(1) folder, $(2) RTL, $(3) the command that verilates
define overrange_build
	@rm -rf $(1)/obj && mkdir -p $(1)
	$(3) $(OVERRANGE_FLAGS) --Mdir $(1)/obj $(2) $(OVERRANGE_CELLS) $(OVERRANGE_HARNESS) > $(1)/build.log 2>&1 \
	  || { grep -E -i '%Error|error' $(1)/build.log | head -20; exit 1; }
endef

# $(1) folder, $(2) run, $(3) label: a pass only on exit 0 and a last line of BENCH PASS
define overrange_run
	@timeout $(OVERRANGE_TIMEOUT) $(1)/obj/bench +test=$(2) +seed=1 > $(1)/run.$(2).log 2>&1; status=$$?; \
	grep -E '^(FIGURE|BENCH|- )' $(1)/run.$(2).log | sed 's/^/$(3): /'; \
	test $$status -eq 0 && grep -v -E '^(FIGURE |- )' $(1)/run.$(2).log | tail -1 | grep -qx 'BENCH PASS'
endef

$(OVERRANGE_DIR)/obj/bench: $(OVERRANGE_RTL) $(OVERRANGE_HARNESS)
	$(call overrange_build,$(OVERRANGE_DIR),$(OVERRANGE_RTL),$(OVERRANGE_VERILATE))

$(addprefix overrange-,$(OVERRANGE_RUNS)): overrange-%: $(OVERRANGE_DIR)/obj/bench
	$(call overrange_run,$(OVERRANGE_DIR),$*,$*)

# The short run again in Verilator, which sign-off's bench runs in
$(OVERRANGE_DIR)/verilator/obj/bench: $(OVERRANGE_RTL) $(OVERRANGE_HARNESS)
	$(call overrange_build,$(OVERRANGE_DIR)/verilator,$(OVERRANGE_RTL),verilator)

overrange-random-verilator: $(OVERRANGE_DIR)/verilator/obj/bench
	$(call overrange_run,$(OVERRANGE_DIR)/verilator,random,random-verilator)

test-overrange: $(addprefix overrange-,$(OVERRANGE_RUNS)) overrange-random-verilator

# Broken copies made by sed from the real counter, each of which must end in BENCH FAIL:
# a count one edge late, one edge early, and one that saturates at 2^32-1
OVERRANGE_BAD_DIR = $(OVERRANGE_DIR)/bad
OVERRANGE_LATE_SED = -e "s/^\(  logic \[3:0\] *hits;\)$$/\1\n  logic [3:0] hits_late;/" \
  -e "s/^  \/\/ count, clocked only on beats with hits$$/  always_ff @(posedge clk or negedge rst_n) if (!rst_n) hits_late <= '0; else hits_late <= hits;\n&/" \
  -e "s/\.enable(hits != 4'd0)/.enable(hits_late != 4'd0)/" \
  -e "s/count <= count + 32'(hits);/count <= count + 32'(hits_late);/"
OVERRANGE_EARLY_SED = -e "s/\.enable(hits != 4'd0)/.enable(1'b1)/" \
  -e "s/count <= count + 32'(hits);/count <= count + (res_valid ? 32'(\$$countones(at_limit)) : 32'd0);/"
OVERRANGE_SATURATE_SED = -e "s/count <= count + 32'(hits);/count <= (count > ~32'(hits)) ? '1 : count + 32'(hits);/"

# $(1) name, $(2) sed script, $(3) text the edit must leave, $(4) run that must fail
define overrange_bad
	@rm -rf $(OVERRANGE_BAD_DIR)/$(1) && mkdir -p $(OVERRANGE_BAD_DIR)/$(1)
	@sed $(2) rtl/rgc_overrange.sv > $(OVERRANGE_BAD_DIR)/$(1)/rgc_overrange.sv
	@grep -qF "$(3)" $(OVERRANGE_BAD_DIR)/$(1)/rgc_overrange.sv || { echo "$(1): the edit did not apply"; exit 1; }
	@diff rtl/rgc_overrange.sv $(OVERRANGE_BAD_DIR)/$(1)/rgc_overrange.sv | sed 's/^/$(1) edit: /'; true
	$(call overrange_build,$(OVERRANGE_BAD_DIR)/$(1),rtl/rgc_pkg.sv rtl/rgc_clock_gate.sv $(OVERRANGE_BAD_DIR)/$(1)/rgc_overrange.sv,$(OVERRANGE_VERILATE))
	@timeout $(OVERRANGE_TIMEOUT) $(OVERRANGE_BAD_DIR)/$(1)/obj/bench +test=$(4) +seed=1 > $(OVERRANGE_BAD_DIR)/$(1)/run.$(4).log 2>&1; \
	status=$$?; last=$$(grep -v -E '^(FIGURE |- )' $(OVERRANGE_BAD_DIR)/$(1)/run.$(4).log | tail -1); echo "$(1): $$last"; \
	if [ $$status -ne 0 ] && [ $$status -ne 124 ] && [ "$${last#BENCH FAIL}" != "$$last" ]; then \
	  echo "$(1): run $(4) failed on the broken copy, as it must"; \
	else echo "$(1): run $(4) did not fail on the broken copy (exit $$status)"; exit 1; fi
endef

test-overrange-bad:
	$(call overrange_bad,late,$(OVERRANGE_LATE_SED),hits_late <= hits,random)
	$(call overrange_bad,early,$(OVERRANGE_EARLY_SED),.enable(1'b1),random)
	$(call overrange_bad,saturate,$(OVERRANGE_SATURATE_SED),? '1 :,seven)

# Lane partition alone: its own bench at the lane's ports, with the runs that the lane's sign-off
# configuration lists for it
LANE_BENCH_DESIGN = designs/rgc_lane.json
LANE_BENCH_CONFIG = signoff/rgc_lane.toml
LANE_BENCH_TOP = rgc_lane_tb
LANE_BENCH_DIR ?= build/bench_lane
LANE_BENCH_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(LANE_BENCH_DESIGN)"))["files"]))')
LANE_BENCH_SOURCES = $(shell python3 -c 'import tomllib; \
  benches = tomllib.load(open("$(LANE_BENCH_CONFIG)", "rb")).get("extra_bench", []); \
  print(" ".join(f for b in benches if b["top"] == "$(LANE_BENCH_TOP)" for f in b["files"]))')
LANE_BENCH_RUNS = $(shell python3 -c 'import tomllib; \
  benches = tomllib.load(open("$(LANE_BENCH_CONFIG)", "rb")).get("extra_bench", []); \
  runs = [run for b in benches if b["top"] == "$(LANE_BENCH_TOP)" for run in b["plusargs"]]; \
  words = [dict(word.lstrip("+").split("=", 1) for word in run.split() if "=" in word) for run in runs]; \
  print(" ".join(w["test"] + ":" + run.replace(" ", ",") for w, run in zip(words, runs)))')
LANE_VERILATOR_FLAGS = $(filter-out --top-module rgc_tb,$(VERILATOR_FLAGS)) --top-module $(LANE_BENCH_TOP)

.PHONY: bench-lane bench-lane-build bench-lane-xcheck $(foreach run,$(LANE_BENCH_RUNS),bench-lane-$(call bench_name,$(run)))

$(LANE_BENCH_DIR)/obj/bench: $(LANE_BENCH_RTL) $(SRAM_MODEL) $(LANE_BENCH_SOURCES) $(LANE_BENCH_DESIGN) $(LANE_BENCH_CONFIG)
	@test -n "$(LANE_BENCH_SOURCES)" || { echo "no extra_bench with top $(LANE_BENCH_TOP) in $(LANE_BENCH_CONFIG)"; exit 1; }
	@mkdir -p $(LANE_BENCH_DIR)
	verilator $(LANE_VERILATOR_FLAGS) -j $(BENCH_JOBS) --Mdir $(LANE_BENCH_DIR)/obj -o bench \
	  $(LANE_BENCH_RTL) $(KIT_MODELS) $(LANE_BENCH_SOURCES) > $(LANE_BENCH_DIR)/build.log 2>&1 \
	  || { grep -E '%Error' $(LANE_BENCH_DIR)/build.log | head -20; exit 1; }

bench-lane-build: $(LANE_BENCH_DIR)/obj/bench

define lane_bench_run
bench-lane-$(call bench_name,$(1)): $(LANE_BENCH_DIR)/obj/bench
	@$(LANE_BENCH_DIR)/obj/bench +verilator+seed+1 $(call bench_args,$(1)) +period_ns=$(CLK_PERIOD_NS) \
	  > $(LANE_BENCH_DIR)/run.$(call bench_name,$(1)).log 2>&1; \
	grep -E '^BENCH|Verilator: cpu' $(LANE_BENCH_DIR)/run.$(call bench_name,$(1)).log | sed 's/^/lane $(call bench_name,$(1)): /'; \
	grep -v -E '^- ' $(LANE_BENCH_DIR)/run.$(call bench_name,$(1)).log | tail -1 | grep -qx 'BENCH PASS'
endef
$(foreach run,$(LANE_BENCH_RUNS),$(eval $(call lane_bench_run,$(run))))

bench-lane: $(foreach run,$(LANE_BENCH_RUNS),bench-lane-$(call bench_name,$(run)))

# Four-state run of the lane bench's reset test from unknown flops and tables
LANE_XCHECK_DIR ?= build/xcheck_lane

bench-lane-xcheck:
	@mkdir -p $(LANE_XCHECK_DIR)
	@printf '%s\n' -DFUNCTIONAL $(LANE_BENCH_RTL) $(KIT_MODELS) $(LANE_BENCH_SOURCES) > $(LANE_XCHECK_DIR)/files.f
	$(SIMULATOR_EXE) sim -f $(LANE_XCHECK_DIR)/files.f --top $(LANE_BENCH_TOP) --seed 1 --threads $(BENCH_JOBS) \
	  --build-threads $(BENCH_JOBS) +test=reset \
	  +period_ns=$(CLK_PERIOD_NS) > $(LANE_XCHECK_DIR)/reset.log 2>&1; status=$$?; \
	grep -E '^BENCH|FAIL' $(LANE_XCHECK_DIR)/reset.log | head -5; \
	test $$status -eq 0 && grep -v '^\s*$$' $(LANE_XCHECK_DIR)/reset.log | tail -1 | grep -qx 'BENCH PASS'
