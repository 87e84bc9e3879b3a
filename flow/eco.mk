# ============================================================================
# eco.mk    Post-route ECO on the final database
# ============================================================================

FLOW_ECO_RESULT   = $(FLOW_WORK)/results/ihp-sg13g2/plywood/eco
FLOW_ECO_NETLIST ?= $(FLOW_RESULT)/1_2_yosys.v
FLOW_ECO_SCRIPT   = $(abspath flow/eco.tcl)

ORFS_ECO = $(ORFS) FLOW_VARIANT=eco ECO_BASE=$(abspath $(FLOW_RESULT))

.PHONY: eco

# The ECO reads the base variant's 6_final.odb and writes 6_1_fill.odb of the
# eco variant, and a second round repairs setup and hold on that database
# where the first round's routing left a miss. ORFS then writes the final
# views, and sign-off reads the synthesized netlist beside them. The final
# SDC is written last, so it marks a finished ECO, which runs again when the
# base database or the script changes.
eco: $(FLOW_ECO_RESULT)/6_final.sdc

$(FLOW_ECO_RESULT)/6_final.sdc: $(FLOW_RESULT)/6_final.odb flow/eco.tcl flow/clock_tree.tcl \
                                 flow/pre_global_route.tcl flow/port_layer.tcl \
                                 flow/antenna_margin.tcl
	mkdir -p $(FLOW_ECO_RESULT)
	ln -sf $(abspath $(FLOW_ECO_NETLIST)) $(FLOW_ECO_RESULT)/1_2_yosys.v
	$(ORFS_ECO) ECO_ROUND=1 RUN_SCRIPT=$(FLOW_ECO_SCRIPT) RUN_LOG_NAME_STEM=5_4_eco run
	$(ORFS_ECO) ECO_ROUND=2 RUN_SCRIPT=$(FLOW_ECO_SCRIPT) RUN_LOG_NAME_STEM=5_5_eco_timing run
	$(ORFS_ECO) do-6_report do-gds
	cp $(FLOW_ECO_RESULT)/6_1_fill.sdc $@
