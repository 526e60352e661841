# Release 1.2 model and the failed-solve case

ECO_MODEL_DIR := $(ECO_DIR)/model
ECO_MODEL_BIN := $(ECO_MODEL_DIR)/emu_model
ECO_CASE := solve_failed
ECO_BAD_VECTORS := $(ECO_DIR)/bad_vectors

.PHONY: eco-model eco-vectors eco-vectors-check eco-vectors-check-bad-input

eco-model: $(ECO_MODEL_BIN)

# Build the patched model with the flags of the frozen one
$(ECO_MODEL_BIN): $(ECO_SRC)/.done
	mkdir -p $(ECO_MODEL_DIR)
	gcc $(MODEL_CFLAGS) -o $@ $(ECO_SRC)/model/*.c -lm

# Count the records of a case folder whose flags bit 1 is set: $(call eco_failed_records,folder)
# A frame that produces output has 9,605 result beats, with record 0 at beat
# 9,600 and its flags in bits 63:32. The count fails when it finds none, and
# when the file does not have that shape.
eco_failed_records = awk -v folder=$(1) ' \
	/^\/\// { next } \
	{ beat = lines++ % 9605 } \
	length($$0) != 17 { shape = 1 } \
	beat == 0 && substr($$0, 1, 1) != "2" { shape = 1 } \
	beat == 9604 && substr($$0, 1, 1) != "1" { shape = 1 } \
	beat == 9600 { records++; if (int((index("0123456789abcdef", substr($$0, 9, 1)) - 1) / 2) % 2) failed++ } \
	END { \
	  if (lines == 0 || lines % 9605 != 0 || shape) { print folder ": results.hex is missing or not a result stream"; exit 1 } \
	  printf "%s: %d of %d records with a failed solve\n", folder, failed, records; \
	  exit (failed == 0) \
	}' $(1)/results.hex

# Write the case with the patched model, then replay every case
eco-vectors: $(ECO_MODEL_BIN)
	$(ECO_MODEL_BIN) selftest
	$(ECO_MODEL_BIN) generate $(CASES_DIR) $(ECO_CASE)
	$(ECO_MODEL_BIN) replay $(CASES_DIR)
	@for folder in $(CASES_DIR)/$(ECO_CASE)/lanes*; do $(call eco_failed_records,$$folder) || exit 1; done

# Replay every committed case with the patched model
eco-vectors-check: $(ECO_MODEL_BIN)
	$(ECO_MODEL_BIN) selftest
	$(ECO_MODEL_BIN) replay $(CASES_DIR)
	@for folder in $(CASES_DIR)/$(ECO_CASE)/lanes*; do $(call eco_failed_records,$$folder) || exit 1; done

# Run both checks on a copy of the case whose records lost their failed-solve bit
# The replay must exit with 1, its code for a mismatch, and not 2, which it
# gives when it cannot read the files.
eco-vectors-check-bad-input: $(ECO_MODEL_BIN)
	rm -rf $(ECO_BAD_VECTORS) && mkdir -p $(ECO_BAD_VECTORS)/cleared
	cp $(CASES_DIR)/$(ECO_CASE)/lanes1/*.hex $(ECO_BAD_VECTORS)/cleared/
	awk '/^\/\// { print; next } \
	  lines++ % 9605 == 9600 { \
	    nibble = index("0123456789abcdef", substr($$0, 9, 1)) - 1; \
	    if (int(nibble / 2) % 2) nibble -= 2; \
	    $$0 = substr($$0, 1, 8) substr("0123456789abcdef", nibble + 1, 1) substr($$0, 10) \
	  } \
	  { print }' $(CASES_DIR)/$(ECO_CASE)/lanes1/results.hex > $(ECO_BAD_VECTORS)/cleared/results.hex
	@echo "Replaying the cleared copy, which must mismatch"
	@$(ECO_MODEL_BIN) replay $(ECO_BAD_VECTORS)/cleared > $(ECO_BAD_VECTORS)/replay.log; status=$$?; \
	tail -n 3 $(ECO_BAD_VECTORS)/replay.log; \
	if [ $$status -ne 1 ] || ! grep -q "MISMATCH" $(ECO_BAD_VECTORS)/replay.log; then \
	  echo "FAIL  the replay gave status $$status on the cleared copy"; exit 1; fi
	@echo "Counting the failed solves of the cleared copy, which must find none"
	@( $(call eco_failed_records,$(ECO_BAD_VECTORS)/cleared) ) > $(ECO_BAD_VECTORS)/count.log; status=$$?; \
	cat $(ECO_BAD_VECTORS)/count.log; \
	if [ $$status -eq 0 ] || ! grep -q ": 0 of [1-9][0-9]* records with a failed solve" $(ECO_BAD_VECTORS)/count.log; then \
	  echo "FAIL  the count did not fail on the cleared copy"; exit 1; fi
	@echo "pass  both checks failed on the cleared copy"
