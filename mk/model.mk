# Protocol models

MODEL_DIR := $(or $(BUILD),build)/model
MODEL_NAMES := replay bank
MODEL_THREADS := 4
MODEL_SECONDS := 300
MODEL_CC := cc

.PHONY: model
.SECONDARY: $(MODEL_NAMES:%=$(MODEL_DIR)/%.c) $(MODEL_NAMES:%=$(MODEL_DIR)/%.verifier)
model: $(MODEL_NAMES:%=$(MODEL_DIR)/%.log)

$(MODEL_DIR)/%.c: model/murphi/%.m
	@mkdir -p $(MODEL_DIR)
	rumur --quiet --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $<

$(MODEL_DIR)/%.verifier: $(MODEL_DIR)/%.c
	$(MODEL_CC) -O2 -mcx16 -o $@ $< -lpthread

# Keep the log only when the verifier finished in time and found nothing.
$(MODEL_DIR)/%.log: $(MODEL_DIR)/%.verifier
	@echo "model $*: checking, at most $(MODEL_SECONDS) s"
	@rm -f $@
	@status=0; timeout $(MODEL_SECONDS) $(abspath $<) > $@.partial 2>&1 || status=$$?; \
	grep -A 3 -E "^Status:|^State Space Explored:" $@.partial | grep -v "^--$$" | sed '/^$$/d'; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $@.partial; then \
	  echo "model $*: FAILED (exit $$status), see $@.partial"; exit 1; fi
	@mv $@.partial $@
	@echo "model $*: passed"
