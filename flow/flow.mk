# ============================================================================
# flow.mk    ORFS synthesis, floorplan and placement targets
# ============================================================================

ifndef FLOW_HOME
$(error FLOW_HOME must point at the OpenROAD-flow-scripts flow directory)
endif

NUM_CORES   ?= 8
FLOW_WORK   ?= $(BUILD)/flow
FLOW_CONFIG := $(abspath flow/config.mk)
FLOW_ARGS   ?=
FLOW_RESULT  = $(FLOW_WORK)/results/ihp-sg13g2/plywood/base

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
         DESIGN_CONFIG=$(FLOW_CONFIG) \
         WORK_HOME=$(abspath $(FLOW_WORK)) \
         NUM_CORES=$(NUM_CORES) \
         $(FLOW_ARGS)

.PHONY: synth floorplan place check-floorplan

synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) place

check-floorplan:
	$(PYTHON) scripts/check_floorplan.py --odb $(FLOW_RESULT)/3_place.odb \
	  --config $(FLOW_CONFIG) --pads flow/pads.txt

# Any other ORFS target, for example flow-clean_place or flow-gui_place
flow-%:
	$(ORFS) $*
