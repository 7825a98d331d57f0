# Protocol model runs

MODEL_DIR := build/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
RUMUR ?= rumur
MODEL_CC ?= gcc

.PHONY: model model-counterexample

# Build one verifier from a model file: $(1) model, $(2) output stem
define model_verifier
	@mkdir -p $(dir $(2))
	$(RUMUR) --deadlock-detection stuck --threads $(MODEL_THREADS) --output $(2).c $(1)
	$(MODEL_CC) -O2 -mcx16 -o $(2) $(2).c -lpthread
endef

$(MODEL_DIR)/ring_messages: protocol/ring_messages.m protocol/model.mk
	$(call model_verifier,$<,$(abspath $@))

# Same model with a ring step of C flits and no rx reset
$(MODEL_DIR)/counterexample/ring_step_c.m: protocol/ring_messages.m protocol/model.mk
	@mkdir -p $(dir $@)
	sed -e 's/^  RING_STEP: C - 1;/  RING_STEP: C;/' -e 's/^  RX_RESETS: 1;/  RX_RESETS: 0;/' $< > $@
	grep -q '^  RING_STEP: C;' $@
	grep -q '^  RX_RESETS: 0;' $@

$(MODEL_DIR)/counterexample/ring_step_c: $(MODEL_DIR)/counterexample/ring_step_c.m
	$(call model_verifier,$(abspath $<),$(abspath $@))

# Pass only on the verifier's own pass line; a time-out or crash fails.
model: $(MODEL_DIR)/ring_messages
	@echo "model: ring_messages, ring step C - 1"
	timeout $(MODEL_TIMEOUT) $< > $(MODEL_DIR)/ring_messages.log 2>&1; \
	  status=$$?; grep -A4 '^State Space Explored' $(MODEL_DIR)/ring_messages.log; \
	  test $$status -eq 0 && grep -q 'No error found' $(MODEL_DIR)/ring_messages.log \
	  || { echo "model: ring_messages FAILED (exit $$status), see $(MODEL_DIR)/ring_messages.log"; exit 1; }
	@echo "model: ring_messages passed"

# Pass only when the verifier reports the expected deadlock.
model-counterexample: $(MODEL_DIR)/counterexample/ring_step_c
	@echo "model: ring_messages, ring step C, deadlock expected"
	timeout $(MODEL_TIMEOUT) $< > $(MODEL_DIR)/counterexample/ring_step_c.log 2>&1; \
	  grep -A4 '^State Space Explored' $(MODEL_DIR)/counterexample/ring_step_c.log; \
	  grep -A2 'error trace for' $(MODEL_DIR)/counterexample/ring_step_c.log | grep -q deadlock \
	  || { echo "model: expected deadlock not found, see $(MODEL_DIR)/counterexample/ring_step_c.log"; exit 1; }
	@echo "model: deadlock trace in $(MODEL_DIR)/counterexample/ring_step_c.log"
