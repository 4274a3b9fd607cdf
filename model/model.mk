# PROTOCOL MODELS
BUILD ?= build
MODEL_DIR ?= $(BUILD)/model
RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_THREADS ?= 2
MODEL_TIMEOUT ?= 300
MODEL_CLOSE_TIMEOUT ?= 900
MODEL_MEMORY_KB ?= 8388608

.PHONY: model model-pass model-counterexamples model-tool

model: model-pass model-counterexamples

model-tool:
	@command -v $(RUMUR) >/dev/null 2>&1 || { \
	  echo "model: $(RUMUR) not found; install the Debian package rumur" >&2; exit 1; }
	@mkdir -p $(MODEL_DIR)

# $(call model_const,NAME,VALUE) rewrites one constant of a model
model_const = -e 's/^\(  $(1) *:\) [^;]*;/\1 $(2);/'

# $(call model_build,RUN,MODEL,EDITS[,THREADS])
define model_build
	sed $(3) model/$(2).m > $(MODEL_DIR)/$(1).m
	$(RUMUR) --quiet --threads $(or $(4),$(MODEL_THREADS)) --deadlock-detection off \
	  --output $(MODEL_DIR)/$(1).c $(MODEL_DIR)/$(1).m
	$(MODEL_CC) -O2 -mcx16 -o $(MODEL_DIR)/$(1) $(MODEL_DIR)/$(1).c -lpthread
endef

# The verifier has no memory option, so a virtual memory limit stops it instead.
model_run = ( ulimit -v $(MODEL_MEMORY_KB); timeout $(2) $(MODEL_DIR)/$(1) ) > $(MODEL_DIR)/$(1).log 2>&1

# $(call model_pass,RUN,MODEL,EDITS[,TIMEOUT]): no error, within the time limit
define model_pass
	$(call model_build,$(1),$(2),$(3))
	@status=0; $(call model_run,$(1),$(or $(4),$(MODEL_TIMEOUT))) || status=$$?; \
	summary=$$(grep -E 'states, .* rules fired' $(MODEL_DIR)/$(1).log); \
	if [ $$status -eq 0 ] && grep -q 'No error found' $(MODEL_DIR)/$(1).log; then \
	  echo "model $(1): pass,$$summary"; \
	elif [ $$status -eq 124 ]; then \
	  echo "model $(1): FAIL, no result within $(or $(4),$(MODEL_TIMEOUT)) s" >&2; exit 1; \
	else \
	  grep -m1 -E 'failed|error:' $(MODEL_DIR)/$(1).log >&2; \
	  echo "model $(1): FAIL, see $(MODEL_DIR)/$(1).log" >&2; exit 1; \
	fi
endef

# $(call model_fail,RUN,MODEL,EDITS,MESSAGE[,THREADS]): the known counterexample is still
# found. One thread keeps the search order fixed, so the first error found is always the same
# one. A run that takes more threads to stay within the time limit may find another.
define model_fail
	$(call model_build,$(1),$(2),$(3),$(or $(5),1))
	@status=0; $(call model_run,$(1),$(MODEL_TIMEOUT)) || status=$$?; \
	if [ $$status -ne 0 ] && [ $$status -ne 124 ] && grep -q -E '$(4)' $(MODEL_DIR)/$(1).log; then \
	  echo "model $(1): fails as expected ($(4))"; \
	else \
	  echo "model $(1): FAIL, expected counterexample '$(4)' not found (status $$status)" >&2; exit 1; \
	fi
endef

# CONFIGURATIONS
MESSAGES_CORRECT := $(call model_const,FAULT_LIMIT,0) $(call model_const,CONFIG_LIMIT,0)
MESSAGES_FAULTY  := $(call model_const,CONFIG_LIMIT,0)
MESSAGES_BUDGET  := $(call model_const,FAULT_LIMIT,0) $(call model_const,SLOT_COUNT,2)
MESSAGES_REOPEN  := $(call model_const,CONFIG_LIMIT,1) $(call model_const,SLOT_COUNT,2)
MESSAGES_TWO_TAGS := $(call model_const,TAG_COUNT,2) $(call model_const,CONFIG_LIMIT,0)
MESSAGES_SMALL    := $(call model_const,TRACKER_QUEUES,true) $(call model_const,SLOT_COUNT,2) \
  $(call model_const,LIMIT_MAX,1) $(call model_const,CONFIG_CONNS,1)
MESSAGES_CLOSE    := $(MESSAGES_SMALL) $(call model_const,FAULT_LIMIT,0) $(call model_const,RESEND_LIMIT,1)
MESSAGES_CLOSE_FAULT := $(MESSAGES_SMALL) $(call model_const,CONFIG_LIMIT,1) $(call model_const,RESEND_LIMIT,1) \
  $(call model_const,FAULT_CONNS,1)
MESSAGES_HANG     := $(MESSAGES_SMALL) $(call model_const,FAULT_LIMIT,0)
PIPELINE_CORRECT := $(call model_const,FAULT_LIMIT,0) $(call model_const,CONFIG_LIMIT,0)
PIPELINE_SAFETY  := $(call model_const,LIVENESS_CHECK,false)
PIPELINE_FAULTY  := $(call model_const,CONFIG_LIMIT,0) $(PIPELINE_SAFETY)
PIPELINE_BUDGET  := $(call model_const,FAULT_LIMIT,0) $(PIPELINE_SAFETY)
PIPELINE_ARBITER := $(PIPELINE_CORRECT) $(PIPELINE_SAFETY) $(call model_const,STARVATION_CHECK,true)
ROOM_KEPT        := $(call model_const,PASS_ROOM_KEPT,true)
ROOM_LOOKUPS     := $(call model_const,CLOSE_LIMIT,1) $(call model_const,OTHER_LIMIT,3) $(call model_const,LOOKUP_LIMIT,4)
ROOM_AT_ENTRY    := $(call model_const,PASS_ROOM_KEPT,false) $(call model_const,LOOKUP_LIMIT,0)
PLACE_BOUNDED    := $(call model_const,PICK_BOUNDED,true) $(call model_const,ROOM_FOR_LOOKUP,true)
PLACE_PASS_ROOM  := $(call model_const,PICK_BOUNDED,true) $(call model_const,ROOM_FOR_LOOKUP,false)
PLACE_RELEASE_12 := $(call model_const,PICK_BOUNDED,false) $(call model_const,ROOM_FOR_LOOKUP,false)
PLACE_WAIT       := $(call model_const,CLOSE_LIMIT,4) $(call model_const,LOOKUP_LIMIT,2) \
  $(call model_const,LIVENESS_CHECK,false) $(call model_const,WAIT_CHECK,true)
PLACE_MARKERS_ONLY := $(call model_const,RETRIES,false) $(call model_const,WAIT_BOUND,8)
PLACE_FAILED_LOOKUPS := $(PLACE_WAIT) $(call model_const,PASS_DEPTH,4) $(call model_const,CLOSE_LIMIT,2) \
  $(call model_const,LOOKUP_LIMIT,3) $(call model_const,FAIL_LIMIT,2)

model-pass: model-tool
	$(call model_pass,messages_correct,grant_messages,$(MESSAGES_CORRECT))
	$(call model_pass,messages_faulty,grant_messages,$(MESSAGES_FAULTY))
	$(call model_pass,messages_budget,grant_messages,$(MESSAGES_BUDGET))
	$(call model_pass,messages_reopen,grant_messages,$(MESSAGES_REOPEN))
	$(call model_pass,messages_two_tags,grant_messages,$(MESSAGES_TWO_TAGS))
	$(call model_pass,messages_close,grant_messages,$(MESSAGES_CLOSE),$(MODEL_CLOSE_TIMEOUT))
	$(call model_pass,messages_close_fault,grant_messages,$(MESSAGES_CLOSE_FAULT),$(MODEL_CLOSE_TIMEOUT))
	$(call model_pass,pipeline_correct,grant_pipeline,$(PIPELINE_CORRECT))
	$(call model_pass,pipeline_faulty,grant_pipeline,$(PIPELINE_FAULTY))
	$(call model_pass,pipeline_budget,grant_pipeline,$(PIPELINE_BUDGET))
	$(call model_pass,pipeline_arbiter,grant_pipeline,$(PIPELINE_ARBITER))
	$(call model_pass,room_kept,grant_room,$(ROOM_KEPT))
	$(call model_pass,room_lookups,grant_room,$(ROOM_LOOKUPS))
	$(call model_pass,place_bounded,grant_place,$(PLACE_BOUNDED))
	$(call model_pass,place_release_12,grant_place,$(PLACE_RELEASE_12))
	$(call model_pass,place_wait,grant_place,$(PLACE_WAIT))
	$(call model_pass,place_failed_lookups_room,grant_place,$(PLACE_FAILED_LOOKUPS) $(call model_const,WAIT_BOUND,4))

# Each design switch turned off must still give its counterexample, and each cover check
# must be reached.
model-counterexamples: model-tool
	$(call model_fail,messages_slot_at_grant,grant_messages,$(MESSAGES_CORRECT) $(call model_const,SLOT_FREED_BY_RECORD,false),owned by at most one grant)
	$(call model_fail,messages_no_drain,grant_messages,$(MESSAGES_FAULTY) $(call model_const,CLOSE_DRAINS,false),liveness property .* violated)
	$(call model_fail,messages_no_drain_reopen,grant_messages,$(MESSAGES_REOPEN) $(call model_const,CLOSE_DRAINS,false),budget return below zero)
	$(call model_fail,messages_budget_wrap,grant_messages,$(call model_const,FAULT_LIMIT,0) $(call model_const,BUDGET_LEFT_SATURATES,false),beyond every limit)
	$(call model_fail,messages_no_wake,grant_messages,$(MESSAGES_CORRECT) $(call model_const,POST_WAKES_WAITER,false),liveness property .* violated)
	$(call model_fail,messages_reopen_early,grant_messages,$(MESSAGES_CLOSE) $(call model_const,REOPEN_WAITS_FOR_CLOSE,false),grant covers the head of the list)
	$(call model_fail,messages_reopen_in_skid,grant_messages,$(MESSAGES_HANG) $(call model_const,SKID_PASSES_REOPEN,false),liveness property .* violated)
	$(call model_fail,messages_clear_early,grant_messages,$(MESSAGES_CLOSE) $(call model_const,CLEAR_AFTER_RETURNS,false),budget return of the old session)
	$(call model_fail,messages_walk_free_first,grant_messages,$(MESSAGES_CLOSE) $(call model_const,WALK_READS_LINK_FIRST,false),before every listed write ended)
	$(call model_fail,pipeline_planned_bypass,grant_pipeline,$(PIPELINE_CORRECT) $(call model_const,FORWARDING,0),differs from sequential)
	$(call model_fail,pipeline_write_forward,grant_pipeline,$(PIPELINE_CORRECT) $(call model_const,FORWARDING,1),seen by the check differs)
	$(call model_fail,pipeline_no_entry_forward,grant_pipeline,$(PIPELINE_CORRECT) $(call model_const,ENTRY_FORWARD,false),command entry not read)
	$(call model_fail,pipeline_no_prefetch_valid,grant_pipeline,$(PIPELINE_CORRECT) $(call model_const,PREFETCH_VALID,false),granted twice)
	$(call model_fail,pipeline_no_hold,grant_pipeline,$(PIPELINE_ARBITER) $(call model_const,HOLD_ARBITER,false),starved)
	$(call model_fail,room_at_entry,grant_room,$(ROOM_AT_ENTRY),liveness property .* violated)
	$(call model_fail,room_hold_passes_only,grant_room,$(ROOM_LOOKUPS) $(call model_const,HOLD_COUNTS_SKID,false),liveness property .* violated)
	$(call model_fail,place_wait_release_12,grant_place,$(PLACE_WAIT) $(PLACE_RELEASE_12) $(PLACE_MARKERS_ONLY),request waits within the bound)
	$(call model_fail,place_wait_short,grant_place,$(PLACE_WAIT) $(call model_const,WAIT_BOUND,2),request waits within the bound,2)
	$(call model_fail,place_failed_lookups,grant_place,$(PLACE_FAILED_LOOKUPS) $(PLACE_PASS_ROOM) $(call model_const,WAIT_BOUND,12),request waits within the bound)
	$(call model_fail,cover_marker_round,grant_place,$(PLACE_BOUNDED) $(call model_const,COVER_PATH,1),cover: marker round)
	$(call model_fail,cover_clear_ahead,grant_place,$(PLACE_BOUNDED) $(call model_const,COVER_PATH,2),cover: clear ahead)
	$(call model_fail,cover_untagged,grant_messages,$(MESSAGES_TWO_TAGS) $(call model_const,COVER_PATH,1),cover: untagged write)
	$(call model_fail,cover_close_cut,grant_messages,$(MESSAGES_FAULTY) $(call model_const,COVER_PATH,2),cover: close with a grant cut)
	$(call model_fail,cover_reopen_held,grant_messages,$(MESSAGES_CLOSE) $(call model_const,COVER_PATH,3),cover: reopen held)
	$(call model_fail,cover_wake,grant_pipeline,$(PIPELINE_CORRECT) $(call model_const,COVER_PATH,1),cover: wake-up from the ring)
	$(call model_fail,cover_back_to_back,grant_pipeline,$(PIPELINE_CORRECT) $(call model_const,COVER_PATH,2),cover: PDU one cycle behind)
