# Tool commands

-include tools/sim.mk

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
TOOL_THREADS ?= 8

# Synthesis
SYNTH_TOOL := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTHESIZE = $(SYNTH_TOOL) $(SYNTH_SCRIPT)

# Layout, one Tcl script a stage
LAYOUT_TOOL := laypnr
LAYOUT_HOOKS := tools/layout_hooks.tcl
LAYOUT = env FLOW_HOOKS=$(LAYOUT_HOOKS) $(LAYOUT_TOOL) -no_init -no_splash -threads $(TOOL_THREADS) -exit

# Pictures and timing in the open tools
PICTURE = env QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit

# Give up on a stage after an hour
STAGE_TIMEOUT ?= 3600
