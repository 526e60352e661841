# Simulator commands for the testbench

# Build a two-state binary: $(call SIM_BUILD,top,folder,files)
SIM_JOBS ?= 2
SIM_BUILD = verilator --binary --timing --assert -j $(SIM_JOBS) --timescale 1ns/1ps \
	-Wno-fatal -Wno-lint -Wno-style --top-module $(1) --Mdir $(2) -o simulation $(3)

# Run it from the repository root: $(call SIM_RUN,folder,plusargs)
SIM_RUN = $(1)/simulation +verilator+error+limit+1000 $(2)

# Start every variable from a random value: $(call SIM_RANDOM_START,seed)
SIM_RANDOM_START = +verilator+rand+reset+2 +verilator+seed+$(1)

# Build and run four-state in one step: $(call SIM_FOURSTATE,top,files,plusargs,cache)
SIM_FOURSTATE = poppy sim --threads 2 --build-threads 2 --cache $(4) --top $(1) $(2) $(3)

# Last line of a run log, without the simulator's own report lines: $(call SIM_LAST_LINE,log)
SIM_LAST_LINE = grep -v -e '^- ' -e '^%Error' -e '^Aborting' $(1) | tail -n 1

# Lines of a run log that the simulator writes on a failed assertion: $(call SIM_FAILED,log)
SIM_FAILED = grep -q -e '%Error' -e 'Aborting' $(1)

# Keep equal registers apart, so that a random start gives each register the
# value drawn for its own name whatever else the build holds
SIM_KEEP_REGISTERS := -fno-dedup
