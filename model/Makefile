BUILD := $(abspath ../build/model)
RUMUR ?= rumur
CC ?= cc
THREADS := 4
TIME_LIMIT := 300

RUMUR_FLAGS := --threads $(THREADS) --deadlock-detection stuck --colour off
CFLAGS := -O2 -mcx16

.PHONY: model clean

# every configuration that must pass
PASS := link_protocol link_protocol_reset link_pass_through link_pass_through_repeat \
	channel_end_pipeline channel_end_pipeline_reply channel_end_pipeline_end_rows

# configurations that put back a rule the models replaced; each must fail
# with the message after the colon, or one of the messages split by |
FAIL := link_protocol_no_pause:a_route_is_never_held_waiting_for_credit \
	link_protocol_stale_buffer:token_outside_a_packet \
	link_protocol_header_to_down_link:deadlock \
	link_protocol_stale_output:token_outside_a_packet \
	link_protocol_no_tag:deadlock \
	link_protocol_setd_waits_for_rows:deadlock \
	link_protocol_owed_cleared_by_credreq:send_credit_above_the_receiver's_rows \
	link_protocol_reply_taken_at_credset:deadlock \
	link_pass_through_no_handshake:token_outside_a_packet|header_inside_a_packet \
	link_pass_through_draft:token_outside_a_packet|header_inside_a_packet \
	link_pass_through_writes_before_done:a_token_written_after_the_link_came_back_was_flushed \
	link_pass_through_flush_clears_credit:link_S_credit_equals_the_sink's_grants \
	link_pass_through_request_overtakes:token_outside_a_packet|header_inside_a_packet \
	link_pass_through_answer_at_once:a_token_written_after_the_link_came_back_was_flushed \
	link_pass_through_done_overtakes_down:header_inside_a_packet \
	channel_end_pipeline_unwritten_row:both_ports_of_the_transmit_buffer_on_one_row \
	channel_end_pipeline_overwrite_at_load:send_credit_matches_the_flops_and_the_table \
	channel_end_pipeline_writeback_credit:send_credit_matches_the_flops_and_the_table \
	channel_end_pipeline_no_tag:send_credit_conserved \
	channel_end_pipeline_setd_credset:send_credit_conserved \
	channel_end_pipeline_third_request:send_credit_conserved \
	channel_end_pipeline_reply_tag_at_header:receive_credit_conserved \
	channel_end_pipeline_reply_third_request:receive_credit_conserved

# constant settings of each configuration
settings_link_protocol :=
settings_link_protocol_reset := RESETS=1 STREAMS=1
settings_link_protocol_no_pause := DATA_PAUSE=false
settings_link_protocol_stale_buffer := RESETS=1 STREAMS=1 DOWN_EMPTIES_BUFFER=false
settings_link_protocol_header_to_down_link := HEADER_WAITS_FOR_LINK=false
settings_link_protocol_stale_output := RESETS=1 STREAMS=1 DOWN_EMPTIES_OUTPUT=false
settings_link_protocol_no_tag := RESETS=1 STREAMS=1 REQUEST_TAG=false
settings_link_protocol_setd_waits_for_rows := RESETS=1 STREAMS=1 SETD_IGNORES_ROWS=false
settings_link_protocol_owed_cleared_by_credreq := RESETS=1 STREAMS=1 OWED_CLEARED_BY_CREDSET=false
settings_link_protocol_reply_taken_at_credset := RESETS=1 STREAMS=1 REPLY_TAKEN_AT_HEADER=false
settings_link_pass_through :=
settings_link_pass_through_repeat := SOURCE_RESETS=2 SINK_RESETS=2
settings_link_pass_through_no_handshake := HANDSHAKE=false
settings_link_pass_through_draft := STALE_UNTIL_REQUEST=false ASK_AGAIN=false
settings_link_pass_through_writes_before_done := WRITE_WAITS_FOR_DONE=false
settings_link_pass_through_flush_clears_credit := FLUSH_KEEPS_CREDIT=false
# not a rule but the timing assumption of the crossing order
settings_link_pass_through_request_overtakes := REQUEST_FOLLOWS_WRITES=false
settings_link_pass_through_answer_at_once := SINK_RESETS=2 LOSS_FLAG=true ANSWER_AFTER_DONE=false
# the synchronizer timing that the RTL's rule depends on
settings_link_pass_through_done_overtakes_down := DOWN_BEATS_DONE=false
settings_channel_end_pipeline :=
settings_channel_end_pipeline_reply := SETD_ON_END=false SETD_AT_SENDER=true
settings_channel_end_pipeline_end_rows := SETD_ON_END=false END_ROWS=true
settings_channel_end_pipeline_overwrite_at_load := $(settings_channel_end_pipeline_end_rows) MERGE_AT_LOAD=false
settings_channel_end_pipeline_unwritten_row := FETCH_AFTER_WRITE=false
settings_channel_end_pipeline_writeback_credit := WINDOW_CLOSES_AT_WRITEBACK=false
settings_channel_end_pipeline_no_tag := REQUEST_TAG=false
settings_channel_end_pipeline_setd_credset := SETD_DROPS_CREDSET=false
settings_channel_end_pipeline_third_request := REQUESTS=3
settings_channel_end_pipeline_reply_tag_at_header := $(settings_channel_end_pipeline_reply) REPLY_TAG_AT_READ=false
settings_channel_end_pipeline_reply_third_request := $(settings_channel_end_pipeline_reply) REQUESTS=3

FAIL_NAMES := $(foreach f,$(FAIL),$(firstword $(subst :, ,$(f))))

model: $(addprefix $(BUILD)/,$(addsuffix .pass,$(PASS) $(FAIL_NAMES)))

# model variants, with a check that every setting took
edits = -e '' $(foreach s,$(1),-e 's/^  $(firstword $(subst =, ,$(s))): [^;]*;/  $(subst =,: ,$(s));/')
checks = $(foreach s,$(1),grep -q '^  $(subst =,: ,$(s));' $(2) &&) true

LINK := $(filter link_protocol%,$(PASS) $(FAIL_NAMES))
THROUGH := $(filter link_pass_through%,$(PASS) $(FAIL_NAMES))
PIPELINE := $(filter channel_end_pipeline%,$(PASS) $(FAIL_NAMES))

$(addprefix $(BUILD)/,$(addsuffix .m,$(LINK))): $(BUILD)/%.m: link_protocol.m Makefile
	@mkdir -p $(BUILD)
	sed $(call edits,$(settings_$*)) $< > $@
	$(call checks,$(settings_$*),$@)

$(addprefix $(BUILD)/,$(addsuffix .m,$(THROUGH))): $(BUILD)/%.m: link_pass_through.m Makefile
	@mkdir -p $(BUILD)
	sed $(call edits,$(settings_$*)) $< > $@
	$(call checks,$(settings_$*),$@)

$(addprefix $(BUILD)/,$(addsuffix .m,$(PIPELINE))): $(BUILD)/%.m: channel_end_pipeline.m Makefile
	@mkdir -p $(BUILD)
	sed $(call edits,$(settings_$*)) $< > $@
	$(call checks,$(settings_$*),$@)

# verifiers
$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%.verifier: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# a run passes only when the verifier exits 0 and reports no error
$(addprefix $(BUILD)/,$(addsuffix .pass,$(PASS))): $(BUILD)/%.pass: $(BUILD)/%.verifier
	rm -f $@
	/usr/bin/time -f 'wall %e s, peak %M KB' -o $(BUILD)/$*.time \
		timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1 || \
		{ echo "$*: verifier failed or ran past $(TIME_LIMIT) s, see $(BUILD)/$*.log"; exit 1; }
	grep -q 'No error found' $(BUILD)/$*.log || { echo "$*: no result in log"; exit 1; }
	echo "$*: passes, $$(grep -A2 'State Space Explored' $(BUILD)/$*.log | tail -1 | xargs), $$(cat $(BUILD)/$*.time)" | tee $@

# a negative run passes only when the verifier stops on its own error with
# the expected message; a crash or a time-out is not the expected failure
define expect_failure
$(BUILD)/$(1).pass: $(BUILD)/$(1).verifier
	rm -f $$@
	/usr/bin/time -f 'wall %e s, peak %M KB' -o $(BUILD)/$(1).time \
		timeout $(TIME_LIMIT) $$< > $(BUILD)/$(1).log 2>&1; test $$$$? -eq 1 || \
		{ echo "$(1): verifier did not stop on a model error"; exit 1; }
	grep -q 'error(s) found' $(BUILD)/$(1).log || { echo "$(1): no error reported"; exit 1; }
	grep -qE "$(subst _, ,$(2))" $(BUILD)/$(1).log || \
		{ echo "$(1): failed, but not with \"$(subst _, ,$(2))\""; exit 1; }
	echo "$(1): fails as expected with \"$$$$(grep -oE "$(subst _, ,$(2))" $(BUILD)/$(1).log | head -1)\", $$$$(grep -A2 'State Space Explored' $(BUILD)/$(1).log | tail -1 | xargs), $$$$(tail -1 $(BUILD)/$(1).time)" | tee $$@
endef

$(foreach f,$(FAIL),$(eval $(call expect_failure,$(firstword $(subst :, ,$(f))),$(lastword $(subst :, ,$(f))))))

clean:
	rm -rf $(BUILD)
