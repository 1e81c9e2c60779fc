# Murphi models of the quadrant ordering protocol (outside CI)

MODEL_DIR     := $(BUILD)/model
MODEL_THREADS ?= 2
MODEL_NAMES   := hrf_messages hrf_pipeline hrf_pipeline_dispatch
MODEL_FAILING := hrf_pipeline_bare

# The message model idles forever once drained, so only a state with no rule
# at all is a deadlock there.  The pipeline models have a rule out of their
# drained state and also flag a state that stops changing.
hrf_messages_DEADLOCK          := stuck
hrf_pipeline_DEADLOCK          := stuttering
hrf_pipeline_dispatch_DEADLOCK := stuttering
hrf_pipeline_bare_DEADLOCK     := stuttering

# Dispatch sizing: five descriptors and one writeback a run, so that both
# collectors fill and the ready count decides.  The bare variant swaps in the
# ready test without the count and must fail the allocation invariant.
DISPATCH_SIZES := -e 's/^  DESCRIPTORS: 2;/  DESCRIPTORS: 5;/' \
                  -e 's/^  WRITEBACKS: 2;/  WRITEBACKS: 1;/' \
                  -e 's/^  RETURNS: 1;/  RETURNS: 0;/'
BARE_EXPECT    := invariant "an accepted descriptor finds a collector in the next cycle" failed

$(MODEL_DIR)/hrf_pipeline_dispatch.m: model/hrf_pipeline.m
	mkdir -p $(MODEL_DIR)
	sed $(DISPATCH_SIZES) $< > $@
	grep -q '^  DESCRIPTORS: 5;' $@ && grep -q '^  WRITEBACKS: 1;' $@ && grep -q '^  RETURNS: 0;' $@

$(MODEL_DIR)/hrf_pipeline_bare.m: $(MODEL_DIR)/hrf_pipeline_dispatch.m
	sed -e 's/^  BARE_READY: false;/  BARE_READY: true;/' $< > $@
	grep -q '^  BARE_READY: true;' $@

$(MODEL_DIR)/%.c: model/%.m
	mkdir -p $(MODEL_DIR)
	rumur --threads $(MODEL_THREADS) --deadlock-detection $($*_DEADLOCK) \
	  --pack-state off --counterexample-trace full -o $@ $<

$(MODEL_DIR)/%.c: $(MODEL_DIR)/%.m
	rumur --threads $(MODEL_THREADS) --deadlock-detection $($*_DEADLOCK) \
	  --pack-state off --counterexample-trace full -o $@ $<

$(MODEL_DIR)/%: $(MODEL_DIR)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

.PHONY: model
model: $(addprefix $(MODEL_DIR)/,$(MODEL_NAMES) $(MODEL_FAILING))
	@status=0; \
	for name in $(MODEL_NAMES) $(MODEL_FAILING); do \
	  log=$(MODEL_DIR)/$$name.log; \
	  start=$$(date +%s); \
	  $(MODEL_DIR)/$$name > $$log 2>&1; \
	  code=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  states=$$(grep -A2 'State Space Explored' $$log | tail -1 | sed 's/^[[:space:]]*//'); \
	  case " $(MODEL_FAILING) " in \
	    *" $$name "*) \
	      if [ $$code -ne 0 ] && grep -qF '$(BARE_EXPECT)' $$log; then \
	        echo "model $$name: fails as expected, $$states ($$seconds s wall)"; \
	      else \
	        echo "model $$name: FAIL, the expected counterexample is missing (exit $$code), see $$log"; \
	        status=1; \
	      fi ;; \
	    *) \
	      if [ $$code -eq 0 ] && grep -q 'No error found' $$log; then \
	        echo "model $$name: pass, $$states ($$seconds s wall)"; \
	      else \
	        echo "model $$name: FAIL (exit $$code), see $$log"; \
	        status=1; \
	      fi ;; \
	  esac; \
	done; \
	exit $$status
