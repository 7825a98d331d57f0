# Protocol model runs

MODEL_DIR := build/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
MODEL_LONG_TIMEOUT ?= 1200
RUMUR ?= rumur
MODEL_CC ?= gcc
PIPELINE_MODEL ?= protocol/issue_pipeline.m
PIPELINE_NAME := $(notdir $(basename $(PIPELINE_MODEL)))

.PHONY: model model-ring-messages model-issue-pipeline model-issue-pipeline-drops
.PHONY: model-cfg-handshake model-counterexample model-ring-two-flit

# Build one verifier from a model file: $(1) model, $(2) output stem, $(3) deadlock detection,
# $(4) further checker options
define model_verifier
	@mkdir -p $(dir $(2))
	$(RUMUR) --deadlock-detection $(3) --threads $(MODEL_THREADS) $(4) --output $(2).c $(1)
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

# Check the log of a verifier already run for one more expected error: $(1) verifier, $(2) error text
define model_also
	@echo "model: expecting also: $(2)"
	grep -A2 'error trace for' $(1).log | grep -q '$(2)' \
	  || { echo "model: expected error not found, see $(1).log"; exit 1; }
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

# A link restart of the port, with a run of flits dropped upstream and the marker after it.
# The port's own tx reset is left out, which keeps the run within five minutes.
DROP_EDITS := -e 's/^  RESTARTS: 0;/  RESTARTS: 1;/' -e 's/^  TX_RESETS: 1;/  TX_RESETS: 0;/'
DROP_CHECKS = grep -q '^  RESTARTS: 1;' $@ && grep -q '^  TX_RESETS: 0;' $@

$(MODEL_DIR)/variants/pipeline_drops.m: protocol/issue_pipeline.m protocol/model.mk
	@mkdir -p $(dir $@)
	sed $(DROP_EDITS) $< > $@
	$(DROP_CHECKS)

$(MODEL_DIR)/variants/pipeline_drops: $(MODEL_DIR)/variants/pipeline_drops.m
	$(call model_verifier,$(abspath $<),$(abspath $@),stuttering)

model-issue-pipeline-drops: $(MODEL_DIR)/variants/pipeline_drops
	$(call model_pass,$<,issue_pipeline with flits dropped upstream)

# The core cycle rule is always enabled, so no deadlock check applies.
$(MODEL_DIR)/cfg_handshake: protocol/cfg_handshake.m protocol/model.mk
	$(call model_verifier,$(abspath $<),$(abspath $@),off)

model-cfg-handshake: $(MODEL_DIR)/cfg_handshake
	$(call model_pass,$<,cfg_handshake)

model: model-ring-messages model-issue-pipeline model-issue-pipeline-drops model-cfg-handshake

# Jobs of two flits (C = 3), with a link restart of engine 0 only while it runs a middle or last
# hop. It runs for about ten minutes, so make model leaves it out.
TWO_FLIT_EDITS := -e 's/^  C: 2;/  C: 3;/' -e 's/^  TX_RESET_FAULT: true;/  TX_RESET_FAULT: false;/' \
  -e 's/^  CRC_FAULT: true;/  CRC_FAULT: false;/' -e 's/^  LINK_LOSS: true;/  LINK_LOSS: false;/' \
  -e 's/^  DAMAGE_FAULT: true;/  DAMAGE_FAULT: false;/' -e 's/^  STRAY_FAULT: true;/  STRAY_FAULT: false;/'
TWO_FLIT_CHECKS = grep -q '^  C: 3;' $@ && grep -q '^  TX_RESET_FAULT: false;' $@ \
  && grep -q '^  CRC_FAULT: false;' $@ && grep -q '^  LINK_LOSS: false;' $@ \
  && grep -q '^  DAMAGE_FAULT: false;' $@ && grep -q '^  STRAY_FAULT: false;' $@

$(MODEL_DIR)/variants/ring_two_flit.m: protocol/ring_messages.m protocol/model.mk
	@mkdir -p $(dir $@)
	sed $(TWO_FLIT_EDITS) \
	  -e 's/((faults_left > 0 & e = 0) | (engine/((faults_left > 0 \& e = 0 \& engine[e].active \& hop_of(e) != 0) | (engine/' \
	  $< > $@
	$(TWO_FLIT_CHECKS)
	grep -q 'engine\[e\].active & hop_of(e) != 0) | (engine' $@

$(MODEL_DIR)/variants/ring_two_flit: $(MODEL_DIR)/variants/ring_two_flit.m
	$(call model_verifier,$(abspath $<),$(abspath $@),stuck)

model-ring-two-flit: MODEL_TIMEOUT = $(MODEL_LONG_TIMEOUT)
model-ring-two-flit: $(MODEL_DIR)/variants/ring_two_flit
	$(call model_pass,$<,ring_messages with jobs of two flits)

# A restart at any time, which can split the last job on a link (about 20 minutes)
$(MODEL_DIR)/variants/ring_two_flit_any.m: protocol/ring_messages.m protocol/model.mk
	@mkdir -p $(dir $@)
	sed $(TWO_FLIT_EDITS) $< > $@
	$(TWO_FLIT_CHECKS)

$(MODEL_DIR)/variants/ring_two_flit_any: $(MODEL_DIR)/variants/ring_two_flit_any.m
	$(call model_verifier,$(abspath $<),$(abspath $@),stuck)

.PHONY: model-ring-two-flit-any
model-ring-two-flit-any: MODEL_TIMEOUT = $(MODEL_LONG_TIMEOUT)
model-ring-two-flit-any: $(MODEL_DIR)/variants/ring_two_flit_any
	$(call model_pass,$<,ring_messages with jobs of two flits and a restart at any time)

# Counterexample variants, each made by one edit that is checked
$(MODEL_DIR)/counterexample/ring_step_c.m: protocol/ring_messages.m protocol/model.mk
	@mkdir -p $(dir $@)
	sed -e 's/^  RING_STEP: C - 1;/  RING_STEP: C;/' -e 's/^  FAULTS: 1;/  FAULTS: 0;/' $< > $@
	grep -q '^  RING_STEP: C;' $@
	grep -q '^  FAULTS: 0;' $@

# A middle hop that ends a job with an error sends nothing more
$(MODEL_DIR)/counterexample/ring_no_rest.m: protocol/ring_messages.m protocol/model.mk
	@mkdir -p $(dir $@)
	sed -e 's/^  SEND_REST: true;/  SEND_REST: false;/' $< > $@
	grep -q '^  SEND_REST: false;' $@

# No restart marker is sent
$(MODEL_DIR)/counterexample/ring_no_marker.m: protocol/ring_messages.m protocol/model.mk
	@mkdir -p $(dir $@)
	sed -e 's/^  MARKER: true;/  MARKER: false;/' $< > $@
	grep -q '^  MARKER: false;' $@

# A marker that names a job with no descriptor written yet is ignored
$(MODEL_DIR)/counterexample/ring_marker_unknown.m: protocol/ring_messages.m protocol/model.mk
	@mkdir -p $(dir $@)
	sed -e 's/^  MARKER_AHEAD: true;/  MARKER_AHEAD: false;/' $< > $@
	grep -q '^  MARKER_AHEAD: false;' $@

# A marker is ignored until a flit has entered the receive queue
$(MODEL_DIR)/counterexample/ring_marker_unkept.m: protocol/ring_messages.m protocol/model.mk
	@mkdir -p $(dir $@)
	sed -e 's/^  MARKER_BEFORE_KEPT: true;/  MARKER_BEFORE_KEPT: false;/' $< > $@
	grep -q '^  MARKER_BEFORE_KEPT: false;' $@

# A stray flit from an idle slot is kept as a lost flit, its header trusted
$(MODEL_DIR)/counterexample/ring_stray_kept.m: protocol/ring_messages.m protocol/model.mk
	@mkdir -p $(dir $@)
	sed -e 's/^  STRAY_KEPT: false;/  STRAY_KEPT: true;/' $< > $@
	grep -q '^  STRAY_KEPT: true;' $@

# A CRC-failed flit is discarded by its header, which may name any job and index
$(MODEL_DIR)/counterexample/ring_crc_header.m: protocol/ring_messages.m protocol/model.mk
	@mkdir -p $(dir $@)
	sed -e 's/^  CRC_HEADER_READ: false;/  CRC_HEADER_READ: true;/' $< > $@
	grep -q '^  CRC_HEADER_READ: true;' $@

# A restart marker hit by one bit error is dropped like a stray flit
$(MODEL_DIR)/counterexample/ring_marker_hit.m: protocol/ring_messages.m protocol/model.mk
	@mkdir -p $(dir $@)
	sed -e 's/^  MARKER_CORRECTED: true;/  MARKER_CORRECTED: false;/' $< > $@
	grep -q '^  MARKER_CORRECTED: false;' $@

# A transmit reset clears the record of the last transmitting flit
$(MODEL_DIR)/counterexample/ring_record_cleared.m: protocol/ring_messages.m protocol/model.mk
	@mkdir -p $(dir $@)
	sed -e 's/^  RECORD_KEPT: true;/  RECORD_KEPT: false;/' $< > $@
	grep -q '^  RECORD_KEPT: false;' $@

# A middle-hop job that ends with an error sends nothing more
$(MODEL_DIR)/counterexample/pipeline_no_rest.m: protocol/issue_pipeline.m protocol/model.mk
	@mkdir -p $(dir $@)
	sed -e 's/^  SEND_REST: true;/  SEND_REST: false;/' $< > $@
	grep -q '^  SEND_REST: false;' $@

# A lost flit is dropped at the queue input, and its credit never returns
$(MODEL_DIR)/counterexample/pipeline_lost_dropped.m: protocol/issue_pipeline.m protocol/model.mk
	@mkdir -p $(dir $@)
	sed -e 's/^  LOST_FLIT_QUEUED: true;/  LOST_FLIT_QUEUED: false;/' $< > $@
	grep -q '^  LOST_FLIT_QUEUED: false;' $@

# A damaged flit is dropped at the queue input, and its credit never returns
$(MODEL_DIR)/counterexample/pipeline_damaged_dropped.m: protocol/issue_pipeline.m protocol/model.mk
	@mkdir -p $(dir $@)
	sed -e 's/^  DAMAGED_FLIT_QUEUED: true;/  DAMAGED_FLIT_QUEUED: false;/' $< > $@
	grep -q '^  DAMAGED_FLIT_QUEUED: false;' $@

# A link restart with flits dropped upstream and a marker hit by one bit error dropped
$(MODEL_DIR)/counterexample/pipeline_marker_hit.m: protocol/issue_pipeline.m protocol/model.mk
	@mkdir -p $(dir $@)
	sed $(DROP_EDITS) -e 's/^  MARKER_CORRECTED: true;/  MARKER_CORRECTED: false;/' $< > $@
	$(DROP_CHECKS)
	grep -q '^  MARKER_CORRECTED: false;' $@

# A link restart with flits dropped upstream and no marker
$(MODEL_DIR)/counterexample/pipeline_no_marker.m: protocol/issue_pipeline.m protocol/model.mk
	@mkdir -p $(dir $@)
	sed $(DROP_EDITS) -e 's/^  MARKER: true;/  MARKER: false;/' $< > $@
	$(DROP_CHECKS)
	grep -q '^  MARKER: false;' $@

# Ready decided from the registered bus alone
$(MODEL_DIR)/counterexample/cfg_registered_bus.m: protocol/cfg_handshake.m protocol/model.mk
	@mkdir -p $(dir $@)
	sed -e 's/^  PIN_DECODE: true;/  PIN_DECODE: false;/' $< > $@
	grep -q '^  PIN_DECODE: false;' $@

# A descriptor write taken at the pins is left out of the slot count
$(MODEL_DIR)/counterexample/cfg_uncounted.m: protocol/cfg_handshake.m protocol/model.mk
	@mkdir -p $(dir $@)
	sed -e 's/ + ((taken & offered_descriptor) ? 1 : 0);/;/' $< > $@
	! grep -q 'offered_descriptor) ? 1' $@

# Ready rises again before the upstream pipeline and transmit buffer are flushed
$(MODEL_DIR)/counterexample/early_ready.m: protocol/issue_pipeline.m protocol/model.mk
	@mkdir -p $(dir $@)
	sed -e 's/^  FLUSH_BEFORE_READY: true;/  FLUSH_BEFORE_READY: false;/' $< > $@
	grep -q '^  FLUSH_BEFORE_READY: false;' $@

# Bad input for make model: dropped flits give back no slot or credit
$(MODEL_DIR)/variants/no_restore.m: protocol/issue_pipeline.m protocol/model.mk
	@mkdir -p $(dir $@)
	sed -e 's/^  RESTORE_DROPPED: true;/  RESTORE_DROPPED: false;/' $< > $@
	grep -q '^  RESTORE_DROPPED: false;' $@

$(MODEL_DIR)/counterexample/ring_step_c: $(MODEL_DIR)/counterexample/ring_step_c.m
	$(call model_verifier,$(abspath $<),$(abspath $@),stuck)

$(MODEL_DIR)/counterexample/early_ready: $(MODEL_DIR)/counterexample/early_ready.m
	$(call model_verifier,$(abspath $<),$(abspath $@),stuttering)

RING_VARIANTS := ring_no_rest ring_no_marker ring_marker_unknown ring_marker_unkept ring_stray_kept \
  ring_crc_header ring_marker_hit ring_record_cleared
$(addprefix $(MODEL_DIR)/counterexample/,$(RING_VARIANTS)): %: %.m
	$(call model_verifier,$(abspath $<),$(abspath $@),stuck)

PIPELINE_VARIANTS := pipeline_no_rest pipeline_lost_dropped pipeline_damaged_dropped pipeline_no_marker \
  pipeline_marker_hit
$(addprefix $(MODEL_DIR)/counterexample/,$(PIPELINE_VARIANTS)): %: %.m
	$(call model_verifier,$(abspath $<),$(abspath $@),stuttering)

$(MODEL_DIR)/counterexample/cfg_uncounted: $(MODEL_DIR)/counterexample/cfg_uncounted.m
	$(call model_verifier,$(abspath $<),$(abspath $@),off)

# Report up to 100 errors, so that every property is seen to fail
$(MODEL_DIR)/counterexample/cfg_registered_bus: $(MODEL_DIR)/counterexample/cfg_registered_bus.m
	$(call model_verifier,$(abspath $<),$(abspath $@),off,--max-errors 100)

COUNTEREXAMPLES := ring_step_c early_ready $(RING_VARIANTS) $(PIPELINE_VARIANTS) \
  cfg_registered_bus cfg_uncounted

model-counterexample: $(addprefix $(MODEL_DIR)/counterexample/,$(COUNTEREXAMPLES))
	$(call model_expect,$(MODEL_DIR)/counterexample/ring_step_c,ring_messages with ring step C,deadlock)
	$(call model_expect,$(MODEL_DIR)/counterexample/ring_no_rest,ring_messages with no rest sent,deadlock\|lost none of its flits)
	$(call model_expect,$(MODEL_DIR)/counterexample/ring_no_marker,ring_messages with no restart marker,deadlock)
	$(call model_expect,$(MODEL_DIR)/counterexample/ring_marker_unknown,ring_messages ignoring a marker of a job not yet described,deadlock)
	$(call model_expect,$(MODEL_DIR)/counterexample/ring_marker_unkept,ring_messages ignoring a marker before a flit is kept,deadlock)
	$(call model_expect,$(MODEL_DIR)/counterexample/ring_stray_kept,ring_messages keeping a stray flit,link and queue hold exactly C\|stray flit returns a credit\|lost none of its flits)
	$(call model_expect,$(MODEL_DIR)/counterexample/ring_crc_header,ring_messages reading the header of a CRC-failed flit,deadlock)
	$(call model_expect,$(MODEL_DIR)/counterexample/ring_marker_hit,ring_messages dropping a marker hit once,deadlock)
	$(call model_expect,$(MODEL_DIR)/counterexample/ring_record_cleared,ring_messages clearing the record at a transmit reset,deadlock)
	$(call model_expect,$(MODEL_DIR)/counterexample/early_ready,issue_pipeline with early ready,tx credits are conserved while ready)
	$(call model_expect,$(MODEL_DIR)/counterexample/pipeline_no_rest,issue_pipeline with no rest sent,sent fewer flits than its length)
	$(call model_expect,$(MODEL_DIR)/counterexample/pipeline_lost_dropped,issue_pipeline with lost flits dropped,rx credits are conserved)
	$(call model_expect,$(MODEL_DIR)/counterexample/pipeline_damaged_dropped,issue_pipeline with damaged flits dropped,rx credits are conserved)
	$(call model_expect,$(MODEL_DIR)/counterexample/pipeline_no_marker,issue_pipeline with a restart and no marker,deadlock)
	$(call model_expect,$(MODEL_DIR)/counterexample/pipeline_marker_hit,issue_pipeline dropping a marker hit once,deadlock)
	$(call model_expect,$(MODEL_DIR)/counterexample/cfg_registered_bus,cfg_handshake on the registered bus,a held DESCRIPTOR write meets ready)
	$(call model_also,$(MODEL_DIR)/counterexample/cfg_registered_bus,a refused read or CONTROL write meets ready)
	$(call model_also,$(MODEL_DIR)/counterexample/cfg_registered_bus,ready falls while a refused access is held)
	$(call model_expect,$(MODEL_DIR)/counterexample/cfg_uncounted,cfg_handshake with the taken write uncounted,fifth descriptor taken)
