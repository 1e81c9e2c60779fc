# Murphi models of the quadrant ordering protocol (outside CI)

MODEL_DIR     := $(BUILD)/model
MODEL_THREADS ?= 2
MODEL_NAMES   := hrf_messages hrf_pipeline

# The message model idles forever once drained, so only a state with no rule
# at all is a deadlock there.  The pipeline model has a rule out of its drained
# state and also flags a state that stops changing.
hrf_messages_DEADLOCK := stuck
hrf_pipeline_DEADLOCK := stuttering

$(MODEL_DIR)/%.c: model/%.m
	mkdir -p $(MODEL_DIR)
	rumur --threads $(MODEL_THREADS) --deadlock-detection $($*_DEADLOCK) \
	  --pack-state off --counterexample-trace full -o $@ $<

$(MODEL_DIR)/%: $(MODEL_DIR)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

.PHONY: model
model: $(addprefix $(MODEL_DIR)/,$(MODEL_NAMES))
	@status=0; \
	for name in $(MODEL_NAMES); do \
	  log=$(MODEL_DIR)/$$name.log; \
	  start=$$(date +%s); \
	  $(MODEL_DIR)/$$name > $$log 2>&1; \
	  code=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  states=$$(grep -A2 'State Space Explored' $$log | tail -1 | sed 's/^[[:space:]]*//'); \
	  if [ $$code -eq 0 ] && grep -q 'No error found' $$log; then \
	    echo "model $$name: pass, $$states ($$seconds s wall)"; \
	  else \
	    echo "model $$name: FAIL (exit $$code), see $$log"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status
