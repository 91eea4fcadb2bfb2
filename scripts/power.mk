# POWER ESTIMATE
# Each synthesized netlist runs the workload in the simulator at each speed
# grade's period, and its power is taken from that activity at SS with pin
# loads alone. The estimate of release 1.3 compares its netlist with that of
# release 1.2, class by class, at 1.44 GHz and at 1.6 GHz. No tree and no
# wires exist yet, so the figures are relative, and are set against the
# sign-off split of 1.2 in the run record.
POWER_DIR       := $(BUILD)/power
POWER_MACRO_MW  := 3.0
POWER_SCOPE      = mendon_tb.dut
POWER_NETLIST.1.3 = $(NETLIST)
POWER_NETLIST.1.2 = $(RELEASE_DIR)/1.2/build/synth/mendon.v
POWER_SPLIT      = $(PYTHON) scripts/power_split.py --macro-mw $(POWER_MACRO_MW)

# Each grade's bench period and SDC.
POWER_PERIOD.1440 := 0.694
POWER_PERIOD.1600 := 0.625
POWER_SDC.1440     = $(SDC_FUNC_1440)
POWER_SDC.1600     = $(SDC_FUNC)

.PHONY: power-estimate release-1.2-synth

# The synthesized netlist of release 1.2, as the baseline of the estimate.
release-1.2-synth: release-checkout-1.2
	$(MAKE) -C $(RELEASE_DIR)/1.2 --no-print-directory synth

$(POWER_DIR)/flavours.v: scripts/cell_flavours.py
	mkdir -p $(POWER_DIR)
	$(PYTHON) scripts/cell_flavours.py $@ $(CELL_MODELS)

# The file list is rewritten only when it changes, so a netlist that its own
# make left as it was is not simulated again.
$(POWER_DIR)/1.2/files.f: release-1.2-synth
$(POWER_DIR)/%/files.f: $(POWER_DIR)/flavours.v FORCE
	mkdir -p $(dir $@)
	printf '%s\n' tb/mendon_tb.sv $(POWER_NETLIST.$*) tb/fakeram_256x64.sv $(CELL_MODELS) $< > $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# The workload must pass on the netlist, or its activity means nothing.
define power_activity
$(POWER_DIR)/$(1)/activity_$(2).saif: $(POWER_DIR)/$(1)/files.f $(POWER_NETLIST.$(1))
	timeout $$(SIM_TIMEOUT) $$(CHECK_PIN) $$(call sim_command,$$<,mendon_tb,1,$$(CHECK_THREADS),\
	    $$(SIM_GATE_OPTIONS) $$(call sim_activity_options,$$@.tmp,$$(POWER_SCOPE)) +test=workload \
	    +period_ns=$(POWER_PERIOD.$(2))) > $(POWER_DIR)/$(1)/workload_$(2).log 2>&1 \
	    || { tail $(POWER_DIR)/$(1)/workload_$(2).log; exit 1; }
	grep -q "^BENCH PASS" $(POWER_DIR)/$(1)/workload_$(2).log
	mv $$@.tmp $$@

$(POWER_DIR)/$(1)/instances_$(2).tsv: $(POWER_DIR)/$(1)/activity_$(2).saif scripts/power_estimate.tcl
	NETLIST=$(POWER_NETLIST.$(1)) SAIF=$$< SAIF_SCOPE=$$(subst .,/,$$(POWER_SCOPE)) TABLE=$$@.tmp \
	    SDC_FUNC=$$(POWER_SDC.$(2)) $$(CHECK_PIN) $$(PNR) -log $(POWER_DIR)/$(1)/power_$(2).log \
	    scripts/power_estimate.tcl > /dev/null
	grep "^pins with activity" $(POWER_DIR)/$(1)/power_$(2).log
	mv $$@.tmp $$@
endef
$(foreach release,1.2 1.3,$(foreach grade,1440 1600,$(eval $(call power_activity,$(release),$(grade)))))

power-estimate: $(foreach release,1.2 1.3,$(foreach grade,1440 1600,$(POWER_DIR)/$(release)/instances_$(grade).tsv))
	$(POWER_SPLIT) --label "1.2 at 1.44" --label "1.3 at 1.44" \
	    $(POWER_DIR)/1.2/instances_1440.tsv $(POWER_DIR)/1.3/instances_1440.tsv | tee $(POWER_DIR)/estimate.txt
	echo >> $(POWER_DIR)/estimate.txt
	$(POWER_SPLIT) --label "1.2 at 1.6" --label "1.3 at 1.6" \
	    $(POWER_DIR)/1.2/instances_1600.tsv $(POWER_DIR)/1.3/instances_1600.tsv | tee -a $(POWER_DIR)/estimate.txt
