# TOOLS
THREADS  ?= 8
PNR      ?= openroad -threads $(THREADS) -no_init -exit
OPENROAD ?= openroad
KLAYOUT  ?= klayout
PYTHON   ?= python3
CPUS     ?= 0-7
PIN      ?= taskset -c $(CPUS)

# INPUTS
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR      ?= $(PLATFORM_DIR)/lib/NLDM
NETLIST      ?= build/synth/mendon.v
SDC_FUNC     ?= constraints/func.sdc
SDC_SHIFT    ?= constraints/shift.sdc
SDC_HELPER   ?= /opt/signoff/sdc.tcl
FLOW_OUT     ?= build/flow
FLOW_STAMPS  ?= $(FLOW_OUT)/stamps
PLACED_DEF   ?= $(FLOW_OUT)/place/place.def

corner_libs = $(foreach vt,RVT LVT SLVT,\
                $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
                $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) \
              $(LIB_DIR)/fakeram_256x64.lib
LIB_FILES      = $(call corner_libs,SS)
FAST_LIB_FILES = $(call corner_libs,FF)
LEF_FILES = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
            $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
            $(PLATFORM_DIR)/lef/fakeram_256x64.lef
GDS_FILES = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
TECH_FILE = $(PLATFORM_DIR)/KLayout/asap7.lyt
RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
PLATFORM_SCRIPTS = $(PLATFORM_DIR)/openRoad/make_tracks.tcl $(PLATFORM_DIR)/setRC.tcl

# The stage scripts read these from the environment.
export PLATFORM_DIR THREADS NETLIST SDC_FUNC SDC_SHIFT LIB_FILES FAST_LIB_FILES LEF_FILES RCX_RULES

# STAMPS
# Every stage depends on a stamp that hashes the content of its scripts, its
# inputs, the database of the stage before and the tool versions. A stage is
# redone when one of them changes, and never for a file date alone.
FLOW_SETTINGS = threads=$(THREADS) pnr=$(PNR) $(TOOL_VERSIONS)
COMMON_INPUTS = flow/settings.tcl $(PLATFORM_SCRIPTS) $(LIB_FILES) $(LEF_FILES)
TIMING_INPUTS = $(SDC_FUNC) $(SDC_HELPER)
CORNER_INPUTS = $(TIMING_INPUTS) $(FAST_LIB_FILES)

define stamp_rule
$(FLOW_STAMPS)/$(1): $(2) FORCE
	@scripts/stamp.sh $$@ '$$(FLOW_SETTINGS)' $(COMMON_INPUTS) $(2)
endef

$(eval $(call stamp_rule,floorplan,flow/floorplan.tcl flow/pin_order.txt $(NETLIST)))
$(eval $(call stamp_rule,pdn,flow/pdn.tcl $(FLOW_OUT)/floorplan/floorplan.odb))
$(eval $(call stamp_rule,place,flow/place.tcl flow/scan_swap.tcl flow/spares.tcl flow/scan_order.tcl \
                               flow/scan_stitch.tcl $(TIMING_INPUTS) \
                               $(FLOW_OUT)/pdn/pdn.odb))
$(eval $(call stamp_rule,place_report,scripts/endpoint_slack.tcl $(TIMING_INPUTS) $(FLOW_OUT)/place/place.odb))
$(eval $(call stamp_rule,cts,flow/cts.tcl flow/scan_order.tcl $(CORNER_INPUTS) $(FLOW_OUT)/place/place.odb))
$(eval $(call stamp_rule,cts_report,scripts/clock_skew.tcl $(CORNER_INPUTS) $(FLOW_OUT)/cts/cts.odb))
$(eval $(call stamp_rule,route,flow/route.tcl $(CORNER_INPUTS) $(FLOW_OUT)/cts/cts.odb))
$(eval $(call stamp_rule,final,flow/eco.tcl $(CORNER_INPUTS) $(RCX_RULES) $(FLOW_OUT)/route/route.odb))
$(eval $(call stamp_rule,final_report,scripts/clock_skew.tcl $(CORNER_INPUTS) $(RCX_RULES) $(FLOW_OUT)/final/final.odb))
$(eval $(call stamp_rule,final_endpoints,scripts/endpoint_slack.tcl $(TIMING_INPUTS) $(FLOW_OUT)/final/final.odb))
$(eval $(call stamp_rule,gds,scripts/def2gds.py $(TECH_FILE) $(GDS_FILES) $(FLOW_OUT)/final/final.def))
$(eval $(call stamp_rule,views,flow/views.tcl flow/views_label.tcl $(SDC_SHIFT) $(CORNER_INPUTS) $(RCX_RULES) \
                               $(FLOW_OUT)/final/final.odb))
$(eval $(call stamp_rule,views_ss,flow/views_corner.tcl flow/views_label.tcl $(CORNER_INPUTS) $(FLOW_OUT)/final/final.odb \
                                  $(FLOW_OUT)/views/mendon.spef))
$(eval $(call stamp_rule,views_ff,flow/views_corner.tcl flow/views_label.tcl $(CORNER_INPUTS) $(FLOW_OUT)/final/final.odb \
                                  $(FLOW_OUT)/views/mendon.spef))
$(eval $(call stamp_rule,views_shift,flow/views_corner.tcl flow/views_label.tcl $(SDC_SHIFT) $(TIMING_INPUTS) \
                                     $(FLOW_OUT)/final/final.odb $(FLOW_OUT)/views/mendon.spef))

# STAGES
# Each stage reads the database of the one before from INPUT_DIR and writes its
# database, DEF, netlist and log into its own folder.
SUMMARY = ^die \|^cells \|^spare\|^revision \|^slvt \|^scan \|^south \|^worst \|^tns \|^Design area\|^Net  \|^Percentage drop\|^clock \|^skew \|^Total  \|^drc \|^antenna \|^eco 

define run_stage
	mkdir -p $(FLOW_OUT)/$(1)
	RESULTS_DIR=$(FLOW_OUT)/$(1) INPUT_DIR=$(FLOW_OUT)/$(2) $(3) \
	    $(PIN) $(PNR) -log $(FLOW_OUT)/$(1)/$(4).log $(5) > /dev/null
	grep -h "$(SUMMARY)" $(FLOW_OUT)/$(1)/$(4).log || true
endef

CHECK_FLOORPLAN = $(PYTHON) scripts/check_floorplan.py --settings flow/settings.tcl \
                  --pins flow/pin_order.txt --lef $(LEF_FILES) --def

.PHONY: floorplan pdn place cts route final gds views picture clock-skew \
        check-floorplan check-floorplan-fault FORCE

floorplan: $(FLOW_OUT)/floorplan/floorplan.odb
pdn:       $(FLOW_OUT)/pdn/pdn.odb
place:     $(FLOW_OUT)/place/place.odb $(FLOW_OUT)/place/endpoint_slack.rpt
cts:       $(FLOW_OUT)/cts/cts.odb $(FLOW_OUT)/cts/clock_skew.rpt
route:     $(FLOW_OUT)/route/route.odb
final:     $(FLOW_OUT)/final/final.odb $(FLOW_OUT)/final/clock_skew.rpt $(FLOW_OUT)/final/final.gds \
           $(FLOW_OUT)/final/endpoint_slack.rpt
gds:       $(FLOW_OUT)/final/final.gds
picture:   $(FLOW_OUT)/place/place.png

$(FLOW_OUT)/floorplan/floorplan.odb: $(FLOW_STAMPS)/floorplan
	$(call run_stage,floorplan,,,floorplan,flow/floorplan.tcl)

$(FLOW_OUT)/pdn/pdn.odb: $(FLOW_STAMPS)/pdn
	$(call run_stage,pdn,floorplan,,pdn,flow/pdn.tcl)

$(FLOW_OUT)/place/place.odb: $(FLOW_STAMPS)/place
	$(call run_stage,place,pdn,,place,flow/place.tcl)

$(FLOW_OUT)/cts/cts.odb: $(FLOW_STAMPS)/cts
	$(call run_stage,cts,place,,cts,flow/cts.tcl)

$(FLOW_OUT)/route/route.odb: $(FLOW_STAMPS)/route
	$(call run_stage,route,cts,,route,flow/route.tcl)

# The ECO stage closes what routing left and writes the final database.
$(FLOW_OUT)/final/final.odb: $(FLOW_STAMPS)/final
	$(call run_stage,final,route,,eco,flow/eco.tcl)

$(FLOW_OUT)/place/place.def $(FLOW_OUT)/place/place.v: $(FLOW_OUT)/place/place.odb
$(FLOW_OUT)/final/final.def $(FLOW_OUT)/final/final.v: $(FLOW_OUT)/final/final.odb

# REPORTS
$(FLOW_OUT)/place/endpoint_slack.rpt: $(FLOW_STAMPS)/place_report
	RESULTS_DIR=$(FLOW_OUT)/place \
	    $(PIN) $(PNR) -log $(FLOW_OUT)/place/endpoint_slack.log scripts/endpoint_slack.tcl > /dev/null
	grep "^enable\|^broadcast" $(FLOW_OUT)/place/endpoint_slack.log | tee $@

$(FLOW_OUT)/final/endpoint_slack.rpt: $(FLOW_STAMPS)/final_endpoints
	DB=$(FLOW_OUT)/final/final.odb SPEF=$(FLOW_OUT)/final/final.spef \
	    $(PIN) $(PNR) -log $(FLOW_OUT)/final/endpoint_slack.log scripts/endpoint_slack.tcl > /dev/null
	grep "^enable\|^broadcast" $(FLOW_OUT)/final/endpoint_slack.log | tee $@

# The skew check exits with an error when a limit is broken. SKEW_LIMIT and
# PORT_SPREAD_LIMIT (ps) override the specification's 60 and 30 ps.
SKEW_LIMIT        ?= 60
PORT_SPREAD_LIMIT ?= 30
SKEW_ENV = SKEW_LIMIT=$(SKEW_LIMIT) PORT_SPREAD_LIMIT=$(PORT_SPREAD_LIMIT)

define skew_check
	$(SKEW_ENV) DB=$(FLOW_OUT)/$(1)/$(1).odb PARASITICS=$(2) REPORT=$@.tmp \
	    $(PIN) $(PNR) -log $(FLOW_OUT)/$(1)/clock_skew.log scripts/clock_skew.tcl > /dev/null
	mv $@.tmp $@
	cat $@
endef

$(FLOW_OUT)/cts/clock_skew.rpt: $(FLOW_STAMPS)/cts_report
	$(call skew_check,cts,placement)

$(FLOW_OUT)/final/clock_skew.rpt: $(FLOW_STAMPS)/final_report
	$(call skew_check,final,extracted)

# A check against other limits, which never touches the stage's report.
clock-skew: $(FLOW_OUT)/cts/cts.odb
	$(SKEW_ENV) DB=$< PARASITICS=placement REPORT=$(FLOW_OUT)/cts/clock_skew_check.rpt \
	    $(PIN) $(PNR) -log $(FLOW_OUT)/cts/clock_skew_check.log scripts/clock_skew.tcl > /dev/null
	cat $(FLOW_OUT)/cts/clock_skew_check.rpt

# GDS
$(FLOW_OUT)/final/final.gds: $(FLOW_STAMPS)/gds
	$(PIN) $(KLAYOUT) -zz -r scripts/def2gds.py -rd tech_file=$(TECH_FILE) -rd def_file=$(FLOW_OUT)/final/final.def \
	    -rd lef_files="$(LEF_FILES)" -rd gds_files="$(GDS_FILES)" -rd out_file=$@ > $(FLOW_OUT)/final/gds.log 2>&1 \
	    || { tail $(FLOW_OUT)/final/gds.log; exit 1; }
	tail -3 $(FLOW_OUT)/final/gds.log

# HAND-OFF VIEWS
# The abstract, parasitics, netlist and SDC come from one session. Each Liberty
# view is written in a session of its own with only its corner loaded, from an
# SDC without set_driving_cell, since the driver would be counted into every
# arc of the model. The merged GDS is the final stage's, and the pin order goes
# with the views as a copy of flow/pin_order.txt.
VIEWS = $(FLOW_OUT)/views
VIEW_FILES = $(VIEWS)/mendon.lef $(VIEWS)/mendon.spef $(VIEWS)/mendon.v $(VIEWS)/mendon_func.sdc \
             $(VIEWS)/mendon_shift.sdc $(VIEWS)/mendon_ss.lib $(VIEWS)/mendon_ff.lib $(VIEWS)/pin_order.txt

views: $(FLOW_OUT)/final/final.gds $(VIEW_FILES)

$(VIEWS)/mendon.spef: $(FLOW_STAMPS)/views
	$(call run_stage,views,final,,views,flow/views.tcl)
$(VIEWS)/mendon.lef $(VIEWS)/mendon.v $(VIEWS)/mendon_func.sdc: $(VIEWS)/mendon.spef

$(VIEWS)/func_model.sdc: $(SDC_FUNC)
	mkdir -p $(VIEWS)
	sed '/set_driving_cell/d' $< > $@

view_session = $(call run_stage,views,final,MODEL_LIBS="$(2)" VIEW_SDC=$(3) VIEW_LIBERTY=$(4) VIEW_SDC_OUT=$(5),$(1),flow/views_corner.tcl)

$(VIEWS)/mendon_ss.lib: $(FLOW_STAMPS)/views_ss $(VIEWS)/func_model.sdc
	$(call view_session,views_ss,$(LIB_FILES),$(VIEWS)/func_model.sdc,$@,)

$(VIEWS)/mendon_ff.lib: $(FLOW_STAMPS)/views_ff $(VIEWS)/func_model.sdc
	$(call view_session,views_ff,$(FAST_LIB_FILES),$(VIEWS)/func_model.sdc,$@,)

$(VIEWS)/mendon_shift.sdc: $(FLOW_STAMPS)/views_shift
	$(call view_session,views_shift,$(LIB_FILES),$(SDC_SHIFT),,$@)

$(VIEWS)/pin_order.txt: flow/pin_order.txt
	mkdir -p $(VIEWS)
	cp $< $@

include flow/views.mk

# PICTURES
$(FLOW_OUT)/%.png: $(FLOW_OUT)/%.def scripts/picture.tcl
	LEF_FILES="$(LEF_FILES)" DEF=$< PNG=$@ QT_QPA_PLATFORM=offscreen \
	    $(PIN) $(OPENROAD) -gui -no_init scripts/picture.tcl > $(basename $@)_picture.log 2>&1
	@echo "picture in $@"

$(FLOW_OUT)/final/final_spares.png: $(FLOW_OUT)/final/final.def scripts/picture.tcl
	MARK=spares LEF_FILES="$(LEF_FILES)" DEF=$< PNG=$@ QT_QPA_PLATFORM=offscreen \
	    $(PIN) $(OPENROAD) -gui -no_init scripts/picture.tcl > $(basename $@)_picture.log 2>&1
	@echo "picture in $@"

# CHECKS
check-floorplan: $(PLACED_DEF)
	$(CHECK_FLOORPLAN) $<

check-floorplan-fault: $(PLACED_DEF)
	mkdir -p $(FLOW_OUT)/fault
	$(PYTHON) tests/faults/break_floorplan.py $< $(FLOW_OUT)/fault/broken.def
	! $(CHECK_FLOORPLAN) $(FLOW_OUT)/fault/broken.def > $(FLOW_OUT)/fault/check.txt
	cat $(FLOW_OUT)/fault/check.txt
	grep -q "^pins .*FAIL" $(FLOW_OUT)/fault/check.txt

# MACRO PATHS
# Hold into the macro pins at both corners in both modes, and setup out of
# them, each corner and mode in a session of its own, for the run records.
MACRO_PATHS_DB   ?= $(FLOW_OUT)/final/final.odb
MACRO_PATHS_SPEF ?= $(FLOW_OUT)/final/final.spef
MACRO_PATHS      ?= $(FLOW_OUT)/final/macro_paths.rpt

.PHONY: macro-paths

macro-paths: $(MACRO_PATHS_DB)
	rm -f $(MACRO_PATHS).tmp
	for session in SS:func FF:func SS:shift FF:shift; do \
	    corner=$${session%%:*}; mode=$${session#*:}; \
	    libs="$(LIB_FILES)"; [ $$corner = FF ] && libs="$(FAST_LIB_FILES)"; \
	    CORNER=$$corner MODE=$$mode CORNER_LIBS="$$libs" DB=$(MACRO_PATHS_DB) SPEF=$(MACRO_PATHS_SPEF) \
	        SDC=$$([ $$mode = func ] && echo $(SDC_FUNC) || echo $(SDC_SHIFT)) \
	        $(PIN) $(PNR) -log $(MACRO_PATHS)_$${corner}_$${mode}.log \
	        scripts/macro_paths.tcl > /dev/null; \
	    grep "slack\|arrival" $(MACRO_PATHS)_$${corner}_$${mode}.log >> $(MACRO_PATHS).tmp; \
	done
	mv $(MACRO_PATHS).tmp $(MACRO_PATHS)
	cat $(MACRO_PATHS)

# FAILING ENDPOINTS
# Setup endpoints under ENDPOINT_THRESHOLD (ps), by unit, register and start
# pin, of a placed database, or of a routed one with its SPEF.
ENDPOINTS_DB        ?= $(FLOW_OUT)/place/place.odb
ENDPOINTS_SPEF      ?=
ENDPOINT_THRESHOLD  ?= 0
ENDPOINTS_REPORT    ?= $(basename $(ENDPOINTS_DB))_failing.txt

.PHONY: failing-endpoints

# Reports read a database that exists and build nothing.
failing-endpoints:
	test -f $(ENDPOINTS_DB)
	DB=$(ENDPOINTS_DB) SPEF=$(ENDPOINTS_SPEF) THRESHOLD=$(ENDPOINT_THRESHOLD) TABLE=$(ENDPOINTS_REPORT:.txt=.tsv) \
	    $(PIN) $(PNR) -log $(ENDPOINTS_REPORT:.txt=.log) scripts/failing_endpoints.tcl > /dev/null
	$(PYTHON) scripts/failing_endpoints.py $(ENDPOINTS_REPORT:.txt=.tsv) > $(ENDPOINTS_REPORT)
	cat $(ENDPOINTS_REPORT)

# PORT PATHS
# The worst path from each packet, reset and enable input and to each output
# group, at SS on the flow's extraction, for the run records.
PORT_PATHS_DB   ?= $(FLOW_OUT)/final/final.odb
PORT_PATHS_SPEF ?= $(FLOW_OUT)/final/final.spef
PORT_PATHS      ?= $(FLOW_OUT)/final/port_paths.rpt
# Sign-off's own database is OpenROAD's, which the router of the flow does not
# read: PORT_PATHS_PNR="$(OPENROAD) -no_init -exit" reads it.
PORT_PATHS_PNR  ?= $(PNR)

.PHONY: port-paths

port-paths:
	test -f $(PORT_PATHS_DB)
	DB=$(PORT_PATHS_DB) SPEF=$(PORT_PATHS_SPEF) CORNER_LIBS="$(LIB_FILES)" REPORT=$(PORT_PATHS).tmp \
	    $(PIN) $(PORT_PATHS_PNR) -log $(PORT_PATHS:.rpt=.log) scripts/port_paths.tcl > /dev/null
	mv $(PORT_PATHS).tmp $(PORT_PATHS)
	cat $(PORT_PATHS)

# ENABLE AND BROADCAST AT THE OTHER GRADE
# The final stage's report is at the flow's period; this one reads the same
# database and extraction with ENABLE_SDC (the 1.44 GHz grade's by default).
ENABLE_SDC    ?= $(SDC_FUNC_1440)
ENABLE_REPORT ?= $(FLOW_OUT)/final/endpoint_slack_1440.rpt

.PHONY: enable-report

enable-report:
	test -f $(FLOW_OUT)/final/final.odb
	DB=$(FLOW_OUT)/final/final.odb SPEF=$(FLOW_OUT)/final/final.spef SDC_FUNC=$(ENABLE_SDC) \
	    $(PIN) $(PNR) -log $(ENABLE_REPORT:.rpt=.log) scripts/endpoint_slack.tcl > /dev/null
	grep "^enable\|^broadcast" $(ENABLE_REPORT:.rpt=.log) | tee $(ENABLE_REPORT)
