# Protocol model rules

MODEL_SOURCE := model/murphi
MODEL_BUILD := build/model
MODEL_THREADS := 2
MODEL_TIMEOUT := 300
MODEL_CC := gcc
MODEL_CFLAGS := -O2 -mcx16

.PHONY: model model-negative model-checker

# Generate, compile and run one model, $(1) source and $(2) name
define model_run
	@echo "model: generating $(2)"
	@rumur --quiet --threads $(MODEL_THREADS) --deadlock-detection stuck --output $(MODEL_BUILD)/$(2).c $(1)
	@echo "model: compiling $(2)"
	@$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$(2) $(MODEL_BUILD)/$(2).c -lpthread
	@echo "model: checking $(2), log in $(MODEL_BUILD)/$(2).log"
	@timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$(2) > $(MODEL_BUILD)/$(2).log 2>&1; echo $$? > $(MODEL_BUILD)/$(2).status
endef

# Require a clean pass of one model
define model_pass
	@test "$$(cat $(MODEL_BUILD)/$(1).status)" = 0 || { echo "model: $(1) FAILED (exit $$(cat $(MODEL_BUILD)/$(1).status))"; grep -A2 "error trace for" $(MODEL_BUILD)/$(1).log; exit 1; }
	@grep -q "No error found" $(MODEL_BUILD)/$(1).log || { echo "model: $(1) FAILED (no result line)"; exit 1; }
	@echo "model: $(1) passed, $$(grep -o '[0-9]* states, [0-9]* rules fired in [0-9]*s' $(MODEL_BUILD)/$(1).log)"
endef

# Require an error found in a broken variant
define model_fail
	@test "$$(cat $(MODEL_BUILD)/$(1).status)" = 1 || { echo "model: $(1) was expected to fail but exited with $$(cat $(MODEL_BUILD)/$(1).status)"; exit 1; }
	@grep -q "error(s) found" $(MODEL_BUILD)/$(1).log || { echo "model: $(1) gave no error report"; exit 1; }
	@echo "model: $(1) failed as expected: $$(grep -A2 'error trace for' $(MODEL_BUILD)/$(1).log | tail -1 | sed 's/^[[:space:]]*//')"
endef

# Check for the model checker
model-checker:
	@command -v rumur > /dev/null || { echo "model: rumur not found, install the rumur package"; exit 1; }
	@command -v $(MODEL_CC) > /dev/null || { echo "model: $(MODEL_CC) not found"; exit 1; }
	@mkdir -p $(MODEL_BUILD)

# Check both models
model: model-checker
	$(call model_run,$(MODEL_SOURCE)/xbar_messages.m,xbar_messages)
	$(call model_pass,xbar_messages)
	$(call model_run,$(MODEL_SOURCE)/xbar_pipeline.m,xbar_pipeline)
	$(call model_pass,xbar_pipeline)

# Check that broken variants fail
model-negative: model-checker
	@echo "model: building the variant without the head condition on the mask load"
	@sed 's/^  HEAD_CONDITION: true;/  HEAD_CONDITION: false;/' $(MODEL_SOURCE)/xbar_messages.m > $(MODEL_BUILD)/xbar_messages_no_head.m
	@grep -q "^  HEAD_CONDITION: false;" $(MODEL_BUILD)/xbar_messages_no_head.m || { echo "model: variant edit did not apply"; exit 1; }
	$(call model_run,$(MODEL_BUILD)/xbar_messages_no_head.m,xbar_messages_no_head)
	$(call model_fail,xbar_messages_no_head)
	@echo "model: building the variant that bypasses while a read of another VC lands"
	@sed 's/^                   & !read_issue.valid;/                   \& !(read_issue.valid \& read_issue.vc = v);/' $(MODEL_SOURCE)/xbar_pipeline.m > $(MODEL_BUILD)/xbar_pipeline_bypass.m
	@grep -q "read_issue.vc = v);" $(MODEL_BUILD)/xbar_pipeline_bypass.m || { echo "model: variant edit did not apply"; exit 1; }
	$(call model_run,$(MODEL_BUILD)/xbar_pipeline_bypass.m,xbar_pipeline_bypass)
	$(call model_fail,xbar_pipeline_bypass)
