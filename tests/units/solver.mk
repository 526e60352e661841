# Solver and accumulator unit tests

UNIT_DIR := $(BUILD)/units
SOLVER_UNIT_FILES := rtl/tateyama_pkg.sv rtl/clock_gate.sv tb/cells/ICGx2_ASAP7_75t_L.sv rtl/solver_multiplier.sv \
	rtl/solver_divider.sv rtl/solver_normalizer.sv rtl/ldl_solver.sv tests/units/solver_tb.sv
ACCUM_UNIT_FILES := rtl/tateyama_pkg.sv rtl/accum_array.sv tests/units/accum_tb.sv
SOLVER_VECTORS := tests/cases/units/solver_passes.txt
SOLVER_VECTOR_CASES := quick workload
SOLVER_UNIT_SEEDS ?= 1 2 3 4
SOLVER_UNIT_CASES := idle_clear
ACCUM_UNIT_LANES := 1 2 3

.PHONY: units unit-solver unit-accum solver-vectors

units: unit-solver unit-accum

# Run a built unit bench and require PASS on its last line: $(call unit_run,name,folder,plusargs)
define unit_run
	@echo "Running $(1)"
	@mkdir -p $(UNIT_DIR)/logs
	@$(call SIM_RUN,$(2),$(3)) > $(UNIT_DIR)/logs/$(1).log 2>&1; \
	if [ "$$($(call SIM_LAST_LINE,$(UNIT_DIR)/logs/$(1).log))" = "$(firstword $(subst _, ,$(1)))_tb: PASS" ] \
		&& ! $(call SIM_FAILED,$(UNIT_DIR)/logs/$(1).log); then \
		grep -e "a solve" -e "errors$$" $(UNIT_DIR)/logs/$(1).log | tail -n 2; echo "$(1) PASS"; \
	else tail -n 20 $(UNIT_DIR)/logs/$(1).log; echo "$(1) FAIL"; exit 1; fi

endef

# Build the solver bench
$(UNIT_DIR)/solver/simulation: $(SOLVER_UNIT_FILES)
	@mkdir -p $(UNIT_DIR)/solver
	@echo "Building the solver unit bench"
	@$(call SIM_BUILD,solver_tb,$(UNIT_DIR)/solver,$(SOLVER_UNIT_FILES)) > $(UNIT_DIR)/solver/build.log 2>&1 \
		|| { tail -n 40 $(UNIT_DIR)/solver/build.log; exit 1; }

unit-solver: $(UNIT_DIR)/solver/simulation $(SOLVER_VECTORS)
	$(foreach seed,$(SOLVER_UNIT_SEEDS),$(call unit_run,solver_seed$(seed),$(UNIT_DIR)/solver,+seed=$(seed) +vectors=$(SOLVER_VECTORS)))
	$(foreach case,$(SOLVER_UNIT_CASES),$(call unit_run,solver_$(case),$(UNIT_DIR)/solver,+seed=5 +case=$(case)))

# Build the accumulator bench once for each lane count
define accum_unit_build
$(UNIT_DIR)/accum$(1)/simulation: $(ACCUM_UNIT_FILES)
	@mkdir -p $(UNIT_DIR)/accum$(1)
	@echo "Building the accumulator unit bench at LANES=$(1)"
	@$$(call SIM_BUILD,accum_tb,$(UNIT_DIR)/accum$(1),-GLANES=$(1) $(ACCUM_UNIT_FILES)) > $(UNIT_DIR)/accum$(1)/build.log 2>&1 \
		|| { tail -n 40 $(UNIT_DIR)/accum$(1)/build.log; exit 1; }

endef

$(foreach lanes,$(ACCUM_UNIT_LANES),$(eval $(call accum_unit_build,$(lanes))))

unit-accum: $(foreach lanes,$(ACCUM_UNIT_LANES),$(UNIT_DIR)/accum$(lanes)/simulation)
	$(foreach lanes,$(ACCUM_UNIT_LANES),$(call unit_run,accum_lanes$(lanes),$(UNIT_DIR)/accum$(lanes),+seed=$(lanes)))

# Write the solver vectors from the reference model's solve dumps
solver-vectors: $(MODEL_BIN)
	tclsh tests/units/solver_vectors.tcl $(MODEL_BIN) $(CASES_DIR) $(SOLVER_VECTORS) $(SOLVER_VECTOR_CASES)

# Divider unit bench against the model's divisions
DIVIDER_UNIT_FILES := rtl/solver_divider.sv tests/units/divider_tb.sv
DIVIDER_VECTORS := tests/cases/units/divider.txt
DIVIDER_GENERATOR := $(UNIT_DIR)/divider/divider_vectors

.PHONY: unit-divider divider-vectors

units: unit-divider

$(UNIT_DIR)/divider/simulation: $(DIVIDER_UNIT_FILES)
	@mkdir -p $(UNIT_DIR)/divider
	@echo "Building the divider unit bench"
	@$(call SIM_BUILD,divider_tb,$(UNIT_DIR)/divider,$(DIVIDER_UNIT_FILES)) > $(UNIT_DIR)/divider/build.log 2>&1 \
		|| { tail -n 40 $(UNIT_DIR)/divider/build.log; exit 1; }

$(DIVIDER_GENERATOR): tests/units/divider_vectors.c model/emu_core.c $(MODEL_HEADERS)
	@mkdir -p $(UNIT_DIR)/divider
	gcc $(MODEL_CFLAGS) -Imodel -o $@ tests/units/divider_vectors.c model/emu_core.c

# Check the committed vectors against the model, then run them
unit-divider: $(UNIT_DIR)/divider/simulation $(DIVIDER_GENERATOR)
	@$(DIVIDER_GENERATOR) $(UNIT_DIR)/divider/vectors.txt > /dev/null
	@cmp -s $(UNIT_DIR)/divider/vectors.txt $(DIVIDER_VECTORS) \
		|| { echo "$(DIVIDER_VECTORS) differs from the model's divisions, see make divider-vectors"; exit 1; }
	$(call unit_run,divider,$(UNIT_DIR)/divider,+vectors=$(DIVIDER_VECTORS))

# Write the divider vectors from the model's emu_div
divider-vectors: $(DIVIDER_GENERATOR)
	$(DIVIDER_GENERATOR) $(DIVIDER_VECTORS)
