BUILD ?= ../../build/model
THREADS := 4
RUMUR := rumur
CC := gcc
CFLAGS := -std=c11 -O2 -mcx16

# RUNS
# Each run is the model with some constants set: NAME.set lists them.
MESSAGES_RUNS := messages-order messages-data messages-reset
PIPELINE_RUNS := pipeline-words pipeline-banks pipeline-retry pipeline-drain
RUNS := $(MESSAGES_RUNS) $(PIPELINE_RUNS)

messages-order.set := CHECK_DATA=false ALL_RANGES=false DEALLOCATE_ON=false
messages-data.set := ALL_RANGES=false SLOT_COUNT=1 READS_OVER_OBSERVED=true LOSE_DATA=false DEADLOCK_CHECK=false
messages-reset.set := CHECK_DATA=false ALL_RANGES=false DEALLOCATE_ON=false SLOT_COUNT=1 LOSE_DATA=false CORE_RESET=true
pipeline-words.set := COMMAND_LIMIT=4 DRAIN_CHECK=false DELAY_CYCLES=false ALL_RANGES=false DEALLOCATE_ON=false FAILURES_ON=false
pipeline-banks.set := COMMAND_LIMIT=4 DRAIN_CHECK=false DELAY_CYCLES=false DEALLOCATE_ON=false FAILURES_ON=false BANK_COUNT=1 SPAN_WORDS=false
pipeline-drain.set := COMMAND_LIMIT=3 DELAY_CYCLES=false DEALLOCATE_ON=false FAILURES_ON=false BANK_COUNT=1 SPAN_WORDS=false
pipeline-retry.set := ID_COUNT=3 ENTRY_COUNT=3 COMMAND_LIMIT=4 DRAIN_CHECK=false READS_ON=false DEALLOCATE_ON=false FAILURES_ON=false BANK_COUNT=1 SPAN_WORDS=false

# COUNTEREXAMPLES
# Each turns one rule back to its first reading, or one rule of the RTL off,
# and must fail.
CEX_RUNS := cex-duplicate-cq cex-data-after-timeout cex-counter-at-query \
            cex-lapped-lba cex-start-before-queue-reset \
            cex-forward-from-b-only cex-other-row-taken cex-overwritten-forward \
            cex-release-wins cex-issuing-slot-in-mask

cex-duplicate-cq.base := messages-order
cex-duplicate-cq.set := DUPLICATE_CQ=true
cex-data-after-timeout.base := messages-order
cex-data-after-timeout.set := DATA_AFTER_TIMEOUT=true
cex-counter-at-query.base := messages-data
cex-counter-at-query.set := COUNTER_AT_QUERY=true
cex-lapped-lba.base := messages-data
cex-lapped-lba.set := STALE_ON_LAPPED_LBA=true
cex-start-before-queue-reset.base := messages-reset
cex-start-before-queue-reset.set := START_BEFORE_QUEUE_RESET=true
cex-forward-from-b-only.base := pipeline-words
cex-forward-from-b-only.set := FORWARD_FROM_C=false
cex-other-row-taken.base := pipeline-banks
cex-other-row-taken.set := REFUSE_OTHER_ROW=false
cex-overwritten-forward.base := pipeline-retry
cex-overwritten-forward.set := REFUSE_OVERWRITTEN=false
cex-release-wins.base := pipeline-words
cex-release-wins.set := ALLOCATION_WINS=false
cex-issuing-slot-in-mask.base := pipeline-words
cex-issuing-slot-in-mask.set := SKIP_ISSUING_SLOT=false

model_of = $(firstword $(subst -, ,$(1)))
settings_of = $(if $(filter cex-%,$(1)),$($($(1).base).set) $($(1).set),$($(1).set))
edits_of = $(foreach s,$(call settings_of,$(1)),-e 's/^\(  $(word 1,$(subst =, ,$(s))): \).*;/\1$(word 2,$(subst =, ,$(s)));/')
model_file = $(call model_of,$(if $(filter cex-%,$(1)),$($(1).base),$(1))).m

.PHONY: all model counterexamples clean
.DELETE_ON_ERROR:
.SECONDARY:

all model: $(RUNS:%=$(BUILD)/%.log)

counterexamples: $(CEX_RUNS:%=$(BUILD)/%.log)

$(BUILD)/%.m: messages.m pipeline.m Makefile
	@mkdir -p $(BUILD)
	sed -e '' $(call edits_of,$*) $(call model_file,$*) > $@
	@for s in $(call settings_of,$*); do \
	  grep -q "^  $${s%%=*}: $${s#*=};" $@ || { echo "$*: $${s%%=*} not set" >&2; exit 1; }; \
	done

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --threads $(THREADS) --deadlock-detection stuck --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# a run passes when its verifier finds no error
$(RUNS:%=$(BUILD)/%.log): $(BUILD)/%.log: $(BUILD)/%
	$< > $@.tmp 2>&1 || { tail -40 $@.tmp; exit 1; }
	@grep -q 'No error found' $@.tmp || { tail -40 $@.tmp; exit 1; }
	mv $@.tmp $@
	@grep -E 'states, .* rules fired' $@

# a counterexample run passes when its verifier prints the error trace
$(CEX_RUNS:%=$(BUILD)/%.log): $(BUILD)/%.log: $(BUILD)/%
	$< > $@.tmp 2>&1 || true
	@grep -A2 'error trace for the error' $@.tmp | tail -1 | grep . || { tail -40 $@.tmp; exit 1; }
	mv $@.tmp $@

clean:
	rm -rf $(BUILD)
