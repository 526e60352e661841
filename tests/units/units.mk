# Lane unit bench

UNITS_DIR ?= $(BUILD)/units
UNITS_TOP := lane_units_tb
UNITS_RTL := rtl/tateyama_pkg.sv rtl/lane_warp.sv rtl/lane_sampler.sv rtl/lane_terms.sv rtl/lane_products.sv rtl/depth_update.sv
UNITS_FILES := $(UNITS_RTL) tests/units/lane_units_tb.sv
UNITS_WINDOWS := tests/cases/units/model_windows.txt
UNITS_CYCLES ?= 200000
UNITS_SEEDS ?= 1 2 3
TCLSH ?= tclsh

.PHONY: units unit-windows

$(UNITS_DIR)/simulation: $(UNITS_FILES)
	mkdir -p $(UNITS_DIR)
	$(call SIM_BUILD,$(UNITS_TOP),$(UNITS_DIR),$(UNITS_FILES))

# Run the bench once a seed, each run with the model's traced windows first
units: $(UNITS_DIR)/simulation
	@for seed in $(UNITS_SEEDS); do \
	  echo "lane units, seed $$seed, $(UNITS_CYCLES) random cycles"; \
	  $(call SIM_RUN,$(UNITS_DIR),+seed=$$seed +cycles=$(UNITS_CYCLES) +model=$(UNITS_WINDOWS)) || exit 1; \
	done

# Trace the listed windows in the model again and rewrite the unit vectors
unit-windows: $(MODEL_BIN)
	$(TCLSH) tests/units/model_windows.tcl $(MODEL_BIN) $(UNITS_WINDOWS)

include tests/units/assertions.mk
