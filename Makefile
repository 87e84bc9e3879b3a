# ============================================================================
# Makefile    Build, test and sign-off targets for PLYWOOD-BDD
# ============================================================================

SHELL       := /bin/bash
BUILD       ?= build
NUM_CORES   ?= 8
PYTHON      ?= python3

.PHONY: all test model vectors bench flow place signoff clean

all: place

include model/model.mk
include tb/tb.mk
include flow/flow.mk
include scripts/scripts.mk

clean:
	rm -rf $(BUILD)/*
