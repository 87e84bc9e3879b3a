# ============================================================================
# scripts.mk    The project's own measurements beside sign-off
# ============================================================================

SCRIPTS_BUILD   ?= $(BUILD)/scripts
SCRIPTS_RESULTS ?= $(FLOW_WORK)/results/ihp-sg13g2/plywood/base
FINAL_ODB       ?= $(SCRIPTS_RESULTS)/6_final.odb

RESET_NETLIST   ?=
CLOCK_ODB       ?= $(FINAL_ODB)
CLOCK_SPEF_SLOW ?=
CLOCK_SPEF_FAST ?=
HOLD_ODB        ?= $(FINAL_ODB)
UTILIZATION_ODB ?= $(FINAL_ODB)
IR_FOLDER       ?= $(BUILD)/signoff/plywood/ir
SCAN_NETLIST    ?= $(SCRIPTS_RESULTS)/6_final.v
SCAN_CHAINS     ?= $(SCRIPTS_RESULTS)/scan_chains.txt
SPARES_ARGS     ?=

.PHONY: scripts reset-sim clock-report hold-area utilization current-density scan-flush spares \
        scripts-faults check-reset-sim-fault check-clock-report-fault check-hold-area-fault \
        check-hold-area-name-fault check-utilization-fault check-scan-flush-fault check-spares-fault

# ----------------------------------------------------------------------------
# Measurements
# ----------------------------------------------------------------------------
# Each target fails when its figure misses the target or the script cannot
# run. RESET_NETLIST empty simulates the RTL of design.json.

scripts: rate reset-sim clock-report hold-area utilization current-density scan-flush spares antenna-strict drc-recommended power-breakdown power-idle

reset-sim:
	$(PYTHON) scripts/reset_sim.py --build $(SCRIPTS_BUILD)/reset_sim \
	  $(if $(RESET_NETLIST),--netlist $(RESET_NETLIST))

clock-report:
	$(PYTHON) scripts/clock_report.py --odb $(CLOCK_ODB) \
	  --output $(SCRIPTS_BUILD)/clock_report/clock_report.txt \
	  $(if $(CLOCK_SPEF_SLOW),--spef-slow $(CLOCK_SPEF_SLOW)) \
	  $(if $(CLOCK_SPEF_FAST),--spef-fast $(CLOCK_SPEF_FAST))

hold-area:
	$(PYTHON) scripts/hold_area.py --odb $(HOLD_ODB)

utilization:
	$(PYTHON) scripts/utilization.py --odb $(UTILIZATION_ODB)

current-density:
	$(PYTHON) scripts/current_density.py --ir $(IR_FOLDER) --odb $(FINAL_ODB)

scan-flush:
	$(PYTHON) scripts/scan_flush.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
	  --build $(SCRIPTS_BUILD)/scan_flush

spares:
	$(PYTHON) scripts/check_spares.py --odb $(FINAL_ODB) --chains $(SCAN_CHAINS) $(SPARES_ARGS)

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------
# Each of these passes only when its script fails on a bad input with the
# expected message. current_density is shown failing on a hand-made file,
# which is not kept.

# $(1) command, $(2) log, $(3) text the failure must print
define expect_failure
	@mkdir -p $(dir $(2))
	@$(1) > $(2) 2>&1; status=$$?; cat $(2); \
	if [ $$status -eq 0 ]; then echo "$@: FAIL, the bad input passed"; exit 1; fi; \
	if ! grep -qF '$(3)' $(2); then echo "$@: FAIL, '$(3)' not reported"; exit 1; fi; \
	echo "$@: FAILS AS EXPECTED (exit $$status)"
endef

scripts-faults: check-reset-sim-fault check-clock-report-fault check-hold-area-fault \
                check-hold-area-name-fault check-utilization-fault check-scan-flush-fault check-spares-fault \
                check-power-breakdown-fault check-power-idle-fault check-rate-fault \
                check-drc-recommended-fault

# The status register loses its reset in a copy of the synthesized netlist
$(SCRIPTS_BUILD)/fault/reset_lost.v: $(SCRIPTS_RESULTS)/1_2_yosys.v
	@mkdir -p $(dir $@)
	sed -e '/u_status\.status\$$_DFF_PN0_ /,/);/ s/\.RESET_B([^)]*)/.RESET_B(1'"'"'b1)/' $< > $@
	@! cmp -s $< $@ || { echo "reset_lost.v: the edit changed nothing"; exit 1; }

check-reset-sim-fault: $(SCRIPTS_BUILD)/fault/reset_lost.v
	$(call expect_failure,$(PYTHON) scripts/reset_sim.py --netlist $< --build $(SCRIPTS_BUILD)/fault/reset_sim,$(SCRIPTS_BUILD)/fault/reset_sim.log,status not at its reset value 0)

# The placed database has no clock tree and no hold buffers
check-clock-report-fault:
	$(call expect_failure,$(PYTHON) scripts/clock_report.py --odb $(SCRIPTS_RESULTS)/3_place.odb --output $(SCRIPTS_BUILD)/fault/clock_report/clock_report.txt,$(SCRIPTS_BUILD)/fault/clock_report.log,has no built clock tree)

check-hold-area-fault:
	$(call expect_failure,$(PYTHON) scripts/hold_area.py --odb $(SCRIPTS_RESULTS)/3_place.odb,$(SCRIPTS_BUILD)/fault/hold_area.log,has no clock tree)

# A copy of the hold database in which the first hold buffer is named
# hold_eco_<N>, as a tool that puts an underscore before its counter would
# name the ECO's delay cells
$(SCRIPTS_BUILD)/fault/hold_renamed.odb: $(HOLD_ODB)
	@mkdir -p $(dir $@)
	printf '%s\n' 'read_db $(abspath $<)' \
	  'foreach inst [[ord::get_db_block] getInsts] { if {[regexp {^hold(\d+)$$} [$$inst getName] -> number]} { $$inst rename hold_eco_$$number; break } }' \
	  'write_db $(abspath $@)' | openroad -no_init -no_splash -exit

check-hold-area-name-fault: $(SCRIPTS_BUILD)/fault/hold_renamed.odb
	$(call expect_failure,$(PYTHON) scripts/hold_area.py --odb $<,$(SCRIPTS_BUILD)/fault/hold_renamed.log,instances named hold but matching neither)

# The floorplan database holds cells that are not placed yet
check-utilization-fault:
	$(call expect_failure,$(PYTHON) scripts/utilization.py --odb $(SCRIPTS_RESULTS)/2_1_floorplan.odb,$(SCRIPTS_BUILD)/fault/utilization.log,cells not placed)

# The third flop of chain 1 loses its scan input to a constant 0
$(SCRIPTS_BUILD)/fault/scan_cut.v: $(SCAN_NETLIST) $(SCAN_CHAINS)
	@mkdir -p $(dir $@)
	flop=$$(awk '/^chain 1 /{ getline; getline; getline; print; exit }' $(SCAN_CHAINS)); \
	awk -v name="$$flop" 'index($$0, "\\" name " ") { inside = 1 } \
	  inside && /\.SCD\(/ { sub(/\.SCD\([^)]*\)/, ".SCD(1'"'"'b0)"); inside = 0 } { print }' $< > $@
	@! cmp -s $< $@ || { echo "scan_cut.v: the edit changed nothing"; exit 1; }

check-scan-flush-fault: $(SCRIPTS_BUILD)/fault/scan_cut.v
	$(call expect_failure,$(PYTHON) scripts/scan_flush.py --netlist $< --chains $(SCAN_CHAINS) --build $(SCRIPTS_BUILD)/fault/scan_flush,$(SCRIPTS_BUILD)/fault/scan_flush.log,SCAN_FLUSH ERROR chain 1)

# A copy of the final database loses the first group of the west upper bank
# channel, and the core_clk spare flop of the first spine group moves to an
# io_clk leaf
$(SCRIPTS_BUILD)/fault/spares_bad.odb: $(FINAL_ODB)
	@mkdir -p $(dir $@)
	SPARES_IN=$(abspath $<) SPARES_OUT=$(abspath $@) openroad -no_init -exit scripts/spares_fault.tcl

check-spares-fault: $(SCRIPTS_BUILD)/fault/spares_bad.odb
	$(call expect_failure,$(PYTHON) scripts/check_spares.py --odb $< --chains $(SCAN_CHAINS),$(SCRIPTS_BUILD)/fault/spares.log,bank0_1 1 of 2)
	@grep -qF 'clock from io, planned core' $(SCRIPTS_BUILD)/fault/spares.log || { echo "check-spares-fault: FAIL, the flop on io_clk was not reported"; exit 1; }

# ----------------------------------------------------------------------------
# Repair buffers and tie cells by cause
# ----------------------------------------------------------------------------
# A report, not a check: each repair buffer of the final database is traced
# to the net that synthesis wrote and to the flow step that added it.
CENSUS_STAGES ?= $(FLOW_WORK)/results/ihp-sg13g2/plywood/base

.PHONY: repair-census
repair-census:
	@mkdir -p $(SCRIPTS_BUILD)/repair_census
	$(PYTHON) scripts/repair_census.py --odb $(FINAL_ODB) --stages $(CENSUS_STAGES) \
	  --lists $(SCRIPTS_BUILD)/repair_census > $(SCRIPTS_BUILD)/repair_census/repair_census.txt
	cat $(SCRIPTS_BUILD)/repair_census/repair_census.txt

# ----------------------------------------------------------------------------
# Stricter antenna deck
# ----------------------------------------------------------------------------
# The kit's antenna deck credits a diode to every gate of a net, even where
# only a higher metal joins the diode, so it passes nets that cross an SRAM's
# edge, whose abstract has no antenna values. This copy, written at run time
# from the kit's deck, gives no such credit. It reads the GDS before fill,
# which adds no gate or diode, and fails on any marker. It takes about 11
# minutes on this chip.
ANTENNA_GDS   ?= $(SCRIPTS_RESULTS)/6_final.gds
ANTENNA_BUILD := $(SCRIPTS_BUILD)/antenna_strict
ANTENNA_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

.PHONY: antenna-strict
antenna-strict:
	@mkdir -p $(ANTENNA_BUILD)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $(ANTENNA_DECKS)/antenna.drc > $(ANTENNA_BUILD)/strict.drc
	@grep -q "put('has_diode', 0)" $(ANTENNA_BUILD)/strict.drc || { echo "antenna-strict: the kit's deck changed, the edit did not apply"; exit 1; }
	klayout -b -r $(ANTENNA_BUILD)/strict.drc -rd input=$(abspath $(ANTENNA_GDS)) -rd topcell=plywood \
	  -rd report=$(abspath $(ANTENNA_BUILD))/antenna.lyrdb > $(ANTENNA_BUILD)/antenna.log 2>&1
	$(GDS_PYTHON) -c 'import sys, klayout.rdb as rdb; r = rdb.ReportDatabase(); r.load(sys.argv[1]); \
	  found = [(c.name(), c.num_items()) for c in r.each_category() if c.num_items()]; \
	  [print(f"{name:<20} {count}") for name, count in found]; \
	  verdict = "FAIL" if found else "PASS"; print(f"antenna-strict: {verdict}, {r.num_items()} markers"); \
	  sys.exit(1 if found else 0)' $(ANTENNA_BUILD)/antenna.lyrdb

# ----------------------------------------------------------------------------
# Recommended layout rules
# ----------------------------------------------------------------------------
# The kit's deck, from a run-time copy in which TM2.bR's separation check is
# transparent (see the script), over the tables that hold the recommended
# rules TM2.bR, MIM.gR and npn13G2.bR, on the finished GDS. Any marker fails.
# It takes about two minutes on this chip.
DRC_REC_GDS   ?= $(SCRIPTS_RESULTS)/plywood.gds
DRC_REC_BUILD := $(SCRIPTS_BUILD)/drc_recommended

.PHONY: drc-recommended check-drc-recommended-fault
drc-recommended:
	$(GDS_PYTHON) scripts/drc_recommended.py --gds $(DRC_REC_GDS) --topcell plywood \
	  --build $(DRC_REC_BUILD) --threads $(NUM_CORES)

# Two TopMetal2 lines 10 um wide and 200 um long, 3 um apart
$(SCRIPTS_BUILD)/fault/tm2_close.gds:
	@mkdir -p $(dir $@)
	$(GDS_PYTHON) -c 'import sys, klayout.db as db; \
	  layout = db.Layout(); layout.dbu = 0.001; top = layout.create_cell("plywood"); \
	  layer = layout.layer(134, 0); \
	  top.shapes(layer).insert(db.Box(0, 0, 200000, 10000)); \
	  top.shapes(layer).insert(db.Box(0, 13000, 200000, 23000)); \
	  layout.write(sys.argv[1])' $@

check-drc-recommended-fault: $(SCRIPTS_BUILD)/fault/tm2_close.gds
	$(call expect_failure,$(GDS_PYTHON) scripts/drc_recommended.py --gds $< --topcell plywood --build $(SCRIPTS_BUILD)/fault/drc_recommended,$(SCRIPTS_BUILD)/fault/drc_recommended.log,TM2.bR         2 marker(s))

# ----------------------------------------------------------------------------
# Power by group, unit and clock branch
# ----------------------------------------------------------------------------
# power-breakdown reads sign-off's per-instance table of the workload, its
# activity and the final netlist. power-idle simulates the final netlist with
# both clocks running and no hits, computes the power with the same Liberty,
# database and parasitics, and breaks it down the same way. It takes about
# ten minutes, most of it the Verilator build.
POWER_SIGNOFF ?= $(SIGNOFF_OUT)
POWER_NETLIST ?= $(POWER_SIGNOFF)/layout/final.v
POWER_BUILD   ?= $(SCRIPTS_BUILD)

.PHONY: power-breakdown power-idle check-power-breakdown-fault check-power-idle-fault

power-breakdown:
	$(PYTHON) scripts/power_breakdown.py --instances $(POWER_SIGNOFF)/power/instances.tsv \
	  --netlist $(POWER_NETLIST) --activity $(POWER_SIGNOFF)/activity/activity.tcl \
	  --output $(POWER_BUILD)/power_breakdown/power_breakdown.txt

power-idle:
	$(PYTHON) scripts/power_idle.py --signoff $(POWER_SIGNOFF) --netlist $(POWER_NETLIST) \
	  --build $(POWER_BUILD)/power_idle

# The workload table loses its second half and the row where it is cut
$(POWER_BUILD)/fault/power_cut.tsv: $(POWER_SIGNOFF)/power/instances.tsv
	@mkdir -p $(dir $@)
	rows=$$(wc -l < $<); head -n $$((rows / 2)) $< > $@; head -n $$((rows / 2 + 1)) $< | tail -n 1 | cut -f 1-4 >> $@

check-power-breakdown-fault: $(POWER_BUILD)/fault/power_cut.tsv
	$(call expect_failure,$(PYTHON) scripts/power_breakdown.py --instances $< --netlist $(POWER_NETLIST) --activity $(POWER_SIGNOFF)/activity/activity.tcl --output $(POWER_BUILD)/fault/power_breakdown/power_breakdown.txt,$(POWER_BUILD)/fault/power_breakdown.log,unparsed row)

# The idle activity keeps only its first 20,000 pins, so most pins of the
# database get none. Needs power-idle's activity table.
$(POWER_BUILD)/fault/idle_activity_cut.tsv: $(POWER_BUILD)/power_idle/activity.tsv
	@mkdir -p $(dir $@)
	head -n 20000 $< > $@

check-power-idle-fault: $(POWER_BUILD)/fault/idle_activity_cut.tsv
	$(call expect_failure,$(PYTHON) scripts/power_idle.py --signoff $(POWER_SIGNOFF) --netlist $(POWER_NETLIST) --activity $< --build $(POWER_BUILD)/fault/power_idle,$(POWER_BUILD)/fault/power_idle.log,pins have an activity)

# ----------------------------------------------------------------------------
# Workload power at placement
# ----------------------------------------------------------------------------
# power-place judges an RTL or flow change before the clock tree: it simulates
# the placed netlist on the workload run of design.json, computes the power
# with placement parasitics and ideal clocks, and breaks it down as above.
# PLACE_POWER_BASELINE names another run's power_place.csv to compare with.
PLACE_POWER_ODB      ?= $(FLOW_RESULT)/3_place.odb
PLACE_POWER_BUILD    ?= $(SCRIPTS_BUILD)/power_place
PLACE_POWER_BASELINE ?=

.PHONY: power-place check-power-place-fault

power-place:
	$(PYTHON) scripts/power_place.py --odb $(PLACE_POWER_ODB) --build $(PLACE_POWER_BUILD) \
	  $(if $(PLACE_POWER_BASELINE),--baseline $(PLACE_POWER_BASELINE))

# The workload activity keeps only its first 20,000 pins, so most pins of the
# database get none. Needs power-place's activity table.
$(PLACE_POWER_BUILD)/fault/place_activity_cut.tsv: $(PLACE_POWER_BUILD)/activity.tsv
	@mkdir -p $(dir $@)
	head -n 20000 $< > $@

check-power-place-fault: $(PLACE_POWER_BUILD)/fault/place_activity_cut.tsv
	$(call expect_failure,$(PYTHON) scripts/power_place.py --odb $(PLACE_POWER_ODB) --activity $< --build $(PLACE_POWER_BUILD)/fault/power_place,$(PLACE_POWER_BUILD)/fault/power_place.log,pins have an activity)
