include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c

# BUILD FOLDERS
# build/ is a link to a cache in the work areas and a plain folder in a fresh
# clone. Create the target of a dangling link so that both cases work.
BUILD := build
$(shell [ -L $(BUILD) ] && mkdir -p "$$(readlink -m $(BUILD))")
# Each build folder keeps its stamps inside, so that a second folder
# (SYNTH_DIR, FLOW_OUT) never reads or rewrites the stamps of another.
SYNTH_DIR := $(BUILD)/synth
NETLIST := $(SYNTH_DIR)/mendon.v

# DESIGN
# An empty LAGS keeps the default of the RTL, which simulation and sign-off see.
LAGS ?=
RTL_FILES = $(filter %_pkg.sv,$(sort $(wildcard rtl/*.sv))) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))
UNIT_MODULES = $(filter $(basename $(notdir $(RTL_FILES))),ingress control beamformer align_buffer interpolator rotator combiner correlator estimator)
# The layout closes the 1.6 GHz grade, and its SDC is the one that the flow
# reads. Synthesis may aim at another period (SYNTH_SDC).
SDC_FUNC := constraints/func_1600.sdc
SDC_FUNC_1440 := constraints/func.sdc
SDC_SHIFT := constraints/shift.sdc
# Synthesized for 625 ps, release 1.2's RTL filled 64.3% of the core when
# placed, over the floorplan's band; synthesized for 694 ps and placed at
# 625 ps, it filled 63.4% and missed by 1.1 ps (trial runs 26a and 26b).
SYNTH_SDC ?= $(SDC_FUNC_1440)
SDC_HELPER := /opt/signoff/sdc.tcl

# SYNTHESIS
FLOW_HOME ?= /opt/orfs/flow
LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_VT ?= RVT LVT SLVT
SYNTH_LIBS = $(foreach vt,$(SYNTH_VT),$(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_2*)) $(LIB_DIR)/fakeram_256x64.lib
SYNTH_EFFORT ?= high
# Goal, number of builds from other seeds (the best by synthesis's estimate
# stands) and first seed; empty keeps synthesis's defaults.
SYNTH_GOAL ?=
SYNTH_TRIES ?= 4
SYNTH_SEED ?=
# The netlist is flat. UNITS keeps those modules apart, for a count by unit only,
# because the borders cost timing.
UNITS ?=
SYNTH_SETTINGS = lags=$(LAGS) vt=$(SYNTH_VT) effort=$(SYNTH_EFFORT) goal=$(SYNTH_GOAL) tries=$(SYNTH_TRIES) \
                 seed=$(SYNTH_SEED) units=$(UNITS) threads=$(THREADS) $(TOOL_VERSIONS)

.PHONY: all synth synth-units floorplan place early early-synth bench views-rebuilt check model gate gate-fault clock-skew-fault ci signoff clean FORCE
all: synth

synth: $(NETLIST)

synth-units:
	$(MAKE) synth UNITS="$(UNIT_MODULES)" SYNTH_DIR=$(SYNTH_DIR)/units

$(SYNTH_DIR)/synth.stamp: FORCE
	@scripts/stamp.sh $@ '$(SYNTH_SETTINGS)' $(RTL_FILES) $(SYNTH_SDC) $(SDC_HELPER) $(SYNTH_SCRIPT) tools/tools.mk $(SYNTH_LIBS)

$(NETLIST): $(SYNTH_DIR)/synth.stamp
	mkdir -p $(SYNTH_DIR)
	$(call synth_command,$(SYNTH_DIR)) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	cat $(SYNTH_DIR)/results.txt $(SYNTH_DIR)/vt.txt

# LAYOUT
# The floorplan, power grid and placement rules come from the flow's own make
# file, which reads NETLIST, SDC_FUNC and the tool variables.
-include flow/flow.mk
ifeq ($(wildcard flow/flow.mk),)
floorplan place:
	@echo "flow/flow.mk is missing, so there is no layout yet" >&2; exit 1
endif
PLACED_DEF ?= $(BUILD)/flow/place/mendon.def

# OWN CHECKS
include scripts/checks.mk
include scripts/bench.mk
include scripts/docs.mk
include scripts/releases.mk
include scripts/spares.mk

# RELEASE 1.5
# The ECO's rules call this make file again on the ECO's folders, and those
# calls must not see them.
ifndef ECO_SUBMAKE
include eco/counts_clear.mk
endif

# SIGN-OFF
SIGNOFF := signoff
# The main line is signed off at both speed grades on one layout: the level
# mendon_1600 at 625 ps and the level mendon at 694 ps.
SIGNOFF_CONFIG := signoff/mendon_1600.toml
SIGNOFF_CONFIG_1440 := signoff/mendon.toml
SIGNOFF_JOBS ?= $(THREADS)

early: place
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --early $(PLACED_DEF) --out $(BUILD)/signoff_early

early-synth: synth
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --early $(NETLIST) --out $(BUILD)/signoff_early_synth

bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_bench

# The committed views against the ones just built.
views-rebuilt: views
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only rebuilt --out $(BUILD)/signoff_rebuilt
	$(SIGNOFF) run $(SIGNOFF_CONFIG_1440) -j $(SIGNOFF_JOBS) --only rebuilt --out $(BUILD)/signoff_rebuilt_1440

# FLOW GATE
# Negative slack or router violations fail CI unless signoff/pending lists them.
FLOW_GATE = python3 scripts/flow_gate.py --place-log $(BUILD)/flow/place/place.log

gate: final
	$(FLOW_GATE) --route-log $(BUILD)/flow/route/route.log $(BUILD)/flow/final/eco.log

# The skew check must fail with a limit that no tree meets.
clock-skew-fault: cts
	! $(MAKE) --no-print-directory clock-skew SKEW_LIMIT=1

gate-fault: place
	mkdir -p $(BUILD)/flow/fault
	sed 's/^worst slack max .*/worst slack max -5.0/' $(BUILD)/flow/place/place.log > $(BUILD)/flow/fault/place_negative.log
	! python3 scripts/flow_gate.py --pending /dev/null --place-log $(BUILD)/flow/fault/place_negative.log

check: check-levels
	$(SIGNOFF) validate $(SIGNOFF_CONFIG)
	$(SIGNOFF) validate $(SIGNOFF_CONFIG_1440)
	$(SIGNOFF) lock

model:
	python3 -m pytest -q model

# CI runs these side by side as far as they allow (scripts/ci.mk).
CI_TARGETS = check model bench synth place check-floorplan check-floorplan-fault early final gate gate-fault \
             equiv xcheck xcheck-fault scan-shift scan-shift-fault slvt-share slvt-share-fault clock-skew-fault \
             sine-table sine-table-fault handover-gap-fault views views-rebuilt views-check-fault manifest-fault \
             pin-table-fault dump-window-fault check-levels-fault handover-gap-trace handover-gap-trace-fault \
             read-hold read-hold-fault spare-reach spare-reach-fault scan-links hold-buffer-table
include scripts/ci.mk

# Everything from a clean checkout: the release sign-off of the main line,
# release 1.4, at both speed grades on its one layout, with nothing open, and
# the checks of our own that sign-off does not make. The earlier releases are
# rebuilt and signed off from their release commits by make releases.
SIGNOFF_BARS ?= --release

signoff: final views check-floorplan check-levels xcheck scan-shift slvt-share equiv lef-compare \
         handover-gap-trace read-hold spare-reach hold-buffer-table scan-links
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_BARS)
	$(SIGNOFF) run $(SIGNOFF_CONFIG_1440) -j $(THREADS) $(SIGNOFF_BARS)
	$(MAKE) --no-print-directory views-check manifest RUN="make signoff"
	$(MAKE) --no-print-directory eco-signoff SIGNOFF_BARS="$(SIGNOFF_BARS)" ECO_RUN="make signoff"

clean:
	rm -rf $(SYNTH_DIR) $(BUILD)/flow $(BUILD)/signoff_early $(BUILD)/signoff_early_synth $(BUILD)/signoff_bench
