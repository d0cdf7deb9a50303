# The build folder, as mk/flow.mk defines it; this fragment is read before that one.
FLOW_BUILD ?= build/a2a_pull

SIGNOFF_CONFIG := signoff/a2a_pull.toml
PLACED_DB := $(FLOW_BUILD)/5_scan.odb
CHECK_BUILD := $(FLOW_BUILD)/checks
CHECK_OPENROAD = openroad -no_init -no_splash -threads 1 -exit

FLOORPLAN_DB ?= $(PLACED_DB)
SCAN_CHAINS ?= $(FLOW_BUILD)/reports/scan_chains.tsv
SLVT_INPUT ?= $(PLACED_DB)

export FLOORPLAN_DB SCAN_CHAINS

.PHONY: ci ci-bench ci-flow ci-early ci-floorplan ci-synth-repro check-flow-logs check-floorplan \
  check-floorplan-fault check-reset-reach check-reset-reach-fault check-slvt check-slvt-fault power-sources check-synth-repro check-synth-repro-fault \
  synth-repro-first synth-repro-second

# CI
# Every step runs, so that one failure does not hide the next. The bench, the bench at the other tag windows
# with its fault case, a second synthesis and the grid-layer DRC's cases run beside the flow: global placement
# spends most of its time on one thread, in the rebuffering of its first timing-driven iteration (900 of 1,279 s
# in run r17). The checks of the placed database follow the flow, and each step's output is printed whole once
# all have ended.
CI_LOGS := $(FLOW_BUILD)/ci
CI_BESIDE := ci-bench bench-tags bench-tags-fault synth-repro-first check-grid-drc-cases
CI_AFTER := ci-flow ci-early ci-floorplan
CI_STEPS := $(CI_AFTER) $(CI_BESIDE) ci-synth-repro

ci:
	@rm -rf $(CI_LOGS)
	@mkdir -p $(CI_LOGS)
	@for step in $(CI_BESIDE); do \
	  { $(MAKE) --no-print-directory $$step > $(CI_LOGS)/$$step.log 2>&1; echo $$? > $(CI_LOGS)/$$step.status; } & \
	done; \
	for step in $(CI_AFTER); do \
	  $(MAKE) --no-print-directory $$step > $(CI_LOGS)/$$step.log 2>&1; echo $$? > $(CI_LOGS)/$$step.status; \
	done; \
	wait; \
	$(MAKE) --no-print-directory ci-synth-repro > $(CI_LOGS)/ci-synth-repro.log 2>&1; \
	echo $$? > $(CI_LOGS)/ci-synth-repro.status; \
	passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "ci: $$step"; \
	  cat $(CI_LOGS)/$$step.log; \
	  if [ "$$(cat $(CI_LOGS)/$$step.status 2>/dev/null)" = 0 ]; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); \
	    echo "ci: $$step failed"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

ci-bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS)

ci-flow:
	$(MAKE) --no-print-directory place-global
	$(MAKE) --no-print-directory check-flow-logs

ci-early:
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DB) -j $(THREADS)

ci-floorplan:
	$(MAKE) --no-print-directory check-floorplan
	$(MAKE) --no-print-directory check-floorplan-fault
	$(MAKE) --no-print-directory check-reset-reach
	$(MAKE) --no-print-directory check-reset-reach-fault

# The flow's synthesis at THREADS against one at a single thread, then the fault case
ci-synth-repro:
	@$(call synth_compare,$(SYNTH_REPRO)/first/1_synth.v,$(FLOW_BUILD)/1_synth.v)
	@$(MAKE) --no-print-directory check-synth-repro-fault

# FLOW LOGS
# The tools' own messages for an unconstrained endpoint or unclocked register (check_setup), a
# constraint whose object is not found, a placement check that fails, and a supply pin or grid
# node left unconnected (global_connect, check_power_grid).
FLOW_LOG_STAGES := 2_floorplan 3_pdn 4_gplace 5_scan
FLOW_LOG_FAULTS := unconstrained endpoint|unclocked register|\[WARNING STA-[0-9]+\] .* not found\.|no valid objects specified|\[(WARNING|ERROR) DPL-[0-9]+\]|[Uu]nconnected|\[(WARNING|ERROR) PSM-[0-9]+\]|\[ERROR

check-flow-logs:
	@status=0; \
	for stage in $(FLOW_LOG_STAGES); do \
	  log=$(FLOW_BUILD)/logs/$$stage.log; \
	  if [ ! -s $$log ]; then \
	    echo "check-flow-logs: $$log is missing"; status=1; continue; \
	  fi; \
	  if grep -E '$(FLOW_LOG_FAULTS)' $$log > $(FLOW_BUILD)/logs/$$stage.faults; then \
	    echo "check-flow-logs: $$stage reports $$(wc -l < $(FLOW_BUILD)/logs/$$stage.faults) faults:"; \
	    head -n 10 $(FLOW_BUILD)/logs/$$stage.faults; status=1; \
	  else \
	    echo "check-flow-logs: $$stage clean"; \
	  fi; \
	done; \
	exit $$status

# SYNTHESIS REPRODUCIBILITY
# Every later stage reruns when the netlist changes by a byte, so two syntheses of the same RTL must write
# the same netlist. They run side by side from empty folders, the first at one thread and the second at
# THREADS.
SYNTH_REPRO := $(CHECK_BUILD)/synth_repro

# $(1) first netlist, $(2) second netlist
synth_compare = for netlist in $(1) $(2); do \
	  test -s $$netlist || { echo "SYNTH REPRO FAIL $$netlist is missing or empty"; exit 1; }; \
	  sha256sum $$netlist; \
	done; \
	if cmp -s $(1) $(2); then \
	  echo "SYNTH REPRO PASS the netlists are identical"; \
	else \
	  echo "SYNTH REPRO FAIL $$(diff $(1) $(2) | grep -c '^[<>]') lines differ"; exit 1; \
	fi

synth-repro-first:
	@rm -rf $(SYNTH_REPRO)/first
	@$(MAKE) --no-print-directory synth FLOW_BUILD=$(SYNTH_REPRO)/first THREADS=1

synth-repro-second:
	@rm -rf $(SYNTH_REPRO)/second
	@$(MAKE) --no-print-directory synth FLOW_BUILD=$(SYNTH_REPRO)/second

check-synth-repro:
	@$(MAKE) --no-print-directory -j 2 synth-repro-first synth-repro-second
	@$(call synth_compare,$(SYNTH_REPRO)/first/1_synth.v,$(SYNTH_REPRO)/second/1_synth.v)

# The flow's netlist against a copy in which its first two cell instances trade lines, the same cells in
# another order.
check-synth-repro-fault: $(FLOW_BUILD)/1_synth.v
	@mkdir -p $(SYNTH_REPRO)
	awk -f tests/cases/cells_swapped.awk $(FLOW_BUILD)/1_synth.v > $(SYNTH_REPRO)/cells_swapped.v
	$(call own_fault,$@,$(SYNTH_REPRO)/cells_swapped.log,^SYNTH REPRO FAIL [0-9]+ lines differ,\
	  $(call synth_compare,$(FLOW_BUILD)/1_synth.v,$(SYNTH_REPRO)/cells_swapped.v))

# FLOORPLAN AND SCAN TARGETS
check-floorplan:
	$(CHECK_OPENROAD) scripts/check_floorplan.tcl

# Two fault cases, each of which must fail its item: the base macro turned to R90 in a copy of the
# placed database (macro_orientation), and a reg_clk flop moved onto the always-on clk chain in a
# copy of the chain report (chain_structure). A case may fail other items too.
check-floorplan-fault:
	@mkdir -p $(CHECK_BUILD)
	FAULT_DB=$(CHECK_BUILD)/macro_turned.odb $(CHECK_OPENROAD) tests/cases/macro_turned.tcl
	@if FLOORPLAN_DB=$(CHECK_BUILD)/macro_turned.odb $(CHECK_OPENROAD) scripts/check_floorplan.tcl \
	    > $(CHECK_BUILD)/macro_turned.log 2>&1; then \
	  echo "check-floorplan-fault: the turned macro passed"; exit 1; \
	fi
	@grep '^FAIL' $(CHECK_BUILD)/macro_turned.log || true
	@grep -q '^FAIL  macro_orientation .*u_base_table' $(CHECK_BUILD)/macro_turned.log || \
	  { echo "check-floorplan-fault: expected macro_orientation to fail"; tail -n 5 $(CHECK_BUILD)/macro_turned.log; exit 1; }
	FAULT_CHAINS=$(CHECK_BUILD)/chain_crossing.tsv $(CHECK_OPENROAD) tests/cases/chain_crossing.tcl
	@if SCAN_CHAINS=$(CHECK_BUILD)/chain_crossing.tsv $(CHECK_OPENROAD) scripts/check_floorplan.tcl \
	    > $(CHECK_BUILD)/chain_crossing.log 2>&1; then \
	  echo "check-floorplan-fault: the chain that crosses a clock passed"; exit 1; \
	fi
	@grep '^FAIL' $(CHECK_BUILD)/chain_crossing.log || true
	@grep -q '^FAIL  chain_structure .*clocked from reg_clk' $(CHECK_BUILD)/chain_crossing.log || \
	  { echo "check-floorplan-fault: expected chain_structure to fail"; tail -n 5 $(CHECK_BUILD)/chain_crossing.log; exit 1; }
	@echo "check-floorplan-fault: both cases fail as expected"

# EARLY RESETS
# Sign-off's crossing check ends each reset at its synchronizer, so this check follows the synchronizer outputs
# that assert at once through the logic to the registers and macros that they reach.
RESET_REACH_DB ?= $(PLACED_DB)

check-reset-reach:
	RESET_REACH_INPUT=$(RESET_REACH_DB) $(CHECK_OPENROAD) scripts/reset_reach.tcl

# The fault case gives the clamp of the engine's base read the rst_n synchronizer output as its enable, in a copy of
# the database, so rst_n reaches the base macro.
check-reset-reach-fault:
	@mkdir -p $(CHECK_BUILD)
	RESET_REACH_INPUT=$(RESET_REACH_DB) FAULT_DB=$(CHECK_BUILD)/reset_into_base.odb $(CHECK_OPENROAD) \
	  tests/cases/reset_into_base.tcl
	@if RESET_REACH_INPUT=$(CHECK_BUILD)/reset_into_base.odb $(CHECK_OPENROAD) scripts/reset_reach.tcl \
	    > $(CHECK_BUILD)/reset_into_base.log 2>&1; then \
	  echo "check-reset-reach-fault: the base macro behind the rst_n synchronizer passed"; exit 1; \
	fi
	@grep -q '^reset_reach: FAIL .* reaches macro u_base_table' $(CHECK_BUILD)/reset_into_base.log || \
	  { echo "check-reset-reach-fault: expected the base macro to fail"; tail -n 5 $(CHECK_BUILD)/reset_into_base.log; exit 1; }
	@grep '^reset_reach: FAIL' $(CHECK_BUILD)/reset_into_base.log | grep u_base_table | head -n 2
	@echo "check-reset-reach-fault: the base macro reached by rst_n fails as expected"

# SLVT SHARE
check-slvt:
	SLVT_INPUT=$(SLVT_INPUT) $(CHECK_OPENROAD) scripts/slvt_share.tcl

check-slvt-fault:
	@mkdir -p $(CHECK_BUILD)
	@if SLVT_INPUT=tests/cases/slvt_heavy.v SLVT_TOP=slvt_heavy $(CHECK_OPENROAD) scripts/slvt_share.tcl \
	    > $(CHECK_BUILD)/slvt_heavy.log 2>&1; then \
	  echo "check-slvt-fault: the SLVT-heavy netlist passed"; exit 1; \
	fi
	@grep -q '^slvt_share: FAIL' $(CHECK_BUILD)/slvt_heavy.log || \
	  { echo "check-slvt-fault: expected an SLVT share failure"; tail -n 5 $(CHECK_BUILD)/slvt_heavy.log; exit 1; }
	@grep '^slvt_share:' $(CHECK_BUILD)/slvt_heavy.log

# POWER SOURCES
# The feed points go into the [power] table of the sign-off configuration, between its two BUMP FEED
# POINTS comments, as sources.NET lists of M9 points: scripts/power_sources.tcl tiles each M9 strap under
# each bump pad of the flow's bump summary with points one strap width apart, since sign-off feeds a point
# as one square of the strap's width. With one point at the middle of each strap under a pad (62 in all),
# sign-off read 5.76% on VSS on run r24's layout where the own analysis, which feeds the whole pad, read
# 1.84% at 1.25 times the power (record "Run r24 and the ECO").
BUMP_REPORT := $(FLOW_BUILD)/reports/bumps.txt
BUMP_DB := $(FLOW_BUILD)/3_pdn.odb

power-sources:
	@test -s $(BUMP_REPORT) || { echo "power-sources: $(BUMP_REPORT) is missing"; exit 1; }
	@test -s $(BUMP_DB) || { echo "power-sources: $(BUMP_DB) is missing"; exit 1; }
	@grep -q '^# BUMP FEED POINTS$$' $(SIGNOFF_CONFIG) && grep -q '^# END OF BUMP FEED POINTS$$' $(SIGNOFF_CONFIG) || \
	  { echo "power-sources: $(SIGNOFF_CONFIG) lacks the BUMP FEED POINTS comments"; exit 1; }
	@mkdir -p $(CHECK_BUILD)
	@SOURCES_DB=$(BUMP_DB) SOURCES_BUMPS=$(BUMP_REPORT) SOURCES_OUT=$(CHECK_BUILD)/power_sources.toml \
	  openroad -no_init -no_splash -exit scripts/power_sources.tcl
	@awk -v block=$(CHECK_BUILD)/power_sources.toml ' \
	  /^# END OF BUMP FEED POINTS$$/ { while ((getline line < block) > 0) print line; skip = 0 } \
	  skip && !/^#/ { next } \
	  { print } \
	  /^# BUMP FEED POINTS$$/ { skip = 1 }' $(SIGNOFF_CONFIG) > $(CHECK_BUILD)/signoff.toml
	@signoff validate $(CHECK_BUILD)/signoff.toml
	@cp $(CHECK_BUILD)/signoff.toml $(SIGNOFF_CONFIG)
	@echo "power-sources: $$(grep -c '"M9"' $(CHECK_BUILD)/power_sources.toml) feed points written to $(SIGNOFF_CONFIG)"
