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

# ----------------------------------------------------------------------------
# Antenna margin
# ----------------------------------------------------------------------------
# The routing stages' antenna margin (antenna_margin.tcl) applied and restored
# on the kit's LEFs, and shown failing on a cell LEF with a pin whose
# diffusion lies below the step of the kit's diffusion-dependent ratios,
# which the margin cannot lower.
ANTENNA_MARGIN_WORK = $(BUILD)/antenna_margin
ORFS_MARGIN = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_CONFIG) \
                WORK_HOME=$(abspath $(ANTENNA_MARGIN_WORK)) RUN_SCRIPT=$(abspath flow/antenna_margin_check.tcl)

.PHONY: check-antenna-margin check-antenna-margin-fault

check-antenna-margin:
	@mkdir -p $(ANTENNA_MARGIN_WORK)
	$(ORFS_MARGIN) RUN_LOG_NAME_STEM=antenna_margin run > $(ANTENNA_MARGIN_WORK)/pass.log 2>&1 || true
	@grep "^antenna-margin:" $(ANTENNA_MARGIN_WORK)/pass.log || echo "antenna-margin: no verdict in the log"
	@grep -q "^antenna-margin: PASS" $(ANTENNA_MARGIN_WORK)/pass.log

check-antenna-margin-fault:
	@mkdir -p $(ANTENNA_MARGIN_WORK)
	sed '0,/ANTENNADIFFAREA [0-9.]*/s//ANTENNADIFFAREA 0.1/' $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	  > $(ANTENNA_MARGIN_WORK)/small_diffusion.lef
	@grep -q "ANTENNADIFFAREA 0.1 " $(ANTENNA_MARGIN_WORK)/small_diffusion.lef
	$(ORFS_MARGIN) SC_LEF=$(abspath $(ANTENNA_MARGIN_WORK))/small_diffusion.lef RUN_LOG_NAME_STEM=antenna_margin_fault run \
	  > $(ANTENNA_MARGIN_WORK)/fault.log 2>&1 || true
	@if grep -q "FLW-0980.*0.1 um2 of diffusion" $(ANTENNA_MARGIN_WORK)/fault.log && \
	    ! grep -q "^antenna-margin: PASS" $(ANTENNA_MARGIN_WORK)/fault.log; then \
	  echo "check-antenna-margin-fault: the margin check failed on the small diffusion, as it must"; \
	else echo "check-antenna-margin-fault: the margin check did not fail on the small diffusion"; exit 1; fi
