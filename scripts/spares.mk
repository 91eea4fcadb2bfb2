# REPORTS ON THE LAYOUT
# These read files that the flow has written and build nothing, so they name
# no stage as a prerequisite. A missing input stops them at once.
inputs_exist = for file in $(1); do test -f $$file || { echo "missing input $$file" >&2; exit 1; }; done

.PHONY: hold-buffer-table scan-links spare-reach spare-reach-fault

# HOLD BUFFERS
HOLD_TABLE  = $(FLOW_OUT)/final/hold_buffers
HOLD_INPUTS = $(foreach stage,place cts route final,$(FLOW_OUT)/$(stage)/$(stage).v) \
              $(FLOW_OUT)/place/place.log $(FLOW_OUT)/cts/cts.log $(FLOW_OUT)/route/route.log \
              $(FLOW_OUT)/final/eco.log

hold-buffer-table:
	@$(call inputs_exist,$(HOLD_INPUTS) $(LEF_FILES))
	$(CHECK_PIN) $(CHECK_PYTHON) scripts/hold_buffers.py $(FLOW_OUT) --lef $(LEF_FILES) \
	    --rst $(HOLD_TABLE).rst > $(HOLD_TABLE).txt
	cat $(HOLD_TABLE).txt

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
