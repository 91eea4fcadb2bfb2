# REPORTS ON THE LAYOUT
# These read files that the flow has written and build nothing, so they name
# no stage as a prerequisite. A missing input stops them at once.
inputs_exist = for file in $(1); do test -f $$file || { echo "missing input $$file" >&2; exit 1; }; done

.PHONY: hold-buffer-table hold-buffer-table-fault scan-links spare-reach spare-reach-fault

# HOLD BUFFERS
# The specification (Scan) allows fewer than a quarter of release 1.3's 2,618
# HB cells on scan paths, so at most 654.
HOLD_TABLE      = $(FLOW_OUT)/final/hold_buffers
HOLD_NETLISTS   = $(foreach stage,place cts route,$(FLOW_OUT)/$(stage)/$(stage).v)
HOLD_LOGS       = $(FLOW_OUT)/place/place.log $(FLOW_OUT)/cts/cts.log $(FLOW_OUT)/route/route.log \
                  $(FLOW_OUT)/final/eco.log
HOLD_INPUTS     = $(HOLD_NETLISTS) $(FLOW_OUT)/final/final.v $(HOLD_LOGS)
SCAN_HOLD_LIMIT ?= 654
HOLD_FAULT      = $(CHECKS)/hold_fault
HOLD_BUFFERS    = $(CHECK_PIN) $(CHECK_PYTHON) scripts/hold_buffers.py --lef $(LEF_FILES) \
                  --scan-limit $(SCAN_HOLD_LIMIT)

hold-buffer-table:
	@$(call inputs_exist,$(HOLD_INPUTS) $(LEF_FILES))
	$(HOLD_BUFFERS) --rst $(HOLD_TABLE).rst $(FLOW_OUT) | tee $(HOLD_TABLE).txt

# With one more HB cell than the limit put before SI pins of the final
# netlist, the check must fail on the count of scan paths and not for any
# other reason. The earlier stages and the logs stay those of the flow.
# Without the final stage's log it must stop as well.
hold-buffer-table-fault:
	@$(call inputs_exist,$(HOLD_INPUTS) $(LEF_FILES))
	rm -rf $(HOLD_FAULT)
	mkdir -p $(HOLD_FAULT)
	$(CHECK_PIN) $(CHECK_PYTHON) tests/faults/add_scan_hold_buffers.py $(FLOW_OUT)/final/final.v \
	    $(HOLD_FAULT)/final.v --cells $$(( $(SCAN_HOLD_LIMIT) + 1 ))
	! $(HOLD_BUFFERS) --netlists $(HOLD_NETLISTS) $(HOLD_FAULT)/final.v --logs $(HOLD_LOGS) \
	    > $(HOLD_FAULT)/check.txt 2>&1
	grep "^hold buffers" $(HOLD_FAULT)/check.txt
	grep -q "^hold buffers FAIL: [0-9]* HB cells on scan paths, over the limit of $(SCAN_HOLD_LIMIT)$$" \
	    $(HOLD_FAULT)/check.txt
	! $(HOLD_BUFFERS) --netlists $(HOLD_NETLISTS) $(HOLD_FAULT)/final.v \
	    --logs $(wordlist 1,3,$(HOLD_LOGS)) $(HOLD_FAULT)/eco.log > $(HOLD_FAULT)/missing.txt 2>&1
	cat $(HOLD_FAULT)/missing.txt
	grep -q "^hold buffers FAIL: .* No such file or directory: '$(HOLD_FAULT)/eco.log'$$" $(HOLD_FAULT)/missing.txt

# SCAN LINKS
SCAN_LINKS     = $(CHECKS)/scan_links
LINKS_NETLIST ?= $(FLOW_OUT)/final/final.v

scan-links:
	@$(call inputs_exist,$(LINKS_NETLIST) $(LEF_FILES))
	mkdir -p $(SCAN_LINKS)
	$(TRACE_CHAINS) --out $(SCAN_LINKS)/chains.txt --order $(SCAN_LINKS)/order.txt $(LINKS_NETLIST)
	$(CHECK_PIN) $(CHECK_PYTHON) scripts/scan_links.py $(LINKS_NETLIST) --order $(SCAN_LINKS)/order.txt \
	    --lef $(LEF_FILES) --rst $(SCAN_LINKS)/links.rst > $(SCAN_LINKS)/links.txt
	cat $(SCAN_LINKS)/links.txt

# SPARE REACH
REACH_DEF   ?= $(FLOW_OUT)/final/final.def
REACH_LIMIT ?= 20
REACH_FAULT  = $(CHECKS)/reach_fault
SPARE_REACH  = $(CHECK_PIN) $(CHECK_PYTHON) scripts/spare_reach.py --lef $(LEF_FILES) --limit $(REACH_LIMIT)

spare-reach:
	@$(call inputs_exist,$(REACH_DEF) $(LEF_FILES))
	$(SPARE_REACH) $(REACH_DEF)

# Without the group whose loss is felt farthest, the check must fail on a
# register over the limit and not for any other reason.
spare-reach-fault:
	@$(call inputs_exist,$(REACH_DEF) $(LEF_FILES))
	rm -rf $(REACH_FAULT)
	mkdir -p $(REACH_FAULT)
	$(CHECK_PIN) $(CHECK_PYTHON) tests/faults/remove_spare_group.py $(REACH_DEF) $(REACH_FAULT)/removed.def \
	    --lef $(LEF_FILES) | tee $(REACH_FAULT)/group.txt
	! $(SPARE_REACH) $(REACH_FAULT)/removed.def > $(REACH_FAULT)/check.txt 2>&1
	grep "^reach" $(REACH_FAULT)/check.txt
	grep -q "^reach FAIL: [0-9]* registers over the limit of $(REACH_LIMIT)\(\.0\)\? um, worst " $(REACH_FAULT)/check.txt

# PICTURE
# The registers, the spare groups by flavour and the revision ID's ties over
# the macros, for the run records.
CONVERT ?= convert

.PHONY: spare-picture

spare-picture:
	@$(call inputs_exist,$(REACH_DEF) $(LEF_FILES))
	$(CHECK_PYTHON) scripts/spare_picture.py $(REACH_DEF) --lef $(LEF_FILES) --out $(FLOW_OUT)/final/spares.svg
	$(CONVERT) $(FLOW_OUT)/final/spares.svg -resize 900x -colors 16 PNG8:$(FLOW_OUT)/final/spares.png
