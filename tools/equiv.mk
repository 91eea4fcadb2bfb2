# EQUIVALENCE
# eqcheck refuses a path through a symbolic link and inputs in its working
# folder, so it runs in the real folder of each check with its inputs in in/.
# A real fault can end as exit 2 (no answer), so only exit 0 passes.
EQUIV_STAGES  = $(BUILD)/checks/equiv/stages
EQUIV_BUDGET ?= 3000
EQUIV_JOB     = tools/equiv_job.yaml
EQUIV_LIST    = $(subst $(eval) ,$(comma) ,$(foreach lib,$(SYNTH_LIBS),'$(lib)'))
comma := ,

# The stages of the synthesis guide the search. The same script, settings and
# thread count build the same netlist as the flow, with the stages kept beside it.
$(EQUIV_STAGES)/done: $(SYNTH_DIR)/synth.stamp tools/synth_stages.tcl
	rm -rf $(EQUIV_STAGES)
	mkdir -p $(EQUIV_STAGES)/synth
	$(CHECK_PIN) $(SYNTH) tools/synth_stages.tcl stages=$(EQUIV_STAGES)/hints out=$(EQUIV_STAGES)/synth \
	    threads=$(THREADS) "lags=$(LAGS)" effort=$(SYNTH_EFFORT) libs=$(LIB_DIR) "vt=$(SYNTH_VT)" \
	    "rtl=$(RTL_FILES)" "units=" sdc=$(SYNTH_SDC) goal=$(SYNTH_GOAL) tries=$(SYNTH_TRIES) seed=$(SYNTH_SEED) \
	    > $(EQUIV_STAGES)/synth.log 2>&1 \
	    || { tail -20 $(EQUIV_STAGES)/synth.log; exit 1; }
	cmp -s $(EQUIV_STAGES)/synth/mendon.v $(NETLIST) || echo "equiv: the stages come from a netlist other than $(NETLIST)"
	touch $@

# Proves the netlist $(1) against the RTL in the folder $(2), and leaves the
# checker's exit code in $(2)/exit.
define equiv_command
	rm -rf $(2)/run
	mkdir -p $(2)/run/in
	cp -rl $(EQUIV_STAGES)/hints $(2)/run/in/stages
	$(CHECK_PIN) $(SYNTH) ref --top mendon $(if $(LAGS),-G LAGS=$(LAGS)) $(addprefix --lib ,$(SYNTH_LIBS)) \
	    --remove-port scan_out --threads $(CHECK_THREADS) -o $(2)/run/in/ref.v \
	    --findings $(2)/ref_findings.txt $(RTL_FILES) > $(2)/ref.log 2>&1 || { tail -20 $(2)/ref.log; exit 1; }
	$(CHECK_PYTHON) scripts/remove_port.py $(1) $(2)/run/in/netlist.v scan_out
	sed -e "s|@LIBERTY@|$(EQUIV_LIST)|" -e "s|@THREADS@|$(CHECK_THREADS)|" -e "s|@BUDGET@|$(EQUIV_BUDGET)|" \
	    $(EQUIV_JOB) > $(2)/run/job.yaml
	cd "$$(readlink -f $(2)/run)" && start=$$(date +%s) \
	    && { timeout $$(( $(EQUIV_BUDGET) + 300 )) $(CHECK_PIN) $(EQUIV) --config job.yaml > ../equiv.out 2>&1 \
	         && status=0 || status=$$?; echo $$status > ../exit; echo $$(( $$(date +%s) - start )) > ../seconds; }
	grep -o "Verdict: .*" $(2)/equiv.out | cut -c1-300 || echo "no verdict in $(2)/equiv.out"
endef
