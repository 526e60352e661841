# Clock gate duty and the hold assertions' bad inputs

GATE_DIR := $(BUILD)/units/gates
GATE_DUTY_RUN ?= workload

.PHONY: gate-duty gates-bad-input

# Build the bench with a duty counter on each gate
$(GATE_DIR)/duty/simulation: $(TB_FILES) tests/units/gate_duty.sv
	@mkdir -p $(GATE_DIR)/duty
	@echo "Building the bench with gate duty counters"
	@$(call SIM_BUILD,$(TB_TOP),$(GATE_DIR)/duty,$(TB_FILES) tests/units/gate_duty.sv) > $(GATE_DIR)/duty/build.log 2>&1 \
		|| { tail -n 40 $(GATE_DIR)/duty/build.log; exit 1; }

# Run the workload and list each gate's share of open cycles
gate-duty: $(GATE_DIR)/duty/simulation
	@echo "Running $(GATE_DUTY_RUN) with gate duty counters"
	@log=$(GATE_DIR)/duty/$(GATE_DUTY_RUN).log; \
	$(call SIM_RUN,$(GATE_DIR)/duty,$(TB_ARGS_$(GATE_DUTY_RUN)) +period_ns=$(TB_PERIOD_NS)) > $$log 2>&1; \
	if ! grep -q "^BENCH PASS" $$log || $(call SIM_FAILED,$$log); then tail -n 20 $$log; echo "gate-duty FAIL: the run did not pass"; exit 1; fi; \
	gates=$$(grep -c "^DUTY " $$log); \
	if [ $$gates -eq 0 ]; then echo "gate-duty FAIL: no gate reported its duty"; exit 1; fi; \
	grep "^DUTY " $$log | sed -e 's/^DUTY [^.]*\.dut\./DUTY /' -e 's/\.u_duty / /' | sort > $(GATE_DIR)/duty.txt; \
	cat $(GATE_DIR)/duty.txt; echo "gate-duty: $$gates gates"

# Each case drops one term from a gate's enable, by a sed expression that
# must change or delete exactly one line, and names the bench run and the assertion
# that must then fire.
include tests/units/gate_cases.mk

GATE_BAD_LOGS := $(foreach case,$(GATE_CASES),$(GATE_DIR)/$(case)/verdict.txt)

$(GATE_DIR)/%/verdict.txt: $(TB_FILES)
	@mkdir -p $(GATE_DIR)/$*
	@file=$(GATE_FILE_$*); copy=$(GATE_DIR)/$*/$$(basename $$file); \
	sed -e '$(GATE_SED_$*)' $$file > $$copy; \
	changed=$$(diff $$file $$copy | grep -c '^<'); \
	if [ "$$changed" != 1 ]; then echo "$* FAIL: the fault changes $$changed lines of $$file, not one"; exit 1; fi; \
	echo "Building $* ($$(diff $$file $$copy | grep '^<' | sed 's/^< *//'), dropped from $$file)"; \
	$(call SIM_BUILD,$(TB_TOP),$(GATE_DIR)/$*,$(subst $(GATE_FILE_$*),$$copy,$(TB_FILES))) > $(GATE_DIR)/$*/build.log 2>&1 \
		|| { tail -n 20 $(GATE_DIR)/$*/build.log; echo "$* FAIL: the faulty design did not build"; exit 1; }; \
	echo "Running $* with $(GATE_RUN_$*)"; \
	log=$(GATE_DIR)/$*/run.log; \
	$(call SIM_RUN,$(GATE_DIR)/$*,$(GATE_RUN_$*) +period_ns=$(TB_PERIOD_NS)) > $$log 2>&1; \
	if $(call SIM_FAILED,$$log) && grep -F -q "$(GATE_ASSERT_$*)" $$log; then \
		echo "$* PASS: $(GATE_ASSERT_$*) fired" | tee $@; \
	else \
		tail -n 5 $$log; echo "$* FAIL: $(GATE_ASSERT_$*) did not fire"; exit 1; \
	fi

gates-bad-input: $(GATE_BAD_LOGS)
	@if [ -z "$(GATE_CASES)" ]; then echo "gates-bad-input FAIL: no cases"; exit 1; fi
	@cat $(GATE_BAD_LOGS)
	@echo "gates-bad-input: $(words $(GATE_CASES)) of $(words $(GATE_CASES)) faults caught"

# Port traces against a reference commit
# Each run that starts from a known state writes every output at every edge.
# The digests of the reference commit's traces are committed, and make
# port-trace requires the current RTL to give the same. The runs from random
# starts are left out, because new registers shift the random values. The
# reference is the commit that folded release 1.2's change into the RTL, with
# the bench at the 1.5 GHz grade's period, since the interleaving of clk and
# pclk differs at 709 ps. No unit's cycle timing changes at the grade, so
# every output is compared at every edge.
PORT_TRACE_RUNS := workload backpressure apb commit malformed conflict limits reset_core reset_apb
PORT_TRACE_DIGESTS := tests/cases/port_traces.txt
PORT_TRACE_RELEASE := 77e335f

.PHONY: port-trace port-trace-reference port-trace-bad-input

$(GATE_DIR)/trace/simulation: $(TB_FILES) tests/units/port_trace.sv
	@mkdir -p $(GATE_DIR)/trace
	@echo "Building the bench with the port trace"
	@$(call SIM_BUILD,$(TB_TOP),$(GATE_DIR)/trace,$(TB_FILES) tests/units/port_trace.sv) > $(GATE_DIR)/trace/build.log 2>&1 \
		|| { tail -n 40 $(GATE_DIR)/trace/build.log; exit 1; }

# Run one traced run and add its digest to a list: $(call trace_run,folder,list,run)
define trace_run
	@echo "Tracing $(3)"; \
	$(call SIM_RUN,$(1),$(TB_ARGS_$(3)) +period_ns=$(TB_PERIOD_NS) +port_trace=$(1)/$(3).trace) > $(1)/$(3).log 2>&1; \
	if ! grep -q "^BENCH PASS" $(1)/$(3).log || $(call SIM_FAILED,$(1)/$(3).log) || [ ! -s $(1)/$(3).trace ]; then \
		tail -n 5 $(1)/$(3).log; echo "$(3) FAIL: the traced run did not pass"; exit 1; fi; \
	echo "$(3) $$(sha256sum < $(1)/$(3).trace | cut -d ' ' -f 1) $$(wc -l < $(1)/$(3).trace)" >> $(2); \
	rm $(1)/$(3).trace

endef

# Run every traced run: $(call trace_runs,folder,list)
define trace_runs
	@rm -f $(2)
	$(foreach run,$(PORT_TRACE_RUNS),$(call trace_run,$(1),$(2),$(run)))
endef

# Write the digests from the release's RTL with the current bench
port-trace-reference:
	@rm -rf $(GATE_DIR)/release && mkdir -p $(GATE_DIR)/release/source
	git archive $(PORT_TRACE_RELEASE) rtl | tar -x -C $(GATE_DIR)/release/source
	@$(call SIM_BUILD,$(TB_TOP),$(GATE_DIR)/release,$(patsubst rtl/%,$(GATE_DIR)/release/source/rtl/%,$(filter rtl/%,$(TB_FILES))) \
		$(filter-out rtl/%,$(TB_FILES)) tests/units/port_trace.sv) > $(GATE_DIR)/release/build.log 2>&1 \
		|| { tail -n 40 $(GATE_DIR)/release/build.log; exit 1; }
	$(call trace_runs,$(GATE_DIR)/release,$(GATE_DIR)/release/digests.txt)
	{ echo "# Port trace digests of commit $(PORT_TRACE_RELEASE) at $(TB_PERIOD_NS) ns: run, sha256, lines"; \
	  echo "# Generated by make port-trace-reference from that commit's RTL and the current bench"; \
	  cat $(GATE_DIR)/release/digests.txt; } > $(PORT_TRACE_DIGESTS)

# Compare the current RTL's traces with a digest list: $(call trace_compare,list,reference)
define trace_compare
	@missing=0; differ=0; \
	for run in $(PORT_TRACE_RUNS); do \
		want=$$(grep "^$$run " $(2) | cut -d ' ' -f 2); have=$$(grep "^$$run " $(1) | cut -d ' ' -f 2); \
		if [ -z "$$want" ] || [ -z "$$have" ]; then echo "FAIL  $$run: no digest"; missing=$$((missing + 1)); \
		elif [ "$$want" != "$$have" ]; then echo "FAIL  $$run: the outputs differ from the reference"; differ=$$((differ + 1)); \
		else echo "pass  $$run: the outputs equal the reference's at every edge"; fi; \
	done; \
	echo "port trace: $$differ differ, $$missing missing, of $(words $(PORT_TRACE_RUNS)) runs"; \
	[ $$differ -eq 0 ] && [ $$missing -eq 0 ]
endef

port-trace: $(GATE_DIR)/trace/simulation
	$(call trace_runs,$(GATE_DIR)/trace,$(GATE_DIR)/trace/digests.txt)
	$(call trace_compare,$(GATE_DIR)/trace/digests.txt,$(PORT_TRACE_DIGESTS))

# The same comparison against a list whose first two digests are swapped
# must fail on both runs.
port-trace-bad-input: port-trace
	@awk 'NR == FNR && !/^#/ { digest[++n] = $$2; next } !/^#/ && ++m <= 2 { $$2 = digest[3 - m] } { print }' \
		$(PORT_TRACE_DIGESTS) $(PORT_TRACE_DIGESTS) > $(GATE_DIR)/trace/swapped.txt
	@if $(MAKE) --no-print-directory -s trace-compare-swapped > $(GATE_DIR)/trace/bad.log 2>&1; then \
		cat $(GATE_DIR)/trace/bad.log; echo "FAIL  the port trace comparison passed on swapped digests"; exit 1; fi
	@cat $(GATE_DIR)/trace/bad.log
	@if [ $$(grep -c "differ from the reference" $(GATE_DIR)/trace/bad.log) -ne 2 ]; then echo "FAIL  expected two differing runs"; exit 1; fi
	@echo "pass  the port trace comparison failed on swapped digests"

# A trace of the conflict run whose res_tvalid is one clk edge late must
# differ from the reference, as any output moved by a cycle would.
port-trace-shift-bad-input: $(GATE_DIR)/trace/simulation
	@mkdir -p $(GATE_DIR)/trace/shift
	@$(call SIM_RUN,$(GATE_DIR)/trace,$(TB_ARGS_conflict) +period_ns=$(TB_PERIOD_NS) +port_trace=$(GATE_DIR)/trace/shift/conflict.trace) \
		> $(GATE_DIR)/trace/shift/conflict.log 2>&1
	@grep -q "^BENCH PASS" $(GATE_DIR)/trace/shift/conflict.log || { echo "FAIL  the traced conflict run did not pass"; exit 1; }
	@awk '$$1 == "c" { late = $$4; $$4 = (seen ? held : $$4); held = late; seen = 1 } { print }' \
		$(GATE_DIR)/trace/shift/conflict.trace > $(GATE_DIR)/trace/shift/late.trace
	@moved=$$(cmp -l $(GATE_DIR)/trace/shift/conflict.trace $(GATE_DIR)/trace/shift/late.trace 2>/dev/null | wc -l); \
	if [ "$$moved" = 0 ]; then echo "FAIL  the shift changed nothing"; exit 1; fi
	@good=$$(sha256sum < $(GATE_DIR)/trace/shift/conflict.trace | cut -d ' ' -f 1); \
	late=$$(sha256sum < $(GATE_DIR)/trace/shift/late.trace | cut -d ' ' -f 1); \
	lines=$$(wc -l < $(GATE_DIR)/trace/shift/late.trace); \
	grep -v "^conflict " $(PORT_TRACE_DIGESTS) > $(GATE_DIR)/trace/shift/digests.txt; \
	echo "conflict $$late $$lines" >> $(GATE_DIR)/trace/shift/digests.txt; \
	want=$$(grep "^conflict " $(PORT_TRACE_DIGESTS) | cut -d ' ' -f 2); \
	if [ "$$good" != "$$want" ]; then echo "FAIL  the unshifted trace differs from the reference already"; exit 1; fi
	@if $(MAKE) --no-print-directory -s trace-compare-shifted > $(GATE_DIR)/trace/shift/bad.log 2>&1; then \
		cat $(GATE_DIR)/trace/shift/bad.log; echo "FAIL  the port trace comparison passed with res_tvalid a cycle late"; exit 1; fi
	@grep "conflict" $(GATE_DIR)/trace/shift/bad.log
	@grep -q "^FAIL  conflict: the outputs differ from the reference" $(GATE_DIR)/trace/shift/bad.log \
		|| { echo "FAIL  the comparison failed for another reason"; exit 1; }
	@echo "pass  the port trace comparison failed with res_tvalid a cycle late"

.PHONY: trace-compare-shifted port-trace-shift-bad-input
trace-compare-shifted:
	$(call trace_compare,$(GATE_DIR)/trace/shift/digests.txt,$(PORT_TRACE_DIGESTS))

.PHONY: trace-compare-swapped
trace-compare-swapped:
	$(call trace_compare,$(GATE_DIR)/trace/digests.txt,$(GATE_DIR)/trace/swapped.txt)

# Malformed count cleared by either reset
# The count waits behind a busy crossing while one side is reset. The run
# fails on the count as well as on the hold assertion, so it also shows the
# register bank's !pclk_ready term, which no bench run reaches.
CLEAR_FILES := rtl/tateyama_pkg.sv rtl/sync_2ff.sv rtl/handshake_crossing.sv rtl/clock_gate.sv rtl/apb_regs.sv \
	tb/cells/ICGx2_ASAP7_75t_L.sv tests/units/malformed_clear_tb.sv

.PHONY: unit-malformed-clear unit-malformed-clear-bad-input

# Build and run both resets: $(call clear_runs,folder,files)
define clear_runs
	@mkdir -p $(1)
	@$(call SIM_BUILD,malformed_clear_tb,$(1),$(2)) > $(1)/build.log 2>&1 || { tail -n 20 $(1)/build.log; exit 1; }
	@for side in bus core; do \
		echo "Running the malformed clear with the $$side reset"; \
		$(call SIM_RUN,$(1),+reset=$$side) > $(1)/$$side.log 2>&1; \
		if [ "$$($(call SIM_LAST_LINE,$(1)/$$side.log))" = "UNIT PASS" ] && ! $(call SIM_FAILED,$(1)/$$side.log); then \
			echo "malformed clear $$side PASS"; else grep -m 3 -e "Assertion failed" -e "unit:" $(1)/$$side.log; echo "malformed clear $$side FAIL"; fi; \
	done | tee $(1)/summary.txt
endef

unit-malformed-clear:
	$(call clear_runs,$(GATE_DIR)/clear,$(CLEAR_FILES))
	@! grep -q FAIL $(GATE_DIR)/clear/summary.txt

# The same without the !pclk_ready term: the bus reset must fail
unit-malformed-clear-bad-input:
	@mkdir -p $(GATE_DIR)/clear_bad
	@sed -e 's/^ *| !pclk_ready;$$/;/' rtl/apb_regs.sv > $(GATE_DIR)/clear_bad/apb_regs.sv
	@[ "$$(diff rtl/apb_regs.sv $(GATE_DIR)/clear_bad/apb_regs.sv | grep -c '^<')" = 1 ] || { echo "FAIL  the fault does not change one line"; exit 1; }
	$(call clear_runs,$(GATE_DIR)/clear_bad,$(subst rtl/apb_regs.sv,$(GATE_DIR)/clear_bad/apb_regs.sv,$(CLEAR_FILES)))
	@if grep -q "bus PASS" $(GATE_DIR)/clear_bad/summary.txt; then echo "FAIL  the bus reset passed without the !pclk_ready term"; exit 1; fi
	@echo "pass  the malformed clear failed without the !pclk_ready term"
