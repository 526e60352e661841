# Tateyama-EMU build
SHELL := /bin/bash
BUILD := build
LANES ?= 1

.PHONY: all
all: vectors-check bench flow

include tools/tools.mk
include tools/checks.mk
include tools/equiv.mk
include model/model.mk
include tb/tb.mk
include tests/units/units.mk
include tests/units/solver.mk
include tests/units/io.mk
include flow/flow.mk
include flow/checks.mk
include checks/checks.mk

# Sign-off groups that need only the sources
.PHONY: signoff-function
signoff-function:
	signoff run signoff/tateyama_emu.toml --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/function

# Own checks on the final layout and netlist
.PHONY: own-checks
own-checks: check-floorplan layout-checks check-views scan-flush reset-check equiv

# Whole sign-off: every group in both modes, then the own checks
# Make goes on past a failed check, so that every check is run and reported.
# The views come first, since sign-off compares the committed ones with them.
.PHONY: signoff signoff-run
signoff-run: final views
	signoff run signoff/tateyama_emu.toml

signoff: final views
	$(MAKE) -k signoff-run own-checks

# Continuous integration
.PHONY: ci
ci: vectors-check
	$(MAKE) signoff-function
	$(MAKE) place
	$(MAKE) check-floorplan
	$(MAKE) early
	$(MAKE) final
	$(MAKE) layout-checks
	$(MAKE) equiv
	$(MAKE) check-views
	signoff run signoff/tateyama_emu.toml --only constrained,sdc,exceptions,placement,macros,grid,routing,antenna,slack,rebuilt \
	  --out $(BUILD)/signoff/layout
