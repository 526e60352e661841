# Bad inputs of the bench's failed-solve checks
# Each fault is a patch on the RTL that breaks one behaviour of SOLVE_FAILED.
# It names the runs that must fail and the one failed-solve check that must
# report it. A run that passes, a failure of another failed-solve check, or a
# fault that does not apply or build fails the target.

SF_FAULT_DIR := $(TB_DIR)/faults
SF_CHECKS := solve_failed_set solve_failed_w1c solve_failed_event_wins solve_failed_irq_enable \
	solve_failed_presetn solve_failed_rst_n int_enable_readback reserved_bits

include tests/cases/solve_failed_faults/faults.mk

SF_FAULT_VERDICTS := $(foreach fault,$(SF_FAULTS),$(SF_FAULT_DIR)/$(fault)/verdict.txt)

.PHONY: bench-faults

# Run one bench run on a fault, which must not pass: $(call sf_fault_run,fault,run)
define sf_fault_run
	@echo "Running $(2) on the fault $(1)"; \
	$(call SIM_RUN,$(SF_FAULT_DIR)/$(1),$(TB_ARGS_$(2)) +period_ns=$(TB_PERIOD_NS)) > $(SF_FAULT_DIR)/$(1)/$(2).log 2>&1; \
	if [ "$$($(call SIM_LAST_LINE,$(SF_FAULT_DIR)/$(1)/$(2).log))" = "BENCH PASS" ]; then \
		echo "$(1) FAIL: the run $(2) passed"; exit 1; fi

endef

# Build and run a faulted bench: the rule of one fault
$(SF_FAULT_DIR)/%/verdict.txt: $(TB_FILES) tests/cases/solve_failed_faults/%.patch tests/cases/solve_failed_faults/faults.mk
	@rm -rf $(SF_FAULT_DIR)/$* && mkdir -p $(SF_FAULT_DIR)/$*
	@cp -r rtl $(SF_FAULT_DIR)/$*/
	@echo "Applying the fault $*"
	@patch -d $(SF_FAULT_DIR)/$* -p1 -F 0 --batch --no-backup-if-mismatch < tests/cases/solve_failed_faults/$*.patch \
		> $(SF_FAULT_DIR)/$*/patch.log 2>&1 || { cat $(SF_FAULT_DIR)/$*/patch.log; echo "$* FAIL: the fault does not apply"; exit 1; }
	@echo "Building the bench on the fault $*"
	@$(call SIM_BUILD,$(TB_TOP),$(SF_FAULT_DIR)/$*,$(addprefix $(SF_FAULT_DIR)/$*/,$(TB_RTL)) $(TB_MODELS) tb/tateyama_emu_tb.sv) \
		> $(SF_FAULT_DIR)/$*/build.log 2>&1 || { tail -n 40 $(SF_FAULT_DIR)/$*/build.log; exit 1; }
	$(foreach run,$(SF_FAULT_RUNS_$*),$(call sf_fault_run,$*,$(run)))
	@named=$$(cat $(addprefix $(SF_FAULT_DIR)/$*/,$(addsuffix .log,$(SF_FAULT_RUNS_$*))) \
		| grep -o "MISMATCH [a-z0-9_]*:" | sed -e 's/^MISMATCH //' -e 's/:$$//' | sort -u \
		| grep -x -F $(addprefix -e ,$(SF_CHECKS)) | tr '\n' ' '); \
	if [ "$$named" != "$(SF_FAULT_CHECK_$*) " ]; then \
		echo "$* FAIL: failed-solve checks that failed: $${named:-none}, expected $(SF_FAULT_CHECK_$*)"; exit 1; fi; \
	echo "$* PASS: caught by $(SF_FAULT_CHECK_$*) in $(SF_FAULT_RUNS_$*)" | tee $@

bench-faults: $(SF_FAULT_VERDICTS)
	@if [ -z "$(SF_FAULTS)" ]; then echo "bench-faults FAIL: no faults"; exit 1; fi
	@cat $(SF_FAULT_VERDICTS)
	@echo "bench-faults: $(words $(SF_FAULTS)) of $(words $(SF_FAULTS)) faults caught by their own checks"
