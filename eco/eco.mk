# Release 1.5 change: the result CRC, as a patched copy of the sources

CRC_DIR := $(BUILD)/crc
CRC_SRC := $(CRC_DIR)/src
CRC_PATCH := eco/crc.patch
CRC_NEW_RTL := rtl/crc_crossing.sv rtl/crc_registers.sv rtl/result_crc.sv
CRC_RTL_FILES := $(CRC_SRC)/rtl/tateyama_pkg.sv \
  $(addprefix $(CRC_SRC)/,$(sort $(filter-out rtl/tateyama_pkg.sv,$(RTL_FILES)) $(CRC_NEW_RTL)))
CRC_SYNTH_DIR := $(CRC_DIR)/synth
CRC_CONES := $(CRC_DIR)/cones

.PHONY: crc-source crc-synth

# Copy the frozen sources and apply the patch without fuzz
$(CRC_SRC)/.done: $(RTL_FILES) $(wildcard tb/*.sv tb/*.mk tb/cells/*.sv model/*.c model/*.h model/model.mk constraints/*.sdc) \
    design.json $(CRC_PATCH)
	rm -rf $(CRC_SRC) && mkdir -p $(CRC_SRC)
	cp -r rtl tb model constraints design.json $(CRC_SRC)/
	@echo "crc: applying $(CRC_PATCH)"
	patch -d $(CRC_SRC) -p1 -F 0 --batch --no-backup-if-mismatch < $(CRC_PATCH)
	@for file in $(CRC_RTL_FILES); do test -f $$file || { echo "crc: the patch gives no $$file"; exit 1; }; done
	touch $@

# The design description of the patched copy, for the change's sign-off
$(CRC_DIR)/design.json: $(CRC_SRC)/.done eco/design.py
	$(PYTHON) eco/design.py $(CRC_SRC)/design.json $(CRC_SRC) $@

crc-source: $(CRC_SRC)/.done $(CRC_DIR)/design.json

# Synthesize the patched copy with the project's script
$(CRC_SYNTH_DIR)/synth.digest: $(CRC_SRC)/.done FORCE
	@mkdir -p $(CRC_SYNTH_DIR)/logs
	@{ echo '$(SYNTHESIZE) LANES=$(LANES)'; sha256sum $(CRC_RTL_FILES) $(SYNTH_SCRIPT) $(SDC_FILES); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(CRC_SYNTH_DIR)/synth.v: $(CRC_SYNTH_DIR)/synth.digest
	@echo "synthesis of the patched copy: $(words $(CRC_RTL_FILES)) files"
	SYNTH_OUT=$(CRC_SYNTH_DIR) SYNTH_TOP=tateyama_emu SYNTH_RTL="$(CRC_RTL_FILES)" \
	SYNTH_PARAMETERS="LANES=$(LANES)" SYNTH_SDC=constraints/func.sdc SYNTH_THREADS=$(TOOL_THREADS) \
	timeout $(STAGE_TIMEOUT) $(SYNTHESIZE) > $(CRC_SYNTH_DIR)/logs/synth.log 2>&1 \
	  || { tail -20 $(CRC_SYNTH_DIR)/logs/synth.log; exit 1; }
	@grep -E "^(cells|registers|area)" $(CRC_SYNTH_DIR)/logs/synth.log

# Cones of the change, and the same change in the base's netlist
# The changed netlist is the reference of the equivalence proof and the
# sign-off's synthesized netlist.
$(CRC_CONES)/crc.change: $(CRC_SYNTH_DIR)/synth.v $(SYNTH_DIR)/synth.v flow/eco_cones.py
	@mkdir -p $(CRC_CONES)
	$(PYTHON) flow/eco_cones.py $(SYNTH_DIR)/synth.v $(CRC_SYNTH_DIR)/synth.v u_regs.u_crc_registers $(CRC_CONES)/crc

$(CRC_DIR)/synth_crc.v: $(CRC_CONES)/crc.change $(SYNTH_DIR)/synth.v
	$(PYTHON) flow/eco_cones.py netlist $(SYNTH_DIR)/synth.v $< $@

crc-synth: $(CRC_DIR)/synth_crc.v

# The cone copy on small netlists: the good change passes, and each of its
# three stops fires on a change made for it
CRC_CONE_CASES := tests/cases/eco_cones
CRC_CONE_FAULTS := missing_register:"base register r1.* is not in the patched netlist" \
  two_outputs:"term net t reaches .* not one output" new_reaches_base:"new logic reaches the base cell g3"
.PHONY: crc-cones-bad-input
crc-cones-bad-input:
	@mkdir -p $(CRC_DIR)/cone_cases
	$(PYTHON) flow/eco_cones.py $(CRC_CONE_CASES)/base.v $(CRC_CONE_CASES)/good.v u_new.u_terms $(CRC_DIR)/cone_cases/good \
	  > $(CRC_DIR)/cone_cases/good.log 2>&1 || { cat $(CRC_DIR)/cone_cases/good.log; echo "FAIL  the cone copy stopped on a good change"; exit 1; }
	@for entry in $(CRC_CONE_FAULTS); do case=$${entry%%:*}; line=$${entry#*:}; log=$(CRC_DIR)/cone_cases/$$case.log; \
	  if $(PYTHON) flow/eco_cones.py $(CRC_CONE_CASES)/base.v $(CRC_CONE_CASES)/$$case.v u_new.u_terms \
	    $(CRC_DIR)/cone_cases/$$case > $$log 2>&1; then echo "FAIL  the cone copy passed $$case"; exit 1; fi; \
	  grep -E "^FAIL  $$line" $$log || { cat $$log; echo "FAIL  the cone copy missed $$case"; exit 1; }; \
	done
	@echo "pass  the cone copy took the good change and stopped on each of the three faults"

# The patched model and the CRCs of the test cases
# The patched model writes each case's crc.hex beside its results, and
# reads every other file back unchanged, so the committed crc.hex files come
# from make crc-vectors and make crc-vectors-check holds them to the model.
CRC_MODEL_DIR := $(CRC_DIR)/model
CRC_MODEL_BIN := $(CRC_MODEL_DIR)/emu_model
.PHONY: crc-model crc-vectors crc-vectors-check
$(CRC_MODEL_BIN): $(CRC_SRC)/.done
	mkdir -p $(CRC_MODEL_DIR)
	gcc $(MODEL_CFLAGS) -o $@ $(wildcard $(CRC_SRC)/model/*.c) -lm

crc-model: $(CRC_MODEL_BIN)

crc-vectors: $(CRC_MODEL_BIN)
	$(CRC_MODEL_BIN) selftest
	$(CRC_MODEL_BIN) generate $(CASES_DIR)
	$(CRC_MODEL_BIN) replay $(CASES_DIR)

crc-vectors-check: $(CRC_MODEL_BIN)
	$(CRC_MODEL_BIN) selftest
	$(CRC_MODEL_BIN) replay $(CASES_DIR)
