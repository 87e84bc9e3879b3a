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
FLOW_REPORT  = $(FLOW_WORK)/reports/ihp-sg13g2/plywood/base
EARLY_OUT   ?= $(BUILD)/signoff/flow-early

# ORFS stages must run one after another; -j1 keeps an outer make -j out of them.
ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
         DESIGN_CONFIG=$(FLOW_CONFIG) \
         WORK_HOME=$(abspath $(FLOW_WORK)) \
         NUM_CORES=$(NUM_CORES) \
         $(FLOW_ARGS)

.PHONY: synth floorplan place check-floorplan check-spares ci-place timing-place picture-place picture-spares picture-route

synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) place

# Placed design and flow settings against the floorplan and scan targets
check-floorplan:
	$(PYTHON) scripts/check_floorplan.py --odb $(FLOW_RESULT)/3_place.odb \
	  --config $(FLOW_CONFIG) --pads flow/pads.txt

# Spare groups of the placed design against the plan
check-spares:
	$(PYTHON) scripts/check_spares.py --odb $(FLOW_RESULT)/3_place.odb

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# From an empty build folder through placement, then the early sign-off run on
# the placed database, the floorplan check and the spare check. Any failure
# stops the target.
ci-place:
	rm -rf $(addprefix $(FLOW_WORK)/,results logs reports objects)
	$(ORFS) place
	signoff run signoff/plywood.toml --early $(FLOW_RESULT)/3_place.odb --out $(EARLY_OUT)
	$(MAKE) --no-print-directory check-floorplan
	$(MAKE) --no-print-directory check-spares

# ----------------------------------------------------------------------------
# Placement reports
# ----------------------------------------------------------------------------
# Slack by path group at the slow corner, against the flow's SDC and against
# the func sign-off SDC
timing-place:
	for mode in flow func; do \
	  PLACE_ODB=$(abspath $(FLOW_RESULT))/3_place.odb \
	  TIMING_SDC=$(abspath constraints)/$$mode.sdc \
	  TIMING_REPORT=$(abspath $(FLOW_REPORT))/3_timing_$$mode.rpt \
	  openroad -no_init -threads $(NUM_CORES) -exit flow/place_timing.tcl || exit 1; \
	done

# Layout picture of the placed chip
picture-place:
	PLACE_ODB=$(abspath $(FLOW_RESULT))/3_place.odb PICTURE=$(abspath $(FLOW_WORK))/plywood_placed.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/place_picture.tcl

# Routed chip with the spare groups highlighted, from the final database
PICTURE_ODB ?= $(FLOW_WORK)/results/ihp-sg13g2/plywood/eco/6_final.odb
picture-spares:
	PICTURE_ODB=$(abspath $(PICTURE_ODB)) PICTURE=$(abspath $(FLOW_WORK))/plywood_spares.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/spare_picture.tcl

# Routed chip as the viewer shows it, from the final database
picture-route:
	PICTURE_ODB=$(abspath $(PICTURE_ODB)) PICTURE=$(abspath $(FLOW_WORK))/plywood_routed.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/route_picture.tcl

# Any other ORFS target, for example flow-clean_place or flow-gui_place
flow-%:
	$(ORFS) $*
