# Murphi models of the retire window, run by hand and not in CI

MODEL_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
MODEL_DIR := $(MODEL_ROOT)/build/model
MODEL_NAMES := window_msg window_cycle
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300

MODEL_C := $(MODEL_NAMES:%=$(MODEL_DIR)/%.c)
MODEL_VERIFIERS := $(MODEL_NAMES:%=$(MODEL_DIR)/%.verifier)
MODEL_RUNS := $(MODEL_NAMES:%=model-%)

.PHONY: model model-tools $(MODEL_RUNS)

model: $(MODEL_RUNS)

model-tools:
	@command -v rumur >/dev/null 2>&1 || { apt-get update -qq && apt-get install -y -qq rumur; }
	@command -v rumur >/dev/null 2>&1 || { echo "model: rumur could not be installed (Debian package rumur)" >&2; exit 1; }
	@command -v cc >/dev/null 2>&1 || { echo "model: no C compiler (cc) found" >&2; exit 1; }

$(MODEL_C): $(MODEL_DIR)/%.c: $(MODEL_ROOT)/model/murphi/%.m | model-tools
	@mkdir -p $(MODEL_DIR)
	rumur --quiet --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_VERIFIERS): $(MODEL_DIR)/%.verifier: $(MODEL_DIR)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# The verifier exits non-zero on an error and timeout exits with 124. A log
# without the verifier's own pass line counts as a failure too.
$(MODEL_RUNS): model-%: $(MODEL_DIR)/%.verifier
	@echo "model: $* (limit $(MODEL_TIMEOUT) s)"
	@timeout $(MODEL_TIMEOUT) $< > $(MODEL_DIR)/$*.log 2>&1; status=$$?; \
	grep -h "states, .* rules fired" $(MODEL_DIR)/$*.log | sed 's/^[[:space:]]*/model: $*: /'; \
	if [ $$status -eq 124 ]; then \
	  echo "model: $* ran past $(MODEL_TIMEOUT) s and must be cut down" >&2; exit 1; \
	elif [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_DIR)/$*.log; then \
	  echo "model: $* failed (exit $$status), trace in $(MODEL_DIR)/$*.log" >&2; exit 1; \
	fi
