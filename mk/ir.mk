# IR DROP
# Static drop of each rail at 1.25 times full-load power, with the full-load activity of the idle power
# check. This file is read before owncheck.mk, so its defaults are repeated here.
OWN_NETLIST_DB ?= $(FLOW_BUILD)/final.odb
OWN_BUILD ?= $(FLOW_BUILD)/own
OWN_POWER ?= $(OWN_BUILD)/idle_power
OWN_IR_BUMPS ?= $(FLOW_BUILD)/reports/bumps.tsv
OWN_IR_PADS ?= $(FLOW_BUILD)/reports/bumps.txt
OWN_IR_SCALE ?= 1.25
OWN_IR = $(OWN_BUILD)/ir
OWN_IR_OPENROAD = openroad -no_init -no_splash -threads 4 -exit
OWN_IR_ENV = IR_DB=$(OWN_NETLIST_DB) IR_VCD=$(OWN_POWER)/full.vcd VCD_SCOPE=activity_tb/dut \
  IR_SDC=constraints/func.sdc IR_SCALE=$(OWN_IR_SCALE) IR_PADS=$(OWN_IR_PADS)

.PHONY: check-ir check-ir-fault

check-ir: $(OWN_POWER)/full.vcd
	$(OWN_IR_ENV) IR_BUMPS=$(OWN_IR_BUMPS) IR_REPORT=$(OWN_IR)/ir_drop.txt $(OWN_IR_OPENROAD) scripts/ir_drop.tcl
	@cat $(OWN_IR)/ir_drop.txt

# The bump report with every engine bump taken out but the one furthest to the north-west.
check-ir-fault: $(OWN_POWER)/full.vcd
	$(call own_fault,$@,$(OWN_BUILD)/ir_fault/check.log,^IR DROP FAIL .*VDD_ENG [0-9.]+ mV,\
	  IR_BUMPS=$(OWN_IR_BUMPS) FAULT_BUMPS=$(OWN_BUILD)/ir_fault/bumps.tsv $(OWN_IR_OPENROAD) \
	  tests/cases/engine_one_bump.tcl && \
	  $(OWN_IR_ENV) IR_BUMPS=$(OWN_BUILD)/ir_fault/bumps.tsv IR_REPORT=$(OWN_BUILD)/ir_fault/ir_drop.txt \
	  $(OWN_IR_OPENROAD) scripts/ir_drop.tcl)
