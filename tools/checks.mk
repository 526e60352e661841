# Simulator commands for the scan and reset checks

CHECKS_THREADS ?= 3

# Build and run a bench four-state from a file list: $(call CHECKS_SIMULATE,top,file list,cache)
CHECKS_SIMULATE = poppy sim --threads $(CHECKS_THREADS) --build-threads $(CHECKS_THREADS) \
	--timescale 1ns/1ps --cache $(3) --top $(1) -f $(2)

# The same for a gate netlist, with the cell models' timing left out
CHECKS_SIMULATE_NETLIST = $(call CHECKS_SIMULATE,$(1),$(2),$(3)) -nospecify
