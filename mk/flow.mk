THREADS ?= 8
TAGS ?= 128

# Vt flavours that synthesis maps to (L, R, SL)
SYNTH_VT ?= L R

FLOW_BUILD ?= build/a2a_pull
FLOW_RTL ?= $(sort $(wildcard rtl/*.v))
FLOW_SDC ?= $(wildcard constraints/func.sdc)
FLOW_SCRIPTS := flow

export FLOW_BUILD THREADS TAGS SYNTH_VT FLOW_SDC
export RTL_FILES = $(FLOW_RTL)

FLOW_OPENROAD = openroad -no_init -no_splash -threads $(THREADS) -exit
FLOW_STAMPS := $(FLOW_BUILD)/stamps
FLOW_LOGS := $(FLOW_BUILD)/logs

.PHONY: synth floorplan place place-global flow-clean FORCE

synth: $(FLOW_BUILD)/1_synth.v
floorplan: $(FLOW_BUILD)/3_pdn.odb
place-global: $(FLOW_BUILD)/5_scan.odb
place: $(FLOW_BUILD)/6_dplace.odb

flow-clean:
	rm -rf $(FLOW_BUILD)

# CONTENT STAMPS
# A stamp holds the hash of a stage's input files and settings, and is rewritten only when
# that hash changes. Each stage depends on its stamp alone, so it reruns on changed content
# and never on a changed file date. The stamp waits for the stage before it.
define flow_stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.files
	@{ cat $@.files; echo '$(2)'; } | sha256sum > $@.new
	@rm $@.files
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# $(1) stage name, $(2) command
define flow_run
	@mkdir -p $(FLOW_LOGS) $(FLOW_BUILD)/reports
	@echo "flow: $(1)"
	@start=$$(date +%s); \
	if $(2) > $(FLOW_LOGS)/$(1).log 2>&1; then \
	  echo "$(1) $$(( $$(date +%s) - start )) s" >> $(FLOW_BUILD)/reports/run_times.txt; \
	else \
	  tail -n 30 $(FLOW_LOGS)/$(1).log; rm -f $@; echo "flow: $(1) failed, see $(FLOW_LOGS)/$(1).log"; exit 1; \
	fi
endef

FLOW_COMMON := $(FLOW_SCRIPTS)/common.tcl

$(FLOW_STAMPS)/synth: FORCE
	$(call flow_stamp,$(FLOW_COMMON) $(FLOW_SCRIPTS)/synth.tcl $(FLOW_RTL),TAGS=$(TAGS) SYNTH_VT=$(SYNTH_VT) RTL=$(FLOW_RTL))

$(FLOW_STAMPS)/floorplan: $(FLOW_BUILD)/1_synth.v FORCE
	$(call flow_stamp,$(FLOW_COMMON) $(FLOW_SCRIPTS)/floorplan.tcl $(FLOW_BUILD)/1_synth.v,)

$(FLOW_STAMPS)/pdn: $(FLOW_BUILD)/2_floorplan.odb FORCE
	$(call flow_stamp,$(FLOW_COMMON) $(FLOW_SCRIPTS)/pdn.tcl $(FLOW_BUILD)/2_floorplan.odb,)

$(FLOW_STAMPS)/place_global: $(FLOW_BUILD)/3_pdn.odb FORCE
	$(call flow_stamp,$(FLOW_COMMON) $(FLOW_SCRIPTS)/place_global.tcl $(FLOW_BUILD)/3_pdn.odb $(FLOW_SDC),SDC=$(FLOW_SDC))

$(FLOW_STAMPS)/scan: $(FLOW_BUILD)/4_gplace.odb FORCE
	$(call flow_stamp,$(FLOW_COMMON) $(FLOW_SCRIPTS)/scan.tcl $(FLOW_BUILD)/4_gplace.odb,)

$(FLOW_STAMPS)/place_detail: $(FLOW_BUILD)/5_scan.odb FORCE
	$(call flow_stamp,$(FLOW_COMMON) $(FLOW_SCRIPTS)/legalize.tcl $(FLOW_SCRIPTS)/place_detail.tcl $(FLOW_BUILD)/5_scan.odb $(FLOW_SDC),SDC=$(FLOW_SDC))

# STAGES
$(FLOW_BUILD)/1_synth.v: $(FLOW_STAMPS)/synth
	$(call flow_run,1_synth,env TMPDIR=/tmp yosys -c $(FLOW_SCRIPTS)/synth.tcl)

$(FLOW_BUILD)/2_floorplan.odb: $(FLOW_STAMPS)/floorplan
	$(call flow_run,2_floorplan,$(FLOW_OPENROAD) $(FLOW_SCRIPTS)/floorplan.tcl)

$(FLOW_BUILD)/3_pdn.odb: $(FLOW_STAMPS)/pdn
	$(call flow_run,3_pdn,$(FLOW_OPENROAD) $(FLOW_SCRIPTS)/pdn.tcl)

$(FLOW_BUILD)/4_gplace.odb: $(FLOW_STAMPS)/place_global
	$(call flow_run,4_gplace,$(FLOW_OPENROAD) $(FLOW_SCRIPTS)/place_global.tcl)

$(FLOW_BUILD)/5_scan.odb: $(FLOW_STAMPS)/scan
	$(call flow_run,5_scan,$(FLOW_OPENROAD) $(FLOW_SCRIPTS)/scan.tcl)

$(FLOW_BUILD)/6_dplace.odb: $(FLOW_STAMPS)/place_detail
	$(call flow_run,6_dplace,$(FLOW_OPENROAD) $(FLOW_SCRIPTS)/place_detail.tcl)
