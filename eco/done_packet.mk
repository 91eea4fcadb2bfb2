# RELEASE 1.1: DONE PACKET
# Release 1.1 is release 1.0 with the patch eco/done_packet.patch. Its RTL,
# model, testbench and cases live in a patched copy of the project, which the
# synthesis of 1.0 turns into the reference netlist. The layout is an ECO on
# the routed database of 1.0: the steps in eco/done_packet/ read it, add the
# synthesized patch logic and the DONE-waiting flag, legalize, repair and
# route only what changed, and write the final database of 1.1.
ECO           := done_packet
ECO_DIR       := $(BUILD)/eco/$(ECO)
ECO_SRC       := $(ECO_DIR)/src
ECO_PATCH     := eco/$(ECO).patch
ECO_STAMPS    := $(STAMPS)/eco/$(ECO)
ECO_RTL        = $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_NETLIST   := $(ECO_DIR)/synth/mendon.v
ECO_FLOW      := $(ECO_DIR)/flow
ECO_SCRIPTS   := eco/$(ECO)
ECO_CHECKS    := $(ECO_DIR)/checks
ECO_CONFIG    := signoff/mendon_$(ECO).toml
ECO_SIGNOFF   := $(BUILD)/signoff/mendon_$(ECO)
ECO_VIEW_DIR  := views/$(ECO)
ECO_COPIED    := rtl tb model tests

# The sub-make of the 1.0 flow and checks, pointed at the ECO's folders. The
# final database is the ECO's own, so that make never rebuilds it from a
# route stage.
ECO_MAKE = $(MAKE) --no-print-directory ECO_SUBMAKE=1 FLOW_OUT=$(ECO_FLOW) FLOW_STAMPS=$(ECO_STAMPS)/flow \
           STAMPS=$(ECO_STAMPS) SYNTH_DIR=$(ECO_DIR)/synth "RTL_FILES=$(ECO_RTL)" CHECKS=$(ECO_CHECKS) \
           EQUIV_STAGES=$(ECO_CHECKS)/equiv/stages CHECK_NETLIST=$(ECO_FLOW)/final/final.v \
           PLACED_DEF=$(ECO_FLOW)/final/final.def VIEW_DIR=$(ECO_VIEW_DIR) SIGNOFF_RUN=$(ECO_SIGNOFF) \
           -o $(ECO_FLOW)/final/final.odb -o $(ECO_FLOW)/final/final.def -o $(ECO_FLOW)/final/final.v

.PHONY: eco-plan eco-plan-fault eco-plan-units eco-supply-fault eco-picture eco-scan-table eco-gate eco-equiv eco-src eco-synth eco-bench eco-layout eco-route eco-final eco-checks eco-views eco-views-commit \
        eco-signoff eco-manifest

# PATCHED COPY
$(ECO_STAMPS)/src: FORCE
	@scripts/stamp.sh $@ 'copy=$(ECO_COPIED)' $(ECO_PATCH) $(shell find $(ECO_COPIED) -type f -not -path '*/__pycache__/*' | sort)

$(ECO_SRC)/.patched: $(ECO_STAMPS)/src
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	patch -p1 -s -d $(ECO_SRC) < $(ECO_PATCH)
	touch $@

eco-src: $(ECO_SRC)/.patched

# REFERENCE NETLIST
# The patched RTL through the synthesis script and settings of release 1.0.
$(ECO_NETLIST): $(ECO_SRC)/.patched FORCE
	$(ECO_MAKE) synth

eco-synth: $(ECO_NETLIST)

# PLANNED SIZE
# The change's planned cell count: the patched synthesis against 1.0's, both
# with 1.0's script and settings (flat). The goal on cells_added must be 1.5
# times that count. eco-plan-units prints control's counts with the units
# kept apart, for information only: the units that the patch leaves alone
# change by up to 3.5% between those two runs, more than the change itself.
eco-plan: $(NETLIST) $(ECO_NETLIST)
	python3 scripts/eco_plan.py --unit mendon --before $(SYNTH_DIR)/cells.txt \
	    --after $(ECO_DIR)/synth/cells.txt --config $(ECO_CONFIG) > $(ECO_DIR)/plan.txt; \
	    status=$$?; cat $(ECO_DIR)/plan.txt; exit $$status

# The same check on a configuration whose goal is one cell looser must fail.
eco-plan-fault: $(NETLIST) $(ECO_NETLIST)
	mkdir -p $(ECO_DIR)/plan_fault
	python3 tests/faults/break_goal.py $(ECO_CONFIG) $(ECO_DIR)/plan_fault/config.toml
	! python3 scripts/eco_plan.py --unit mendon --before $(SYNTH_DIR)/cells.txt \
	    --after $(ECO_DIR)/synth/cells.txt --config $(ECO_DIR)/plan_fault/config.toml \
	    > $(ECO_DIR)/plan_fault/check.txt
	cat $(ECO_DIR)/plan_fault/check.txt
	grep -q "^eco plan FAIL: cells_added goal" $(ECO_DIR)/plan_fault/check.txt

eco-plan-units: $(ECO_SRC)/.patched
	$(MAKE) --no-print-directory synth-units
	$(ECO_MAKE) synth-units
	python3 scripts/eco_plan.py --no-goal --unit control --before $(SYNTH_DIR)/units/cells.txt \
	    --after $(ECO_DIR)/synth/units/cells.txt

eco-bench: $(ECO_SRC)/.patched
	$(SIGNOFF) run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out $(ECO_DIR)/signoff_bench

# PATCH LOGIC
include tools/eco.mk

ECO_PATCH_NETLIST := $(ECO_DIR)/patch/patch.v

$(ECO_STAMPS)/patch: FORCE
	@scripts/stamp.sh $@ '$(SYNTH_SETTINGS) $(ECO_DONT_USE)' $(ECO_SCRIPTS)/patch.sv $(ECO_SCRIPTS)/patch.sdc tools/eco.mk $(SYNTH_LIBS)

$(ECO_PATCH_NETLIST): $(ECO_STAMPS)/patch
	mkdir -p $(dir $@)
	$(call eco_patch_command,done_packet_patch,$(ECO_SCRIPTS)/patch.sv,$(ECO_SCRIPTS)/patch.sdc,$@) \
	    > $(dir $@)patch.log 2>&1 || { tail -20 $(dir $@)patch.log; exit 1; }
	grep "cells" $(dir $@)patch.log | head -3

# LAYOUT STEPS
ECO_COMMON = $(ECO_SCRIPTS)/common.tcl flow/settings.tcl $(PLATFORM_SCRIPTS) $(LIB_FILES) $(FAST_LIB_FILES) $(LEF_FILES)

define eco_stamp_rule
$(ECO_STAMPS)/layout/$(1): $(2) FORCE
	@scripts/stamp.sh $$@ '$$(FLOW_SETTINGS)' $(ECO_COMMON) $(ECO_SCRIPTS)/$(1).tcl $(2)
endef
$(eval $(call eco_stamp_rule,edit,$(FLOW_OUT)/final/final.odb $(ECO_PATCH_NETLIST)))
$(eval $(call eco_stamp_rule,place,$(ECO_FLOW)/edit/edit.odb))
$(eval $(call eco_stamp_rule,route,$(TIMING_INPUTS) $(ECO_FLOW)/place/place.odb))
$(eval $(call eco_stamp_rule,final,$(TIMING_INPUTS) $(RCX_RULES) $(ECO_FLOW)/route/route.odb))

define eco_step
	mkdir -p $(ECO_FLOW)/$(1)
	BASE_DB=$(FLOW_OUT)/final/final.odb PATCH_NETLIST=$(ECO_PATCH_NETLIST) PLACE_DIR=$(ECO_FLOW)/place \
	    INPUT_DIR=$(ECO_FLOW)/$(2) RESULTS_DIR=$(ECO_FLOW)/$(1) \
	    $(PIN) $(PNR) -log $(ECO_FLOW)/$(1)/$(1).log $(ECO_SCRIPTS)/$(1).tcl > /dev/null
	grep -h "^eco \|^worst \|^tns \|^drc \|^antenna \|^Design area" $(ECO_FLOW)/$(1)/$(1).log || true
endef

$(ECO_FLOW)/edit/edit.odb: $(ECO_STAMPS)/layout/edit
	$(call eco_step,edit,)

$(ECO_FLOW)/place/place.odb: $(ECO_STAMPS)/layout/place
	$(call eco_step,place,edit)

$(ECO_FLOW)/route/route.odb: $(ECO_STAMPS)/layout/route
	$(call eco_step,route,place)

$(ECO_FLOW)/final/final.odb: $(ECO_STAMPS)/layout/final
	$(call eco_step,final,route)

$(ECO_FLOW)/final/final.def $(ECO_FLOW)/final/final.v: $(ECO_FLOW)/final/final.odb

eco-route: $(ECO_FLOW)/route/route.odb

# The GDS, the skew and endpoint reports and the views come from the rules
# of the 1.0 flow.
eco-final: $(ECO_FLOW)/final/final.odb
	$(ECO_MAKE) final

eco-views: eco-final
	$(ECO_MAKE) views

eco-views-commit: eco-views
	$(ECO_MAKE) views-commit

eco-layout: eco-final eco-views

# OWN CHECKS
# The checks of release 1.0 on the ECO layout and the patched RTL.
eco-checks: eco-final $(ECO_NETLIST)
	$(ECO_MAKE) check-floorplan xcheck scan-shift slvt-share equiv

# The supply check of the final step, seen to fail: fillers with open supply
# pins under dont_touch supply nets must be counted and stop the step.
eco-supply-fault: $(ECO_FLOW)/final/final.odb
	mkdir -p $(ECO_DIR)/supply_fault
	INPUT_DIR=$(ECO_FLOW)/final RESULTS_DIR=$(ECO_DIR)/supply_fault \
	    $(PIN) $(PNR) -log $(ECO_DIR)/supply_fault/fault.log $(ECO_SCRIPTS)/supply_fault.tcl > /dev/null
	grep "^eco supply fault" $(ECO_DIR)/supply_fault/fault.log

# DOCUMENTS
# The chain table of release 1.1, beside the one of 1.0.
eco-scan-table: eco-final
	$(ECO_MAKE) scan-table DOCS_NETLIST=$(ECO_FLOW)/final/final.v DOCS_BUILD=$(ECO_DIR)/docs \
	    SCAN_TABLE=doc/scan_chains_$(ECO).rst

# FLOW GATE
# Negative slack or router violations of the ECO fail CI, as in the flow of
# 1.0. The repaired global routes stand in for the placement.
eco-gate: $(ECO_FLOW)/final/final.odb
	python3 scripts/flow_gate.py --place-log $(ECO_FLOW)/route/route.log \
	    --route-log $(ECO_FLOW)/route/route.log $(ECO_FLOW)/final/final.log

eco-equiv: eco-final $(ECO_NETLIST)
	$(ECO_MAKE) equiv

# SIGN-OFF
eco-signoff: eco-layout eco-checks eco-plan
	$(SIGNOFF) run $(ECO_CONFIG) -j $(THREADS)
	$(ECO_MAKE) views-check manifest RUN="make eco-signoff"

# PICTURE
# The region of the edit, new cells in the first highlight colour.
$(ECO_FLOW)/final/eco_region.png: $(ECO_FLOW)/final/final.odb $(ECO_SCRIPTS)/picture.tcl
	LEF_FILES="$(LEF_FILES)" DEF=$(ECO_FLOW)/final/final.def ADDED=$(ECO_FLOW)/route/added_cells.txt PNG=$@ \
	    QT_QPA_PLATFORM=offscreen $(PIN) $(OPENROAD) -gui -no_init $(ECO_SCRIPTS)/picture.tcl \
	    > $(ECO_FLOW)/final/eco_picture.log 2>&1 || { tail $(ECO_FLOW)/final/eco_picture.log; exit 1; }
	grep "^picture region" $(ECO_FLOW)/final/eco_picture.log

eco-picture: $(ECO_FLOW)/final/eco_region.png

# Views check and manifest of release 1.1 against a sign-off run of it.
eco-manifest:
	$(ECO_MAKE) views-check manifest RUN="$(RUN)" SIGNOFF_RUN=$(or $(ECO_RUN_DIR),$(ECO_SIGNOFF))
