# ============================================================================
# rate.mk    Row drain and workload rate runs of the peak path
# ============================================================================

# Included after tb/tb.mk, whose RTL list and kit models it uses
RATE_BUILD   := $(BUILD)/rate
RATE_JOBS    ?= 6
RATE_TIMEOUT ?= 600
RATE_SOURCES  = tb/rate_tb.sv $(filter-out tb/plywood_tb.sv,$(TB_FILES))
RATE_CHIP    := $(RATE_BUILD)/chip/Vrate_tb
RATE_CORE    := $(RATE_BUILD)/core/Vrate_tb

.PHONY: rate check-rate-fault

# ----------------------------------------------------------------------------
# Builds and runs
# ----------------------------------------------------------------------------
# The chip top has a filter width of 8, plywood_core alone its default of 16

define rate_build
	@test -n "$(TB_RTL)" || { echo "rate.mk: no RTL files in design.json"; exit 1; }
	mkdir -p $(dir $@)
	verilator --binary --timing -Wno-fatal --top-module rate_tb -DFUNCTIONAL $(1) \
		-Mdir $(dir $@) -j $(RATE_JOBS) \
		$(TB_RTL) $(RATE_SOURCES) > $(dir $@)verilator.log 2>&1 \
		|| { tail -40 $(dir $@)verilator.log; exit 1; }
endef

$(RATE_CHIP): tb/rate_tb.sv $(TB_RTL)
	$(call rate_build,)

$(RATE_CORE): tb/rate_tb.sv $(TB_RTL)
	$(call rate_build,-DCORE_LEVEL)

$(RATE_BUILD)/runs.done: $(RATE_CHIP) $(RATE_CORE) scripts/rate_check.py model/reference.py
	rm -f $@
	$(PYTHON) scripts/rate_check.py simulate --build $(RATE_BUILD) --chip $(RATE_CHIP) --core $(RATE_CORE) \
	  --timeout $(RATE_TIMEOUT) --jobs 4
	touch $@

rate: $(RATE_BUILD)/runs.done
	$(PYTHON) scripts/rate_check.py judge --build $(RATE_BUILD) | tee $(RATE_BUILD)/rate.txt; exit $${PIPESTATUS[0]}

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------
# Each copy of the run logs carries one fault, and the check must fail on it
# with the message given. No frame can meet a cycles_per_hit limit of 3.99,
# because every hit holds the lanes for four cycles with seven rows. No run
# finishes in 50 ms (the shortest takes about 0.2 s).
RATE_FAULT := $(RATE_BUILD)/fault

# $(1) name, $(2) edit of the copied logs
define rate_fault_copy
	rm -rf $(RATE_FAULT)/$(1) && mkdir -p $(RATE_FAULT)/$(1)
	cp -r $(RATE_BUILD)/logs $(RATE_FAULT)/$(1)/
	$(2)
endef

check-rate-fault: $(RATE_BUILD)/runs.done
	$(if $(value expect_failure),,@echo "rate.mk: expect_failure of scripts/scripts.mk is not defined"; exit 1)
	$(call rate_fault_copy,missing,sed -i '/^MEASURE frame=1 /d' $(RATE_FAULT)/missing/logs/case1_plywood.log)
	$(call expect_failure,$(PYTHON) scripts/rate_check.py judge --build $(RATE_FAULT)/missing,$(RATE_FAULT)/missing.log,case1_plywood: frame 1 measurement or stall counts missing)
	$(call rate_fault_copy,corrupt,sed -i 's/^\(STALLS frame=0 .*drain=\)\([0-9]\)/\1x\2/' $(RATE_FAULT)/corrupt/logs/case2_plywood_core.log)
	$(call expect_failure,$(PYTHON) scripts/rate_check.py judge --build $(RATE_FAULT)/corrupt,$(RATE_FAULT)/corrupt.log,case2_plywood_core: unparsed line)
	$(call rate_fault_copy,cost,awk '/^MEASURE frame=1 /{ split($$6, f, "="); cost = f[2] + 5 } { lines[NR] = $$0 } \
	  END { for (i = 1; i <= NR; i++) { if (lines[i] ~ /^MEASURE frame=0 /) sub(/first_word=[0-9]+/, "first_word=" cost, lines[i]); print lines[i] } }' \
	  $(RATE_BUILD)/logs/case1_plywood.log > $(RATE_FAULT)/cost/logs/case1_plywood.log)
	$(call expect_failure,$(PYTHON) scripts/rate_check.py judge --build $(RATE_FAULT)/cost,$(RATE_FAULT)/cost.log,case1_plywood: peak frame takes 5 cycles more)
	$(call expect_failure,$(PYTHON) scripts/rate_check.py judge --build $(RATE_BUILD) --case-2-limit 3.99,$(RATE_FAULT)/limit.log,case2_plywood: frame 1 cycles_per_hit)
	@rm -rf $(RATE_FAULT)/timeout
	$(PYTHON) scripts/rate_check.py simulate --build $(RATE_FAULT)/timeout --chip $(RATE_CHIP) --core $(RATE_CORE) \
	  --timeout 0.05 --jobs 4
	$(call expect_failure,$(PYTHON) scripts/rate_check.py judge --build $(RATE_FAULT)/timeout,$(RATE_FAULT)/timeout.log,case2_plywood: simulation ended with time-out)
