# Tateyama-EMU build
SHELL := /bin/bash
BUILD := build
LANES ?= 1

# Outline of the layout: wide (release 1.3's 1.5:1 die) or square (the
# derivative). Both lay out one synthesized netlist, each in its own folders.
OUTLINE ?= wide
ifeq ($(OUTLINE),wide)
LAYOUT_NAME := tateyama_emu
OUTLINE_SUFFIX :=
SIGNOFF_CONFIG := signoff/tateyama_emu_1500.toml
else ifeq ($(OUTLINE),square)
LAYOUT_NAME := tateyama_emu_square
OUTLINE_SUFFIX := _square
SIGNOFF_CONFIG := signoff/tateyama_emu_square.toml
else ifeq ($(OUTLINE),square_crc)
LAYOUT_NAME := tateyama_emu_square_crc
OUTLINE_SUFFIX := _square_crc
SIGNOFF_CONFIG := signoff/tateyama_emu_square_crc.toml
SETTINGS_OUTLINE := square
CHANGE_BASE := $(BUILD)/tateyama_emu_square
else
$(error OUTLINE is wide, square or square_crc, not '$(OUTLINE)')
endif
export FLOW_OUTLINE := $(or $(SETTINGS_OUTLINE),$(OUTLINE))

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
include tests/units/gates.mk
include flow/flow.mk
include flow/checks.mk
include flow/spares.mk
include flow/measure.mk
include checks/checks.mk
include tb/faults.mk
include eco/eco.mk
include eco/bench.mk
include eco/layout.mk
include eco/trace.mk
include eco/crc_faults.mk
include tests/units/crc.mk

# Sign-off groups that need only the sources
SIGNOFF_FUNCTION_CORES ?= 7
.PHONY: signoff-function
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(SIGNOFF_FUNCTION_CORES) \
	  --out $(BUILD)/signoff/function

# Own checks on the final layout and netlist
# The change of a released layout proves its netlist against the patched copy,
# checks its new flops' clock leaves and arrivals, and compares the patched
# RTL's ports with the base's under the same stimulus.
.PHONY: own-checks
own-checks: check-floorplan layout-checks check-spares check-views scan-flush reset-check \
  $(if $(CHANGE_BASE),crc-equiv crc-check-clock-leaves crc-check-clock-shift crc-trace,equiv)

# Whole sign-off of one outline: every group in both modes, then the own checks
# Make goes on past a failed check, so that every check is run and reported.
# The views come first, since sign-off compares the committed ones with them.
# SIGNOFF_FLAGS adds options of the command, such as --record.
.PHONY: signoff signoff-run signoff-outline release release-run release-outline
signoff-run: final views
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS)

signoff-outline: final views
	$(MAKE) -k signoff-run own-checks

# Release: the same with the release bars, under which nothing may stay open
release-run: final views
	signoff run $(SIGNOFF_CONFIG) --release $(SIGNOFF_FLAGS)

release-outline: final views
	$(MAKE) -k release-run own-checks

# Every configuration, one after the other
# Each is built and signed off even if one before it fails.
OUTLINES := wide square square_crc
signoff release:
	@failed=""; for outline in $(OUTLINES); do \
	  $(MAKE) --no-print-directory OUTLINE=$$outline $@-outline || failed="$$failed $$outline"; \
	done; \
	if [ -n "$$failed" ]; then echo "$@ failed for:$$failed"; exit 1; fi; echo "$@ passed for $(OUTLINES)"

# Continuous integration
# The function groups need only the sources, so they run beside the square
# layout, each on about half of the cores. The result CRC's vectors, patched
# bench and unit bench follow them, then the wide layout on their cores.
# Lines of the two stay whole.
SIGNOFF_LAYOUT_CORES ?= 8
.PHONY: ci ci-function ci-square ci-square-crc ci-wide
ci:
	$(MAKE) --no-print-directory -j 2 --output-sync=line ci-function-wide ci-square-outline

ci-function: vectors-check
	$(MAKE) --no-print-directory OUTLINE=square signoff-function
	$(MAKE) --no-print-directory crc-vectors-check crc-bench crc-unit

.PHONY: ci-function-wide ci-square-outline
ci-function-wide: ci-function
	$(MAKE) --no-print-directory OUTLINE=wide ci-wide

ci-square-outline:
	$(MAKE) --no-print-directory OUTLINE=square ci-square
	$(MAKE) --no-print-directory OUTLINE=square_crc ci-square-crc

# The square layout to its final database, which must be release 1.4's byte
# for byte, with its floorplan check on the way. Its sign-off's layout groups
# run on the change, which holds the whole square layout.
ci-square:
	$(MAKE) --no-print-directory place
	$(MAKE) --no-print-directory check-floorplan
	$(MAKE) --no-print-directory $(BUILD)/tateyama_emu_square/final.odb
	$(MAKE) --no-print-directory check-digests

# The result CRC's change of the square layout, its chains, new clock
# leaves and proof, and the groups that fail on unconstrained endpoints,
# unmatched constraints, changes of the square layout beyond the change's
# own, illegal macros, unconnected supplies, unrouted nets and negative slack
ci-square-crc:
	$(MAKE) --no-print-directory final
	$(MAKE) --no-print-directory check-chains check-hold-buffers check-slvt crc-check-clock-leaves crc-check-clock-shift
	$(MAKE) --no-print-directory crc-equiv
	signoff run $(SIGNOFF_CONFIG) --only constrained,sdc,frozen,macros,grid,routing,slack -j $(SIGNOFF_LAYOUT_CORES) \
	  --out $(BUILD)/signoff/layout$(OUTLINE_SUFFIX)

# The wide layout through placement, its floorplan check and early sign-off,
# then to the final layout, which must be release 1.3's byte for byte
ci-wide:
	$(MAKE) --no-print-directory place
	$(MAKE) --no-print-directory check-floorplan
	$(MAKE) --no-print-directory early
	$(MAKE) --no-print-directory $(BUILD)/tateyama_emu/final.odb
	$(MAKE) --no-print-directory check-digests
