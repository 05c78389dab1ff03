RUMUR ?= rumur
CC := cc
THREADS ?= 2
TIME_LIMIT ?= 300
BUILD ?= ../../build/murphi

MODELS := messages pipeline pipeline_banks

RUMUR_FLAGS := --deadlock-detection off --pack-state off --threads $(THREADS)

# The pipeline model is checked on every run of up to 16 cycles from reset, the
# two-bank copy on every run of up to 15.
pipeline_FLAGS := --bound 16
pipeline_banks_FLAGS := --bound 15

.PHONY: all $(MODELS)
.SECONDARY:

all: $(MODELS)

$(BUILD):
	mkdir -p $@

# Same pipeline with the two queues in two banks, for the round-robin pointer.
# A doorbell is not booked within 15 cycles there, so that cover is left out.
$(BUILD)/pipeline_banks.m: pipeline.m Makefile | $(BUILD)
	sed -e 's/^  BANKS: 1; .*/  BANKS: 2;/' -e '/^cover "doorbell booked its bank"/,+2d' $< > $@
	grep -q '^  BANKS: 2;' $@

$(BUILD)/pipeline_banks.c: $(BUILD)/pipeline_banks.m
	$(RUMUR) $(RUMUR_FLAGS) $(pipeline_banks_FLAGS) --output $@ $<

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
	  grep -A2 'error trace for' $(BUILD)/$@.log; grep 'not hit' $(BUILD)/$@.log; \
	  echo "$@: FAILED, see $(BUILD)/$@.log"; exit 1; fi; \
	echo "$@: passed"
