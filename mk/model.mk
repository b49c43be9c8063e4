MODEL_SOURCE := model/murphi
MODEL_BUILD := build/model
MODEL_FLAGS := --threads 4 --deadlock-detection off

variant = -e 's/^  variant : 0;/  variant : $(1);/'

# planned rules, expected to pass
model_messages_source := messages
model_lane_source := lane
model_lane_wide_source := lane
model_lane_wide_edits := -e 's/^  instruments : 3;/  instruments : 2;/' -e 's/^  slots : 2;/  slots : 3;/'

# broken rules, expected to fail with the given message
model_messages_published_source := messages
model_messages_published_edits := $(call variant,1)
model_messages_published_expect := host copy is current once traffic stops
model_messages_drained_source := messages
model_messages_drained_edits := $(call variant,2)
model_messages_drained_expect := line sent to a base that the host has rewritten
model_messages_hold_source := messages
model_messages_hold_edits := $(call variant,3)
model_messages_hold_expect := traffic drains
model_messages_order_source := messages
model_messages_order_edits := $(call variant,4)
model_messages_order_expect := updates of one feed merged out of order
model_messages_coalesce_source := messages
model_messages_coalesce_edits := $(call variant,5)
model_messages_coalesce_expect := change coalesced into a slot under head read

model_lane_coalesce_source := lane
model_lane_coalesce_edits := $(call variant,1)
model_lane_coalesce_expect := host copy is current once the lane drains
model_lane_all_words_source := lane
model_lane_all_words_edits := $(call variant,2)
model_lane_all_words_expect := merged line differs from the reference|host copy is current once the lane drains
model_lane_line_valid_source := lane
model_lane_line_valid_edits := $(call variant,3)
model_lane_line_valid_expect := merged line differs from the reference
model_lane_history_source := lane
model_lane_history_edits := $(call variant,4)
model_lane_history_expect := merged line differs from the reference
model_lane_issue_source := lane
model_lane_issue_edits := $(call variant,5) -e 's/^  budget : 4;/  budget : 5;/'
model_lane_issue_expect := staging queue overflow

MODEL_PASS := messages lane lane_wide
MODEL_FAIL := messages_published messages_drained messages_hold messages_order messages_coalesce \
              lane_coalesce lane_all_words lane_line_valid lane_history lane_issue

.PHONY: model
model: $(MODEL_PASS:%=$(MODEL_BUILD)/%.pass) $(MODEL_FAIL:%=$(MODEL_BUILD)/%.fail)

define model_source_rule
$(MODEL_BUILD)/$(1).m: $(MODEL_SOURCE)/mda_$(model_$(1)_source).m mk/model.mk
	mkdir -p $(MODEL_BUILD)
	sed -e '' $(model_$(1)_edits) $$< > $$@
endef

$(foreach run,$(MODEL_PASS) $(MODEL_FAIL),$(eval $(call model_source_rule,$(run))))

.SECONDARY: $(foreach run,$(MODEL_PASS) $(MODEL_FAIL),$(MODEL_BUILD)/$(run).m $(MODEL_BUILD)/$(run).verifier)

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.m
	rumur $(MODEL_FLAGS) --output $(MODEL_BUILD)/$*.c $<
	cc -O2 -mcx16 -o $@ $(MODEL_BUILD)/$*.c -lpthread

# each run is cut off at five minutes
$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.verifier
	timeout 300 $< > $(MODEL_BUILD)/$*.log 2>&1 || { tail -40 $(MODEL_BUILD)/$*.log; exit 1; }
	grep -q 'No error found' $(MODEL_BUILD)/$*.log
	grep -E 'states,' $(MODEL_BUILD)/$*.log | sed 's/^[[:space:]]*/$*: /'
	touch $@

$(MODEL_BUILD)/%.fail: $(MODEL_BUILD)/%.verifier
	if timeout 300 $< > $(MODEL_BUILD)/$*.log 2>&1; then echo "$*: passed, expected a failure"; exit 1; fi
	grep -qE '$(model_$*_expect)' $(MODEL_BUILD)/$*.log || { echo "$*: failed for another reason"; tail -40 $(MODEL_BUILD)/$*.log; exit 1; }
	echo "$*: failed as expected ($(model_$*_expect))"
	touch $@
