# Bench runs on the final netlists in the simulator: kit cell and SRAM models, no delays

NETLIST_SIM_DIR = build/netlist_sim
NETLIST_SIM_THREADS ?= 4
NETLIST_SIM_TIMEOUT ?= 3600
LANE_FINAL_NETLIST = $(LANE_ECO_RESULTS)/6_final.v
TOP_FINAL_NETLIST = $(TOP_ECO_RESULTS)/6_final.v

# The top's and the lane's final netlists. The packages stay, since the bench imports them.
NETLIST_SIM_DESIGN = $(filter %_pkg.sv,$(BENCH_RTL)) $(TOP_FINAL_NETLIST)

.PHONY: netlist-sim-workload

# One run of the bench on the netlists: $(1) run name, $(2) plusargs
define netlist_sim_run
	@mkdir -p $(NETLIST_SIM_DIR)
	@rm -f $(NETLIST_SIM_DIR)/$(1).log $(NETLIST_SIM_DIR)/$(1).status
	@test -n "$(KIT_MODELS)" -a -n "$(BENCH_SOURCES)" || { echo "the bench's file lists are not defined"; exit 1; }
	@test -f $(LANE_FINAL_NETLIST) || { echo "no lane final netlist: $(LANE_FINAL_NETLIST)"; exit 1; }
	@test -f $(TOP_FINAL_NETLIST) || { echo "no top final netlist: $(TOP_FINAL_NETLIST)"; exit 1; }
	@echo "$(1): top and lane final netlists" | tee $(NETLIST_SIM_DIR)/$(1).what
	@printf '%s\n' -DFUNCTIONAL -nospecify $(NETLIST_SIM_DESIGN) $(LANE_FINAL_NETLIST) $(KIT_MODELS) $(BENCH_SOURCES) \
	  > $(NETLIST_SIM_DIR)/$(1).f
	@start=$$(date +%s); \
	timeout $(NETLIST_SIM_TIMEOUT) $(SIMULATOR_EXE) sim -f $(NETLIST_SIM_DIR)/$(1).f --top rgc_tb --seed 1 \
	  --threads $(NETLIST_SIM_THREADS) --build-threads $(NETLIST_SIM_THREADS) $(2) +period_ns=$(CLK_PERIOD_NS) \
	  > $(NETLIST_SIM_DIR)/$(1).log 2>&1; status=$$?; \
	echo $$status > $(NETLIST_SIM_DIR)/$(1).status; \
	echo "$(1): exit $$status after $$(( $$(date +%s) - start )) s" | tee -a $(NETLIST_SIM_DIR)/$(1).what; \
	grep -E '^(FIGURE|BENCH)' $(NETLIST_SIM_DIR)/$(1).log | sed 's/^/$(1): /'
endef

netlist-sim-workload:
	$(call netlist_sim_run,workload,+test=workload)
