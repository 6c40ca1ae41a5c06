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
