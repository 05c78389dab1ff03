RUMUR ?= rumur
CC := cc
THREADS ?= 2
TIME_LIMIT ?= 300
BUILD ?= ../../build/murphi

MODELS := messages pipeline

RUMUR_FLAGS := --deadlock-detection off --pack-state off --threads $(THREADS)

# The pipeline model is checked on every run of up to 18 cycles from reset.
pipeline_FLAGS := --bound 18

.PHONY: all $(MODELS)
.SECONDARY:

all: $(MODELS)

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: %.m Makefile | $(BUILD)
	$(RUMUR) $(RUMUR_FLAGS) $($*_FLAGS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread

$(MODELS): %: $(BUILD)/%
	@echo "checking $@"
	@status=0; timeout $(TIME_LIMIT) $< > $(BUILD)/$@.log 2>&1 || status=$$?; \
	grep -A4 '^State Space Explored' $(BUILD)/$@.log | grep states || true; \
	if [ $$status -eq 124 ]; then echo "$@: not finished within $(TIME_LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(BUILD)/$@.log; then \
	  grep -A2 'error trace for' $(BUILD)/$@.log; echo "$@: FAILED, see $(BUILD)/$@.log"; exit 1; fi; \
	echo "$@: passed"
