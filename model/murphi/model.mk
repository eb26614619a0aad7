# protocol models, run by `make model` outside CI
MODEL_DIR := build/model
MODEL_CFLAGS := -O2 -mcx16 -pthread
MODELS := words queue queue_wide

.PHONY: model
model: $(MODELS:%=$(MODEL_DIR)/%.pass)

$(MODEL_DIR)/%.c: model/murphi/%.m
	mkdir -p $(MODEL_DIR)
	rumur --output $@ $<

# the queue again with four nodes and three buckets
$(MODEL_DIR)/queue_wide.m: model/murphi/queue.m
	mkdir -p $(MODEL_DIR)
	sed -e 's/^  NN: 3;/  NN: 4;/' -e 's/^  NB: 2;/  NB: 3;/' $< > $@

$(MODEL_DIR)/queue_wide.c: $(MODEL_DIR)/queue_wide.m
	rumur --output $@ $<

$(MODEL_DIR)/%.bin: $(MODEL_DIR)/%.c
	$(CC) $(MODEL_CFLAGS) -o $@ $<

$(MODEL_DIR)/%.pass: $(MODEL_DIR)/%.bin
	timeout 300 $< > $(MODEL_DIR)/$*.log 2>&1
	grep -q "No error found" $(MODEL_DIR)/$*.log
	tail -3 $(MODEL_DIR)/$*.log > $@
