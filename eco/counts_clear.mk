# RELEASE 1.5: COUNTS CLEARED ON READ
# Release 1.5 is release 1.4 with the patch eco/counts_clear.patch. Its RTL,
# model, testbench and cases live in a patched copy of the project, which
# the synthesis of 1.4 turns into the reference netlist. The layout is a
# metal-only ECO on the final database of 1.4: the pins that the edit list
# names move to other nets, spare cells included, and only the nets that
# change are routed again.
ECO           := counts_clear
ECO_DIR       := $(BUILD)/eco/$(ECO)
ECO_SRC       := $(ECO_DIR)/src
ECO_PATCH     := eco/$(ECO).patch
ECO_STAMPS    := $(ECO_DIR)/stamps
ECO_RTL        = $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_NETLIST   := $(ECO_DIR)/synth/mendon.v
ECO_FLOW      := $(ECO_DIR)/flow
ECO_SCRIPTS   := eco/$(ECO)
ECO_EDITS     := $(ECO_SCRIPTS)/edits.txt
ECO_CHECKS    := $(ECO_DIR)/checks
ECO_CONFIGS   := signoff/mendon_1600_$(ECO).toml signoff/mendon_$(ECO).toml
ECO_LEVELS    := mendon_1600_$(ECO) mendon_$(ECO)
ECO_VIEW_DIR  := views/$(ECO)
ECO_COPIED    := rtl tb model tests
BASE_FLOW     := $(FLOW_OUT)

# The sub-make of the flow and checks of 1.4, pointed at the ECO's folders.
# The final database is the ECO's own, so that make never rebuilds it from a
# route stage. CHECK_NETLIST is given again, since CI sets it to the base's
# netlist on the command line, which sub-makes inherit.
ECO_MAKE = $(MAKE) --no-print-directory ECO_SUBMAKE=1 FLOW_OUT=$(ECO_FLOW) FLOW_STAMPS=$(ECO_STAMPS)/flow \
           SYNTH_DIR=$(ECO_DIR)/synth "RTL_FILES=$(ECO_RTL)" CHECKS=$(ECO_CHECKS) \
           EQUIV_STAGES=$(ECO_CHECKS)/equiv/stages FINAL_NETLIST=$(ECO_FLOW)/final/final.v \
           CHECK_NETLIST=$(ECO_FLOW)/final/final.v \
           PLACED_DEF=$(ECO_FLOW)/final/final.def VIEW_DIR=$(ECO_VIEW_DIR) \
           "VIEW_LEVELS=$(ECO_LEVELS)" \
           -o $(ECO_FLOW)/final/final.odb -o $(ECO_FLOW)/final/final.def -o $(ECO_FLOW)/final/final.v

.PHONY: eco-src eco-synth eco-model eco-bench eco-read-exit-fault eco-clear-step eco-clear-step-fault eco-cones eco-cones-fault eco-spares eco-spares-fault eco-route eco-final \
        eco-layout eco-views eco-views-commit eco-checks eco-equiv eco-layers eco-layers-fault eco-gate eco-picture \
        eco-signoff eco-bench-ci eco-manifest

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
# The patched RTL through the synthesis script and settings of release 1.4.
$(ECO_NETLIST): $(ECO_SRC)/.patched FORCE
	$(ECO_MAKE) synth

eco-synth: $(ECO_NETLIST)

eco-model: $(ECO_SRC)/.patched
	cd $(ECO_SRC) && $(PYTHON) -m pytest -q -p no:cacheprovider model

eco-bench: $(ECO_SRC)/.patched
	$(SIGNOFF) run $(firstword $(ECO_CONFIGS)) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants \
	    --out $(ECO_DIR)/signoff_bench

# READ EXIT
# The mutant that survived the locked bench of 1.3 and 1.4 (the parser
# leaving a READ before its last word is queued) must fail the counts case
# of the 1.5 bench, and the patched RTL must pass it. The simulator runs in
# the patched copy, where the bench finds the cases of 1.5.
READ_EXIT       = $(ECO_CHECKS)/read_exit
ECO_BENCH_FILES = $(addprefix $(abspath $(ECO_SRC))/,tb/mendon_tb.sv tb/fakeram_256x64.sv tb/icg_model.sv \
                  rtl/models/tie_cells.sv)

eco-read-exit-fault: $(ECO_SRC)/.patched
	rm -rf $(READ_EXIT)
	mkdir -p $(READ_EXIT)
	$(CHECK_PYTHON) tests/faults/read_exit_early.py $(ECO_SRC)/rtl $(READ_EXIT)/rtl
	printf '%s\n' $(ECO_BENCH_FILES) $(abspath $(ECO_RTL)) > $(READ_EXIT)/patched.f
	printf '%s\n' $(ECO_BENCH_FILES) $(abspath $(addprefix $(READ_EXIT)/,$(RTL_FILES))) > $(READ_EXIT)/fault.f
	cd $(ECO_SRC) && timeout 300 $(CHECK_PIN) $(call sim_command,$(abspath $(READ_EXIT))/patched.f,mendon_tb,1,1,+test=counts) \
	    > $(abspath $(READ_EXIT))/patched.log 2>&1 || true
	cd $(ECO_SRC) && timeout 300 $(CHECK_PIN) $(call sim_command,$(abspath $(READ_EXIT))/fault.f,mendon_tb,1,1,+test=counts) \
	    > $(abspath $(READ_EXIT))/fault.log 2>&1 || true
	grep -x "BENCH PASS" $(READ_EXIT)/patched.log
	grep -m 2 "^BENCH ERROR counts .*read response" $(READ_EXIT)/fault.log
	grep "^BENCH FAIL counts" $(READ_EXIT)/fault.log

# DROP AT THE CLEARING EDGE
# A report dropped at the edge at which the COUNTS word is queued belongs to
# the next read value, unless the count stands at 255 (R23, R26). The bench
# of 1.5 cannot place that drop, nor a dropped count of 255, so an own test
# sweeps the READ's release across a drop, then repeats the hit after 260
# drops, and checks every COUNTS word against the drops since the clearing
# edge before it. The patched RTL must pass, and three planted faults must
# fail: the clear without push, which clears while the word waits; the clear
# that loads zero instead of the increment of its cycle; and the dropped
# count that takes a drop at the clear when saturated. The bench of 1.5 does
# not catch the last two.
CLEAR_STEP       = $(ECO_CHECKS)/clear_step
CLEAR_STEP_FILES = $(abspath tests/own/clear_step_tb.sv) $(addprefix $(abspath $(ECO_SRC))/,tb/fakeram_256x64.sv \
                   tb/icg_model.sv rtl/models/tie_cells.sv)
CLEAR_FAULTS     = clear_at_load clear_to_zero clear_saturated_step
clear_step_run   = timeout 300 $(CHECK_PIN) $(call sim_command,$(1).f,clear_step_tb,1,1,) > $(1).log 2>&1 || true

eco-clear-step: $(ECO_SRC)/.patched
	rm -rf $(CLEAR_STEP)/patched
	mkdir -p $(CLEAR_STEP)/patched
	printf '%s\n' $(CLEAR_STEP_FILES) $(abspath $(ECO_RTL)) > $(CLEAR_STEP)/patched.f
	cd $(CLEAR_STEP)/patched && $(call clear_step_run,$(abspath $(CLEAR_STEP))/patched)
	grep "^CLEAR STEP" $(CLEAR_STEP)/patched.log
	grep -qx "CLEAR STEP PASS" $(CLEAR_STEP)/patched.log

eco-clear-step-fault: $(ECO_SRC)/.patched
	$(foreach fault,$(CLEAR_FAULTS),rm -rf $(CLEAR_STEP)/$(fault) && mkdir -p $(CLEAR_STEP)/$(fault) && \
	    $(CHECK_PYTHON) tests/faults/$(fault).py $(ECO_SRC)/rtl $(CLEAR_STEP)/$(fault)/rtl && \
	    printf '%s\n' $(CLEAR_STEP_FILES) $(abspath $(addprefix $(CLEAR_STEP)/$(fault)/,$(RTL_FILES))) \
	        > $(CLEAR_STEP)/$(fault).f && \
	    (cd $(CLEAR_STEP)/$(fault) && $(call clear_step_run,$(abspath $(CLEAR_STEP))/$(fault))) && \
	    grep "^CLEAR STEP" $(CLEAR_STEP)/$(fault).log && \
	    grep -q "^CLEAR STEP ERROR: the reads give .* dropped reports" $(CLEAR_STEP)/$(fault).log && \
	    grep -qx "CLEAR STEP FAIL" $(CLEAR_STEP)/$(fault).log &&) true

# CONES OF THE COUNTS
# Every input row of each count's next-state cone, with the edit list applied
# to 1.4's routed netlist or read from the ECO's own, against the rule of the
# clear. The fault drops one pin of the edit list, which leaves bit 2 of the
# malformed count uncleared.
CLEAR_CONES = $(CHECK_PIN) $(CHECK_PYTHON) scripts/clear_cones.py $(BASE_FLOW)/final/final.v --lib $(LIB_FILES)

eco-cones:
	$(CLEAR_CONES) --edits $(ECO_EDITS)
	if [ -f $(ECO_FLOW)/final/final.v ]; then $(CLEAR_CONES) --after $(ECO_FLOW)/final/final.v; fi

eco-cones-fault:
	mkdir -p $(ECO_CHECKS)/cones_fault
	grep -v "^_101937_ A1 " $(ECO_EDITS) > $(ECO_CHECKS)/cones_fault/edits.txt
	! $(CLEAR_CONES) --edits $(ECO_CHECKS)/cones_fault/edits.txt > $(ECO_CHECKS)/cones_fault/check.txt
	cat $(ECO_CHECKS)/cones_fault/check.txt
	grep -q "^clear cones FAIL: malformed: 1 bits" $(ECO_CHECKS)/cones_fault/check.txt

# SPARES USED
# The spare cells that the edit list takes, by group, kind and threshold
# voltage, against the budget of 64 logic gates from groups within 35 um of
# the counters, and the spares left near control. The fault asks for a
# budget under the count.
ECO_BUDGET  ?= 64
ECO_REACH   ?= 35
ECO_SPARES   = $(CHECK_PYTHON) scripts/eco_spares.py --def $(BASE_FLOW)/final/final.def \
               --netlist $(BASE_FLOW)/final/final.v --edits $(ECO_EDITS) --reach $(ECO_REACH) \
               --registers 'u_control\.(malformed|refused|dropped)_count\['

eco-spares:
	mkdir -p $(ECO_DIR)
	$(ECO_SPARES) --budget $(ECO_BUDGET) --config $(ECO_CONFIGS) --rst $(ECO_DIR)/spares.rst | tee $(ECO_DIR)/spares.txt

eco-spares-fault:
	mkdir -p $(ECO_CHECKS)/spares_fault
	! $(ECO_SPARES) --budget 16 > $(ECO_CHECKS)/spares_fault/check.txt
	cat $(ECO_CHECKS)/spares_fault/check.txt
	grep -q "^eco spares FAIL: .* over the budget of 16" $(ECO_CHECKS)/spares_fault/check.txt

# LAYOUT STEPS
# The edit moves the pins on 1.4's final database and keeps every wire. The
# router then works in a session of its own on a scratch DEF: the new nets
# and the changed nets that have no wire above M5 are routed whole, and a
# changed net with wires above M5 keeps them, loses what touched a pin that
# it left and joins each pin that it gained to its nearest old pin. Every
# other wire in the window is a blockage, and new wires stay on M2 to M5.
# The new wires are then spliced into the edited DEF.
ECO_COMMON = flow/settings.tcl $(PLATFORM_SCRIPTS) $(LIB_FILES) $(FAST_LIB_FILES) $(LEF_FILES) $(TIMING_INPUTS)
HOLD_WIRING = $(PYTHON) scripts/hold_wiring.py

$(ECO_STAMPS)/layout/edit: $(BASE_FLOW)/final/final.odb FORCE
	@scripts/stamp.sh $@ '$(FLOW_SETTINGS)' flow/settings.tcl $(ECO_SCRIPTS)/edit.tcl $(ECO_EDITS) \
	    $(BASE_FLOW)/final/final.odb

$(ECO_STAMPS)/layout/route: $(ECO_FLOW)/edit/edited.def FORCE
	@scripts/stamp.sh $@ '$(FLOW_SETTINGS)' $(ECO_COMMON) scripts/hold_wiring.py $(ECO_SCRIPTS)/route.tcl \
	    $(ECO_SCRIPTS)/load.tcl $(BASE_FLOW)/final/final.def $(ECO_FLOW)/edit/edited.def

$(ECO_STAMPS)/layout/final: $(ECO_FLOW)/route/route.odb FORCE
	@scripts/stamp.sh $@ '$(FLOW_SETTINGS)' $(ECO_COMMON) $(RCX_RULES) $(ECO_SCRIPTS)/final.tcl \
	    $(ECO_FLOW)/route/route.odb

$(ECO_FLOW)/edit/edited.def: $(ECO_STAMPS)/layout/edit
	mkdir -p $(ECO_FLOW)/edit
	BASE_DB=$(BASE_FLOW)/final/final.odb EDITS=$(ECO_EDITS) RESULTS_DIR=$(ECO_FLOW)/edit \
	    $(PIN) $(PNR) -log $(ECO_FLOW)/edit/edit.log $(ECO_SCRIPTS)/edit.tcl > /dev/null
	grep -h "^eco " $(ECO_FLOW)/edit/edit.log

$(ECO_FLOW)/route/route.odb: $(ECO_STAMPS)/layout/route
	rm -rf $(ECO_FLOW)/route
	mkdir -p $(ECO_FLOW)/route
	$(PIN) $(HOLD_WIRING) scratch --base $(BASE_FLOW)/final/final.def --edited $(ECO_FLOW)/edit/edited.def \
	    --lef $(LEF_FILES) --out $(ECO_FLOW)/route/scratch.def --cuts $(ECO_FLOW)/route/cuts.txt \
	    | tee $(ECO_FLOW)/route/scratch.txt
	INPUT_DIR=$(ECO_FLOW)/route RESULTS_DIR=$(ECO_FLOW)/route \
	    $(PIN) $(PNR) -log $(ECO_FLOW)/route/route.log $(ECO_SCRIPTS)/route.tcl > /dev/null
	grep -h "^drc " $(ECO_FLOW)/route/route.log
	$(PIN) $(HOLD_WIRING) splice --edited $(ECO_FLOW)/edit/edited.def --routed $(ECO_FLOW)/route/routed.def \
	    --cuts $(ECO_FLOW)/route/cuts.txt --out $(ECO_FLOW)/route/route.def | tee $(ECO_FLOW)/route/splice.txt
	RESULTS_DIR=$(ECO_FLOW)/route $(PIN) $(PNR) -log $(ECO_FLOW)/route/load.log $(ECO_SCRIPTS)/load.tcl > /dev/null
	grep -h "^antenna " $(ECO_FLOW)/route/load.log
	cp $(ECO_FLOW)/edit/used_spares.txt $(ECO_FLOW)/edit/changed_nets.txt $(ECO_FLOW)/route/

$(ECO_FLOW)/final/final.odb: $(ECO_STAMPS)/layout/final
	mkdir -p $(ECO_FLOW)/final
	INPUT_DIR=$(ECO_FLOW)/route RESULTS_DIR=$(ECO_FLOW)/final \
	    $(PIN) $(PNR) -log $(ECO_FLOW)/final/final.log $(ECO_SCRIPTS)/final.tcl > /dev/null
	grep -h "^worst \|^new logic \|^tns \|^Design area" $(ECO_FLOW)/final/final.log

$(ECO_FLOW)/final/final.def $(ECO_FLOW)/final/final.v: $(ECO_FLOW)/final/final.odb

eco-route: $(ECO_FLOW)/route/route.odb

# The GDS, the skew and endpoint reports and the views come from the rules
# of the 1.4 flow.
eco-final: $(ECO_FLOW)/final/final.odb
	$(ECO_MAKE) final

eco-views: eco-final
	$(ECO_MAKE) views

eco-views-commit: eco-views
	$(ECO_MAKE) views-commit

eco-layout: eco-final eco-views

# MASKS
# Wires, vias and fill of 1.5 against 1.4, layer by layer, from the two DEFs.
# The masks from V5 up must be 1.4's. The fault moves one M6 wire of the
# ECO's DEF by a track.
COMPARE_LAYERS = $(CHECK_PIN) $(CHECK_PYTHON) scripts/compare_layers.py $(BASE_FLOW)/final/final.def \
                 --lef $(firstword $(LEF_FILES)) --same-from V5

eco-layers: $(ECO_FLOW)/final/final.def
	$(COMPARE_LAYERS) $< --rst $(ECO_DIR)/layers.rst | tee $(ECO_DIR)/layers.txt

eco-layers-fault: $(ECO_FLOW)/final/final.def
	mkdir -p $(ECO_CHECKS)/layers_fault
	$(CHECK_PYTHON) tests/faults/move_wire.py $< $(ECO_CHECKS)/layers_fault/moved.def
	! $(COMPARE_LAYERS) $(ECO_CHECKS)/layers_fault/moved.def > $(ECO_CHECKS)/layers_fault/check.txt
	tail -2 $(ECO_CHECKS)/layers_fault/check.txt
	grep -q "^layers FAIL: M6 differ, and V5 and above must not" $(ECO_CHECKS)/layers_fault/check.txt

# OWN CHECKS
# The checks of release 1.4 on the ECO's layout and the patched RTL.
# The floorplan check reads the routed layout, whose cells stand where 1.4
# placed them, so its utilization is judged on 1.4's placement alone. The
# abstract of 1.5 must hold 1.4's outline, pins and obstructions.
eco-checks: eco-final eco-views $(ECO_NETLIST)
	$(CHECK_FLOORPLAN) $(ECO_FLOW)/final/final.def --routed
	$(ECO_MAKE) xcheck scan-shift slvt-share spare-reach equiv
	$(MAKE) --no-print-directory eco-cones eco-spares
	$(PYTHON) scripts/compare_lef.py --obstructions $(BASE_FLOW)/views/mendon.lef $(ECO_FLOW)/views/mendon.lef

eco-equiv: eco-final $(ECO_NETLIST)
	$(ECO_MAKE) equiv

# FLOW GATE
# Negative slack or router violations of the ECO fail CI, as in the flow.
# The ECO places nothing, so the final stage's timing stands for placement.
eco-gate: $(ECO_FLOW)/final/final.odb
	python3 scripts/flow_gate.py --place-log $(ECO_FLOW)/final/final.log \
	    --route-log $(ECO_FLOW)/route/route.log $(ECO_FLOW)/final/final.log

# PICTURE
# The region of the edit: used spares in red, the count registers in blue,
# new wires by layer and cut wires in dark grey.
eco-picture: $(ECO_FLOW)/final/final.def
	$(CHECK_PYTHON) scripts/eco_picture.py $< --lef $(wordlist 2,$(words $(LEF_FILES)),$(LEF_FILES)) \
	    --routed $(ECO_FLOW)/route/routed.def --cuts $(ECO_FLOW)/route/cuts.txt \
	    --used $(ECO_FLOW)/route/used_spares.txt --registers 'u_control\.(malformed|refused|dropped)_count\[' \
	    --out $(ECO_FLOW)/final/eco_region.svg
	$(CONVERT) $(ECO_FLOW)/final/eco_region.svg $(ECO_FLOW)/final/eco_region.png

# SIGN-OFF
# Both levels of release 1.5, after the own checks of its layout. make
# signoff runs this after the base's sign-off, with its bars.
ECO_RUN ?= make eco-signoff

eco-signoff: eco-layout eco-checks eco-layers eco-read-exit-fault eco-clear-step eco-clear-step-fault
	$(foreach config,$(ECO_CONFIGS),$(SIGNOFF) run $(config) -j $(THREADS) $(SIGNOFF_BARS) &&) true
	$(ECO_MAKE) views-check manifest RUN="$(ECO_RUN)" \
	    "SIGNOFF_RUNS=$(addprefix build/signoff/,$(ECO_LEVELS))"

# CI's sign-off of the patched design: the lock, the design description and
# the bench of 1.5 at both levels.
eco-bench-ci: $(ECO_SRC)/.patched
	$(foreach config,$(ECO_CONFIGS),$(SIGNOFF) run $(config) -j $(SIGNOFF_JOBS) --only lock,design,bench \
	    --out $(ECO_DIR)/signoff_ci/$(basename $(notdir $(config))) &&) true

eco-manifest:
	$(ECO_MAKE) views-check manifest RUN="$(RUN)" "SIGNOFF_RUNS=$(addprefix build/signoff/,$(ECO_LEVELS))"
