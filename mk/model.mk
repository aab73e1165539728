MODEL_DIR     := $(BUILD)/model
MODELS        := itc_messages itc_pipeline
MODEL_THREADS := 4
MODEL_LIMIT   := 300
RUMUR         ?= rumur
MODEL_CC      ?= cc

.PHONY: model model-tool
.PRECIOUS: $(MODEL_DIR)/%.c $(MODEL_DIR)/%.bin
model: $(addprefix $(MODEL_DIR)/,$(addsuffix .pass,$(MODELS)))

model-tool:
	@command -v $(RUMUR) >/dev/null 2>&1 || { \
	  echo "model: $(RUMUR) not found; install the Debian package rumur" >&2; exit 1; }

$(MODEL_DIR)/%.c: model/%.m | model-tool
	@mkdir -p $(MODEL_DIR)
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $<

$(MODEL_DIR)/%.bin: $(MODEL_DIR)/%.c
	$(MODEL_CC) -std=c11 -O2 -mcx16 -o $@ $< -lpthread

# The verifier's exit code alone is not trusted: a time-out, a crash or a
# missing summary line fails the target as well.
$(MODEL_DIR)/%.pass: $(MODEL_DIR)/%.bin model-tool
	@rm -f $@
	@status=0; timeout $(MODEL_LIMIT) ./$< > $(MODEL_DIR)/$*.log 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then \
	  echo "model: $* ran past $(MODEL_LIMIT) s" >&2; exit 1; fi; \
	grep -v '^[[:space:]]*thread' $(MODEL_DIR)/$*.log | \
	  grep -E 'error|failed|violated|deadlock|states,' >&2 || true; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_DIR)/$*.log; then \
	  echo "model: $* failed (exit $$status), see $(MODEL_DIR)/$*.log" >&2; exit 1; fi; \
	grep -E 'states,' $(MODEL_DIR)/$*.log > $@
	@echo "model: $* passed: $$(cat $@)"
