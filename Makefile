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
include tb/rate.mk
include flow/flow.mk
include scripts/scripts.mk
include flow/eco.mk
include flow/gds.mk
include flow/views.mk

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# The function checks run first and the flow after them, so that neither slows
# the other's timed runs; each signoff run gets its own output folder. The
# recommended-rule check is shown failing on its bad input, and the routing
# stages' antenna margin is checked on the kit's LEFs and shown failing on a
# bad one; these need no build.
ci: ci-function rate check-drc-recommended-fault check-antenna-margin check-antenna-margin-fault ci-place

ci-function:
	signoff run signoff/plywood.toml --only lock,design,bench,coverage,mutants -j 6 --out $(BUILD)/signoff/ci-function

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# From the RTL to the GDS, then the whole sign-off run and the project's own
# scripts. ORFS builds the routed database (base variant), the ECO stage
# repairs it (eco variant) and the GDS stage adds the seal ring and fill. This
# takes hours and runs outside CI. Stages already built stay, so make clean
# first for a run from nothing. The scripts and the hand-off views run even
# when sign-off fails, and the target then fails with sign-off's status.
SIGNOFF_OUT ?= $(BUILD)/signoff/plywood

signoff:
	$(ORFS) finish
	$(MAKE) --no-print-directory eco
	$(MAKE) --no-print-directory gds FLOW_RESULT=$(FLOW_ECO_RESULT)
	status=0; \
	signoff run signoff/plywood.toml -j $(NUM_CORES) --record --out $(SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory -k scripts SCRIPTS_RESULTS=$(FLOW_ECO_RESULT) \
	  SCAN_CHAINS=$(FLOW_RESULT)/scan_chains.txt RESET_NETLIST=$(FLOW_ECO_RESULT)/6_final.v \
	  IR_FOLDER=$(SIGNOFF_OUT)/ir \
	  CLOCK_SPEF_SLOW=$(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef \
	  CLOCK_SPEF_FAST=$(SIGNOFF_OUT)/parasitics/fast_1p32V_m40C.spef || status=1; \
	$(MAKE) --no-print-directory views VIEWS_SPEF_DIR=$(SIGNOFF_OUT)/parasitics \
	  VIEWS_CLOCK_REPORT=$(BUILD)/scripts/clock_report/clock_report.txt || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)/*
