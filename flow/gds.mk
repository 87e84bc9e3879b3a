# ============================================================================
# gds.mk    Seal ring and density fill on the routed GDS
# ============================================================================

GDS_PYTHON  ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),$(PYTHON))
GDS_THREADS ?= 8
GDS_FAULT   ?= $(BUILD)/gds/fault

.PHONY: gds check-gds-fault

gds: $(FLOW_RESULT)/plywood.gds

$(FLOW_RESULT)/plywood.gds: $(FLOW_RESULT)/6_final.gds flow/finish_gds.py
	$(GDS_PYTHON) flow/finish_gds.py --input $< --output $@ --threads $(GDS_THREADS)

# ----------------------------------------------------------------------------
# Bad input
# ----------------------------------------------------------------------------
# A copy of the routed GDS gets a Metal2 fill box over a routed Metal2 wire
# and a Metal1 box outside the seal ring. The script must refuse it with both
# faults named and write no output.
$(GDS_FAULT)/bad_fill.gds: $(FLOW_RESULT)/6_final.gds
	@mkdir -p $(dir $@)
	$(GDS_PYTHON) -c 'import sys, klayout.db as db; \
	  layout = db.Layout(); layout.read(sys.argv[1]); top = layout.top_cell(); \
	  wire = next(iter(top.shapes(layout.find_layer(10, 0)).each())).bbox(); \
	  top.shapes(layout.layer(10, 22)).insert(wire.enlarged(500, 500)); \
	  top.shapes(layout.layer(8, 0)).insert(db.Box(5000, 5000, 15000, 15000)); \
	  layout.write(sys.argv[2])' $< $@

check-gds-fault: $(GDS_FAULT)/bad_fill.gds
	@$(GDS_PYTHON) flow/finish_gds.py --input $< --output $(GDS_FAULT)/bad_fill_out.gds \
	  --threads $(GDS_THREADS) > $(GDS_FAULT)/bad_fill.log 2>&1; status=$$?; tail -n 20 $(GDS_FAULT)/bad_fill.log; \
	if [ $$status -eq 0 ]; then echo "$@: FAIL, the bad input passed"; exit 1; fi; \
	for text in 'Metal2 fill lies within' 'reach beyond the seal ring'; do \
	  grep -qF "$$text" $(GDS_FAULT)/bad_fill.log || { echo "$@: FAIL, '$$text' not reported"; exit 1; }; \
	done; \
	test ! -e $(GDS_FAULT)/bad_fill_out.gds || { echo "$@: FAIL, output written"; exit 1; }; \
	echo "$@: FAILS AS EXPECTED (exit $$status)"
