# COMMITTED VIEWS
# The abstract and the two Liberty views are committed, and sign-off holds the
# committed copies equal to the ones built here.
VIEW_DIR        ?= views
COMMITTED_VIEWS  = mendon.lef mendon_ss.lib mendon_ff.lib

.PHONY: views-commit manifest manifest-fault views-check views-check-fault

views-commit: $(addprefix $(VIEWS)/,$(COMMITTED_VIEWS))
	mkdir -p $(VIEW_DIR)
	cp $^ $(VIEW_DIR)/

# MANIFEST
# RUN names the sign-off run that passed this layout, at both speed grades.
# The manifest lists what is there and builds nothing, so a missing view stops it.
RUN            ?=
VIEW_LEVELS    ?= mendon_1600 mendon
SIGNOFF_RUNS   ?= $(addprefix build/signoff/,$(VIEW_LEVELS))
HANDOFF_FILES   = $(FLOW_OUT)/final/final.gds $(VIEW_FILES)
VIEW_MANIFEST   = $(PYTHON) scripts/view_manifest.py --report $(addsuffix /report.json,$(SIGNOFF_RUNS)) \
                  --layout $(FLOW_OUT)/final/final.def $(FLOW_OUT)/final/final.gds
VIEW_FAULT      = $(VIEWS)/fault

manifest:
	$(VIEW_MANIFEST) --run "$(RUN)" --out $(VIEWS)/MANIFEST.txt $(HANDOFF_FILES)
	cat $(VIEWS)/MANIFEST.txt

manifest-fault:
	mkdir -p $(VIEW_FAULT)
	! $(VIEW_MANIFEST) --run fault --out $(VIEW_FAULT)/MANIFEST.txt \
	    $(filter-out %.lef,$(HANDOFF_FILES)) $(VIEW_FAULT)/missing/mendon.lef 2> $(VIEW_FAULT)/manifest.txt
	cat $(VIEW_FAULT)/manifest.txt
	grep -q "mendon.lef is missing" $(VIEW_FAULT)/manifest.txt

# VIEW CHECK
# The views serve both speed grades, and are checked against the sign-off
# timing of each. The view leaves out the BUFx2 that sign-off puts on clk and on every input,
# and sign-off launches inputs from its reference register's late arrival,
# while the budgets count from the mean. On the signed-off layout this made
# the view 6 to 33 ps faster than sign-off, group by group, most at scan_en,
# whose 4.8 fF port takes 19 ps in its driver. VIEW_TOLERANCE is in percent of
# the period, and 5% (34.7 ps) is what sign-off allows the port registers
# around that mean. The FF view in place of the SS one is 45 to 280 ps off.
VIEW_TOLERANCE ?= 5
SUPPLY_LAYER   ?= M9
CHECK_VIEWS = $(PYTHON) scripts/check_views.py --settings flow/settings.tcl --pins flow/pin_order.txt \
              --rtl rtl/mendon.sv --config signoff/$(1).toml --timing build/signoff/$(1)/timing \
              --tolerance $(VIEW_TOLERANCE) --supply-layer $(SUPPLY_LAYER) \
              --liberty $(VIEW_DIR)/mendon_ss.lib --fast-liberty $(VIEW_DIR)/mendon_ff.lib --lef

views-check:
	$(foreach level,$(VIEW_LEVELS),$(call CHECK_VIEWS,$(level)) $(VIEW_DIR)/mendon.lef &&) true

views-check-fault:
	mkdir -p $(VIEW_FAULT)
	$(PYTHON) tests/faults/swap_view_pins.py $(VIEW_DIR)/mendon.lef $(VIEW_FAULT)/mendon.lef
	! $(call CHECK_VIEWS,$(firstword $(VIEW_LEVELS))) $(VIEW_FAULT)/mendon.lef > $(VIEW_FAULT)/check.txt
	cat $(VIEW_FAULT)/check.txt
	grep -q "^pins .*FAIL" $(VIEW_FAULT)/check.txt

# PINS AND OUTLINE OF RELEASE 1.3
# The chip takes release 1.4 as a drop-in for 1.3, as each release before it
# for the one before, so the committed LEF must keep 1.3's outline and every
# pin shape. The reference comes from the release commit in the repository's
# history.
LEF_REFERENCE   = $(VIEWS)/release_1_3.lef
COMPARE_LEF     = $(PYTHON) scripts/compare_lef.py $(LEF_REFERENCE)

.PHONY: lef-compare lef-compare-fault

$(LEF_REFERENCE):
	mkdir -p $(VIEWS)
	git show $(RELEASE_COMMIT.1.3):views/mendon.lef > $@.tmp
	mv $@.tmp $@

lef-compare: $(LEF_REFERENCE)
	$(COMPARE_LEF) $(VIEW_DIR)/mendon.lef

lef-compare-fault: $(LEF_REFERENCE)
	mkdir -p $(VIEW_FAULT)
	$(PYTHON) tests/faults/swap_view_pins.py $(VIEW_DIR)/mendon.lef $(VIEW_FAULT)/swapped.lef
	! $(COMPARE_LEF) $(VIEW_FAULT)/swapped.lef > $(VIEW_FAULT)/compare.txt
	cat $(VIEW_FAULT)/compare.txt
	grep -q "^pins FAIL: 2 pins changed (out_i\[0\], out_i\[1\])" $(VIEW_FAULT)/compare.txt
