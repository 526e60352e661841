# Tateyama-EMU build
SHELL := /bin/bash
BUILD := build
LANES ?= 1

.PHONY: all
all: vectors-check bench flow

include tools/tools.mk
include model/model.mk
include tb/tb.mk
include tests/units/units.mk
include tests/units/solver.mk
include tests/units/io.mk
include flow/flow.mk

# Sign-off groups that need only the sources
.PHONY: signoff-function
signoff-function:
	signoff run signoff/tateyama_emu.toml --only lock,design,bench,mutants

# Continuous integration
.PHONY: ci
ci: vectors-check
	$(MAKE) signoff-function
	$(MAKE) place
	$(MAKE) check-floorplan
	$(MAKE) early
