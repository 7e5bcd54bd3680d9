# Murphi models of the L2 line exchange and the slice pipeline (make model, not part of CI)

MODEL_DIR ?= model
MODEL_BUILD ?= build/model
MODEL_THREADS ?= 2
MODEL_TIMEOUT ?= 300
MODELS ?= messages pipeline

.PHONY: model
model: $(MODELS:%=$(MODEL_BUILD)/%.log)

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(CC) -std=c11 -O2 -mcx16 -o $@ $< -lpthread

# A run passes only when the verifier exits 0 within the time limit and reports no error.
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.verifier
	@rm -f $@
	@if /usr/bin/time -f 'run time %e s, peak memory %M kB' timeout $(MODEL_TIMEOUT) $< > $@.part 2>&1 \
	    && grep -q 'No error found' $@.part; then \
	  mv $@.part $@; \
	  echo "model $*: pass"; \
	  grep -E 'states, .* rules fired|run time' $@; \
	else \
	  echo "model $*: FAIL (error found, crash or past $(MODEL_TIMEOUT) s), see $@.part"; \
	  grep -m 1 -A 2 'error trace for' $@.part; \
	  exit 1; \
	fi
