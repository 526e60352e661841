# Testbench targets

TB_DIR := $(BUILD)/tb
TB_TOP := tateyama_emu_tb
TB_PERIOD_NS ?= 0.667
TB_MODELS := tb/fakeram7_256x256_model.sv tb/cells/ICGx2_ASAP7_75t_L.sv
TB_RTL := rtl/tateyama_pkg.sv $(filter-out rtl/tateyama_pkg.sv,$(sort $(wildcard rtl/*.sv)))
TB_FILES := $(TB_RTL) $(TB_MODELS) tb/tateyama_emu_tb.sv
TB_BINARY := $(TB_DIR)/default/simulation

# Runs of the signed-off bench
TB_RUNS := workload backpressure apb commit malformed conflict limits reset_core reset_apb reset_both \
	power_up_40 power_up_100
TB_ARGS_workload := +test=workload
TB_ARGS_backpressure := +test=backpressure +seed=1
TB_ARGS_apb := +test=apb +seed=2
TB_ARGS_commit := +test=commit +seed=3
TB_ARGS_malformed := +test=malformed +seed=4
TB_ARGS_conflict := +test=conflict +seed=5
TB_ARGS_limits := +test=limits +seed=9
TB_ARGS_reset_core := +test=reset_core +seed=6
TB_ARGS_reset_apb := +test=reset_apb +seed=7
# Start 1191 leaves the lane clock gate's countdown at zero, so that only the
# gate's reset term lets the lane's valid bits see their reset.
TB_ARGS_reset_both = +test=reset_both +seed=8 $(call SIM_RANDOM_START,1191)
# Start 40 leaves a lane's valid bits set and its gate's countdown at zero
# in the RTL, and start 100 does so in the flat netlist of the mutants check.
TB_ARGS_power_up_40 = +test=power_up +seed=10 $(call SIM_RANDOM_START,40)
TB_ARGS_power_up_100 = +test=power_up +seed=10 $(call SIM_RANDOM_START,100)

FOURSTATE_TEST ?= reset_core
TB_FOURSTATE_ARGS := $(TB_ARGS_$(FOURSTATE_TEST))

.PHONY: bench bench-lanes bench-fourstate

$(TB_BINARY): $(TB_FILES)
	@mkdir -p $(TB_DIR)/default
	@echo "Building the testbench"
	$(call SIM_BUILD,$(TB_TOP),$(TB_DIR)/default,$(TB_FILES)) > $(TB_DIR)/default/build.log 2>&1 \
		|| { tail -n 40 $(TB_DIR)/default/build.log; exit 1; }

# Run one bench run and append its verdict to the summary
define tb_run
	@echo "Running $(1)"
	@start=$$(date +%s.%N); \
	$(call SIM_RUN,$(2),$(3) +period_ns=$(TB_PERIOD_NS)) > $(TB_DIR)/logs/$(1).log 2>&1; \
	finish=$$(date +%s.%N); \
	if [ "$$($(call SIM_LAST_LINE,$(TB_DIR)/logs/$(1).log))" = "BENCH PASS" ] \
		&& ! grep -q "BENCH FAIL" $(TB_DIR)/logs/$(1).log \
		&& ! $(call SIM_FAILED,$(TB_DIR)/logs/$(1).log); then verdict=PASS; else verdict=FAIL; fi; \
	printf "%-14s %s %6.1f s  %s\n" $(1) $$verdict $$(echo "$$finish - $$start" | bc) \
		"$$(grep -m 1 FIGURE $(TB_DIR)/logs/$(1).log)" | tee -a $(TB_DIR)/summary.txt

endef

bench: $(TB_BINARY)
	@mkdir -p $(TB_DIR)/logs
	@rm -f $(TB_DIR)/summary.txt
	$(foreach run,$(TB_RUNS),$(call tb_run,$(run),$(TB_DIR)/default,$(TB_ARGS_$(run))))
	@echo "Bench summary"
	@cat $(TB_DIR)/summary.txt
	@! grep -q " FAIL " $(TB_DIR)/summary.txt

# Copy the bench with the lane count set, and run the workload, back-pressure
# and conflict runs at it
bench-lanes:
	@mkdir -p $(TB_DIR)/lanes$(LANES) $(TB_DIR)/logs
	@rm -f $(TB_DIR)/summary.txt
	sed -e 's/tateyama_emu dut (/tateyama_emu #(.LANES($(LANES))) dut (/' -e 's/"lanes1"/"lanes$(LANES)"/' \
		tb/tateyama_emu_tb.sv > $(TB_DIR)/lanes$(LANES)/tateyama_emu_tb.sv
	@grep -q "#(.LANES($(LANES))) dut" $(TB_DIR)/lanes$(LANES)/tateyama_emu_tb.sv
	@grep -q '"lanes$(LANES)"' $(TB_DIR)/lanes$(LANES)/tateyama_emu_tb.sv
	@echo "Building the testbench at LANES=$(LANES)"
	$(call SIM_BUILD,$(TB_TOP),$(TB_DIR)/lanes$(LANES),$(TB_RTL) $(TB_MODELS) $(TB_DIR)/lanes$(LANES)/tateyama_emu_tb.sv) \
		> $(TB_DIR)/lanes$(LANES)/build.log 2>&1 || { tail -n 40 $(TB_DIR)/lanes$(LANES)/build.log; exit 1; }
	$(call tb_run,workload_lanes$(LANES),$(TB_DIR)/lanes$(LANES),+test=workload)
	$(call tb_run,backpressure_lanes$(LANES),$(TB_DIR)/lanes$(LANES),+test=backpressure +seed=1)
	$(call tb_run,conflict_lanes$(LANES),$(TB_DIR)/lanes$(LANES),+test=conflict +seed=5)
	@! grep -q " FAIL " $(TB_DIR)/summary.txt

# Run one run four-state
bench-fourstate:
	@mkdir -p $(TB_DIR)/fourstate $(TB_DIR)/logs
	@echo "Running $(FOURSTATE_TEST) four-state"
	$(call SIM_FOURSTATE,$(TB_TOP),$(TB_FILES),$(TB_FOURSTATE_ARGS) +period_ns=$(TB_PERIOD_NS),$(TB_DIR)/fourstate) \
		> $(TB_DIR)/logs/fourstate_$(FOURSTATE_TEST).log 2> $(TB_DIR)/logs/fourstate_$(FOURSTATE_TEST).messages; status=$$?; \
	tail -n 3 $(TB_DIR)/logs/fourstate_$(FOURSTATE_TEST).log; \
	[ $$status -eq 0 ] && [ "$$(tail -n 1 $(TB_DIR)/logs/fourstate_$(FOURSTATE_TEST).log)" = "BENCH PASS" ]
