# ============================================================================
# tb.mk    Test vectors and the Verilator testbench runs
# ============================================================================

TB_BUILD    := $(BUILD)/tb
TB_TOP      := plywood_tb
TB_JOBS     ?= 8
SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# Runs and the core_clk period come from design.json, as for sign-off
TB_RUNS     ?= $(shell $(PYTHON) -c 'import json; print(" ".join(a.replace(" ", ",") for a in json.load(open("design.json"))["bench"]["plusargs"]))' 2>/dev/null)
TB_PERIOD   ?= $(shell $(PYTHON) -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])' 2>/dev/null)

TB_RTL      ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)

TB_FILES    := tb/plywood_tb.sv \
               $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/verilog/sg13g2_io.v \
               $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
               $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
               $(SRAM_MODELS)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
               $(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

VECTOR_FILES := $(wildcard tests/cases/*.hex)

.PHONY: vectors bench bench-build

# ----------------------------------------------------------------------------
# Vectors from the reference model
# ----------------------------------------------------------------------------

vectors:
	$(PYTHON) model/reference.py --selftest
	$(PYTHON) model/make_vectors.py

# ----------------------------------------------------------------------------
# Build and runs
# ----------------------------------------------------------------------------

$(TB_BUILD)/obj/V$(TB_TOP): tb/plywood_tb.sv $(TB_RTL)
	@test -n "$(TB_RTL)" || { echo "tb.mk: no RTL files in design.json"; exit 1; }
	mkdir -p $(TB_BUILD)
	verilator --binary --timing -Wno-fatal --top-module $(TB_TOP) -DFUNCTIONAL \
		-Mdir $(TB_BUILD)/obj -j $(TB_JOBS) \
		$(TB_RTL) $(TB_FILES) > $(TB_BUILD)/verilator.log 2>&1 \
		|| { tail -40 $(TB_BUILD)/verilator.log; exit 1; }

bench-build: $(TB_BUILD)/obj/V$(TB_TOP)

bench: $(TB_BUILD)/obj/V$(TB_TOP) $(VECTOR_FILES)
	@test -n "$(TB_RUNS)" || { echo "tb.mk: no bench runs in design.json"; exit 1; }
	@failed=0; start=$$(date +%s.%N); \
	for run in $(TB_RUNS); do \
		arguments="$$(echo $$run | tr ',' ' ') +period_ns=$(TB_PERIOD)"; \
		log=$(TB_BUILD)/$$(echo $$run | tr -d '+' | tr '=,' '_-').log; \
		begin=$$(date +%s.%N); \
		timeout 120 $(TB_BUILD)/obj/V$(TB_TOP) $$arguments > $$log 2>&1; \
		seconds=$$(echo "$$(date +%s.%N) - $$begin" | bc); \
		last=$$(grep -v '^\s*$$' $$log | grep -v '^- ' | tail -1); \
		if [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then verdict=pass; \
		else verdict=FAIL; failed=1; fi; \
		printf "%-28s %-5s %6.2f s  %s\n" "$$run" $$verdict $$seconds \
			"$$(grep -h '^FIGURE' $$log | tr '\n' ' ')"; \
		[ $$verdict = pass ] || grep -h -B2 "BENCH FAIL" $$log | head -3; \
	done; \
	printf "all runs %.2f s\n" $$(echo "$$(date +%s.%N) - $$start" | bc); \
	exit $$failed
