# GATE-LEVEL CHECKS
# Each check writes its netlist from OWN_NETLIST_DB with OpenROAD, without taps, fill and decaps, into its own
# folder under OWN_BUILD.
OWN_NETLIST_DB ?= $(FLOW_BUILD)/final.odb
OWN_SYNTH_NETLIST ?= $(FLOW_BUILD)/1_synth.v
OWN_SCAN_CHAINS ?= $(FLOW_BUILD)/reports/scan_chains.tsv
OWN_BUILD ?= $(FLOW_BUILD)/own
OWN_PYTHON ?= python3
OWN_JOBS ?= 4
OWN_LIMIT ?= 7200
OWN_OPENROAD = openroad -no_init -no_splash -threads 1 -exit

OWN_ARGUMENTS = --limit $(OWN_LIMIT)

.PHONY: own-checks own-faults check-powerdown check-powerdown-fault check-powerdown-model-fault \
  check-powerdown-regulator-fault check-powerdown-credit-fault check-reset-x check-reset-x-fault \
  check-scan-shift check-scan-shift-fault check-idle-power check-idle-power-fault

own-checks: check-powerdown check-reset-x check-scan-shift check-idle-power

own-faults: check-powerdown-fault check-powerdown-model-fault check-powerdown-regulator-fault \
  check-powerdown-credit-fault check-reset-x-fault check-scan-shift-fault check-idle-power-fault

# A fault target runs a check on a bad input and passes only when that check fails for the expected reason.
# $(1) target, $(2) log, $(3) pattern the failure must match, $(4) command
define own_fault
	@mkdir -p $(dir $(2))
	@if ( $(4) ) > $(2) 2>&1; then \
	  tail -n 5 $(2); echo "$(1): the bad input passed"; exit 1; \
	fi
	@grep -E '$(3)' $(2) > /dev/null || \
	  { tail -n 5 $(2); echo "$(1): failed, but not as expected ($(3))"; exit 1; }
	@grep -E 'FAIL' $(2) | tail -n 1
	@echo "$(1): the bad input fails as expected"
endef

# POWER-DOWN
check-powerdown:
	$(OWN_PYTHON) scripts/powerdown_sim.py --db $(OWN_NETLIST_DB) --build $(OWN_BUILD)/powerdown $(OWN_ARGUMENTS)

# One clamp of req_valid held open, so the unknown engine output reaches the port.
check-powerdown-fault:
	$(call own_fault,$@,$(OWN_BUILD)/powerdown_fault/check.log,^POWERDOWN FAIL .*unknown output [^;]*req_valid at,\
	  $(OWN_PYTHON) scripts/powerdown_sim.py --db $(OWN_NETLIST_DB) --build $(OWN_BUILD)/powerdown_fault \
	  --fault tests/cases/clamp_removed.json $(OWN_ARGUMENTS))

# dma_addr bit 6 held at 0 ahead of its clamp, so every odd beat of a read is written over the beat before it.
check-powerdown-model-fault:
	$(call own_fault,$@,$(OWN_BUILD)/powerdown_model_fault/check.log,^POWERDOWN FAIL .*model: host write address,\
	  $(OWN_PYTHON) scripts/powerdown_sim.py --db $(OWN_NETLIST_DB) --build $(OWN_BUILD)/powerdown_model_fault \
	  --fault tests/cases/host_address_stuck.json $(OWN_ARGUMENTS))

# The inverted pwr_ok after its synchronizer tied to 1, so WAIT_LOW ends without pwr_ok low, and a quick power-up
# takes the old pwr_ok and opens the clamps on a collapsing rail.
OWN_REGULATOR_FAILURE = ^POWERDOWN FAIL .*clamps opened before pwr_ok had been 0 and then 1

check-powerdown-regulator-fault:
	$(call own_fault,$@,$(OWN_BUILD)/powerdown_regulator_fault/check.log,$(OWN_REGULATOR_FAILURE),\
	  $(OWN_PYTHON) scripts/powerdown_sim.py --db $(OWN_NETLIST_DB) --build $(OWN_BUILD)/powerdown_regulator_fault \
	  --fault tests/cases/pwr_ok_low_ignored.json $(OWN_ARGUMENTS))

# The held credits of a waiting descriptor tied to 0, so its credits are lost when the clamps close.
OWN_CREDIT_FAILURE = ^POWERDOWN FAIL .*model: CREDITS reads [0-9]+. expected [0-9]+ after a descriptor was dropped

check-powerdown-credit-fault:
	$(call own_fault,$@,$(OWN_BUILD)/powerdown_credit_fault/check.log,$(OWN_CREDIT_FAILURE),\
	  $(OWN_PYTHON) scripts/powerdown_sim.py --db $(OWN_NETLIST_DB) --build $(OWN_BUILD)/powerdown_credit_fault \
	  --fault tests/cases/credit_hold_removed.json $(OWN_ARGUMENTS))

# RESET X
check-reset-x:
	@status=0; \
	$(OWN_PYTHON) scripts/reset_x_check.py --netlist $(OWN_SYNTH_NETLIST) --build $(OWN_BUILD)/reset_x_synth \
	  $(OWN_ARGUMENTS) || status=1; \
	$(OWN_PYTHON) scripts/reset_x_check.py --db $(OWN_NETLIST_DB) --build $(OWN_BUILD)/reset_x_final \
	  $(OWN_ARGUMENTS) || status=1; \
	exit $$status

# The reset taken out of the acknowledge flop of the register port, on the synthesized netlist. The bench
# holds a request through the reset, so the flop keeps its unknown start value.
check-reset-x-fault:
	$(call own_fault,$@,$(OWN_BUILD)/reset_x_fault/check.log,^RESET X FAIL unknown control output reg_ack at,\
	  $(OWN_PYTHON) scripts/reset_x_check.py --netlist $(OWN_SYNTH_NETLIST) --build $(OWN_BUILD)/reset_x_fault \
	  --fault tests/cases/ack_reset_removed.json $(OWN_ARGUMENTS))

# SCAN SHIFT
check-scan-shift:
	$(OWN_PYTHON) scripts/scan_shift_sim.py --db $(OWN_NETLIST_DB) --chains $(OWN_SCAN_CHAINS) \
	  --build $(OWN_BUILD)/scan_shift --jobs $(OWN_JOBS) $(OWN_ARGUMENTS)

# Flop 700 of chain 5 bypassed, so that chain delivers one cycle early and with the other polarity.
check-scan-shift-fault:
	$(call own_fault,$@,$(OWN_BUILD)/scan_shift_fault/check.log,^SCAN SHIFT FAIL chain 5 delivers after [0-9]+ cycles,\
	  $(OWN_PYTHON) scripts/scan_shift_sim.py --db $(OWN_NETLIST_DB) --chains $(OWN_SCAN_CHAINS) \
	  --build $(OWN_BUILD)/scan_shift_fault --fault tests/cases/scan_flop_skipped.json --only 5 $(OWN_ARGUMENTS))

# IDLE POWER
OWN_POWER = $(OWN_BUILD)/idle_power
OWN_POWER_ENV = POWER_DB=$(OWN_NETLIST_DB) VCD_SCOPE=activity_tb/dut POWER_SDC=constraints/func.sdc

$(OWN_POWER)/full.vcd $(OWN_POWER)/idle.vcd &: $(OWN_NETLIST_DB) tests/gate/activity_tb.v scripts/powerdown_sim.py
	$(OWN_PYTHON) scripts/powerdown_sim.py --db $(OWN_NETLIST_DB) --build $(OWN_POWER) --activity full,idle \
	  $(OWN_ARGUMENTS)

check-idle-power: $(OWN_POWER)/full.vcd $(OWN_POWER)/idle.vcd
	$(OWN_POWER_ENV) FULL_VCD=$(OWN_POWER)/full.vcd IDLE_VCD=$(OWN_POWER)/idle.vcd \
	  POWER_REPORT=$(OWN_POWER)/idle_power.txt $(OWN_OPENROAD) scripts/idle_power.tcl
	@cat $(OWN_POWER)/idle_power.txt

# The idle run with the test enable of every clock gate tied high, root gate included, against the same
# full-load activity.
check-idle-power-fault: $(OWN_POWER)/full.vcd
	$(call own_fault,$@,$(OWN_BUILD)/idle_power_fault/check.log,^IDLE POWER FAIL idle is,\
	  $(OWN_PYTHON) scripts/powerdown_sim.py --db $(OWN_NETLIST_DB) --build $(OWN_BUILD)/idle_power_fault \
	  --activity idle --fault tests/cases/clock_gates_open.json $(OWN_ARGUMENTS) && \
	  $(OWN_POWER_ENV) FULL_VCD=$(OWN_POWER)/full.vcd IDLE_VCD=$(OWN_BUILD)/idle_power_fault/idle.vcd \
	  POWER_REPORT=$(OWN_BUILD)/idle_power_fault/idle_power.txt $(OWN_OPENROAD) scripts/idle_power.tcl)
