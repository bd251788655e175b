# Protocol models (make model, make model-bugs), run outside CI

BUILD ?= build
MODEL_DIR := $(BUILD)/model
MODELS := link mem_tags
RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_CFLAGS := -O2 -mcx16
MODEL_THREADS := 4
MODEL_SECONDS := 300

# Deliberate bug of each model, switched on by make model-bugs
MODEL_BUG_link := LOSE_CUT_PACKET
MODEL_BUG_mem_tags := FORGET_HELD_TAGS

.PHONY: model model-bugs $(addprefix model-,$(MODELS)) $(addprefix model-bug-,$(MODELS))
.PRECIOUS: $(MODEL_DIR)/%.c $(MODEL_DIR)/%_bug.c $(MODEL_DIR)/%_bug.m

model: $(addprefix model-,$(MODELS))

model-bugs: $(addprefix model-bug-,$(MODELS))

$(MODEL_DIR):
	mkdir -p $@

$(MODEL_DIR)/%.c: protocol/%.m | $(MODEL_DIR)
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection stuttering --output $@ $<

$(MODEL_DIR)/%_bug.c: $(MODEL_DIR)/%_bug.m
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection stuttering --output $@ $<

$(MODEL_DIR)/%_bug.m: protocol/%.m | $(MODEL_DIR)
	sed 's/^  $(MODEL_BUG_$*): false;/  $(MODEL_BUG_$*): true;/' $< > $@
	grep -q '^  $(MODEL_BUG_$*): true;' $@

$(MODEL_DIR)/%.verifier: $(MODEL_DIR)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# A run passes only when the verifier finishes in time and reports no error.
# A time-out, a crash or a missing tool fails.
$(addprefix model-,$(MODELS)): model-%: $(MODEL_DIR)/%.verifier
	@status=0; start=$$(date +%s); \
	timeout $(MODEL_SECONDS) $< > $(MODEL_DIR)/$*.log 2>&1 || status=$$?; \
	grep 'rules fired in' $(MODEL_DIR)/$*.log | tail -n 1; \
	echo "wall time $$(( $$(date +%s) - start )) s"; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_DIR)/$*.log; then \
	  echo "model $*: FAIL (exit $$status, see $(MODEL_DIR)/$*.log)"; exit 1; \
	fi; \
	echo "model $*: PASS"

# The broken variant must stop on a reported error, not on a time-out or crash.
$(addprefix model-bug-,$(MODELS)): model-bug-%: $(MODEL_DIR)/%_bug.verifier
	@status=0; \
	timeout $(MODEL_SECONDS) $< > $(MODEL_DIR)/$*_bug.log 2>&1 || status=$$?; \
	grep -m1 -E 'Assertion failed|Invariant .* failed|deadlock' $(MODEL_DIR)/$*_bug.log || true; \
	if [ $$status -eq 1 ] && grep -q 'error(s) found' $(MODEL_DIR)/$*_bug.log; then \
	  echo "model $* with $(MODEL_BUG_$*): FAILS AS EXPECTED"; \
	else \
	  echo "model $* with $(MODEL_BUG_$*): NOT CAUGHT (exit $$status, see $(MODEL_DIR)/$*_bug.log)"; exit 1; \
	fi
