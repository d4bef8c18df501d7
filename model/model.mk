# MURPHI MODELS
MODEL_DIR     := build/model
MODEL_SOURCES := model/murphi/bank_pipeline.m model/murphi/credit_mark.m
MODEL_FAULTS  := $(sort $(wildcard tests/faults/murphi_*.patch))
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
RUMUR         ?= rumur
MODEL_CC      ?= cc

.PHONY: model model-faults

model: $(patsubst model/murphi/%.m,$(MODEL_DIR)/%.pass,$(MODEL_SOURCES))

model-faults: $(patsubst tests/faults/%.patch,$(MODEL_DIR)/%.caught,$(MODEL_FAULTS))

# VERIFIERS
$(MODEL_DIR)/%.c: model/murphi/%.m
	@mkdir -p $(MODEL_DIR)
	$(RUMUR) --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_DIR)/%: $(MODEL_DIR)/%.c
	$(MODEL_CC) -O2 -mcx16 -o $@ $< -lpthread

# The verifier exits non-zero on any error, and a run past the timeout fails too.
$(MODEL_DIR)/%.pass: $(MODEL_DIR)/%
	timeout $(MODEL_TIMEOUT) ./$< > $(MODEL_DIR)/$*.log 2>&1 || { tail -n 60 $(MODEL_DIR)/$*.log; exit 1; }
	grep -q "No error found" $(MODEL_DIR)/$*.log
	grep -A 2 "State Space Explored" $(MODEL_DIR)/$*.log | tail -n 1 > $@
	cat $@

# FAULTS
# Each patch breaks one rule on purpose. Its second line names the error that the verifier must report.
$(MODEL_DIR)/%.caught: tests/faults/%.patch $(MODEL_SOURCES)
	@mkdir -p $(MODEL_DIR)/faults
	@base=$$(sed -n 's/^+++ b\/\([^ \t]*\).*/\1/p' $< | head -n 1); \
	expect=$$(sed -n '2s/^expected: //p' $<); \
	patch -s -o - $$base < $< > $(MODEL_DIR)/faults/$*.m && \
	$(RUMUR) --threads $(MODEL_THREADS) --output $(MODEL_DIR)/faults/$*.c $(MODEL_DIR)/faults/$*.m && \
	$(MODEL_CC) -O2 -mcx16 -o $(MODEL_DIR)/faults/$* $(MODEL_DIR)/faults/$*.c -lpthread && \
	if timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/faults/$* > $(MODEL_DIR)/faults/$*.log 2>&1; then \
	  echo "$*: fault not caught"; exit 1; \
	fi; \
	grep -q -- "$$expect" $(MODEL_DIR)/faults/$*.log || { echo "$*: expected '$$expect'"; tail -n 40 $(MODEL_DIR)/faults/$*.log; exit 1; }; \
	echo "$*: $$expect" > $@; cat $@
