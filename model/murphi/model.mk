# Murphi models of the ring ownership and replay rules

MODEL_SAVED_GOAL := $(.DEFAULT_GOAL)

MODEL_DIR := model/murphi
MODEL_BUILD := build/murphi
MODEL_THREADS := 4
MODEL_CC := cc -O2 -mcx16

model_set = -e 's/^  $(1): [0-9]*;/  $(1): $(2);/'

# Checked runs and their settings
MODEL_CHECKS := ring_messages ring_messages_wide slot_pipeline slot_pipeline_wide

ring_messages_MODEL := ring_messages
ring_messages_DEADLOCK := stuck
ring_messages_EDITS :=

ring_messages_wide_MODEL := ring_messages
ring_messages_wide_DEADLOCK := stuck
ring_messages_wide_EDITS := $(call model_set,CAPTURE_SLOTS,3) $(call model_set,PLAYBACK_SLOTS,3) \
	$(call model_set,POOL,3)

# Not part of make model. The liveness check is left out because its cost
# grows much faster than the state count.
ring_messages_large_MODEL := ring_messages
ring_messages_large_DEADLOCK := stuck
ring_messages_large_EDITS := $(call model_set,CAPTURE_SLOTS,3) $(call model_set,PLAYBACK_SLOTS,3) \
	$(call model_set,POOL,3) $(call model_set,BLOCKS,6) $(call model_set,SHARE,3) \
	$(call model_set,FIFO_DEPTH,6) $(call model_set,SEEKS,3) -e '/^liveness/,+1d'

# The clock rule is always enabled, so this model relies on its liveness
# property instead of deadlock detection.
slot_pipeline_MODEL := slot_pipeline
slot_pipeline_DEADLOCK := off
slot_pipeline_EDITS :=

slot_pipeline_wide_MODEL := slot_pipeline
slot_pipeline_wide_DEADLOCK := off
slot_pipeline_wide_EDITS := $(call model_set,SLOTS,3) $(call model_set,BLOCKS,4) \
	$(call model_set,POOL,3) $(call model_set,SHARE,3) $(call model_set,FIFO_DEPTH,6)

# Broken rules, each expected to end in the counterexample named by _EXPECT
MODEL_BREAKS := \
	ring_messages-old_completion_fills \
	ring_messages-read_ignores_busy \
	ring_messages-write_at_last_w \
	ring_messages-completion_epoch_only \
	ring_messages-seek_ignores_old_bursts \
	ring_messages-no_end_of_recording_start \
	ring_messages-slot_free_at_write_issue \
	slot_pipeline-no_stall \
	slot_pipeline-no_epoch_check \
	slot_pipeline-seek_writes_whole_entry

ring_messages-old_completion_fills_VARIANT := 1
ring_messages-old_completion_fills_EXPECT := read-ahead copied data of another LBA or an old epoch
ring_messages-read_ignores_busy_VARIANT := 2
ring_messages-read_ignores_busy_EXPECT := old read data written into a slot that a newer read owns
ring_messages-write_at_last_w_VARIANT := 3
ring_messages-write_at_last_w_EXPECT := NVMe write fetched DRAM data other than its block
ring_messages-completion_epoch_only_VARIANT := 4
ring_messages-completion_epoch_only_EXPECT := read-ahead copied data of another LBA or an old epoch
ring_messages-seek_ignores_old_bursts_VARIANT := 5
ring_messages-seek_ignores_old_bursts_EXPECT := read-ahead data for a slot that is not copying
ring_messages-no_end_of_recording_start_VARIANT := 6
ring_messages-no_end_of_recording_start_EXPECT := deadlock
ring_messages-slot_free_at_write_issue_VARIANT := 7
ring_messages-slot_free_at_write_issue_EXPECT := capture slot reused before its NVMe write completed
slot_pipeline-no_stall_VARIANT := 1
slot_pipeline-no_stall_EXPECT := NVMe read into a slot that is busy or in use
slot_pipeline-no_epoch_check_VARIANT := 2
slot_pipeline-no_epoch_check_EXPECT := read-ahead burst from a slot that is not filled
slot_pipeline-seek_writes_whole_entry_VARIANT := 3
slot_pipeline-seek_writes_whole_entry_EXPECT := liveness property "stream always drains" violated

# Broken runs use one thread, so that the search is breadth first and the
# trace is a shortest one.
define MODEL_BREAK_SETTINGS
$(1)_MODEL := $(word 1,$(subst -, ,$(1)))
$(1)_DEADLOCK := $$($$($(1)_MODEL)_DEADLOCK)
$(1)_EDITS := $$(call model_set,VARIANT,$$($(1)_VARIANT))
$(1)_THREADS := 1
endef
$(foreach run,$(MODEL_BREAKS),$(eval $(call MODEL_BREAK_SETTINGS,$(run))))

define MODEL_VERIFIER
$(MODEL_BUILD)/$(1).m: $(MODEL_DIR)/$$($(1)_MODEL).m $(MODEL_DIR)/model.mk
	@mkdir -p $(MODEL_BUILD)
	sed -e '' $$($(1)_EDITS) $$< > $$@

$(MODEL_BUILD)/$(1): $(MODEL_BUILD)/$(1).m
	rumur --quiet --threads $$(or $$($(1)_THREADS),$(MODEL_THREADS)) \
		--deadlock-detection $$($(1)_DEADLOCK) --output $$@.c $$<
	$(MODEL_CC) -o $$@ $$@.c -lpthread
endef
$(foreach run,$(MODEL_CHECKS) ring_messages_large $(MODEL_BREAKS),$(eval $(call MODEL_VERIFIER,$(run))))

define MODEL_CHECK_RUN
$(MODEL_BUILD)/$(1).log: $(MODEL_BUILD)/$(1)
	@start=$$$$(date +%s%N); \
	if ! ./$$< > $$@.part 2>&1; then \
		grep -E 'Assertion failed|deadlock|liveness property|not hit|^Rule' $$@.part | sed 's/ fired\.$$$$//'; \
		echo "model $(1): FAILED, see $$@.part"; exit 1; \
	fi; \
	echo "wall_ms $$$$((($$$$(date +%s%N) - start) / 1000000))" >> $$@.part
	@mv $$@.part $$@
	@echo "model $(1): passed, $$$$(grep -oE '[0-9]+ states, [0-9]+ rules fired' $$@)"

.PHONY: model-$(1)
model-$(1):
	rm -f $(MODEL_BUILD)/$(1).log
	$$(MAKE) --no-print-directory -f $(MODEL_DIR)/model.mk $(MODEL_BUILD)/$(1).log
endef
$(foreach run,$(MODEL_CHECKS) ring_messages_large,$(eval $(call MODEL_CHECK_RUN,$(run))))

define MODEL_BREAK_RUN
$(MODEL_BUILD)/$(1).log: $(MODEL_BUILD)/$(1)
	@start=$$$$(date +%s%N); \
	if ./$$< > $$@.part 2>&1; then \
		echo "model $(1): no counterexample found, see $$@.part"; exit 1; \
	fi; \
	echo "wall_ms $$$$((($$$$(date +%s%N) - start) / 1000000))" >> $$@.part
	@if ! grep -qF '$$($(1)_EXPECT)' $$@.part; then \
		grep -E 'Assertion failed|deadlock|liveness property' $$@.part; \
		echo "model $(1): counterexample is not the expected one ($$($(1)_EXPECT))"; exit 1; \
	fi
	@grep -E 'Assertion failed|deadlock|liveness property|^Rule' $$@.part | sed 's/ fired\.$$$$//' > $$(@:.log=.trace)
	@mv $$@.part $$@
	@echo "model $(1): counterexample of $$$$(grep -c '^Rule' $$(@:.log=.trace)) steps in $$(@:.log=.trace)"

.PHONY: model-$(1)
model-$(1):
	rm -f $(MODEL_BUILD)/$(1).log
	$$(MAKE) --no-print-directory -f $(MODEL_DIR)/model.mk $(MODEL_BUILD)/$(1).log
	cat $(MODEL_BUILD)/$(1).trace
endef
$(foreach run,$(MODEL_BREAKS),$(eval $(call MODEL_BREAK_RUN,$(run))))

MODEL_LOGS := $(foreach run,$(MODEL_CHECKS) $(MODEL_BREAKS),$(MODEL_BUILD)/$(run).log)

# The verifiers run one at a time, so that the check stays within
# MODEL_THREADS cores whatever -j the top level was given.
.PHONY: model model-serial model-clean
model:
	@command -v rumur > /dev/null || { apt-get update && apt-get install -y rumur; }
	$(MAKE) --no-print-directory -j1 -f $(MODEL_DIR)/model.mk model-serial

model-serial: $(MODEL_LOGS)
	@printf '%-44s %10s %11s %9s\n' run states rules wall_ms > $(MODEL_BUILD)/summary.txt
	@for run in $(MODEL_CHECKS) $(MODEL_BREAKS); do \
		log=$(MODEL_BUILD)/$$run.log; \
		states=$$(sed -nE 's/^[[:space:]]*([0-9]+) states, ([0-9]+) rules fired.*/\1/p' $$log); \
		rules=$$(sed -nE 's/^[[:space:]]*([0-9]+) states, ([0-9]+) rules fired.*/\2/p' $$log); \
		wall=$$(sed -nE 's/^wall_ms ([0-9]+)/\1/p' $$log); \
		printf '%-44s %10s %11s %9s\n' $$run $$states $$rules $$wall >> $(MODEL_BUILD)/summary.txt; \
	done
	@cat $(MODEL_BUILD)/summary.txt

model-clean:
	rm -rf $(MODEL_BUILD)

.DEFAULT_GOAL := $(MODEL_SAVED_GOAL)
