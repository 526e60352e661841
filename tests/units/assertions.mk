# Assertion bad inputs

ASSERT_DIR := $(BUILD)/units/assertions
ASSERT_FILES := rtl/tateyama_pkg.sv rtl/clock_gate.sv tb/cells/ICGx2_ASAP7_75t_L.sv rtl/accum_array.sv rtl/solver_multiplier.sv rtl/solver_divider.sv \
	rtl/solver_normalizer.sv rtl/ldl_solver.sv rtl/pass_control.sv rtl/depth_update.sv tests/units/assertions_tb.sv

# Each case of the bench and the assertion that its fault must fire
ASSERT_CASES := square_sum:u_accum.g_square[2].a_square_sum start_idle:u_solver.a_start_idle \
	level_unread:u_control.a_level_unread small_product:u_depth.a_small_product

.PHONY: assertions-bad-input

$(ASSERT_DIR)/simulation: $(ASSERT_FILES)
	@mkdir -p $(ASSERT_DIR)
	@echo "Building the assertion bench"
	@$(call SIM_BUILD,assertions_tb,$(ASSERT_DIR),$(ASSERT_FILES)) > $(ASSERT_DIR)/build.log 2>&1 \
		|| { tail -n 40 $(ASSERT_DIR)/build.log; exit 1; }

# Run each case without its fault, where the run must end quietly, and with
# it, where exactly its assertion must fire
assertions-bad-input: $(ASSERT_DIR)/simulation
	@set -f; for entry in $(ASSERT_CASES); do \
		name=$${entry%%:*}; assertion=$${entry#*:}; \
		legal=$(ASSERT_DIR)/$$name.legal.log; bad=$(ASSERT_DIR)/$$name.bad.log; \
		echo "Running $$name without its fault"; \
		$(call SIM_RUN,$(ASSERT_DIR),+case=$$name +legal) > $$legal 2>&1; \
		if [ "$$($(call SIM_LAST_LINE,$$legal))" != "assertions_tb: no assertion fired in case $$name" ] \
			|| $(call SIM_FAILED,$$legal); then \
			tail -n 5 $$legal; echo "$$name FAIL: the run without the fault did not end quietly"; exit 1; \
		fi; \
		echo "Running $$name with its fault"; \
		$(call SIM_RUN,$(ASSERT_DIR),+case=$$name) > $$bad 2>&1; \
		if $(call SIM_FAILED,$$bad) && grep -F -q "$$assertion" $$bad; then \
			echo "$$name PASS: $$assertion fired"; \
		else \
			tail -n 5 $$bad; echo "$$name FAIL: $$assertion did not fire"; exit 1; \
		fi; \
	done
