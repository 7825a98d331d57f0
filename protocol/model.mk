# Protocol model runs

MODEL_DIR := build/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
RUMUR ?= rumur
MODEL_CC ?= gcc
PIPELINE_MODEL ?= protocol/issue_pipeline.m
PIPELINE_NAME := $(notdir $(basename $(PIPELINE_MODEL)))

.PHONY: model model-ring-messages model-issue-pipeline model-counterexample

# Build one verifier from a model file: $(1) model, $(2) output stem, $(3) deadlock detection
define model_verifier
	@mkdir -p $(dir $(2))
	$(RUMUR) --deadlock-detection $(3) --threads $(MODEL_THREADS) --output $(2).c $(1)
	$(MODEL_CC) -O2 -mcx16 -o $(2) $(2).c -lpthread
endef

# Run a verifier and pass only on its own pass line: $(1) verifier, $(2) label.
# A time-out, a crash or a missing summary fails.
define model_pass
	@echo "model: $(2)"
	timeout $(MODEL_TIMEOUT) $(1) > $(1).log 2>&1; \
	  status=$$?; grep -A4 '^State Space Explored' $(1).log; \
	  test $$status -eq 0 && grep -q 'No error found' $(1).log \
	  && grep -q '^State Space Explored' $(1).log \
	  || { echo "model: $(2) FAILED (exit $$status), see $(1).log"; exit 1; }
	@echo "model: $(2) passed"
endef

# Run a verifier and pass only on the expected error: $(1) verifier, $(2) label, $(3) error text
define model_expect
	@echo "model: $(2), expecting: $(3)"
	timeout $(MODEL_TIMEOUT) $(1) > $(1).log 2>&1; \
	  grep -A4 '^State Space Explored' $(1).log; \
	  grep -A2 'error trace for' $(1).log | grep -q '$(3)' \
	  || { echo "model: expected error not found, see $(1).log"; exit 1; }
	@echo "model: error trace in $(1).log"
endef

$(MODEL_DIR)/ring_messages: protocol/ring_messages.m protocol/model.mk
	$(call model_verifier,$<,$(abspath $@),stuck)

# Idle core cycles repeat the state, so the pipeline model needs stuttering detection.
$(MODEL_DIR)/$(PIPELINE_NAME): $(PIPELINE_MODEL) protocol/model.mk
	$(call model_verifier,$(abspath $<),$(abspath $@),stuttering)

model-ring-messages: $(MODEL_DIR)/ring_messages
	$(call model_pass,$<,ring_messages with ring step C - 1)

model-issue-pipeline: $(MODEL_DIR)/$(PIPELINE_NAME)
	$(call model_pass,$<,$(PIPELINE_NAME))

model: model-ring-messages model-issue-pipeline

# Counterexample variants, each made by one edit that is checked
$(MODEL_DIR)/counterexample/ring_step_c.m: protocol/ring_messages.m protocol/model.mk
	@mkdir -p $(dir $@)
	sed -e 's/^  RING_STEP: C - 1;/  RING_STEP: C;/' -e 's/^  RX_RESETS: 1;/  RX_RESETS: 0;/' $< > $@
	grep -q '^  RING_STEP: C;' $@
	grep -q '^  RX_RESETS: 0;' $@

# Ready rises again before the upstream pipeline and transmit buffer are flushed
$(MODEL_DIR)/counterexample/early_ready.m: protocol/issue_pipeline.m protocol/model.mk
	@mkdir -p $(dir $@)
	sed -e 's/^  FLUSH_BEFORE_READY: true;/  FLUSH_BEFORE_READY: false;/' $< > $@
	grep -q '^  FLUSH_BEFORE_READY: false;' $@

# A job that lost its last flits is not accepted as an end state
$(MODEL_DIR)/counterexample/strict_end.m: protocol/issue_pipeline.m protocol/model.mk
	@mkdir -p $(dir $@)
	sed -e 's/^    & damaged\[drain_job\];/    \& false;/' $< > $@
	grep -q '^    & false;' $@

# Bad input for make model: dropped flits give back no slot or credit
$(MODEL_DIR)/variants/no_restore.m: protocol/issue_pipeline.m protocol/model.mk
	@mkdir -p $(dir $@)
	sed -e 's/^  RESTORE_DROPPED: true;/  RESTORE_DROPPED: false;/' $< > $@
	grep -q '^  RESTORE_DROPPED: false;' $@

$(MODEL_DIR)/counterexample/ring_step_c: $(MODEL_DIR)/counterexample/ring_step_c.m
	$(call model_verifier,$(abspath $<),$(abspath $@),stuck)

$(MODEL_DIR)/counterexample/early_ready: $(MODEL_DIR)/counterexample/early_ready.m
	$(call model_verifier,$(abspath $<),$(abspath $@),stuttering)

$(MODEL_DIR)/counterexample/strict_end: $(MODEL_DIR)/counterexample/strict_end.m
	$(call model_verifier,$(abspath $<),$(abspath $@),stuttering)

model-counterexample: $(MODEL_DIR)/counterexample/ring_step_c $(MODEL_DIR)/counterexample/early_ready \
  $(MODEL_DIR)/counterexample/strict_end
	$(call model_expect,$(MODEL_DIR)/counterexample/ring_step_c,ring_messages with ring step C,deadlock)
	$(call model_expect,$(MODEL_DIR)/counterexample/early_ready,issue_pipeline with early ready,tx credits are conserved while ready)
	$(call model_expect,$(MODEL_DIR)/counterexample/strict_end,issue_pipeline with strict end,deadlock)
