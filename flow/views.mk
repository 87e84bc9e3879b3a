# ============================================================================
# views.mk    Hand-off views of the signed-off chip
# ============================================================================

VIEWS_RESULT       ?= $(FLOW_WORK)/results/ihp-sg13g2/plywood/eco
VIEWS_SPEF_DIR     ?= $(BUILD)/signoff/plywood/parasitics
VIEWS_CLOCK_REPORT ?= $(BUILD)/scripts/clock_report/clock_report.txt
VIEWS_OUT          ?= $(BUILD)/views
VIEWS_FAULT        ?= $(BUILD)/views_fault
VIEWS_PYTHON       ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),$(PYTHON))
VIEWS_LABEL        ?= $(VIEWS_RESULT)/6_final.odb

VIEWS_ODB      = $(VIEWS_RESULT)/6_final.odb
VIEWS_WORK     = $(VIEWS_OUT)/work
VIEWS_CORNERS  = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEWS_MODES    = func shift
VIEWS_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
VIEWS_SRAM     = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
VIEWS_FILES    = plywood.gds plywood.v plywood_pg.v plywood.lef $(VIEWS_MODES:%=plywood_%.sdc) \
                 $(VIEWS_CORNERS:%=plywood_%.spef) $(VIEWS_CORNERS:%=plywood_%.lib) \
                 pads.csv pads.rst spares.csv clock_to_out.txt clock_to_out.rst clock_report.txt

VIEWS_STEP     = flow/views/step.sh
VIEWS_ENV      = env VIEWS_OUT=$(abspath $(VIEWS_OUT)) VIEWS_WORK=$(abspath $(VIEWS_WORK)) \
                 VIEWS_ODB=$(abspath $(VIEWS_ODB)) VIEWS_CONSTRAINTS=$(abspath constraints)
VIEWS_OPENROAD = openroad -no_init -no_splash -threads 4 -exit
VIEWS_STA      = sta -no_init -no_splash -threads 4 -exit

.PHONY: views views-copy views-write views-read views-tables check-views-fault

# Every view comes from one database, so the folder is built anew each time.
# The work folder keeps the logs, the model SDCs and the LEF cells.
views: views-tables
	@for view in $(VIEWS_FILES); do \
	  test -s $(VIEWS_OUT)/$$view || { echo "views: FAIL, $(VIEWS_OUT)/$$view is missing or empty"; exit 1; }; \
	done
	@echo "views: PASS, $(VIEWS_OUT) from $(VIEWS_ODB)"

# ----------------------------------------------------------------------------
# Copies of the finished GDS, sign-off's extraction and the clock report
# ----------------------------------------------------------------------------
views-copy:
	rm -rf $(VIEWS_OUT)
	mkdir -p $(VIEWS_WORK)
	@for file in $(VIEWS_ODB) $(VIEWS_RESULT)/plywood.gds $(VIEWS_CORNERS:%=$(VIEWS_SPEF_DIR)/%.spef) $(VIEWS_CLOCK_REPORT); do \
	  test -s $$file || { echo "views: FAIL, $$file is missing or empty"; exit 1; }; \
	done
	cp $(VIEWS_RESULT)/plywood.gds $(VIEWS_OUT)/plywood.gds
	for corner in $(VIEWS_CORNERS); do \
	  cp $(VIEWS_SPEF_DIR)/$$corner.spef $(VIEWS_OUT)/plywood_$$corner.spef || exit 1; \
	done
	cp $(VIEWS_CLOCK_REPORT) $(VIEWS_OUT)/clock_report.txt

# ----------------------------------------------------------------------------
# Netlists, abstract, constraints and timing models from the database
# ----------------------------------------------------------------------------
views-write: views-copy
	$(VIEWS_STEP) "netlists and LEF abstract" $(VIEWS_WORK)/write_views.log \
	  $(VIEWS_ENV) $(VIEWS_OPENROAD) flow/views/write_views.tcl
	for mode in $(VIEWS_MODES); do \
	  $(VIEWS_STEP) "$$mode constraints" $(VIEWS_WORK)/write_sdc_$$mode.log \
	    $(VIEWS_ENV) VIEWS_MODE=$$mode $(VIEWS_OPENROAD) flow/views/write_sdc.tcl || exit 1; \
	done
	for corner in $(VIEWS_CORNERS); do \
	  $(VIEWS_STEP) "timing model $$corner" $(VIEWS_WORK)/timing_model_$$corner.log \
	    $(VIEWS_ENV) VIEWS_CORNER=$$corner VIEWS_SPEF=$(abspath $(VIEWS_OUT))/plywood_$$corner.spef \
	    VIEWS_MODEL_SDC=$(abspath $(VIEWS_WORK))/plywood_func_model.sdc \
	    $(VIEWS_OPENROAD) flow/views/timing_model.tcl || exit 1; \
	done

# ----------------------------------------------------------------------------
# Each view read by a tool other than its writer
# ----------------------------------------------------------------------------
# sta links the netlist and reads each corner's SPEF and each mode's SDC.
# yosys links the netlist against the Liberty cells and the supply netlist
# against the LEF cells, because the cell Liberty has no supply pins. OpenROAD
# reads the abstract and the models, KLayout the GDS.
views-read: views-write
	for corner in $(VIEWS_CORNERS); do \
	  for mode in $(VIEWS_MODES); do \
	    $(VIEWS_STEP) "sta reads $$corner $$mode" $(VIEWS_WORK)/check_timing_$${corner}_$$mode.log \
	      $(VIEWS_ENV) VIEWS_CORNER=$$corner VIEWS_MODE=$$mode $(VIEWS_STA) flow/views/check_timing.tcl || exit 1; \
	  done; \
	done
	$(VIEWS_STEP) "yosys links plywood.v" $(VIEWS_WORK)/check_netlist.log \
	  yosys -q -p "read_liberty -lib $(VIEWS_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib; \
	    read_liberty -lib $(VIEWS_PLATFORM)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib; \
	    read_liberty -lib $(VIEWS_SRAM)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib; \
	    read_verilog $(VIEWS_OUT)/plywood.v; hierarchy -check -top plywood"
	$(PYTHON) flow/views/lef_cells.py --output $(VIEWS_WORK)/lef_cells.v \
	  $(VIEWS_PLATFORM)/lef/sg13g2_stdcell.lef $(VIEWS_PLATFORM)/lef/sg13g2_io.lef \
	  $(VIEWS_SRAM)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
	$(VIEWS_STEP) "yosys links plywood_pg.v" $(VIEWS_WORK)/check_netlist_pg.log \
	  yosys -q -p "read_verilog -lib $(VIEWS_WORK)/lef_cells.v; \
	    read_verilog $(VIEWS_OUT)/plywood_pg.v; hierarchy -check -top plywood"
	$(VIEWS_STEP) "OpenROAD reads the LEF and Liberty views" $(VIEWS_WORK)/check_abstract.log \
	  $(VIEWS_ENV) $(VIEWS_OPENROAD) flow/views/check_abstract.tcl
	$(VIEWS_STEP) "KLayout reads the GDS" $(VIEWS_WORK)/check_gds.log \
	  $(VIEWS_PYTHON) flow/views/check_gds.py --gds $(VIEWS_OUT)/plywood.gds

# ----------------------------------------------------------------------------
# Pad list, spare table and clock-to-out band
# ----------------------------------------------------------------------------
views-tables: views-read
	$(VIEWS_STEP) "pad list" $(VIEWS_WORK)/pad_list.log \
	  $(PYTHON) flow/views/pad_list.py --odb $(VIEWS_ODB) --sdc $(VIEWS_OUT) --database "$(VIEWS_LABEL)" \
	  --csv $(VIEWS_OUT)/pads.csv --rst $(VIEWS_OUT)/pads.rst
	$(VIEWS_STEP) "spare table" $(VIEWS_WORK)/spare_table.log \
	  $(PYTHON) flow/views/spare_table.py --odb $(VIEWS_ODB) --database "$(VIEWS_LABEL)" \
	  --csv $(VIEWS_OUT)/spares.csv
	for band in slow_1p08V_125C:max fast_1p32V_m40C:min; do \
	  corner=$${band%:*}; \
	  $(VIEWS_STEP) "clock-to-out $$corner" $(VIEWS_WORK)/clock_to_out_$$corner.log \
	    $(VIEWS_ENV) VIEWS_CORNER=$$corner VIEWS_DELAY=$${band#*:} \
	    VIEWS_SPEF=$(abspath $(VIEWS_OUT))/plywood_$$corner.spef VIEWS_SDC=$(abspath $(VIEWS_OUT))/plywood_func.sdc \
	    VIEWS_TABLE=$(abspath $(VIEWS_WORK))/clock_to_out_$$corner.tsv \
	    $(VIEWS_OPENROAD) flow/views/clock_to_out.tcl || exit 1; \
	done
	$(PYTHON) flow/views/clock_to_out.py --database "$(VIEWS_LABEL)" \
	  --slow $(VIEWS_WORK)/clock_to_out_slow_1p08V_125C.tsv --fast $(VIEWS_WORK)/clock_to_out_fast_1p32V_m40C.tsv \
	  --text $(VIEWS_OUT)/clock_to_out.txt --rst $(VIEWS_OUT)/clock_to_out.rst

# ----------------------------------------------------------------------------
# Bad input
# ----------------------------------------------------------------------------
# Sign-off's typical SPEF is cut after its name map, so that the copy holds
# data but no net. The sta session must reject it and the target must fail.
check-views-fault:
	@mkdir -p $(VIEWS_FAULT)/parasitics
	cp $(VIEWS_SPEF_DIR)/slow_1p08V_125C.spef $(VIEWS_SPEF_DIR)/fast_1p32V_m40C.spef $(VIEWS_FAULT)/parasitics/
	sed '/^\*D_NET/,$$d' $(VIEWS_SPEF_DIR)/typ_1p20V_25C.spef > $(VIEWS_FAULT)/parasitics/typ_1p20V_25C.spef
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) views VIEWS_SPEF_DIR=$(VIEWS_FAULT)/parasitics VIEWS_OUT=$(VIEWS_FAULT)/views \
	  > $(VIEWS_FAULT)/views.log 2>&1; status=$$?; tail -n 12 $(VIEWS_FAULT)/views.log; \
	if [ $$status -eq 0 ]; then echo "$@: FAIL, the bad input passed"; exit 1; fi; \
	grep -q 'views: FAIL, .*typ_1p20V_25C' $(VIEWS_FAULT)/views.log || { echo "$@: FAIL, the cut SPEF was not reported"; exit 1; }; \
	echo "$@: FAILS AS EXPECTED (exit $$status)"
