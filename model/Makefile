RUN := ./run.sh
MESSAGES := invalidation_messages.m
PIPELINE := reconciler_pipeline.m

# CONFIGURATIONS
COLLIDE := TAG_COUNT=2 PAGE_COUNT=2 SOURCE_COUNT=2 SLOT_COUNT=1 QUEUE_DEPTH=1 HOST_LIMIT=2 \
           PLAIN_REQUESTS=false RESET_COUNT=0 GROUP_MATCH=false
RESET := TAG_COUNT=1 PAGE_COUNT=2 SOURCE_COUNT=1 SLOT_COUNT=2 QUEUE_DEPTH=1 HOST_LIMIT=3 \
         PLAIN_REQUESTS=true RESET_COUNT=1 GROUP_MATCH=true
DEPTH := TAG_COUNT=1 PAGE_COUNT=1 SOURCE_COUNT=1 SLOT_COUNT=4 QUEUE_DEPTH=4 HOST_LIMIT=8 \
         PLAIN_REQUESTS=true RESET_COUNT=0 GROUP_MATCH=false
SLOTS := TAG_COUNT=2 PAIR_COUNT=2 SLOT_COUNT=2 QUEUE_DEPTH=1 HOST_LIMIT=3 GROUP_MATCH=false
GROUP := TAG_COUNT=2 PAIR_COUNT=2 SLOT_COUNT=1 QUEUE_DEPTH=1 HOST_LIMIT=2 GROUP_MATCH=true
ONE_SLOT := TAG_COUNT=2 PAIR_COUNT=2 SLOT_COUNT=1 QUEUE_DEPTH=1 HOST_LIMIT=2 GROUP_MATCH=false
ARBITRATION := $(ONE_SLOT) OTHER_TAGS=true

STALE_TEXT := invariant "no outdated translation in the cache

.PHONY: all messages pipeline bad alternatives clean

all: messages pipeline bad

messages:
	$(RUN) $(MESSAGES) messages_collide pass $(COLLIDE) VARIANT=0
	$(RUN) $(MESSAGES) messages_reset pass $(RESET) VARIANT=0
	$(RUN) $(MESSAGES) messages_depth pass $(DEPTH) VARIANT=0

pipeline:
	$(RUN) $(PIPELINE) pipeline_slots pass $(SLOTS) VARIANT=0
	$(RUN) $(PIPELINE) pipeline_group pass $(GROUP) VARIANT=0
	$(RUN) $(PIPELINE) pipeline_arbitration pass $(ARBITRATION) VARIANT=0

# Each of these must find its violation.
bad:
	$(RUN) $(MESSAGES) bad_messages_sent_only '$(STALE_TEXT)' $(COLLIDE) VARIANT=1
	$(RUN) $(MESSAGES) bad_messages_no_queue deadlock $(DEPTH) VARIANT=2
	$(RUN) $(MESSAGES) bad_messages_reset_pending 'done pulse for another slot' $(RESET) VARIANT=3
	$(RUN) $(PIPELINE) bad_pipeline_sent_only '$(STALE_TEXT)' $(SLOTS) VARIANT=1
	$(RUN) $(PIPELINE) bad_pipeline_pair_done 'second wake for one miss' $(SLOTS) VARIANT=4
	$(RUN) $(PIPELINE) bad_pipeline_read_stage_check '$(STALE_TEXT)' $(SLOTS) VARIANT=6
	$(RUN) $(PIPELINE) bad_pipeline_early_pulse deadlock $(SLOTS) VARIANT=7
	$(RUN) $(PIPELINE) bad_pipeline_late_stale '$(STALE_TEXT)' $(ONE_SLOT) VARIANT=9
	$(RUN) $(PIPELINE) bad_pipeline_no_priority 'four consecutive cycles' $(ARBITRATION) VARIANT=10
	$(RUN) $(PIPELINE) bad_pipeline_second_pair_grant 'beat taken at the port was lost' $(ARBITRATION) VARIANT=11
	$(RUN) $(PIPELINE) bad_pipeline_no_hold 'entry that the tracker has not written' $(ARBITRATION) VARIANT=12
	$(RUN) $(PIPELINE) bad_pipeline_done_not_held 'page map was complete' $(ARBITRATION) VARIANT=13
	$(RUN) $(PIPELINE) bad_pipeline_done_twice 'DONE reported for a tag that is not SENT' $(ARBITRATION) VARIANT=14
	$(RUN) $(PIPELINE) bad_pipeline_builder_no_stall 'record that the builder has not written' $(ARBITRATION) VARIANT=15
	$(RUN) $(PIPELINE) bad_pipeline_early_dispatch 'tracker write of its own tag' $(ARBITRATION) VARIANT=17

# Other choices that the models found safe.
alternatives:
	$(RUN) $(MESSAGES) alternative_no_completion_wait pass $(COLLIDE) VARIANT=4
	$(RUN) $(PIPELINE) alternative_no_bypass pass $(SLOTS) VARIANT=2
	$(RUN) $(PIPELINE) alternative_late_snapshot pass $(SLOTS) VARIANT=3
	$(RUN) $(PIPELINE) alternative_no_drain pass $(SLOTS) VARIANT=5
	$(RUN) $(PIPELINE) alternative_late_stale pass $(ONE_SLOT) VARIANT=8
	$(RUN) $(PIPELINE) alternative_own_tag_grant pass $(ARBITRATION) VARIANT=16
	$(RUN) $(PIPELINE) alternative_early_dispatch pass $(ARBITRATION) VARIANT=17 OWN_TAG_CHECK=false

clean:
	rm -rf ../build/model
