# Protocol models, checked with rumur (make model)

MODEL_SOURCE := model/murphi
MODEL_BUILD := build/model
MODEL_THREADS := 4
MODEL_TIME_LIMIT := 300
MODEL_CC := gcc
MODEL_CFLAGS := -O2 -mcx16
RUMUR := rumur

# Each run names its source model, the verifier's deadlock mode, the sed
# edits that make it from the source (no spaces inside one edit) and the
# error it must report. A run without an expected error must pass.

MODEL_RUNS := messages credit_pipeline
MODEL_RUNS += messages_rule2 messages_last_job_waits messages_credit messages_order messages_no_clear
MODEL_RUNS += credit_pipeline_skew credit_pipeline_slot credit_pipeline_credit credit_pipeline_no_clear credit_pipeline_stall

model_source.messages := acd_messages
model_source.credit_pipeline := acd_credit_pipeline
model_deadlock.acd_messages := stuck
model_deadlock.acd_credit_pipeline := off

# an engine starts chain 1 ahead of chain 0, whose middle engine it is
model_source.messages_rule2 := acd_messages
model_edit.messages_rule2 := s/KEEP_POSTING_ORDER:\s1;/KEEP_POSTING_ORDER:0;/ s/SCENARIO:\s0;/SCENARIO:1;/
model_expect.messages_rule2 := deadlock

# the first and last engine of one chain serves one side at a time
model_source.messages_last_job_waits := acd_messages
model_edit.messages_last_job_waits := s/LAST_JOB_WAITS:\s0;/LAST_JOB_WAITS:1;/ s/SCENARIO:\s0;/SCENARIO:2;/ s/CHAINS:\s2;/CHAINS:1;/ s/MAX_UNITS:\s3;/MAX_UNITS:12;/
model_expect.messages_last_job_waits := deadlock

# credit counter starts above the FIFO depth
model_source.messages_credit := acd_messages
model_edit.messages_credit := s/CREDIT_INIT:\sFIFO_DEPTH\s-\s1;/CREDIT_INIT:FIFO_DEPTH+1;/
model_expect.messages_credit := receive FIFO overflow

# consumer leaves a hop when every reported unit is issued, before the last one
model_source.messages_order := acd_messages
model_edit.messages_order := s/&\shop\[c\]\[h\]\.readable\s=\schain\[c\]\.length\[h\])/)/
model_expect.messages_order := unit arrived for a hop that the consumer is not serving

# allocator grants without clearing the free map
model_source.messages_no_clear := acd_messages
model_edit.messages_no_clear := s/^\(\s*\)free_map\[t\]\[s\]\s:=\sfalse;/\1--/
model_expect.messages_no_clear := grant of a segment that the tile still holds

# one more crossbar stage on the path from tile 0
model_source.credit_pipeline_skew := acd_credit_pipeline
model_edit.credit_pipeline_skew := s/PATH_SKEW:\s0;/PATH_SKEW:1;/
model_expect.credit_pipeline_skew := two beats reach one consumer in a cycle

# a full unit holds the consumer's issue slot for one cycle only
model_source.credit_pipeline_slot := acd_credit_pipeline
model_edit.credit_pipeline_slot := s/FULL_UNIT_SLOT:\s2;/FULL_UNIT_SLOT:1;/
model_expect.credit_pipeline_slot := two beats reach one consumer in a cycle

# credit counter starts above the FIFO depth
model_source.credit_pipeline_credit := acd_credit_pipeline
model_edit.credit_pipeline_credit := s/CREDIT_INIT:\sFIFO_DEPTH\s-\s1;/CREDIT_INIT:FIFO_DEPTH+1;/
model_expect.credit_pipeline_credit := receive FIFO overflow

# allocator grants without clearing the free map
model_source.credit_pipeline_no_clear := acd_credit_pipeline
model_edit.credit_pipeline_no_clear := s/^\(\s*\)acd\.free_map\[acd\.pick_tile\]\[s\]\s:=\sfalse;/\1--/
model_expect.credit_pipeline_no_clear := segment written while free or holding live data

# credit counter reset to zero
model_source.credit_pipeline_stall := acd_credit_pipeline
model_edit.credit_pipeline_stall := s/CREDIT_INIT:\sFIFO_DEPTH\s-\s1;/CREDIT_INIT:0;/
model_expect.credit_pipeline_stall := hops stall with every engine valid and ready

.PHONY: model
model: $(foreach run,$(MODEL_RUNS),$(MODEL_BUILD)/$(run).result)
	@echo "protocol models:"
	@cat $^

$(MODEL_BUILD):
	mkdir -p $@

define model_run
$(MODEL_BUILD)/$(1).m: $(MODEL_SOURCE)/$(model_source.$(1)).m model/model.mk | $(MODEL_BUILD)
	cp $$< $$@.edit
	for edit in $(foreach edit,$(model_edit.$(1)),'$(edit)'); do \
	  sed -e "$$$$edit" $$@.edit > $$@.next; \
	  if cmp -s $$@.edit $$@.next; then echo "$(1): edit did not apply: $$$$edit"; exit 1; fi; \
	  mv $$@.next $$@.edit; \
	done
	mv $$@.edit $$@

$(MODEL_BUILD)/$(1): $(MODEL_BUILD)/$(1).m
	$(RUMUR) --deadlock-detection $(model_deadlock.$(model_source.$(1))) --threads $(MODEL_THREADS) --colour off --output $$@.c $$<
	$(MODEL_CC) $(MODEL_CFLAGS) -o $$@ $$@.c -lpthread

$(MODEL_BUILD)/$(1).result: $(MODEL_BUILD)/$(1)
	@rm -f $$@
	@status=0; \
	start=$$$$(date +%s); \
	timeout $(MODEL_TIME_LIMIT) $$< > $$<.log 2>&1 || status=$$$$?; \
	seconds=$$$$(( $$$$(date +%s) - start )); \
	states=$$$$(sed -n 's/^\s*\([0-9]*\) states, .*/\1/p' $$<.log); \
	found=$$$$(grep -A2 'error trace for the error' $$<.log | tail -n 1 | sed 's/^\s*//'); \
	if [ $$$$status -eq 124 ]; then \
	  echo "$(1): FAIL, ran past $(MODEL_TIME_LIMIT) s"; exit 1; \
	elif [ -z '$(model_expect.$(1))' ]; then \
	  if [ $$$$status -ne 0 ] || ! grep -q 'No error found' $$<.log; then \
	    echo "$(1): FAIL, $$$$found (exit $$$$status, see $$<.log)"; exit 1; \
	  fi; \
	  printf '  %-26s pass, %s states, %s s\n' $(1) "$$$$states" $$$$seconds > $$@; \
	else \
	  if [ $$$$status -ne 1 ] || [ "$$$$found" != '$(model_expect.$(1))' ]; then \
	    echo "$(1): FAIL, expected '$(model_expect.$(1))', got '$$$$found' (exit $$$$status)"; exit 1; \
	  fi; \
	  printf '  %-26s expected counterexample: %s, %s states, %s s\n' $(1) "$$$$found" "$$$$states" $$$$seconds > $$@; \
	fi; \
	cat $$@
endef

$(foreach run,$(MODEL_RUNS),$(eval $(call model_run,$(run))))
