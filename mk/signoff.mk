# SIGN-OFF
# make signoff rebuilds every result up to the GDS (make final), then runs the sign-off command on the whole
# configuration and the project's own checks on the final database. Every step runs, so that one failure
# does not hide the next, and the target fails if any step failed. The sign-off command's verdict line and
# report are in build/signoff/a2a_pull/; the own checks write under $(FLOW_BUILD)/own, checks and bench_tags.
FLOW_BUILD ?= build/a2a_pull
THREADS ?= 8
FINAL_DB := $(FLOW_BUILD)/final.odb

# The sign-off command and the own checks read the final database and nothing that the other writes, so the
# sign-off command runs in the background, with its output in SIGNOFF_RUN_LOG, while the own checks run one
# after the other. Its verdict lines are printed when it ends.
SIGNOFF_OWN_STEPS := check-floorplan-final check-slvt-final check-reset-reach-final own-checks check-ir bench-tags \
  own-faults check-ir-fault check-slvt-fault check-reset-reach-final-fault bench-tags-fault check-grid-drc \
  check-grid-drc-cases
SIGNOFF_RUN_LOG := $(FLOW_BUILD)/signoff_run.log

.PHONY: signoff signoff-run check-floorplan-final check-slvt-final check-reset-reach-final check-reset-reach-final-fault

signoff: final
	@echo "signoff: signoff-run, in the background (log $(SIGNOFF_RUN_LOG))"; \
	$(MAKE) --no-print-directory signoff-run > $(SIGNOFF_RUN_LOG) 2>&1 & run=$$!; \
	passed=0; failed=0; \
	for step in $(SIGNOFF_OWN_STEPS); do \
	  echo "signoff: $$step"; \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); \
	    echo "signoff: $$step failed"; \
	  fi; \
	done; \
	echo "signoff: waiting for signoff-run"; \
	if wait $$run; then \
	  passed=$$((passed + 1)); \
	else \
	  failed=$$((failed + 1)); \
	  echo "signoff: signoff-run failed"; \
	fi; \
	grep -E '^(PASS|FAIL|OPEN|ERROR|SIGNOFF) ' $(SIGNOFF_RUN_LOG) || tail -n 20 $(SIGNOFF_RUN_LOG); \
	echo "signoff: $$passed steps passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# The run writes its main figures to runs/signoff.csv (--record), which is committed with the run's records.
signoff-run:
	signoff run $(SIGNOFF_CONFIG) -D flow_build=$(FLOW_BUILD) -j $(THREADS) --record

# The floorplan and scan targets on the routed database: utilization by the plan's definition is then judged
# against its final value.
check-floorplan-final:
	FLOORPLAN_DB=$(FINAL_DB) $(CHECK_OPENROAD) scripts/check_floorplan.tcl

check-slvt-final:
	SLVT_INPUT=$(FINAL_DB) $(CHECK_OPENROAD) scripts/slvt_share.tcl

check-reset-reach-final:
	$(MAKE) --no-print-directory check-reset-reach RESET_REACH_DB=$(FINAL_DB)

check-reset-reach-final-fault:
	$(MAKE) --no-print-directory check-reset-reach-fault RESET_REACH_DB=$(FINAL_DB)
