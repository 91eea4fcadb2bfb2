# TOOLS
THREADS  ?= 8
PNR      ?= openroad -threads $(THREADS) -no_init -exit
OPENROAD ?= openroad
PYTHON   ?= python3
CPUS     ?= 0-7
PIN      ?= taskset -c $(CPUS)

# INPUTS
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR      ?= $(PLATFORM_DIR)/lib/NLDM
NETLIST      ?= build/synth/mendon.v
SDC_FUNC     ?= constraints/func.sdc
FLOW_OUT     ?= build/flow
PLACED_DEF   ?= $(FLOW_OUT)/place/place.def

LIB_FILES = $(foreach vt,RVT LVT SLVT,\
              $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
              $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz) \
            $(LIB_DIR)/fakeram_256x64.lib
LEF_FILES = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
            $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
            $(PLATFORM_DIR)/lef/fakeram_256x64.lef

FLOW_ENV = PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) NETLIST=$(NETLIST) \
           SDC_FUNC=$(SDC_FUNC) LIB_FILES="$(LIB_FILES)" LEF_FILES="$(LEF_FILES)"

# STAGES
# Each stage reads the database of the one before and writes its own
# database, DEF, netlist and log into build/flow/<stage>.
define run_stage
	mkdir -p $(FLOW_OUT)/$(1)
	$(FLOW_ENV) RESULTS_DIR=$(FLOW_OUT)/$(1) INPUT_DIR=$(FLOW_OUT)/$(2) \
	    $(PIN) $(PNR) -log $(FLOW_OUT)/$(1)/$(1).log flow/$(1).tcl > /dev/null
	grep -h "^die \|^cells \|^slvt \|^scan \|^south \|^worst \|^tns \|^Design area\|^Net  \|^Percentage drop" \
	    $(FLOW_OUT)/$(1)/$(1).log || true
endef

CHECK_FLOORPLAN = $(PYTHON) scripts/check_floorplan.py --settings flow/settings.tcl \
                  --pins flow/pin_order.txt --lef $(LEF_FILES) --def

.PHONY: floorplan pdn place picture check-floorplan check-floorplan-fault

floorplan: $(FLOW_OUT)/floorplan/floorplan.odb
pdn:       $(FLOW_OUT)/pdn/pdn.odb
place:     $(FLOW_OUT)/place/place.odb $(FLOW_OUT)/place/endpoint_slack.rpt
picture:   $(FLOW_OUT)/place/place.png

$(FLOW_OUT)/floorplan/floorplan.odb: flow/floorplan.tcl flow/settings.tcl flow/pin_order.txt $(NETLIST)
	$(call run_stage,floorplan)

$(FLOW_OUT)/pdn/pdn.odb: flow/pdn.tcl flow/settings.tcl $(FLOW_OUT)/floorplan/floorplan.odb
	$(call run_stage,pdn,floorplan)

$(FLOW_OUT)/place/place.odb: flow/place.tcl flow/settings.tcl flow/scan_swap.tcl flow/scan_stitch.tcl \
                             $(SDC_FUNC) $(FLOW_OUT)/pdn/pdn.odb
	$(call run_stage,place,pdn)

$(FLOW_OUT)/place/place.def: $(FLOW_OUT)/place/place.odb

$(FLOW_OUT)/place/endpoint_slack.rpt: scripts/endpoint_slack.tcl $(FLOW_OUT)/place/place.odb
	$(FLOW_ENV) RESULTS_DIR=$(FLOW_OUT)/place \
	    $(PIN) $(PNR) -log $(FLOW_OUT)/place/endpoint_slack.log scripts/endpoint_slack.tcl > /dev/null
	grep "^enable\|^broadcast" $(FLOW_OUT)/place/endpoint_slack.log | tee $@

$(FLOW_OUT)/place/place.png: $(FLOW_OUT)/place/place.def scripts/picture.tcl
	LEF_FILES="$(LEF_FILES)" DEF=$< PNG=$@ QT_QPA_PLATFORM=offscreen \
	    $(PIN) $(OPENROAD) -gui -no_init scripts/picture.tcl > $(FLOW_OUT)/place/picture.log 2>&1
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
