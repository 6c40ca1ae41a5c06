# How each step of the flow calls its tool

NUM_CORES ?= 8
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
SIGNOFF_SDC_DIR ?= /opt/signoff
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

SYNTHESIS_EXE = gatesyn
LAYOUT_EXE = /usr/local/bin/laypnr
EQUIVALENCE_EXE = eqcheck
SIMULATOR_EXE = poppy

# Synthesis: $(1) top, $(2) sources, $(3) SDC, $(4) output folder, $(5) Liberty files,
# $(6) cell and macro LEFs, $(7) cells not to use.
# Writes $(4)/$(1).v, the stages that equivalence reads, and $(4)/synth.log.
define synthesize
	@mkdir -p $(4)
	SYNTH_TOP=$(1) SYNTH_SOURCES="$(2)" SYNTH_SDC=$(3) SYNTH_OUT=$(4) \
	SYNTH_LIBS="$(5)" TECH_LEF=$(PLATFORM_DIR)/lef/sg13g2_tech.lef SYNTH_LEFS="$(6)" \
	SYNTH_DONT_USE="$(7)" SIGNOFF_SDC_DIR=$(SIGNOFF_SDC_DIR) NUM_CORES=$(NUM_CORES) \
	$(SYNTHESIS_EXE) tools/synth.tcl > $(4)/synth.log 2>&1 || { tail -30 $(4)/synth.log; exit 1; }
	@grep -E '^Note: \[FLOW-040\]' $(4)/synth.log || true
endef

# Layout: $(1) design config, $(2) work folder, $(3) targets of the layout flow.
# The netlist from synthesis stands in the results as 1_2_yosys.v, and -o keeps the flow from
# making it again. The tool stops on any name that an SDC or a script leaves unmatched.
LAYOUT_ENV = OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(NUM_CORES)
define layout_flow
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(1)) \
	  WORK_HOME=$(abspath $(2)) PROJECT_DIR=$(CURDIR) $(LAYOUT_ENV) \
	  -o $(abspath $(2))/results/ihp-sg13g2/$(notdir $(patsubst %/,%,$(dir $(1))))/base/1_2_yosys.v \
	  -o $(abspath $(2))/results/ihp-sg13g2/$(notdir $(patsubst %/,%,$(dir $(1))))/base/1_2_yosys.sdc \
	  $(3)
endef

# A layout script on its own: $(1) script, then its arguments in the environment.
LAYOUT_SHELL = $(LAYOUT_EXE) -exit -no_init -threads $(NUM_CORES)

# Layout checks: $(1) layout database, $(2) SDC files, one session each, $(3) LEFs, $(4) Liberty files,
# $(5) messages that may pass.
define layout_checks
	@for sdc in $(2); do \
	  echo "layout checks: $$sdc"; \
	  CHECK_DB=$(abspath $(1)) CHECK_SDC=$$sdc CHECK_LEFS="$(3)" CHECK_LIBS="$(4)" \
	  $(LAYOUT_EXE) --no-guess $(if $(5),--allow $(5)) -exit -no_init -threads $(NUM_CORES) tools/layout_checks.tcl > $(dir $(1))layout_checks_$$(basename $$sdc .sdc).log 2>&1 \
	  || { grep -E "ERROR|run ends" $(dir $(1))layout_checks_$$(basename $$sdc .sdc).log; exit 1; }; \
	done
endef

# Messages that the top's layout checks let pass
# Every mode holds scan_en by case analysis, and each lane is a timing view written with scan_en
# free, so the tool warns that gates inside a lane might switch together unseen (STA-3793). The
# view's arcs cover both values of scan_en, and the lane's own modes time it held, so the top's
# checks are pessimistic there and never optimistic.
TOP_LAYOUT_CHECKS_ALLOW = STA-3793:scan_en

# Equivalence of a layout's netlist with the RTL: $(1) top, $(2) RTL files, $(3) layout database,
# $(4) work folder, $(5) Liberty files, $(6) synthesis stages, $(7) LEFs, $(8) scan output port,
# $(9) scan enable port. The checker refuses paths through symbolic links and inputs in its own
# folder, so it runs in the real folder with its inputs one level down.
define equivalence
	@rm -rf $(4) && mkdir -p $(4)/in
	$(SYNTHESIS_EXE) ref --top $(1) $(foreach lib,$(5),--lib $(lib)) --remove-port $(8) \
	  --findings $(4)/in/ref.found -o $(4)/in/ref.v $(2) > $(4)/ref.log 2>&1 || { tail -20 $(4)/ref.log; exit 1; }
	CHECK_DB=$(abspath $(3)) CHECK_LEFS="$(7)" SCAN_OUT_PATTERN='$(8)*' CHECK_NETLIST=$$(cd $(4) && pwd -P)/in/net.v \
	  $(LAYOUT_SHELL) tools/equivalence_netlist.tcl > $(4)/netlist.log 2>&1 || { tail -20 $(4)/netlist.log; exit 1; }
	@cp -r $(6) $(4)/in/stages
	@{ echo "input_paths:"; \
	   echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	   echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	   echo "verilog_design1_top: '$(1)'"; \
	   echo "verilog_design2_top: '$(1)'"; \
	   echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(5)))]"; \
	   echo "mode: replace"; \
	   echo "golden_x: free"; \
	   echo "coarse_cells: true"; \
	   echo "clock: ['clk']"; \
	   echo "constants: {$(9): 0}"; \
	   echo "hints: ['in/stages']"; \
	   echo "budget_wall_s: 900"; \
	   echo "threads: $(NUM_CORES)"; \
	   echo "report_json: report.json"; } > $(4)/job.yaml
	cd $$(cd $(4) && pwd -P) && $(EQUIVALENCE_EXE) --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -5 eqcheck.log; exit $$status
endef
comma := ,
space := $(subst ,, )

# Floorplan check: $(1) floorplan DEF, $(2) placed DEF, $(3) layout settings, $(4) LEFs.
check_floorplan = START_DEF=$(abspath $(1)) PLACED_DEF=$(abspath $(2)) FLOW_SETTINGS=$(abspath $(3)) \
	CHECK_LEFS="$(4)" $(LAYOUT_SHELL) scripts/check_floorplan.tcl
