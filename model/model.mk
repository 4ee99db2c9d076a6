MODEL_DIR := build/model
MODEL_THREADS ?= 4
MODEL_NAMES := awa_messages awa_pipeline
MODEL_GENERATE = rumur --threads $(MODEL_THREADS) --pack-state off --output $@ $<
OLD_RULE_NAMES := awa_pipeline_batch_retry awa_pipeline_pool_interval

.PHONY: model model-old-rules
.PRECIOUS: $(MODEL_DIR)/%.c $(MODEL_DIR)/awa_pipeline_%.c $(MODEL_DIR)/%.bin

model: $(addprefix $(MODEL_DIR)/,$(addsuffix .log,$(MODEL_NAMES)))

model-old-rules: $(addprefix $(MODEL_DIR)/,$(addsuffix .fail,$(OLD_RULE_NAMES)))

$(MODEL_DIR)/awa_messages.c: model/awa_messages.m | $(MODEL_DIR)
	$(MODEL_GENERATE)

$(MODEL_DIR)/awa_pipeline.c: model/awa_pipeline.m | $(MODEL_DIR)
	$(MODEL_GENERATE)

# the pipeline model with one replay rule set back to its first form
$(MODEL_DIR)/awa_pipeline_batch_retry.m: model/awa_pipeline.m | $(MODEL_DIR)
	sed 's/^  retry_granule_alone: true;/  retry_granule_alone: false;/' $< > $@
	grep -q '^  retry_granule_alone: false;' $@

$(MODEL_DIR)/awa_pipeline_pool_interval.m: model/awa_pipeline.m | $(MODEL_DIR)
	sed 's/^  pool_waits_for_event: true;/  pool_waits_for_event: false;/' $< > $@
	grep -q '^  pool_waits_for_event: false;' $@

$(MODEL_DIR)/awa_pipeline_%.c: $(MODEL_DIR)/awa_pipeline_%.m
	$(MODEL_GENERATE)

$(MODEL_DIR)/%.bin: $(MODEL_DIR)/%.c
	$(CC) -O3 -mcx16 -o $@ $< -lpthread

# a verifier exits non-zero when it finds an error, so the log is kept only on a pass
$(MODEL_DIR)/%.log: $(MODEL_DIR)/%.bin
	$< > $@.run 2>&1 || { tail -n 40 $@.run; exit 1; }
	grep -q "No error found" $@.run
	mv $@.run $@

# the old rules must end in the livelock that the progress check reports
$(MODEL_DIR)/%.fail: $(MODEL_DIR)/%.bin
	if $< > $@.run 2>&1; then tail -n 20 $@.run; echo "$*: no error found"; exit 1; fi
	grep -q "no lock taken for too long" $@.run || { tail -n 40 $@.run; exit 1; }
	mv $@.run $@

$(MODEL_DIR):
	mkdir -p $@
