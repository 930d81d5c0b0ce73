# Murphi models of the update credits, the APB handshake and the HiZ bank
# pipeline, checked with rumur outside CI: make -f model/model.mk model

MODEL_DIR := model
MODEL_BUILD := build/model
MODEL_LIMIT := 300
MODEL_CC := cc -O2 -mcx16

# Settings of the bank pipeline model, applied to its constants by sed
BANK_DATA := -e 's/^  LOOKUPS: true;/  LOOKUPS: false;/'
BANK_ORDER := -e 's/^  ALWAYS_READY: false;/  ALWAYS_READY: true;/'
BANK_OUTPUT := -e 's/^  QUEUE: 2; /  QUEUE: 1; /'

MODEL_RUNS := messages bank_data bank_order bank_output

.PHONY: model
.SECONDARY:
model: $(MODEL_RUNS:%=$(MODEL_BUILD)/%.pass)

$(MODEL_BUILD)/messages.m: $(MODEL_DIR)/messages.m
	mkdir -p $(MODEL_BUILD)
	cp $< $@

$(MODEL_BUILD)/bank_data.m: $(MODEL_DIR)/bank_pipeline.m
	mkdir -p $(MODEL_BUILD)
	sed $(BANK_DATA) $< > $@

$(MODEL_BUILD)/bank_order.m: $(MODEL_DIR)/bank_pipeline.m
	mkdir -p $(MODEL_BUILD)
	sed $(BANK_ORDER) $< > $@

$(MODEL_BUILD)/bank_output.m: $(MODEL_DIR)/bank_pipeline.m
	mkdir -p $(MODEL_BUILD)
	sed $(BANK_OUTPUT) $< > $@

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	rumur --threads 2 --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -o $@ $< -lpthread

# A run passes only on the verifier's own success line within the time limit
$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.verifier
	rm -f $@
	timeout $(MODEL_LIMIT) $< > $(MODEL_BUILD)/$*.log 2>&1 || { tail -n 40 $(MODEL_BUILD)/$*.log; echo "model $* failed or ran past $(MODEL_LIMIT) s"; exit 1; }
	grep -q 'No error found' $(MODEL_BUILD)/$*.log || { echo "model $* gave no result"; exit 1; }
	grep -E 'states, .* rules fired' $(MODEL_BUILD)/$*.log > $@
	cat $@
