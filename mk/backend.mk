# This fragment is read before flow.mk, so the build folder and thread count are defaulted
# here the same way.
FLOW_BUILD ?= build/a2a_pull
THREADS ?= 8

BACKEND_STAMPS := $(FLOW_BUILD)/stamps

# The detailed router runs to its own end in the route stage and in the ECO. DROUTE_END_ITER
# and ECO_DROUTE_END_ITER name a last iteration for trials (the option counts from 0, so a
# value of 1 gives two iterations).
DROUTE_END_ITER ?=
ECO_DROUTE_END_ITER ?=
export DROUTE_END_ITER ECO_DROUTE_END_ITER

BACKEND_COMMON := flow/common.tcl flow/legalize.tcl

.PHONY: cts route route-global final eco

cts: $(FLOW_BUILD)/7_cts.odb
route-global: $(FLOW_BUILD)/8_groute.odb
route: $(FLOW_BUILD)/9_droute.odb
final: $(FLOW_BUILD)/final.gds

# CONTENT STAMPS
$(BACKEND_STAMPS)/cts: $(FLOW_BUILD)/6_dplace.odb FORCE
	$(call flow_stamp,$(BACKEND_COMMON) flow/cts.tcl $(FLOW_BUILD)/6_dplace.odb $(FLOW_SDC),SDC=$(FLOW_SDC))

$(BACKEND_STAMPS)/route_global: $(FLOW_BUILD)/7_cts.odb FORCE
	$(call flow_stamp,$(BACKEND_COMMON) flow/route_global.tcl $(FLOW_BUILD)/7_cts.odb $(FLOW_SDC),SDC=$(FLOW_SDC))

$(BACKEND_STAMPS)/route_detail: $(FLOW_BUILD)/8_groute.odb FORCE
	$(call flow_stamp,$(BACKEND_COMMON) flow/route_detail.tcl $(FLOW_BUILD)/8_groute.odb,DROUTE_END_ITER=$(DROUTE_END_ITER))

ECO_SCRIPTS := flow/eco_names.tcl flow/eco_extract.tcl flow/eco.tcl flow/eco_route.tcl flow/cut_resistance.tcl

$(BACKEND_STAMPS)/eco: $(FLOW_BUILD)/9_droute.odb FORCE
	$(call flow_stamp,$(BACKEND_COMMON) $(ECO_SCRIPTS) $(FLOW_BUILD)/9_droute.odb $(FLOW_SDC) $(ECO_TCL),SDC=$(FLOW_SDC) ECO_TCL=$(ECO_TCL) ECO_DROUTE_END_ITER=$(ECO_DROUTE_END_ITER))

$(BACKEND_STAMPS)/eco2: $(FLOW_BUILD)/10_eco.odb FORCE
	$(call flow_stamp,$(BACKEND_COMMON) $(ECO_SCRIPTS) $(FLOW_BUILD)/10_eco.odb $(FLOW_SDC),SDC=$(FLOW_SDC) ECO_DROUTE_END_ITER=$(ECO_DROUTE_END_ITER))

$(BACKEND_STAMPS)/gates: $(FLOW_BUILD)/11_eco2.odb FORCE
	$(call flow_stamp,$(BACKEND_COMMON) flow/eco_gates.tcl $(FLOW_BUILD)/11_eco2.odb $(FLOW_SDC),SDC=$(FLOW_SDC))

$(BACKEND_STAMPS)/finish: $(FLOW_BUILD)/12_gates.odb FORCE
	$(call flow_stamp,$(BACKEND_COMMON) flow/finish.tcl flow/cut_resistance.tcl flow/def_wire_ends.py $(FLOW_BUILD)/12_gates.odb $(FLOW_SDC),SDC=$(FLOW_SDC))

# STAGES
$(FLOW_BUILD)/7_cts.odb: $(BACKEND_STAMPS)/cts
	$(call flow_run,7_cts,$(FLOW_OPENROAD) flow/cts.tcl)

$(FLOW_BUILD)/8_groute.odb: $(BACKEND_STAMPS)/route_global
	$(call flow_run,8_groute,$(FLOW_OPENROAD) flow/route_global.tcl)

$(FLOW_BUILD)/9_droute.odb: $(BACKEND_STAMPS)/route_detail
	$(call flow_run,9_droute,$(FLOW_OPENROAD) flow/route_detail.tcl)

# final.odb, final.def, final.v and final.gds come from one session.
$(FLOW_BUILD)/final.gds: $(BACKEND_STAMPS)/finish
	$(call flow_run,final,$(FLOW_OPENROAD) flow/finish.tcl)

$(FLOW_BUILD)/final.odb: $(FLOW_BUILD)/final.gds ;

# ECO
# The last setup and hold misses are repaired on the extracted routed database, and only the
# nets of changed cells are routed again. ECO_TCL may name a file of edits to run instead.
ECO_TCL ?=
export ECO_TCL

eco: $(FLOW_BUILD)/12_gates.odb

# The route session ends with exit code 3 when it has taken off the wires of a net that the router
# found no pin access for (DRT-1231), and then runs again in a new session, six sessions at most.
ECO_ROUTE_PASSES = bash -c 'for pass in 1 2 3 4 5 6; do $(FLOW_OPENROAD) flow/eco_route.tcl; status=$$?; \
  [ $$status -eq 3 ] || exit $$status; echo "eco_route: pass $$pass ended on DRT-1231"; done; exit 1'

# Extraction, the edits and the routing run in three sessions (flow/eco_extract.tcl,
# flow/eco.tcl, then flow/eco_route.tcl).
$(FLOW_BUILD)/10_eco.odb: $(BACKEND_STAMPS)/eco
	@rm -f $(FLOW_BUILD)/10_eco_edit.tcl $(FLOW_BUILD)/10_eco_edit.odb $(FLOW_BUILD)/10_eco_routed.spef \
	  $(FLOW_BUILD)/10_eco_access.tcl
	$(call flow_run,10_eco_extract,$(FLOW_OPENROAD) flow/eco_extract.tcl)
	$(call flow_run,10_eco,$(FLOW_OPENROAD) flow/eco.tcl)
	$(call flow_run,10_eco_route,$(ECO_ROUTE_PASSES))

# A second pass repairs what the first pass's route and extraction left: on run r27, sign-off
# read -1.7 ps on a path that the first pass had estimated at more than +5 ps.
$(FLOW_BUILD)/11_eco2.odb: $(BACKEND_STAMPS)/eco2
	@rm -f $(FLOW_BUILD)/11_eco2_edit.tcl $(FLOW_BUILD)/11_eco2_edit.odb $(FLOW_BUILD)/11_eco2_routed.spef \
	  $(FLOW_BUILD)/11_eco2_access.tcl
	$(call flow_run,11_eco2_extract,ECO_PASS=2 $(FLOW_OPENROAD) flow/eco_extract.tcl)
	$(call flow_run,11_eco2,ECO_PASS=2 $(FLOW_OPENROAD) flow/eco.tcl)
	$(call flow_run,11_eco2_route,ECO_PASS=2 $(ECO_ROUTE_PASSES))

# Clock gates whose enable is still below the second pass's aim take their SLVT twin in place,
# since the repair leaves clock gates alone (flow/eco_gates.tcl).
$(FLOW_BUILD)/12_gates.odb: $(BACKEND_STAMPS)/gates
	$(call flow_run,12_gates,$(FLOW_OPENROAD) flow/eco_gates.tcl)

# LAYOUT PICTURE
# Drawn from a finished database, which this target does not build, so that it can draw
# another run's build folder without running its stages.
LAYOUT_DB ?= $(FLOW_BUILD)/final.odb
LAYOUT_PNG ?= $(FLOW_BUILD)/reports/layout.png
LAYOUT_TITLE ?=

.PHONY: layout-picture
layout-picture:
	@mkdir -p $(dir $(LAYOUT_PNG))
	LAYOUT_DB=$(LAYOUT_DB) LAYOUT_PNG=$(LAYOUT_PNG) LAYOUT_TITLE="$(LAYOUT_TITLE)" \
	  openroad -no_splash -python scripts/layout_picture.py
