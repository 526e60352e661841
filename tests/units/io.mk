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

# Failed-solve faults in a copy of the register bank
# Each sed expression changes one line of the bank and names the bench check
# that must report it. A copy that does not change, a build that fails, a run
# that passes or ends without its summary, or a quiet named check fails the target.
APB_BAD_DIR := $(BUILD)/units_bad
APB_BAD_SEED ?= 1
APB_FAULTS := never_sets every_record late_edge irq_late write_clears clear_ignored clear_takes_all \
	clear_wins good_keeps irq_unmasked presetn_kept rst_n_clears

APB_FAULT_never_sets := s/{record_capture & record_held\.flags\[1\],/{1'b0,/
APB_CHECK_never_sets := solve_failed_set

APB_FAULT_every_record := s/{record_capture & record_held\.flags\[1\],/{record_capture,/
APB_CHECK_every_record := solve_failed_set

APB_FAULT_late_edge := s/^\(  assign int_status_next = .*\){record_capture & record_held\.flags\[1\],/  logic late; always_ff @(posedge pclk) late <= record_capture \& record_held.flags[1];\n\1{late,/
APB_CHECK_late_edge := solve_failed_edge

APB_FAULT_irq_late := s/irq <= |(int_status_next & int_enable_next);/irq <= |(int_status \& int_enable_next);/
APB_CHECK_irq_late := solve_failed_irq_edge

APB_FAULT_write_clears := s/? apb_pwdata\[2:0\] : 3'b000;/? {1'b1, apb_pwdata[1:0]} : 3'b000;/
APB_CHECK_write_clears := solve_failed_write_zero

APB_FAULT_clear_ignored := s/? apb_pwdata\[2:0\] : 3'b000;/? {1'b0, apb_pwdata[1:0]} : 3'b000;/
APB_CHECK_clear_ignored := solve_failed_clear_only

APB_FAULT_clear_takes_all := s/? apb_pwdata\[2:0\] : 3'b000;/? (apb_pwdata[2] ? 3'b111 : apb_pwdata[2:0]) : 3'b000;/
APB_CHECK_clear_takes_all := solve_failed_clear_only

APB_FAULT_clear_wins := s/{record_capture & record_held\.flags\[1\],/{record_capture \& record_held.flags[1] \& !int_clear[2],/
APB_CHECK_clear_wins := solve_failed_event_wins

APB_FAULT_good_keeps := s/{record_capture & record_held\.flags\[1\],/{record_capture \& (record_held.flags[1] | int_status[2]),/
APB_CHECK_good_keeps := solve_failed_clear_good

APB_FAULT_irq_unmasked := s/irq <= |(int_status_next & int_enable_next);/irq <= |(int_status_next \& (int_enable_next | 3'b100));/
APB_CHECK_irq_unmasked := solve_failed_irq_enable

APB_FAULT_presetn_kept := s/^      int_status <= '0;/      int_status <= {int_status[2], 2'b00};/
APB_CHECK_presetn_kept := solve_failed_presetn

APB_FAULT_rst_n_clears := s/(int_status & ~int_clear) |/(int_status \& ~int_clear \& {clk_ready, 2'b11}) |/
APB_CHECK_rst_n_clears := solve_failed_rst_n

.PHONY: apb-bench-bad-input

# Patch, build and run one fault, which its named check must report
$(APB_BAD_DIR)/%/verdict.txt: $(IO_APB_FILES) tests/units/io.mk
	@rm -rf $(APB_BAD_DIR)/$* && mkdir -p $(APB_BAD_DIR)/$*
	@sed -e "$(APB_FAULT_$*)" rtl/apb_regs.sv > $(APB_BAD_DIR)/$*/apb_regs.sv
	@[ "$$(diff rtl/apb_regs.sv $(APB_BAD_DIR)/$*/apb_regs.sv | grep -c '^<')" = 1 ] \
		|| { echo "$* FAIL: the fault does not change one line"; exit 1; }
	@echo "Building apb_tb on the fault $*"
	@$(call SIM_BUILD,apb_tb,$(APB_BAD_DIR)/$*,$(IO_BUILD_FLAGS) $(subst rtl/apb_regs.sv,$(APB_BAD_DIR)/$*/apb_regs.sv,$(IO_APB_FILES))) \
		> $(APB_BAD_DIR)/$*/build.log 2>&1 || { tail -n 40 $(APB_BAD_DIR)/$*/build.log; echo "$* FAIL: the build failed"; exit 1; }
	@echo "Running apb_tb on the fault $*, seed $(APB_BAD_SEED)"
	@log=$(APB_BAD_DIR)/$*/run.log; \
	$(IO_TIMEOUT) $(call SIM_RUN,$(APB_BAD_DIR)/$*,+seed=$(APB_BAD_SEED) $(call SIM_RANDOM_START,$(APB_BAD_SEED))) > $$log 2>&1; \
	status=$$?; \
	if [ $$status -eq 0 ] || grep -q "^PASS apb_tb$$" $$log; then echo "$* FAIL: the bench passed"; exit 1; fi; \
	if ! grep -q "^check $(APB_CHECK_$*): [0-9]* passed, [0-9]* failed$$" $$log; then \
		tail -n 5 $$log; echo "$* FAIL: the run ended without its check summary"; exit 1; fi; \
	if ! grep -q "^check $(APB_CHECK_$*): [0-9]* passed, [1-9][0-9]* failed$$" $$log; then \
		echo "$* FAIL: $(APB_CHECK_$*) did not report the fault"; exit 1; fi; \
	failed=$$(sed -n -e 's/^check \([a-z0-9_]*\): [0-9]* passed, [1-9][0-9]* failed$$/\1/p' $$log | tr '\n' ' '); \
	echo "$* PASS: reported by $(APB_CHECK_$*); checks that failed: $$failed" | tee $@

apb-bench-bad-input: $(foreach fault,$(APB_FAULTS),$(APB_BAD_DIR)/$(fault)/verdict.txt)
	@cat $^
	@echo "apb-bench-bad-input: $(words $(APB_FAULTS)) of $(words $(APB_FAULTS)) faults reported by their checks"
