# Stuck-at pattern simulation of a final netlist in poppy, four-state, with the kit's cell models
# and no delays

SIMULATOR_EXE ?= poppy
ATPG_SIM_THREADS ?= 4

# $(1) stimulus folder, $(2) cell models and netlists, $(3) plusargs
atpg_simulation = $(SIMULATOR_EXE) sim --threads $(ATPG_SIM_THREADS) --build-threads $(ATPG_SIM_THREADS) \
	--timescale 1ns/1ps -DFUNCTIONAL -nospecify -I $(1) $(2) tb/rgc_atpg_tb.sv --top rgc_atpg_tb --seed 1 \
	+stimulus=$(1) $(3)
