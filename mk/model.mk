# Murphi models of the transaction translator protocol (rumur, Debian package rumur)

# This fragment is included ahead of the main targets, so it keeps the default goal unchanged.
model_saved_goal := $(.DEFAULT_GOAL)

BUILD ?= build
MODEL_DIR := model
MODEL_BUILD = $(BUILD)/model
MODELS := split_protocol tt_pipeline hub_link_setup
MODEL_THREADS := 2
MODEL_TIME_LIMIT := 300
MODEL_CC := cc -O2 -mcx16 -pthread

.PHONY: model model-check model-counterexamples
model: model-check model-counterexamples

model-check: $(MODELS:%=$(MODEL_BUILD)/%.log)

# A model passes only when the verifier ends with no error inside the time limit.
$(MODEL_BUILD)/%.log: $(MODEL_DIR)/%.m $(lastword $(MAKEFILE_LIST))
	@command -v rumur > /dev/null || { echo "rumur not installed (apt-get install rumur)"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --pack-state off --output $(MODEL_BUILD)/$*.c $<
	$(MODEL_CC) -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c
	@start=$$(date +%s); \
	  status=0; timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$* > $@.run 2>&1 || status=$$?; \
	  end=$$(date +%s); \
	  grep -E "^[[:space:]]+(cover|[0-9]+ states)|error\(s\) found|No error found" $@.run || true; \
	  echo "$*: exit $$status, $$((end - start)) s wall"; \
	  if [ $$status -eq 124 ]; then echo "$*: time-out after $(MODEL_TIME_LIMIT) s"; exit 1; fi; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $@.run; then \
	    grep -A3 "error trace for" $@.run || true; echo "$*: FAILED, see $@.run"; exit 1; fi
	@mv $@.run $@

# Each rejected alternative listed in a model's header must still fail with its own message.
model-counterexamples: $(MODELS:%=$(MODEL_BUILD)/%.counterexamples)

$(MODEL_BUILD)/%.counterexamples: $(MODEL_DIR)/%.m $(lastword $(MAKEFILE_LIST))
	@command -v rumur > /dev/null || { echo "rumur not installed (apt-get install rumur)"; exit 1; }
	@mkdir -p $(MODEL_BUILD)/variants
	@rm -f $@.run
	@grep -E '^ *--   counterexample ' $< > $@.list
	@while read -r dash word name value message; do \
	  variant=$(MODEL_BUILD)/variants/$*_$${name}_$${value}; \
	  sed -E "s/^(  $${name} +: )[^;]*;/\1$${value};/" $< > $$variant.m; \
	  grep -qE "^  $${name} +: $${value};" $$variant.m || { echo "$*: no constant $$name"; exit 1; }; \
	  rumur --threads 1 --pack-state off --output $$variant.c $$variant.m > /dev/null; \
	  $(MODEL_CC) -o $$variant $$variant.c; \
	  status=0; timeout $(MODEL_TIME_LIMIT) $$variant > $$variant.out 2>&1 || status=$$?; \
	  if [ $$status -eq 124 ] || [ $$status -eq 0 ] || ! grep -qF -- "$$message" $$variant.out; then \
	    echo "$*: $$name = $$value did not fail with: $$message (exit $$status)"; exit 1; fi; \
	  echo "$*: $$name = $$value fails as expected: $$message, $$(grep -E '[0-9]+ states' $$variant.out | tail -1 | xargs)" | tee -a $@.run; \
	done < $@.list
	@mv $@.run $@

.DEFAULT_GOAL := $(model_saved_goal)
