# Scan shift simulation of a final netlist in poppy, four-state from unknown flops

SIMULATOR_EXE ?= poppy
SCAN_SIM_THREADS ?= 4

# $(1) folder with chains.svh, $(2) cell models and netlists, $(3) defines
scan_simulation = $(SIMULATOR_EXE) sim --threads $(SCAN_SIM_THREADS) --build-threads $(SCAN_SIM_THREADS) \
	--timescale 1ns/1ps $(3) -I $(1) $(2) scripts/scan_shift.sv --top scan_shift_tb
