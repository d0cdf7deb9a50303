# HAND-OFF
# make handoff gathers the views of the final database for chip integration in HANDOFF_DIR, with a manifest.
# It reads final.odb, final.gds and final.spef as make final left them, and sign-off's report and parasitics
# of that database as make signoff left them, and rebuilds none of them. This fragment is read before
# flow.mk, so the build folder and thread count are defaulted here the same way.
FLOW_BUILD ?= build/a2a_pull
THREADS ?= 8
HANDOFF_DIR ?= $(FLOW_BUILD)/handoff
HANDOFF_SIGNOFF ?= build/signoff/a2a_pull
HANDOFF_LOGS = $(HANDOFF_DIR)/logs
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func eng_off shift
HANDOFF_OPENROAD = openroad -no_init -no_splash -threads $(THREADS) -exit
HANDOFF_PYTHON ?= python3
HANDOFF_SCRIPT = $(HANDOFF_PYTHON) scripts/handoff.py --build $(FLOW_BUILD) --signoff $(HANDOFF_SIGNOFF) \
  --out $(HANDOFF_DIR)

.PHONY: handoff handoff-final handoff-spef handoff-copies handoff-sdc handoff-reports views clock-insertion

# $(1) step, $(2) command
define handoff_run
	@mkdir -p $(HANDOFF_LOGS)
	@echo "handoff: $(1)"
	@start=$$(date +%s); \
	if $(2) > $(HANDOFF_LOGS)/$(1).log 2>&1; then \
	  echo "$(1) $$(( $$(date +%s) - start )) s" >> $(HANDOFF_LOGS)/run_times.txt; \
	else \
	  tail -n 30 $(HANDOFF_LOGS)/$(1).log; echo "handoff: $(1) failed, see $(HANDOFF_LOGS)/$(1).log"; exit 1; \
	fi
endef

handoff: views handoff-copies handoff-sdc handoff-reports clock-insertion
	$(call handoff_run,manifest,$(HANDOFF_SCRIPT) manifest)
	@cat $(HANDOFF_LOGS)/manifest.log

handoff-final:
	@for file in final.odb final.gds final.spef; do \
	  test -s $(FLOW_BUILD)/$$file || { echo "handoff: $(FLOW_BUILD)/$$file is missing (make final)"; exit 1; }; \
	done

# Sign-off's parasitics of each corner when its report names this final.odb, else the flow's extraction
# for all three.
handoff-spef: handoff-final
	$(call handoff_run,spef,$(HANDOFF_SCRIPT) spef)

handoff-copies: handoff-final
	$(call handoff_run,copies,$(HANDOFF_SCRIPT) copies)

handoff-reports: handoff-final
	$(call handoff_run,reports,$(HANDOFF_SCRIPT) reports)

# LEF AND LIBERTY
# One session a corner, because a session with several corners loaded gives the fast view the slow
# clock-to-output. The slow session also writes the LEF, both netlists and the pin table. The early
# model of each corner comes from the late one and the output arrivals that the session measures.
views: $(HANDOFF_CORNERS:%=views-%)

views-%: handoff-spef
	$(call handoff_run,views_$*,env VIEW_CORNER=$* VIEW_DIR=$(HANDOFF_DIR) \
	  VIEW_SPEF=$(HANDOFF_DIR)/a2a_pull_$*.spef $(HANDOFF_OPENROAD) flow/views.tcl)
	$(call handoff_run,early_$*,$(HANDOFF_PYTHON) scripts/early_liberty.py --lib $(HANDOFF_DIR)/a2a_pull_$*.lib \
	  --arrivals $(HANDOFF_LOGS)/outputs_$*.tsv --out $(HANDOFF_DIR)/a2a_pull_$*_early.lib)

# SDC
# Each mode as the timer reads it on the routed block at the typical corner: sources, loops and the
# reference pins of the port budgets resolved.
handoff-sdc: $(HANDOFF_MODES:%=sdc-%)

sdc-%: handoff-spef
	$(call handoff_run,sdc_$*,env SDC_MODE=$* SDC_SPEF=$(HANDOFF_DIR)/a2a_pull_typical.spef \
	  SDC_OUT=$(HANDOFF_DIR)/a2a_pull_$*.sdc $(HANDOFF_OPENROAD) flow/handoff_sdc.tcl)

# CLOCK INSERTION
clock-insertion: $(HANDOFF_CORNERS:%=clock-insertion-%)
	@head -n 1 $(HANDOFF_DIR)/clock_insertion_slow.tsv > $(HANDOFF_DIR)/clock_insertion.tsv
	@for corner in $(HANDOFF_CORNERS); do \
	  tail -n +2 $(HANDOFF_DIR)/clock_insertion_$$corner.tsv >> $(HANDOFF_DIR)/clock_insertion.tsv; \
	  rm $(HANDOFF_DIR)/clock_insertion_$$corner.tsv; \
	done
	@column -t -s '	' $(HANDOFF_DIR)/clock_insertion.tsv

clock-insertion-%: handoff-spef
	$(call handoff_run,clock_insertion_$*,env CLOCK_CORNER=$* CLOCK_SPEF=$(HANDOFF_DIR)/a2a_pull_$*.spef \
	  CLOCK_REPORT=$(HANDOFF_DIR)/clock_insertion_$*.tsv $(HANDOFF_OPENROAD) scripts/clock_insertion.tcl)

# MODEL CHECK
# The LEF and Liberty of HANDOFF_DIR, linked as the only cell of a wrapper top, against flat timing of the
# routed database with the SPEF of the same corner, on one input and one output path. The flat figures
# are timed again whenever the views are written again. The tolerance covers the interpolation of the
# output tables over the load, 2.5 ps on req_valid at 10 fF in run r14.
MODEL_CHECK = $(FLOW_BUILD)/checks/handoff_model
MODEL_CORNER ?= slow
MODEL_TOLERANCE ?= 5.0
MODEL_OPENROAD = openroad -no_init -no_splash -threads 1 -exit
MODEL_ENV = MODEL_INPUT='crd_count[0]' MODEL_OUTPUT=req_valid MODEL_TOLERANCE=$(MODEL_TOLERANCE) \
  MODEL_LEF=$(HANDOFF_DIR)/a2a_pull.lef MODEL_WRAPPER=tests/cases/handoff_wrapper.v

.PHONY: check-handoff-model check-handoff-model-fault

$(HANDOFF_DIR)/a2a_pull_%.lib:
	@echo "$@ is missing (make handoff)"; exit 1

$(MODEL_CHECK)/flat_%.tsv: $(HANDOFF_DIR)/a2a_pull_%.lib scripts/check_handoff_model.tcl
	@mkdir -p $(MODEL_CHECK)
	$(MODEL_ENV) MODEL_VIEW=flat MODEL_CORNER=$* MODEL_SPEF=$(HANDOFF_DIR)/a2a_pull_$*.spef MODEL_FLAT=$@ \
	  $(MODEL_OPENROAD) scripts/check_handoff_model.tcl > $(MODEL_CHECK)/flat_$*.log 2>&1 || \
	  { tail -n 20 $(MODEL_CHECK)/flat_$*.log; rm -f $@; exit 1; }

check-handoff-model: $(MODEL_CHECK)/flat_$(MODEL_CORNER).tsv
	$(MODEL_ENV) MODEL_VIEW=model MODEL_CORNER=$(MODEL_CORNER) MODEL_LIB=$(HANDOFF_DIR)/a2a_pull_$(MODEL_CORNER).lib \
	  MODEL_EARLY_LIB=$(HANDOFF_DIR)/a2a_pull_$(MODEL_CORNER)_early.lib MODEL_FLAT=$< \
	  $(MODEL_OPENROAD) scripts/check_handoff_model.tcl

# The fast Liberty presented as the slow one.
check-handoff-model-fault: $(MODEL_CHECK)/flat_slow.tsv
	$(call own_fault,$@,$(MODEL_CHECK)/fault/check.log,^HANDOFF MODEL FAIL .*input_setup,\
	  $(MODEL_ENV) MODEL_VIEW=model MODEL_CORNER=slow MODEL_LIB=$(HANDOFF_DIR)/a2a_pull_fast.lib \
	  MODEL_EARLY_LIB=$(HANDOFF_DIR)/a2a_pull_fast_early.lib MODEL_FLAT=$< $(MODEL_OPENROAD) scripts/check_handoff_model.tcl)
