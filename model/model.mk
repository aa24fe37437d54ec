# ----------------------------------------------------------------------------
# model.mk
# Protocol model checks, run outside CI
# ----------------------------------------------------------------------------

BUILD   ?= build
THREADS ?= 4

MODEL_BUILD   := $(BUILD)/model
MODEL_NAMES   := cmb_messages cmb_slice_pipe
MODEL_BINS    := $(MODEL_NAMES:%=$(MODEL_BUILD)/%)
MODEL_SECONDS ?= 300
RUMUR         ?= rumur

.PHONY: model model-tools

model: model-tools $(MODEL_BINS)
	@status=0; \
	for name in $(MODEL_NAMES); do \
	  log=$(MODEL_BUILD)/$$name.log; \
	  start=$$(date +%s); \
	  timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$$name > $$log 2>&1; \
	  code=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  explored=$$(grep -E '^[[:space:]]+[0-9]+ states,' $$log | tr -s ' \t' ' '); \
	  if [ $$code -eq 124 ]; then \
	    echo "model $$name: FAIL, no result in $(MODEL_SECONDS) s (log $$log)"; status=1; \
	  elif [ $$code -ne 0 ] || ! grep -q 'No error found' $$log; then \
	    echo "model $$name: FAIL after $$seconds s (log $$log)"; \
	    grep -E -A2 'error trace for|violated' $$log | head -6; status=1; \
	  else \
	    echo "model $$name: PASS in $$seconds s,$$explored"; \
	  fi; \
	done; \
	exit $$status

model-tools:
	@command -v $(RUMUR) > /dev/null || { echo "model: $(RUMUR) not found, install the Debian package rumur"; exit 1; }
	@command -v cc > /dev/null || { echo "model: no C compiler (cc) found"; exit 1; }

# Verifiers: one generated C file and binary per model
$(MODEL_BUILD)/%.c: model/%.m | model-tools
	@mkdir -p $(MODEL_BUILD)
	$(RUMUR) --quiet --deadlock-detection stuck --threads $(THREADS) --output $@ $<

$(MODEL_BINS): $(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread
