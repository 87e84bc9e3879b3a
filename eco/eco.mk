# ============================================================================
# eco.mk    Revision 2: metal-only ECO on release 1.1
# ============================================================================

REV2_DIR     = $(BUILD)/rev2
REV2_WORK    = $(REV2_DIR)/eco
REV2_RESULT  = $(FLOW_WORK)/results/ihp-sg13g2/plywood/rev2
REV2_START   = $(FLOW_ECO_RESULT)
REV2_THREADS ?= 8
REV2_OUT     ?= $(BUILD)/signoff/plywood-rev2
REV2_PYTHON  ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),$(PYTHON))

# Layers that the ECO may change; every other layer of release 1.1 is held
REV2_CHANGED = Metal1,Via1,Metal2,Via2,Metal3,Via3,Metal4

REV2_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
            $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
            $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
            $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_io.lef \
            $(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef

REV2_ENV = env ECO_START_ODB=$(abspath $(REV2_START))/6_final.odb \
               ECO_START_DEF=$(abspath $(REV2_START))/6_final.def \
               ECO_WORK=$(abspath $(REV2_WORK)) ECO_THREADS=$(REV2_THREADS) \
               ECO_LEFS="$(REV2_LEFS)"

REV2_SOURCES := design.json $(wildcard rtl/*.sv tb/*.sv model/*.py model/*.m tests/cases/*.hex)

.PHONY: rev2-source rev2-synth rev2-eco rev2-gds rev2 check-rev2-digest-fault

# ----------------------------------------------------------------------------
# Patched copy: RTL, model, bench and vectors of revision 2
# ----------------------------------------------------------------------------
# The copy's design.json keeps its own paths for work inside the copy, and
# design_root.json gives them from the project's root for sign-off.
rev2-source: $(REV2_DIR)/design_root.json

$(REV2_DIR)/design_root.json: eco/revision2.patch eco/revision2_design.py $(REV2_SOURCES)
	rm -rf $(REV2_DIR)/rtl $(REV2_DIR)/tb $(REV2_DIR)/model $(REV2_DIR)/tests $(REV2_DIR)/design.json
	mkdir -p $(REV2_DIR)
	cp -r rtl tb model tests design.json $(REV2_DIR)/
	patch -d $(REV2_DIR) -p1 --no-backup-if-mismatch --quiet < eco/revision2.patch
	cd $(REV2_DIR) && $(PYTHON) model/reference.py --selftest && $(PYTHON) model/make_vectors.py
	$(PYTHON) eco/revision2_design.py $(REV2_DIR) > $@

# ----------------------------------------------------------------------------
# Patched synthesis, the reference for equivalence
# ----------------------------------------------------------------------------
rev2-synth: $(REV2_RESULT)/1_2_yosys.v

$(REV2_RESULT)/1_2_yosys.v: $(REV2_DIR)/design_root.json flow/config.mk constraints/flow.sdc
	$(ORFS) FLOW_VARIANT=rev2 VERILOG_FILES="$$(ls $(abspath $(REV2_DIR))/rtl/*.sv | sort | tr '\n' ' ')" synth

# ----------------------------------------------------------------------------
# ECO on release 1.1's final database
# ----------------------------------------------------------------------------
# The start must be release 1.1 as released: its instance places and every
# held layer are compared with the committed digest before any edit. The ECO
# then connects the spares, routes the new wiring in a copy where every other
# wire is held, and splices it into the start.
rev2-eco: $(REV2_RESULT)/6_1_fill.odb

$(REV2_RESULT)/6_1_fill.odb: $(REV2_START)/6_final.odb $(REV2_START)/plywood.gds eco/revision2.py \
                             eco/release_digest.py eco/release_1.1.digest
	mkdir -p $(REV2_WORK) $(REV2_RESULT)
	$(REV2_PYTHON) eco/release_digest.py --check eco/release_1.1.digest --odb $(REV2_START)/6_final.odb \
	  --gds $(REV2_START)/plywood.gds --held all --changeable $(REV2_CHANGED) --threads $(REV2_THREADS) \
	  2>&1 | tee $(REV2_WORK)/digest.log; test $${PIPESTATUS[0]} -eq 0
	for stage in edit route splice; do \
	  $(REV2_ENV) ECO_STAGE=$$stage openroad -python -exit eco/revision2.py > $(REV2_WORK)/$$stage.log 2>&1 \
	    || { tail -20 $(REV2_WORK)/$$stage.log; exit 1; }; \
	  grep '^ECO' $(REV2_WORK)/$$stage.log; \
	done
	cp $(REV2_START)/6_1_fill.sdc $(REV2_RESULT)/6_1_fill.sdc
	cp $(REV2_WORK)/spliced.odb $@

# ----------------------------------------------------------------------------
# Final views, GDS and antenna checks of revision 2
# ----------------------------------------------------------------------------
# Fill is redone on the changed layers only; the seal ring and the fill of
# every held layer come from release 1.1's finished GDS.
rev2-gds: $(REV2_RESULT)/plywood.gds

$(REV2_RESULT)/plywood.gds: $(REV2_RESULT)/6_1_fill.odb eco/finish_gds_eco.py
	$(ORFS) FLOW_VARIANT=rev2 do-6_report do-gds
	cp $(REV2_RESULT)/6_1_fill.sdc $(REV2_RESULT)/6_final.sdc
	$(REV2_PYTHON) eco/finish_gds_eco.py --routed $(REV2_RESULT)/6_final.gds --release $(REV2_START)/plywood.gds \
	  --changed $(REV2_CHANGED) --output $@.part --threads $(REV2_THREADS)
	mv $@.part $@

rev2: rev2-source rev2-synth rev2-gds rev2-antenna

# check_antennas on the routed wires and the stricter deck on the GDS before
# fill; either fails the stage on any violation
rev2-antenna: $(REV2_WORK)/antenna.done

$(REV2_WORK)/antenna.done: $(REV2_RESULT)/plywood.gds eco/check_antennas.tcl
	ANTENNA_ODB=$(abspath $(REV2_RESULT))/6_final.odb ANTENNA_REPORT=$(abspath $(REV2_WORK))/antenna.rpt \
	  openroad -no_init -no_splash -threads $(REV2_THREADS) -exit eco/check_antennas.tcl 2>&1 | tee $(REV2_WORK)/check_antennas.log; \
	  test $${PIPESTATUS[0]} -eq 0
	$(MAKE) --no-print-directory antenna-strict ANTENNA_GDS=$(REV2_RESULT)/6_final.gds SCRIPTS_BUILD=$(REV2_DIR)/scripts
	touch $@

# ----------------------------------------------------------------------------
# Project scripts and hand-off views of revision 2
# ----------------------------------------------------------------------------
# As for release 1.1, on the revision 2 database and sign-off's extraction of
# it. The stricter antenna deck has run in the ECO stage. The spare check
# counts the used spares apart, and the clock report must match release
# 1.1's within 10 ps, since no clock net changes.
REV2_SCRIPTS = $(REV2_DIR)/scripts
REV2_SCRIPT_VARS = SCRIPTS_BUILD=$(REV2_SCRIPTS) SCRIPTS_RESULTS=$(REV2_RESULT) \
                   SCAN_CHAINS=$(FLOW_RESULT)/scan_chains.txt RESET_NETLIST=$(REV2_RESULT)/6_final.v \
                   IR_FOLDER=$(REV2_OUT)/ir \
                   CLOCK_SPEF_SLOW=$(REV2_OUT)/parasitics/slow_1p08V_125C.spef \
                   CLOCK_SPEF_FAST=$(REV2_OUT)/parasitics/fast_1p32V_m40C.spef \
                   SPARES_ARGS="--used eco/revision2_spares.txt"

.PHONY: rev2-scripts rev2-views rev2-compare-clocks check-rev2-clocks-fault

rev2-scripts:
	status=0; \
	$(MAKE) --no-print-directory -k reset-sim clock-report hold-area utilization current-density \
	  scan-flush spares $(REV2_SCRIPT_VARS) || status=1; \
	$(MAKE) --no-print-directory rev2-compare-clocks || status=1; \
	$(MAKE) --no-print-directory rev2-spare-table || status=1; \
	exit $$status

rev2-compare-clocks:
	$(PYTHON) eco/compare_clocks.py --release $(BUILD)/scripts/clock_report/clock_report.txt \
	  --revision $(REV2_SCRIPTS)/clock_report/clock_report.txt

rev2-views:
	$(MAKE) --no-print-directory views VIEWS_RESULT=$(REV2_RESULT) VIEWS_OUT=$(BUILD)/views_rev2 \
	  VIEWS_SPEF_DIR=$(REV2_OUT)/parasitics VIEWS_CLOCK_REPORT=$(REV2_SCRIPTS)/clock_report/clock_report.txt

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------
# The digest check must refuse a start with one instance moved and a box
# added on TopMetal1, and the clock comparison a report with one arrival
# moved by 20 ps.
REV2_FAULT = $(REV2_DIR)/fault

check-rev2-clocks-fault:
	@mkdir -p $(REV2_FAULT)
	sed '0,/ 2\.859 /s// 2.879 /' $(BUILD)/scripts/clock_report/clock_report.txt > $(REV2_FAULT)/clock_report.txt
	@$(PYTHON) eco/compare_clocks.py --release $(BUILD)/scripts/clock_report/clock_report.txt \
	  --revision $(REV2_FAULT)/clock_report.txt > $(REV2_FAULT)/compare.log 2>&1; status=$$?; cat $(REV2_FAULT)/compare.log; \
	if [ $$status -eq 0 ]; then echo "$@: FAIL, the bad input passed"; exit 1; fi; \
	echo "$@: FAILS AS EXPECTED (exit $$status)"

check-rev2-digest-fault: $(REV2_FAULT)/moved.odb $(REV2_FAULT)/added.gds
	@$(REV2_PYTHON) eco/release_digest.py --check eco/release_1.1.digest --odb $(REV2_FAULT)/moved.odb \
	  --gds $(REV2_FAULT)/added.gds --held all --changeable $(REV2_CHANGED) --threads $(REV2_THREADS) \
	  > $(REV2_FAULT)/digest.log 2>&1; status=$$?; grep -E 'FAIL|NOTE|PASS' $(REV2_FAULT)/digest.log; \
	if [ $$status -eq 0 ]; then echo "$@: FAIL, the changed start passed"; exit 1; fi; \
	for text in 'instance places differ' 'TopMetal1 126/0 differs'; do \
	  grep -qF "$$text" $(REV2_FAULT)/digest.log || { echo "$@: FAIL, '$$text' not reported"; exit 1; }; \
	done; echo "$@: FAILS AS EXPECTED (exit $$status)"

$(REV2_FAULT)/moved.odb: $(REV2_START)/6_final.odb
	@mkdir -p $(REV2_FAULT)
	echo 'read_db $(abspath $<); set inst [[ord::get_db_block] findInst _22156_]; \
	  lassign [$$inst getLocation] x y; $$inst setLocation [expr {$$x + 480}] $$y; write_db $(abspath $@)' \
	  > $(REV2_FAULT)/move.tcl
	openroad -no_init -no_splash -exit $(REV2_FAULT)/move.tcl > $(REV2_FAULT)/move.log 2>&1

$(REV2_FAULT)/added.gds: $(REV2_START)/plywood.gds
	@mkdir -p $(REV2_FAULT)
	$(REV2_PYTHON) -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
	  layout.top_cell().shapes(layout.layer(126, 0)).insert(db.Box(100000, 100000, 110000, 110000)); \
	  layout.write(sys.argv[2])' $< $@

check-rev2-spares-fault:
	@mkdir -p $(REV2_FAULT)
	grep -vx 'spare_south_g7_nand2_1' eco/revision2_spares.txt > $(REV2_FAULT)/used_missing.txt
	$(call expect_failure,$(PYTHON) scripts/check_spares.py --odb $(REV2_RESULT)/6_final.odb \
	  --chains $(FLOW_RESULT)/scan_chains.txt --used $(REV2_FAULT)/used_missing.txt,$(REV2_FAULT)/spares.log,spare_south_g7_nand2_1 not listed)

# ----------------------------------------------------------------------------
# Spare table and picture of revision 2
# ----------------------------------------------------------------------------
.PHONY: rev2-spare-table rev2-picture

rev2-spare-table: $(REV2_DIR)/spare_table_rev2.csv

$(REV2_DIR)/spare_table_rev2.csv: $(REV2_RESULT)/6_final.odb eco/spare_table_rev2.py eco/revision2.py \
                                  flow/views/spare_table.py
	$(PYTHON) eco/spare_table_rev2.py --odb $< --csv $@

rev2-picture:
	PICTURE_ODB=$(abspath $(REV2_RESULT))/6_final.odb PICTURE=$(abspath $(REV2_DIR))/rev2_branches.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit eco/picture.tcl

# ----------------------------------------------------------------------------
# Revision 2 bench on release 1.1
# ----------------------------------------------------------------------------
# The revision 2 bench must fail on release 1.1's RTL and on its final
# netlist: the first run keeps the patched bench and vectors with release
# 1.1's RTL files, the second points the netlists at release 1.1's results.
check-rev2-bench-on-release: $(REV2_DIR)/design_root.json
	$(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); d["files"] = json.load(open("design.json"))["files"]; \
	  json.dump(d, open(sys.argv[2], "w"), indent=2)' $(REV2_DIR)/design_root.json $(REV2_DIR)/design_release_rtl.json
	@signoff run signoff/plywood_eco.toml --only bench -j $(NUM_CORES) -D design=$(REV2_DIR)/design_release_rtl.json \
	  --out $(REV2_FAULT)/bench_release_rtl > $(REV2_FAULT)/bench_release_rtl.log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL)|fail ' $(REV2_FAULT)/bench_release_rtl.log | head -20; \
	if [ $$status -eq 0 ]; then echo "$@: FAIL, the revision 2 bench passed on release 1.1's RTL"; exit 1; fi
	@signoff run signoff/plywood_eco.toml --only gatesim -j $(NUM_CORES) -D results=$(FLOW_ECO_RESULT) \
	  --out $(REV2_FAULT)/gatesim_release > $(REV2_FAULT)/gatesim_release.log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL)|fail ' $(REV2_FAULT)/gatesim_release.log | head -20; \
	if [ $$status -eq 0 ]; then echo "$@: FAIL, the revision 2 bench passed on release 1.1's netlists"; exit 1; fi
	@echo "$@: FAILS AS EXPECTED on release 1.1's RTL and netlists"
