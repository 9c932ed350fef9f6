# ===========================================================================
# model.mk : Murphi models of the bank update and frame protocol
# ===========================================================================

MODEL_SOURCE  := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_DIR     ?= build/model
MODEL_NAMES   := frame_protocol bank_update
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
RUMUR         ?= rumur
MODEL_CC      ?= cc
MODEL_CFLAGS  := -std=c11 -O2 -mcx16

# The models step a clock rule that is always enabled, so a drained bank
# stutters by design. Draining is checked by each model's liveness property,
# and deadlock detection only flags a state with no enabled rule.
RUMUR_FLAGS   := --deadlock-detection stuck

MODEL_CHECKS  := $(MODEL_NAMES:%=model-check-%)

# fault configurations, each named MODEL-FAULT
MODEL_FAULTS  := frame_protocol-1 frame_protocol-2 frame_protocol-3 \
                 bank_update-1 bank_update-2 bank_update-3

.PHONY: model model-faults $(MODEL_CHECKS)
.SECONDARY: $(MODEL_NAMES:%=$(MODEL_DIR)/%.c) $(MODEL_NAMES:%=$(MODEL_DIR)/%.verifier)

# ---------------------------------------------------------------------------
# Design configuration
# ---------------------------------------------------------------------------

model: $(MODEL_CHECKS)

$(MODEL_DIR)/%.c: $(MODEL_SOURCE)/%.m
	@mkdir -p $(@D)
	$(RUMUR) --quiet $(RUMUR_FLAGS) --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_DIR)/%.verifier: $(MODEL_DIR)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# A time-out, a crash or a missing summary line fails like a found error.
$(MODEL_CHECKS): model-check-%: $(MODEL_DIR)/%.verifier
	@echo "model $*"
	@timeout $(MODEL_TIMEOUT) $< > $(MODEL_DIR)/$*.log 2>&1 ; status=$$? ; \
	    grep -A3 'error trace for' $(MODEL_DIR)/$*.log ; \
	    grep -A1 'liveness property' $(MODEL_DIR)/$*.log ; \
	    tail -n 1 $(MODEL_DIR)/$*.log ; \
	    if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_DIR)/$*.log ; then \
	        echo "model $* failed (exit $$status), see $(MODEL_DIR)/$*.log" ; exit 1 ; \
	    fi

# ---------------------------------------------------------------------------
# Fault configurations
# ---------------------------------------------------------------------------

# Each fault must be caught, with an error found and the verifier ending
# with exit status 1. One thread gives the shortest counterexample.
model-faults:
	@mkdir -p $(MODEL_DIR)/faults
	@failed=0 ; \
	for fault in $(MODEL_FAULTS) ; do \
	    name=$${fault%-*} ; number=$${fault##*-} ; base=$(MODEL_DIR)/faults/$$fault ; \
	    sed 's/^\(  FAULT *: *\)0;/\1'$$number';/' $(MODEL_SOURCE)/$$name.m > $$base.m ; \
	    grep -q "^  FAULT *: *$$number;" $$base.m || { echo "$$fault: no FAULT constant" ; failed=1 ; continue ; } ; \
	    $(RUMUR) --quiet $(RUMUR_FLAGS) --threads 1 --output $$base.c $$base.m \
	        && $(MODEL_CC) $(MODEL_CFLAGS) -o $$base.verifier $$base.c -lpthread \
	        || { echo "$$fault: does not build" ; failed=1 ; continue ; } ; \
	    timeout $(MODEL_TIMEOUT) $$base.verifier > $$base.log 2>&1 ; status=$$? ; \
	    if [ $$status -eq 1 ] && grep -q 'error(s) found' $$base.log ; then \
	        echo "$$fault: caught, $$(grep -m1 -E 'Assertion failed|Invariant|liveness property' $$base.log \
	            | sed 's/^.*[0-9]: //')" ; \
	    else \
	        echo "$$fault: not caught (exit $$status), see $$base.log" ; failed=1 ; \
	    fi ; \
	done ; \
	exit $$failed
