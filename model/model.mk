MODEL_DIR := build/model
MODEL_THREADS ?= 4
MODEL_NAMES := awa_messages awa_pipeline

.PHONY: model
.PRECIOUS: $(MODEL_DIR)/%.c $(MODEL_DIR)/%.bin

model: $(addprefix $(MODEL_DIR)/,$(addsuffix .log,$(MODEL_NAMES)))

$(MODEL_DIR)/awa_messages.c: model/awa_messages.m | $(MODEL_DIR)
	rumur --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_DIR)/awa_pipeline.c: model/awa_pipeline.m | $(MODEL_DIR)
	rumur --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_DIR)/%.bin: $(MODEL_DIR)/%.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread

# a verifier exits non-zero when it finds an error, so the log is kept only on a pass
$(MODEL_DIR)/%.log: $(MODEL_DIR)/%.bin
	$< > $@.run 2>&1 || { tail -n 40 $@.run; exit 1; }
	grep -q "No error found" $@.run
	mv $@.run $@

$(MODEL_DIR):
	mkdir -p $@
