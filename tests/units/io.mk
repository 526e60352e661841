# Ingest, register bank and wrapper unit benches

IO_DIR := $(BUILD)/io
IO_SEEDS ?= 1 2 3 4
IO_SHORT_SEED ?= 7
IO_TIMEOUT ?= timeout 900
IO_MODELS ?= tb/fakeram7_256x256_model.sv tb/cells/ICGx2_ASAP7_75t_L.sv

# Build the benches without C++ optimization, because their many inlined bus
# transfers take minutes to optimize and only seconds to run
IO_BUILD_FLAGS ?= --assert -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"
IO_INGEST_FILES := rtl/tateyama_pkg.sv rtl/clock_gate.sv rtl/pix_ingest.sv $(IO_MODELS) tests/units/ingest_tb.sv
IO_APB_FILES := rtl/tateyama_pkg.sv rtl/sync_2ff.sv rtl/reset_sync.sv rtl/handshake_crossing.sv \
	rtl/clock_gate.sv rtl/apb_regs.sv $(IO_MODELS) tests/units/apb_tb.sv
IO_WRAPPER_FILES := rtl/sync_2ff.sv rtl/reset_sync.sv rtl/clock_gate.sv rtl/sram_256x256.sv \
	$(IO_MODELS) tests/units/wrappers_tb.sv

.PHONY: io-units io-ingest io-apb io-wrappers io-short

units: io-units

io-units: io-ingest io-apb io-wrappers io-short

# Build a bench with its assertions on: $(call io_build,top,files)
define io_build
$(IO_DIR)/$(1)/simulation: $(2)
	@mkdir -p $(IO_DIR)/$(1)
	@echo "Building $(1)"
	@$$(call SIM_BUILD,$(1),$(IO_DIR)/$(1),$(IO_BUILD_FLAGS) $(2)) > $(IO_DIR)/$(1)/build.log 2>&1 \
		|| { tail -n 40 $(IO_DIR)/$(1)/build.log; exit 1; }
endef

$(eval $(call io_build,ingest_tb,$(IO_INGEST_FILES)))
$(eval $(call io_build,apb_tb,$(IO_APB_FILES)))
$(eval $(call io_build,wrappers_tb,$(IO_WRAPPER_FILES)))

# Run a bench once a seed from a random start state, and require its PASS line: $(call io_run,top)
define io_run
	@for seed in $(IO_SEEDS); do \
		echo "Running $(1), seed $$seed"; \
		log=$(IO_DIR)/$(1)/seed$$seed.log; \
		$(IO_TIMEOUT) $(call SIM_RUN,$(IO_DIR)/$(1),+seed=$$seed $(call SIM_RANDOM_START,$$seed)) > $$log 2>&1; \
		if [ $$? -eq 0 ] && grep -q "^PASS $(1)$$" $$log && ! $(call SIM_FAILED,$$log); then \
			grep -e "^PASS" -e "worst" -e "arrived" $$log; \
		else grep -m 20 -e "ERROR" -e "FAIL" -e "%Error" $$log; tail -n 3 $$log; echo "$(1) FAIL, seed $$seed"; exit 1; fi; \
	done
endef

io-ingest: $(IO_DIR)/ingest_tb/simulation
	$(call io_run,ingest_tb)

io-apb: $(IO_DIR)/apb_tb/simulation
	$(call io_run,apb_tb)

io-wrappers: $(IO_DIR)/wrappers_tb/simulation
	$(call io_run,wrappers_tb)

# Short four-state runs in the second simulator: $(call io_short,top,files,plusargs)
define io_short
	@mkdir -p $(IO_DIR)/$(1)/short
	@echo "Short four-state run of $(1), seed $(IO_SHORT_SEED)"
	@$(IO_TIMEOUT) $(call SIM_FOURSTATE,$(1),$(2),+seed=$(IO_SHORT_SEED) $(3),$(IO_DIR)/$(1)/short) \
		> $(IO_DIR)/$(1)/short.log 2>&1 && grep -q "^PASS $(1)$$" $(IO_DIR)/$(1)/short.log \
		&& grep "^PASS" $(IO_DIR)/$(1)/short.log \
		|| { grep -m 20 -e "ERROR" -e "FAIL" -e "FATAL" $(IO_DIR)/$(1)/short.log; echo "$(1) FAIL in the short run"; exit 1; }
endef

io-short:
	$(call io_short,ingest_tb,$(IO_INGEST_FILES),)
	$(call io_short,apb_tb,$(IO_APB_FILES),+short)
