# Reference model and test vectors

MODEL_DIR := $(BUILD)/model
MODEL_BIN := $(MODEL_DIR)/emu_model
MODEL_SOURCES := $(wildcard model/*.c)
MODEL_HEADERS := $(wildcard model/*.h)
MODEL_CFLAGS := -std=c11 -O2 -Wall -Wextra -Werror
CASES_DIR := tests/cases

.PHONY: model vectors vectors-check model-selftest

model: $(MODEL_BIN)

$(MODEL_BIN): $(MODEL_SOURCES) $(MODEL_HEADERS) model/model.mk
	mkdir -p $(MODEL_DIR)
	gcc $(MODEL_CFLAGS) -o $@ $(MODEL_SOURCES) -lm

# Regenerate every case, then replay the written files
vectors: $(MODEL_BIN)
	$(MODEL_BIN) selftest
	$(MODEL_BIN) generate $(CASES_DIR)
	$(MODEL_BIN) replay $(CASES_DIR)

# Check the committed vectors against the model without rewriting them, and
# that the failed-solve case holds records with a failed solve
vectors-check: $(MODEL_BIN)
	$(MODEL_BIN) selftest
	$(MODEL_BIN) replay $(CASES_DIR)
	@for folder in $(CASES_DIR)/$(SF_CASE)/lanes*; do $(call sf_failed_records,$$folder) || exit 1; done

model-selftest: $(MODEL_BIN)
	$(MODEL_BIN) selftest

# The case whose frames fail to solve
SF_CASE := solve_failed
SF_BAD_VECTORS := $(MODEL_DIR)/bad_vectors
.PHONY: vectors-check-bad-input

# Count the records of a case folder whose flags bit 1 is set: $(call sf_failed_records,folder)
# A frame that produces output has 9,605 result beats, with record 0 at beat
# 9,600 and its flags in bits 63:32. The count fails when it finds none, and
# when the file does not have that shape.
sf_failed_records = awk -v folder=$(1) ' \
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

# Run both checks on a copy of the case whose records lost their failed-solve bit
# The replay must exit with 1, its code for a mismatch, and not 2, which it
# gives when it cannot read the files.
vectors-check-bad-input: $(MODEL_BIN)
	rm -rf $(SF_BAD_VECTORS) && mkdir -p $(SF_BAD_VECTORS)/cleared
	cp $(CASES_DIR)/$(SF_CASE)/lanes1/*.hex $(SF_BAD_VECTORS)/cleared/
	awk '/^\/\// { print; next } \
	  lines++ % 9605 == 9600 { \
	    nibble = index("0123456789abcdef", substr($$0, 9, 1)) - 1; \
	    if (int(nibble / 2) % 2) nibble -= 2; \
	    $$0 = substr($$0, 1, 8) substr("0123456789abcdef", nibble + 1, 1) substr($$0, 10) \
	  } \
	  { print }' $(CASES_DIR)/$(SF_CASE)/lanes1/results.hex > $(SF_BAD_VECTORS)/cleared/results.hex
	@echo "Replaying the cleared copy, which must mismatch"
	@$(MODEL_BIN) replay $(SF_BAD_VECTORS)/cleared > $(SF_BAD_VECTORS)/replay.log; status=$$?; \
	tail -n 3 $(SF_BAD_VECTORS)/replay.log; \
	if [ $$status -ne 1 ] || ! grep -q "MISMATCH" $(SF_BAD_VECTORS)/replay.log; then \
	  echo "FAIL  the replay gave status $$status on the cleared copy"; exit 1; fi
	@echo "Counting the failed solves of the cleared copy, which must find none"
	@( $(call sf_failed_records,$(SF_BAD_VECTORS)/cleared) ) > $(SF_BAD_VECTORS)/count.log; status=$$?; \
	cat $(SF_BAD_VECTORS)/count.log; \
	if [ $$status -eq 0 ] || ! grep -q ": 0 of [1-9][0-9]* records with a failed solve" $(SF_BAD_VECTORS)/count.log; then \
	  echo "FAIL  the count did not fail on the cleared copy"; exit 1; fi
	@echo "pass  both checks failed on the cleared copy"
