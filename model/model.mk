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

# MESSAGE MODEL, BUFFER MASK
model_messages_mask_low_source := model/merge_messages.m
model_messages_mask_low_constants := HITS=2 MASK=1
model_messages_mask_low_expect := pass

model_messages_mask_high_source := model/merge_messages.m
model_messages_mask_high_constants := HITS=2 MASK=2
model_messages_mask_high_expect := pass

model_messages_mask_middle_source := model/merge_messages.m
model_messages_mask_middle_constants := COLUMNS=3 HITS=2 MIDDLE_HITS=2 MASK=2
model_messages_mask_middle_expect := pass

model_messages_mask_faults_source := model/merge_messages.m
model_messages_mask_faults_constants := COLUMNS=3 HITS=1 MIDDLE_HITS=1 FAULTS=1 MASK=1
model_messages_mask_faults_expect := pass

model_messages_all_masked_source := model/merge_messages.m
model_messages_all_masked_constants := HITS=2 MASK=3
model_messages_all_masked_expect := pass

# An unmasked dead buffer stops the readout, as the interface states.
model_messages_dead_source := model/merge_messages.m
model_messages_dead_constants := HITS=2 DEAD=1
model_messages_dead_expect := deadlock

model_messages_dead_masked_source := model/merge_messages.m
model_messages_dead_masked_constants := HITS=2 DEAD=1 MASK=1
model_messages_dead_masked_expect := pass

model_messages_hold_mask_source := model/merge_messages.m
model_messages_hold_mask_constants := HITS=2 HOLDS=1 DEAD=1 HOLD_MASK=1
model_messages_hold_mask_expect := pass

model_messages_hold_mask_moves_source := model/merge_messages.m
model_messages_hold_mask_moves_constants := COLUMNS=3 HITS=2 MIDDLE_HITS=2 HOLDS=1 MASK=2 HOLD_MASK=1
model_messages_hold_mask_moves_expect := pass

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

model_messages_header_on_buffer_0_source := model/merge_messages.m
model_messages_header_on_buffer_0_constants := HITS=2 MASK=1 HEADER_ON_BUFFER_0=true
model_messages_header_on_buffer_0_expect := deadlock

model_messages_core_copy_reset_source := model/merge_messages.m
model_messages_core_copy_reset_constants := HITS=2 HOLDS=1 DEAD=1 HOLD_MASK=1 CORE_COPY_RESET=true
model_messages_core_copy_reset_expect := deadlock

model_messages_readout_copy_reset_source := model/merge_messages.m
model_messages_readout_copy_reset_constants := HITS=2 HOLDS=1 DEAD=1 HOLD_MASK=1 READOUT_COPY_RESET=true
model_messages_readout_copy_reset_expect := deadlock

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

# PIPELINE MODEL, BUFFER MASK
model_pipeline_mask_low_source := model/drain_pipeline.m
model_pipeline_mask_low_constants := HITS=2 MASK=1
model_pipeline_mask_low_expect := pass

model_pipeline_mask_high_source := model/drain_pipeline.m
model_pipeline_mask_high_constants := HITS=2 MASK=2
model_pipeline_mask_high_expect := pass

model_pipeline_mask_middle_source := model/drain_pipeline.m
model_pipeline_mask_middle_constants := COLUMNS=3 HITS=1 MIDDLE_HITS=1 MASK=2
model_pipeline_mask_middle_expect := pass

model_pipeline_mask_faults_source := model/drain_pipeline.m
model_pipeline_mask_faults_constants := HITS=1 FAULTS=1 MASK=1
model_pipeline_mask_faults_expect := pass

model_pipeline_all_masked_source := model/drain_pipeline.m
model_pipeline_all_masked_constants := HITS=2 MASK=3
model_pipeline_all_masked_expect := pass

model_pipeline_dead_source := model/drain_pipeline.m
model_pipeline_dead_constants := HITS=2 DEAD=2
model_pipeline_dead_expect := deadlock

model_pipeline_dead_masked_source := model/drain_pipeline.m
model_pipeline_dead_masked_constants := HITS=2 DEAD=2 MASK=2
model_pipeline_dead_masked_expect := pass

# BROKEN PIPELINE MODELS
model_pipeline_any_marker_source := model/drain_pipeline.m
model_pipeline_any_marker_constants := HITS=1 FAULTS=1 ANY_MARKER_ENDS_PART=true
model_pipeline_any_marker_expect := hit sent under the header of another frame

model_pipeline_no_rollback_source := model/drain_pipeline.m
model_pipeline_no_rollback_constants := HITS=1 FAULTS=1 NO_ROLLBACK=true
model_pipeline_no_rollback_expect := SRAM output holds the word after the head

model_pipeline_header_on_buffer_0_source := model/drain_pipeline.m
model_pipeline_header_on_buffer_0_constants := HITS=2 MASK=1 HEADER_ON_BUFFER_0=true
model_pipeline_header_on_buffer_0_expect := deadlock

model_pipeline_masked_column_writes_source := model/drain_pipeline.m
model_pipeline_masked_column_writes_constants := HITS=1 MASK=1 MASKED_COLUMN_WRITES=true
model_pipeline_masked_column_writes_expect := masked buffer read

model_pipeline_reload_on_leave_source := model/drain_pipeline.m
model_pipeline_reload_on_leave_constants := HITS=1 FAULTS=1 MASK=1 RELOAD_ON_LEAVE=true
model_pipeline_reload_on_leave_expect := head holds the first word of the current buffer

MODEL_RUNS := messages messages_faults messages_hold messages_hold_faults messages_two_faults \
              messages_mask_low messages_mask_high messages_mask_middle messages_mask_faults \
              messages_all_masked messages_dead messages_dead_masked messages_hold_mask \
              messages_hold_mask_moves \
              messages_any_marker messages_binary_pointers messages_no_discard \
              messages_header_on_buffer_0 messages_core_copy_reset messages_readout_copy_reset \
              pipeline pipeline_faults pipeline_latency \
              pipeline_mask_low pipeline_mask_high pipeline_mask_middle pipeline_mask_faults \
              pipeline_all_masked pipeline_dead pipeline_dead_masked \
              pipeline_any_marker pipeline_no_rollback \
              pipeline_header_on_buffer_0 pipeline_masked_column_writes pipeline_reload_on_leave

# Each run gets its own copy of the model with its constants set, and fails
# when a constant is not found, so a renamed constant cannot pass silently.
# A run that must fail is checked on one thread. It then stops at the same
# shortest counterexample every time, where four threads were seen to stop at
# another error first now and then.
define model_run
$(MODEL_BUILD)/$(1).result: $$(model_$(1)_source) model/model.mk
	mkdir -p $(MODEL_BUILD)
	cp $$< $(MODEL_BUILD)/$(1).m
	$$(foreach c,$$(model_$(1)_constants),sed -i 's/^\(  $$(word 1,$$(subst =, ,$$(c))) :\) [^;]*;/\1 $$(word 2,$$(subst =, ,$$(c)));/' $(MODEL_BUILD)/$(1).m && grep -q '^  $$(word 1,$$(subst =, ,$$(c))) : $$(word 2,$$(subst =, ,$$(c)));' $(MODEL_BUILD)/$(1).m && ) true
	rumur --threads $$(if $$(filter pass,$$(model_$(1)_expect)),$(THREADS),1) --output $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m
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
