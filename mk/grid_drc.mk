# GRID-LAYER DRC
# Sign-off's ASAP7 drc reads a sample of the die's 10 um windows. scripts/grid_drc.py runs the flow's deck,
# cut to its rules from M7 to V9 (the layers of the grid's straps, via arrays and bridges), on the whole die.
# Its cases: two M8 straps that meet end to end pass, and the same with a 1 nm step fail on M8.L.1.
FLOW_BUILD ?= build/a2a_pull
GRID_DRC_GDS ?= $(FLOW_BUILD)/final.gds
GRID_DRC_BUILD := $(FLOW_BUILD)/checks/grid_drc
GRID_DRC = python3 scripts/grid_drc.py

.PHONY: check-grid-drc check-grid-drc-cases

check-grid-drc:
	$(GRID_DRC) --gds $(GRID_DRC_GDS) --out $(GRID_DRC_BUILD)/layout

check-grid-drc-cases:
	@rm -rf $(GRID_DRC_BUILD)/cases
	@mkdir -p $(GRID_DRC_BUILD)/cases
	klayout -b -r tests/cases/grid_drc_step.py -rd out=$(GRID_DRC_BUILD)/cases/flush.gds -rd step_nm=0
	klayout -b -r tests/cases/grid_drc_step.py -rd out=$(GRID_DRC_BUILD)/cases/step.gds -rd step_nm=1
	$(GRID_DRC) --gds $(GRID_DRC_BUILD)/cases/flush.gds --out $(GRID_DRC_BUILD)/cases/flush
	@if $(GRID_DRC) --gds $(GRID_DRC_BUILD)/cases/step.gds --out $(GRID_DRC_BUILD)/cases/step; then \
	  echo "check-grid-drc-cases: FAIL: the 1 nm step passed"; exit 1; \
	fi; \
	if ! grep -Eq '^  M8\.L\.1 +1 markers  FAIL$$' $(GRID_DRC_BUILD)/cases/step/summary.txt \
	  || ! grep -q 'FAIL: 1 judged markers' $(GRID_DRC_BUILD)/cases/step/summary.txt; then \
	  echo "check-grid-drc-cases: FAIL: the 1 nm step failed without one M8.L.1 marker"; exit 1; \
	fi; \
	echo "check-grid-drc-cases: PASS: the flush straps pass, the 1 nm step fails on M8.L.1 alone"
