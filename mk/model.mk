MODEL_DIR := build/model
MODEL_NAMES := label_protocol bank_pipeline
MODEL_RUMUR_FLAGS := --threads 2 --deadlock-detection stuck --pack-state off
MODEL_TIMEOUT := 900

.PHONY: model
.PRECIOUS: $(MODEL_DIR)/%.c $(MODEL_DIR)/%.verifier

model: $(MODEL_NAMES:%=$(MODEL_DIR)/%.pass)

$(MODEL_DIR)/%.c: model/%.m
	@command -v rumur >/dev/null || { echo "rumur is not installed (apt-get install rumur)"; exit 1; }
	@mkdir -p $(MODEL_DIR)
	rumur $(MODEL_RUMUR_FLAGS) --output $@ $<

$(MODEL_DIR)/%.verifier: $(MODEL_DIR)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# the verifier exits with 0 only when it finds no error, and a time-out counts as a failure
$(MODEL_DIR)/%.pass: $(MODEL_DIR)/%.verifier
	@rm -f $@
	@if timeout $(MODEL_TIMEOUT) ./$< > $(MODEL_DIR)/$*.log 2>&1 \
	    && grep -q "No error found" $(MODEL_DIR)/$*.log; then \
	  grep "states, " $(MODEL_DIR)/$*.log | tail -n 1; touch $@; \
	else \
	  tail -n 60 $(MODEL_DIR)/$*.log; echo "$*: model check failed"; exit 1; \
	fi
