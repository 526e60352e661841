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

# Check the committed vectors against the model without rewriting them
vectors-check: $(MODEL_BIN)
	$(MODEL_BIN) selftest
	$(MODEL_BIN) replay $(CASES_DIR)

model-selftest: $(MODEL_BIN)
	$(MODEL_BIN) selftest
