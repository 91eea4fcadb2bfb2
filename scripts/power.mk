# POWER ESTIMATE
# Each synthesized netlist runs the workload in the simulator, and its power
# is taken from that activity at SS with pin loads alone. The estimate of
# release 1.2 compares its netlist with that of release 1.1, class by class
# and change by change. No tree and no wires exist yet, so the figures are
# relative, and are set against the sign-off split of 1.1 in the run record.
POWER_DIR       := $(BUILD)/power
POWER_MACRO_MW  := 3.0
POWER_SCOPE      = mendon_tb.dut
POWER_NETLIST.1.2 = $(NETLIST)
POWER_NETLIST.1.1 = $(RELEASE_NETLIST.1.1)
POWER_SPLIT      = $(PYTHON) scripts/power_split.py --macro-mw $(POWER_MACRO_MW)

.PHONY: power-estimate

$(POWER_DIR)/flavours.v: scripts/cell_flavours.py
	mkdir -p $(POWER_DIR)
	$(PYTHON) scripts/cell_flavours.py $@ $(CELL_MODELS)

# The file list is rewritten only when it changes, so a netlist that its own
# make left as it was is not simulated again.
$(POWER_DIR)/1.1/files.f: release-1.1-synth
$(POWER_DIR)/%/files.f: $(POWER_DIR)/flavours.v FORCE
	mkdir -p $(dir $@)
	printf '%s\n' tb/mendon_tb.sv $(POWER_NETLIST.$*) tb/fakeram_256x64.sv $(CELL_MODELS) $< > $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# The workload must pass on the netlist, or its activity means nothing.
define power_activity
$(POWER_DIR)/$(1)/activity.saif: $(POWER_DIR)/$(1)/files.f $(POWER_NETLIST.$(1))
	timeout $$(SIM_TIMEOUT) $$(CHECK_PIN) $$(call sim_command,$$<,mendon_tb,1,$$(CHECK_THREADS),\
	    $$(SIM_GATE_OPTIONS) $$(call sim_activity_options,$$@.tmp,$$(POWER_SCOPE)) +test=workload) \
	    > $(POWER_DIR)/$(1)/workload.log 2>&1 || { tail $(POWER_DIR)/$(1)/workload.log; exit 1; }
	grep -q "^BENCH PASS" $(POWER_DIR)/$(1)/workload.log
	mv $$@.tmp $$@
endef
$(eval $(call power_activity,1.1))
$(eval $(call power_activity,1.2))

$(POWER_DIR)/%/instances.tsv: $(POWER_DIR)/%/activity.saif scripts/power_estimate.tcl
	NETLIST=$(POWER_NETLIST.$*) SAIF=$< SAIF_SCOPE=$(subst .,/,$(POWER_SCOPE)) TABLE=$@.tmp \
	    $(CHECK_PIN) $(PNR) -log $(POWER_DIR)/$*/power.log scripts/power_estimate.tcl > /dev/null
	grep "^pins with activity" $(POWER_DIR)/$*/power.log
	mv $@.tmp $@

power-estimate: $(POWER_DIR)/1.1/instances.tsv $(POWER_DIR)/1.2/instances.tsv
	$(POWER_SPLIT) --label "1.1 netlist" --label "1.2 netlist" $^ | tee $(POWER_DIR)/estimate.txt
