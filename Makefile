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
include flow/eco.mk
include flow/gds.mk
include flow/views.mk
include eco/eco.mk

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# The function checks run first and the flow after them, so that neither slows
# the other's timed runs; each signoff run gets its own output folder.
ci: ci-function ci-place

ci-function:
	signoff run signoff/plywood.toml --only lock,design,bench,coverage,mutants -j 6 --out $(BUILD)/signoff/ci-function
	$(MAKE) --no-print-directory rev2-source
	signoff run signoff/plywood_eco.toml --only lock,design,bench -j 6 --out $(BUILD)/signoff/ci-function-rev2

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# From the RTL to the GDS of both releases, then the whole sign-off run of
# each configuration and the project's own scripts. ORFS builds the routed
# database (base variant), the ECO stage repairs it (eco variant) and the GDS
# stage adds the seal ring and fill: that is release 1.1. Revision 2 (rev2
# variant) is the metal-only ECO of eco/eco.mk on release 1.1's final
# database. This takes hours and runs outside CI. Stages already built stay,
# so make clean first for a run from nothing. Revision 2 is built while
# release 1.1 is signed off, and its own sign-off run starts once the first
# has written its record. The scripts and the hand-off views run even when
# sign-off fails, and the target then fails with sign-off's status.
SIGNOFF_OUT ?= $(BUILD)/signoff/plywood
SIGNOFF_STATUS = $(BUILD)/signoff/status

.PHONY: signoff-release signoff-release-run signoff-rev2 signoff-rev2-build

signoff:
	$(ORFS) finish
	$(MAKE) --no-print-directory eco
	$(MAKE) --no-print-directory gds FLOW_RESULT=$(FLOW_ECO_RESULT)
	rm -rf $(SIGNOFF_STATUS)
	$(MAKE) --no-print-directory -k -j2 signoff-release signoff-rev2; \
	status=0; for level in release rev2; do \
	  echo "make signoff: $$level $$(cat $(SIGNOFF_STATUS)/$$level 2>/dev/null || echo 'did not finish')"; \
	  test "$$(cat $(SIGNOFF_STATUS)/$$level 2>/dev/null)" = pass || status=1; \
	done; exit $$status

# Release 1.1
signoff-release-run:
	mkdir -p $(SIGNOFF_STATUS)
	signoff run signoff/plywood.toml -j $(NUM_CORES) --record --out $(SIGNOFF_OUT) \
	  && echo pass > $(SIGNOFF_STATUS)/release-run || echo fail > $(SIGNOFF_STATUS)/release-run

signoff-release: signoff-release-run
	status=$$(cat $(SIGNOFF_STATUS)/release-run); \
	$(MAKE) --no-print-directory -k scripts SCRIPTS_RESULTS=$(FLOW_ECO_RESULT) \
	  SCAN_CHAINS=$(FLOW_RESULT)/scan_chains.txt RESET_NETLIST=$(FLOW_ECO_RESULT)/6_final.v \
	  IR_FOLDER=$(SIGNOFF_OUT)/ir \
	  CLOCK_SPEF_SLOW=$(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef \
	  CLOCK_SPEF_FAST=$(SIGNOFF_OUT)/parasitics/fast_1p32V_m40C.spef || status=fail; \
	$(MAKE) --no-print-directory views VIEWS_SPEF_DIR=$(SIGNOFF_OUT)/parasitics \
	  VIEWS_CLOCK_REPORT=$(BUILD)/scripts/clock_report/clock_report.txt || status=fail; \
	echo $$status > $(SIGNOFF_STATUS)/release

# Revision 2: the build needs release 1.1's final database only, the sign-off
# run waits for release 1.1's record
signoff-rev2-build:
	$(MAKE) --no-print-directory rev2

signoff-rev2: signoff-rev2-build signoff-release-run
	mkdir -p $(SIGNOFF_STATUS)
	status=pass; \
	signoff run signoff/plywood_eco.toml -j $(NUM_CORES) --record --out $(REV2_OUT) || status=fail; \
	$(MAKE) --no-print-directory -k rev2-scripts || status=fail; \
	$(MAKE) --no-print-directory rev2-views || status=fail; \
	echo $$status > $(SIGNOFF_STATUS)/rev2

clean:
	rm -rf $(BUILD)/*
