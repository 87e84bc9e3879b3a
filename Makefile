# ============================================================================
# Makefile    Build, test and sign-off targets for PLYWOOD-BDD
# ============================================================================

SHELL       := /bin/bash
BUILD       ?= build
NUM_CORES   ?= 8
PYTHON      ?= python3

.PHONY: all ci ci-function signoff model vectors bench place clean

all: place

include model/model.mk
include tb/tb.mk
include flow/flow.mk
include scripts/scripts.mk

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# The function checks run first and the flow after them, so that neither slows
# the other's timed runs; each signoff run gets its own output folder.
ci: ci-function ci-place

ci-function:
	signoff run signoff/plywood.toml --only lock,design,bench,coverage,mutants -j 6 --out $(BUILD)/signoff/ci-function

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# From the RTL to the GDS, then the whole sign-off run and the project's own
# scripts. This takes hours and runs outside CI. Stages already built stay,
# so make clean first for a run from nothing.
signoff:
	$(ORFS) finish
	signoff run signoff/plywood.toml -j $(NUM_CORES) --out $(BUILD)/signoff/plywood
	$(MAKE) --no-print-directory -k scripts IR_FOLDER=$(BUILD)/signoff/plywood/ir

clean:
	rm -rf $(BUILD)/*
