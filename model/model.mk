# ============================================================================
# model.mk    Murphi models of the accumulator bank ordering rules
# ============================================================================

MODEL_DIR     := $(BUILD)/model
RUMUR         ?= rumur
MODEL_CC      ?= gcc
MODEL_CFLAGS  := -std=c11 -O2 -mcx16
MODEL_TIMEOUT ?= 300

.PHONY: model model-faults model-sizes

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
# Each run is a copy of a model with one constant or line edited by sed.
# Passing runs use 8 threads. Fault runs use one thread, which searches
# breadth first and so reports the shortest counterexample every time.

MODEL_RUNS   := bank_operations bank_pipeline
MODEL_FAULTS := operations_previous_hit operations_drain_lag_four \
                operations_window_eight pipeline_forward_e1_only \
                pipeline_no_credits pipeline_credit_leak

bank_operations_SOURCE           := model/bank_operations.m
bank_operations_THREADS          := 8

bank_pipeline_SOURCE             := model/bank_pipeline.m
bank_pipeline_THREADS            := 8

operations_full_frame_SOURCE     := model/bank_operations.m
operations_full_frame_EDIT       := s/^  ROWS          : 40;/  ROWS          : 256;/
operations_full_frame_THREADS    := 8

operations_window_nine_SOURCE    := model/bank_operations.m
operations_window_nine_EDIT      := s/^  WINDOW        : 16;/  WINDOW        : 9;/
operations_window_nine_THREADS   := 8

# The first trace is the shortest. Later traces include the add into a slot
# held by a live row, so the run keeps going to collect them.
operations_previous_hit_SOURCE   := model/bank_operations.m
operations_previous_hit_EDIT     := s/^  LAST_ACCEPTED : true;/  LAST_ACCEPTED : false;/
operations_previous_hit_FLAGS    := --max-errors 400
operations_previous_hit_EXPECT   := add into a slot owned by another live row

operations_drain_lag_four_SOURCE := model/bank_operations.m
operations_drain_lag_four_EDIT   := s/^  DRAIN_LAG     : 5;/  DRAIN_LAG     : 4;/
operations_drain_lag_four_EXPECT := add into a row already read by a drain

operations_window_eight_SOURCE   := model/bank_operations.m
operations_window_eight_EDIT     := s/^  WINDOW        : 16;/  WINDOW        : 8;/
operations_window_eight_EXPECT   := add into a slot owned by another live row

pipeline_forward_e1_only_SOURCE  := model/bank_pipeline.m
pipeline_forward_e1_only_EDIT    := s/^  FORWARD_E2   : true;/  FORWARD_E2   : false;/
pipeline_forward_e1_only_EXPECT  := operand undefined after a same-address read and write

pipeline_no_credits_SOURCE       := model/bank_pipeline.m
pipeline_no_credits_EDIT         := s/^  CREDITS      : true;/  CREDITS      : false;/
pipeline_no_credits_EXPECT       := drain slot reaches a full filter buffer and is lost

pipeline_credit_leak_SOURCE      := model/bank_pipeline.m
pipeline_credit_leak_EDIT        := /^        credits := credits + 1;/d
pipeline_credit_leak_EXPECT      := invariant "every drain path slot holds a credit" failed

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

model: $(addprefix model-run-,$(MODEL_RUNS))

model-faults: $(addprefix model-fault-,$(MODEL_FAULTS))

model-sizes: model-run-operations_full_frame model-run-operations_window_nine

# ----------------------------------------------------------------------------
# Build and check
# ----------------------------------------------------------------------------
# A run passes only when the verifier exits with zero and reports no error.
# A fault run passes only when it stops with the expected error. A time-out
# fails both.

$(MODEL_DIR)/%.m: FORCE_MODEL
	@mkdir -p $(MODEL_DIR)
	sed -e '$($*_EDIT)' $($*_SOURCE) > $@
	@if [ -n '$($*_EDIT)' ] && cmp -s $@ $($*_SOURCE); then \
	  echo "model $*: FAIL, the edit changed nothing"; exit 1; \
	fi

$(MODEL_DIR)/%: $(MODEL_DIR)/%.m
	$(RUMUR) --quiet --threads $(or $($*_THREADS),1) $($*_FLAGS) --output $@.c $<
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $@.c -lpthread

model-run-%: $(MODEL_DIR)/%
	@start=$$(date +%s.%N); \
	timeout $(MODEL_TIMEOUT) $< > $<.log 2>&1; rc=$$?; \
	seconds=$$(awk -v s=$$start -v e=$$(date +%s.%N) 'BEGIN { print e - s }'); \
	states=$$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' $<.log | tail -n 1); \
	if [ $$rc -eq 124 ]; then \
	  echo "model $*: FAIL, no result within $(MODEL_TIMEOUT) s"; exit 1; \
	elif [ $$rc -ne 0 ] || ! grep -q 'No error found' $<.log; then \
	  grep -A 2 'error trace for the error' $<.log | grep -v '^ *$$' | head -n 4; \
	  echo "model $*: FAIL (exit $$rc), see $<.log"; exit 1; \
	fi; \
	printf 'model %-28s PASS  %s in %.1f s\n' $* "$$states" $$seconds | tee $<.result

model-fault-%: $(MODEL_DIR)/%
	@start=$$(date +%s.%N); \
	timeout $(MODEL_TIMEOUT) $< > $<.log 2>&1; rc=$$?; \
	seconds=$$(awk -v s=$$start -v e=$$(date +%s.%N) 'BEGIN { print e - s }'); \
	states=$$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' $<.log | tail -n 1); \
	if [ $$rc -eq 124 ]; then \
	  echo "model $*: FAIL, no result within $(MODEL_TIMEOUT) s"; exit 1; \
	elif [ $$rc -eq 0 ] || ! grep -qF '$($*_EXPECT)' $<.log; then \
	  echo "model $*: FAIL, expected error not reported, see $<.log"; exit 1; \
	fi; \
	printf 'model %-28s FAILS AS EXPECTED  %s in %.1f s\n' $* "$$states" $$seconds | tee $<.result

.PHONY: FORCE_MODEL
FORCE_MODEL:

.PRECIOUS: $(MODEL_DIR)/%.m $(MODEL_DIR)/%
