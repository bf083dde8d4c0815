# keep the including Makefile's default goal
formal_default_goal := $(.DEFAULT_GOAL)

FORMAL_DIR ?= formal
FORMAL_BUILD ?= build/formal
RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_CFLAGS ?= -std=c11 -O2 -mcx16
MODEL_THREADS ?= 4
MODEL_SECONDS ?= 300

# checks that must pass

pipeline_collide_MODEL := mbr_pipeline
pipeline_collide_SET := CHANNEL_COUNT=2 WRITE_WORDS=1 TX_RESETS=false PAUSES=false CORE_RESETS=false

pipeline_link_MODEL := mbr_pipeline
pipeline_link_SET := CHANNEL_COUNT=1 BUSY_CYCLES=4 TX_RESETS=true PAUSES=true CORE_RESETS=false

pipeline_core_MODEL := mbr_pipeline
pipeline_core_SET := CHANNEL_COUNT=1 FIRST_SLOT=3 BUSY_CYCLES=4 TX_RESETS=true PAUSES=false CORE_RESETS=true

pipeline_full_rate_MODEL := mbr_pipeline
pipeline_full_rate_SET := CHANNEL_COUNT=1 BANK_COUNT=1 TAG_COUNT=5 WRITES=false TX_RESETS=true PAUSES=false CORE_RESETS=false

pipeline_full_rate_pauses_MODEL := mbr_pipeline
pipeline_full_rate_pauses_SET := $(pipeline_full_rate_SET) PAUSES=true LATE_SLOTS=4

pipeline_reuse_MODEL := mbr_pipeline
pipeline_reuse_SET := CHANNEL_COUNT=1 BUSY_CYCLES=4 TX_RESETS=false PAUSES=true CORE_RESETS=false TAG_RULE=false

messages_traffic_MODEL := mbr_messages
messages_traffic_SET := CHANNEL_COUNT=2 BANK_COUNT=1 TX_RESETS=false CORE_RESETS=false

messages_transmit_MODEL := mbr_messages
messages_transmit_SET := CHANNEL_COUNT=2 BANK_COUNT=1 WRITES=false TX_RESETS=true CORE_RESETS=false

messages_resets_MODEL := mbr_messages
messages_resets_SET := CHANNEL_COUNT=1 BANK_COUNT=2 TX_RESETS=true CORE_RESETS=true

messages_reuse_MODEL := mbr_messages
messages_reuse_SET := CHANNEL_COUNT=1 BANK_COUNT=1 TX_RESETS=true CORE_RESETS=true TAG_RULE=false

MODEL_CHECKS := pipeline_collide pipeline_link pipeline_core pipeline_full_rate \
  pipeline_full_rate_pauses pipeline_reuse \
  messages_traffic messages_transmit messages_resets messages_reuse

# counterexamples, each of which must fail with its own message

held_return_MODEL := mbr_pipeline
held_return_SET := $(pipeline_full_rate_SET) OLDEST_RETURN_FIRST=false DISCARD_UNTIL_READY=false CHECK_ORDER=false \
  CHECK_DISCARD=false
held_return_EXPECT := passed over for WAIT_LIMIT cycles

held_return_order_MODEL := mbr_pipeline
held_return_order_SET := $(pipeline_full_rate_SET) OLDEST_RETURN_FIRST=false DISCARD_UNTIL_READY=false CHECK_DISCARD=false
held_return_order_EXPECT := return overtook an earlier read

discard_only_MODEL := mbr_pipeline
discard_only_SET := $(pipeline_full_rate_pauses_SET) OLDEST_RETURN_FIRST=false
discard_only_EXPECT := return overtook an earlier read

oldest_first_only_MODEL := mbr_pipeline
oldest_first_only_SET := $(pipeline_full_rate_SET) DISCARD_UNTIL_READY=false CHECK_DISCARD=false
oldest_first_only_EXPECT := queued behind too many others

ready_drop_at_full_rate_MODEL := mbr_pipeline
ready_drop_at_full_rate_SET := $(pipeline_full_rate_SET) PAUSES=true
ready_drop_at_full_rate_EXPECT := queued behind too many others

tag_reuse_MODEL := mbr_pipeline
tag_reuse_SET := CHANNEL_COUNT=1 BUSY_CYCLES=4 TX_RESETS=false PAUSES=false CORE_RESETS=false TAG_RULE=false TAG_CHECK=false
tag_reuse_EXPECT := one read owns each RA entry

tag_reuse_overwrite_MODEL := mbr_pipeline
tag_reuse_overwrite_SET := CHANNEL_COUNT=1 BUSY_CYCLES=4 WRITE_WORDS=1 TX_RESETS=false PAUSES=true CORE_RESETS=false \
  TAG_RULE=false TAG_CHECK=false CHECK_OWNERSHIP=false CHECK_ORDER=false LATE_SLOTS=4 EXTRA_ENTRIES=4 FREE_ENTRIES_UNDEFINED=false
tag_reuse_overwrite_EXPECT := another word than the last written

write_reuse_MODEL := mbr_messages
write_reuse_SET := $(messages_reuse_SET) WRITE_REUSE=true
write_reuse_EXPECT := one write owns each WS entry

delayed_pipe_reset_MODEL := mbr_pipeline
delayed_pipe_reset_SET := CHANNEL_COUNT=1 FIRST_SLOT=3 BUSY_CYCLES=4 TX_RESETS=false PAUSES=false CORE_RESETS=true LATE_RESET_ENDS_WITH_CORE=false
delayed_pipe_reset_EXPECT := write command without its data

unpaired_ready_MODEL := mbr_pipeline
unpaired_ready_SET := CHANNEL_COUNT=1 BUSY_CYCLES=4 TX_RESETS=false PAUSES=false CORE_RESETS=false PAIRED_READY=false
unpaired_ready_EXPECT := released a frame that the top never took

status_lost_MODEL := mbr_pipeline
status_lost_SET := CHANNEL_COUNT=1 BUSY_CYCLES=4 TX_RESETS=false PAUSES=true CORE_RESETS=false STATUS_IN_QUEUE=false FREE_ENTRIES_UNDEFINED=false
status_lost_EXPECT := conflicting read returned with status OK

pipe_reset_at_once_MODEL := mbr_pipeline
pipe_reset_at_once_SET := CHANNEL_COUNT=1 FIRST_SLOT=3 BUSY_CYCLES=4 TX_RESETS=false PAUSES=false CORE_RESETS=true LATE_RESET=false
pipe_reset_at_once_EXPECT := write command without its data

short_core_reset_MODEL := mbr_pipeline
short_core_reset_SET := CHANNEL_COUNT=1 FIRST_SLOT=3 BUSY_CYCLES=4 TX_RESETS=false PAUSES=false CORE_RESETS=true CORE_RESET_CYCLES=8
short_core_reset_EXPECT := read data with no read waiting

discard_until_ready_MODEL := mbr_pipeline
discard_until_ready_SET := $(pipeline_link_SET) DISCARD_UNTIL_EMPTY=false
discard_until_ready_EXPECT := outlived the discard

ready_with_reset_MODEL := mbr_messages
ready_with_reset_SET := $(messages_transmit_SET) READY_BEFORE_RESET=false
ready_with_reset_EXPECT := transmit side in reset

MODEL_COUNTEREXAMPLES := held_return held_return_order discard_only oldest_first_only \
  ready_drop_at_full_rate tag_reuse tag_reuse_overwrite write_reuse delayed_pipe_reset \
  unpaired_ready status_lost pipe_reset_at_once short_core_reset ready_with_reset discard_until_ready

# each run writes NAME.m with its constants set, NAME.c, the verifier and NAME.log
define model_verifier
	@mkdir -p $(FORMAL_BUILD)
	@cp $(FORMAL_DIR)/$($(1)_MODEL).m $(FORMAL_BUILD)/$(1).m
	@for setting in $($(1)_SET); do \
	  name=$${setting%%=*}; value=$${setting#*=}; \
	  sed -i "s/^\(  $$name: \).*;/\1$$value;/" $(FORMAL_BUILD)/$(1).m; \
	  grep -q "^  $$name: $$value;" $(FORMAL_BUILD)/$(1).m || { echo "$(1): no constant $$name"; exit 1; }; \
	done
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --output $(FORMAL_BUILD)/$(1).c $(FORMAL_BUILD)/$(1).m
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(FORMAL_BUILD)/$(1) $(FORMAL_BUILD)/$(1).c -lpthread
endef

MODEL_CHECK_TARGETS := $(MODEL_CHECKS:%=model-check-%)
MODEL_COUNTEREXAMPLE_TARGETS := $(MODEL_COUNTEREXAMPLES:%=model-counterexample-%)

.PHONY: model model-checks model-counterexamples $(MODEL_CHECK_TARGETS) $(MODEL_COUNTEREXAMPLE_TARGETS)

# one verifier at a time, even under make -j
.NOTPARALLEL: model model-checks model-counterexamples
model: model-checks model-counterexamples
model-checks: $(MODEL_CHECK_TARGETS)
model-counterexamples: $(MODEL_COUNTEREXAMPLE_TARGETS)

$(MODEL_CHECK_TARGETS): model-check-%:
	$(call model_verifier,$*)
	@start=$$(date +%s); \
	timeout $(MODEL_SECONDS) $(FORMAL_BUILD)/$* > $(FORMAL_BUILD)/$*.log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$status -eq 124 ]; then echo "$*: over $(MODEL_SECONDS) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(FORMAL_BUILD)/$*.log; then \
	  grep -A2 'error trace for\|violated' $(FORMAL_BUILD)/$*.log | head -4; echo "$*: FAILED"; exit 1; fi; \
	echo "$*: passed, $$(grep -o '[0-9]* states, [0-9]* rules fired' $(FORMAL_BUILD)/$*.log), $$seconds s"

$(MODEL_COUNTEREXAMPLE_TARGETS): model-counterexample-%:
	$(call model_verifier,$*)
	@start=$$(date +%s); \
	timeout $(MODEL_SECONDS) $(FORMAL_BUILD)/$* > $(FORMAL_BUILD)/$*.log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$status -eq 124 ]; then echo "$*: over $(MODEL_SECONDS) s"; exit 1; fi; \
	if [ $$status -eq 0 ] || ! grep -q '$($*_EXPECT)' $(FORMAL_BUILD)/$*.log; then \
	  echo "$*: expected '$($*_EXPECT)', not found"; exit 1; fi; \
	echo "$*: counterexample found, $$(grep -c '^Rule' $(FORMAL_BUILD)/$*.log) rules in the trace, $$seconds s"

.DEFAULT_GOAL := $(formal_default_goal)
