.PHONY: model

MODEL_BUILD := $(BUILD)/model
MODEL_CFLAGS := -std=gnu11 -O2 -mcx16
MODEL_TIME_LIMIT := 300

# MESSAGE MODEL
model_messages_source := model/merge_messages.m
model_messages_constants := HITS=2 FAULTS=0 HOLDS=0
model_messages_expect := pass

model_messages_faults_source := model/merge_messages.m
model_messages_faults_constants := HITS=1 FAULTS=1 HOLDS=0
model_messages_faults_expect := pass

model_messages_hold_source := model/merge_messages.m
model_messages_hold_constants := HITS=2 FAULTS=0 HOLDS=1
model_messages_hold_expect := pass

model_messages_hold_faults_source := model/merge_messages.m
model_messages_hold_faults_constants := HITS=1 FAULTS=1 HOLDS=1
model_messages_hold_faults_expect := pass

# Two faults in one two-word buffer leave no room to wait for the next valid word.
model_messages_two_faults_source := model/merge_messages.m
model_messages_two_faults_constants := HITS=1 FAULTS=2 HOLDS=0
model_messages_two_faults_expect := deadlock

# BROKEN MESSAGE MODELS
model_messages_any_marker_source := model/merge_messages.m
model_messages_any_marker_constants := HITS=1 FAULTS=1 ANY_MARKER_ENDS_PART=true
model_messages_any_marker_expect := hit sent under the header of another frame

model_messages_binary_pointers_source := model/merge_messages.m
model_messages_binary_pointers_constants := HITS=2 FAULTS=0 BINARY_POINTERS=true
model_messages_binary_pointers_expect := synchronized write pointer runs ahead of the buffer

model_messages_no_discard_source := model/merge_messages.m
model_messages_no_discard_constants := HITS=1 FAULTS=0 HOLDS=1 NO_DISCARD_AFTER_HOLD=true
model_messages_no_discard_expect := buffers restarted on different frames

# PIPELINE MODEL
model_pipeline_source := model/drain_pipeline.m
model_pipeline_constants := HITS=2 FAULTS=0
model_pipeline_expect := pass

model_pipeline_faults_source := model/drain_pipeline.m
model_pipeline_faults_constants := HITS=1 FAULTS=1
model_pipeline_faults_expect := pass

# One cycle less than the bound must fail, or the bound is not tight.
model_pipeline_latency_source := model/drain_pipeline.m
model_pipeline_latency_constants := HITS=2 FAULTS=0 LATENCY=2
model_pipeline_latency_expect := serializer left without a word beyond the read latency

# BROKEN PIPELINE MODELS
model_pipeline_any_marker_source := model/drain_pipeline.m
model_pipeline_any_marker_constants := HITS=1 FAULTS=1 ANY_MARKER_ENDS_PART=true
model_pipeline_any_marker_expect := hit sent under the header of another frame

model_pipeline_no_rollback_source := model/drain_pipeline.m
model_pipeline_no_rollback_constants := HITS=1 FAULTS=1 NO_ROLLBACK=true
model_pipeline_no_rollback_expect := SRAM output holds the word after the head

MODEL_RUNS := messages messages_faults messages_hold messages_hold_faults messages_two_faults \
              messages_any_marker messages_binary_pointers messages_no_discard \
              pipeline pipeline_faults pipeline_latency pipeline_any_marker pipeline_no_rollback

# Each run gets its own copy of the model with its constants set, and fails
# when a constant is not found, so a renamed constant cannot pass silently.
define model_run
$(MODEL_BUILD)/$(1).result: $$(model_$(1)_source) model/model.mk
	mkdir -p $(MODEL_BUILD)
	cp $$< $(MODEL_BUILD)/$(1).m
	$$(foreach c,$$(model_$(1)_constants),sed -i 's/^\(  $$(word 1,$$(subst =, ,$$(c))) :\) [^;]*;/\1 $$(word 2,$$(subst =, ,$$(c)));/' $(MODEL_BUILD)/$(1).m && grep -q '^  $$(word 1,$$(subst =, ,$$(c))) : $$(word 2,$$(subst =, ,$$(c)));' $(MODEL_BUILD)/$(1).m && ) true
	rumur --threads $(THREADS) --output $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m
	gcc $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
	timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1; echo $$$$? > $(MODEL_BUILD)/$(1).status
	test "$$$$(cat $(MODEL_BUILD)/$(1).status)" != 124 || { echo "$(1): ran out of time"; exit 1; }
	if [ "$$(model_$(1)_expect)" = pass ]; then \
	  test "$$$$(cat $(MODEL_BUILD)/$(1).status)" = 0 && grep -q 'No error found' $(MODEL_BUILD)/$(1).log; \
	else \
	  grep -q -F '$$(model_$(1)_expect)' $(MODEL_BUILD)/$(1).log; \
	fi || { echo "$(1): expected $$(model_$(1)_expect)"; exit 1; }
	echo "$(1): $$(model_$(1)_expect), $$$$(grep 'rules fired in' $(MODEL_BUILD)/$(1).log | sed 's/^[[:space:]]*//')" > $$@
endef

$(foreach run,$(MODEL_RUNS),$(eval $(call model_run,$(run))))

model: $(foreach run,$(MODEL_RUNS),$(MODEL_BUILD)/$(run).result)
	cat $^
