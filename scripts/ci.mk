# CI
# make ci runs each step in a make of its own (ci-STEP), pinned to the cores of
# its lane. A lane runs its steps one after another and the lanes run side by
# side, so that no two steps share a core. THREADS of the flow stays as it is,
# whatever the size of the flow's lane, because it fixes the results.
CI_TIMES := $(BUILD)/ci_times.txt
CI_LOGS  := $(BUILD)/ci_logs

# LANES
# Shares of the cores that the CI run may use, and the steps of each lane in
# the order in which they run. The bench and the early sign-off take most of
# the machine's work, and the early sign-off cannot start before placement, so
# each has a lane of its own beside the flow. Note that at 3 jobs the early
# sign-off ran its two audit sessions one after the other (192 s and 150 s),
# where 8 jobs ran them side by side.
CI_SHARES = flow=2 bench=3 early=3

CI_LANE.flow  = synth floorplan pdn place-db cts-db route eco final-skew gds final-endpoints final gate \
                equiv scan-shift scan-shift-fault eco-final eco-gate eco-equiv eco-cones eco-spares eco-layers
CI_LANE.bench = bench cts clock-skew-fault slvt-share slvt-share-fault spare-reach spare-reach-fault scan-links \
                hold-buffer-table hold-buffer-table-fault eco-src eco-model eco-bench-ci eco-read-exit-fault eco-clear-step \
                eco-clear-step-fault eco-cones-fault eco-spares-fault eco-layers-fault
CI_LANE.early = check check-levels-fault model sine-table sine-table-fault xcheck xcheck-fault handover-gap-fault \
                handover-gap-trace handover-gap-trace-fault read-hold read-hold-fault dump-window-fault \
                equiv-stages place \
                check-floorplan check-floorplan-fault gate-fault early views views-rebuilt views-check-fault \
                manifest-fault pin-table-fault

CI_LANES = $(foreach share,$(CI_SHARES),$(firstword $(subst =, ,$(share))))
CI_STEPS = $(foreach lane,$(CI_LANES),$(CI_LANE.$(lane)))
ci_lane  = $(firstword $(foreach lane,$(CI_LANES),$(if $(filter $(1),$(CI_LANE.$(lane))),$(lane))))

# Steps that build a part of a target of CI_TARGETS.
CI_GOAL.place-db        = $(FLOW_OUT)/place/place.odb
CI_GOAL.cts-db          = $(FLOW_OUT)/cts/cts.odb
CI_GOAL.eco             = $(FLOW_OUT)/final/final.odb
CI_GOAL.final-skew      = $(FLOW_OUT)/final/clock_skew.rpt
CI_GOAL.final-endpoints = $(FLOW_OUT)/final/endpoint_slack.rpt
CI_GOAL.equiv-stages    = $(EQUIV_STAGES)/done

# ORDER
# A step must come after every step that builds a prerequisite of its goal,
# or two makes would build the same file at once.
ci-floorplan: ci-synth
ci-pdn: ci-floorplan
ci-place-db: ci-pdn
ci-place ci-cts-db ci-check-floorplan ci-check-floorplan-fault: ci-place-db
ci-early ci-gate-fault: ci-place
ci-cts ci-route: ci-cts-db
ci-clock-skew-fault: ci-cts
ci-eco: ci-route
ci-final-skew ci-final-endpoints ci-gds: ci-eco
ci-final: ci-final-skew ci-final-endpoints ci-gds
ci-gate: ci-final
ci-equiv-stages: ci-synth
ci-equiv: ci-equiv-stages ci-eco
ci-scan-shift ci-scan-shift-fault ci-slvt-share ci-slvt-share-fault: ci-eco
ci-spare-reach ci-spare-reach-fault ci-scan-links ci-hold-buffer-table ci-hold-buffer-table-fault: ci-eco
ci-views: ci-final
ci-eco-final: ci-final
ci-eco-cones-fault ci-eco-spares-fault: ci-eco
ci-eco-equiv: ci-eco-src
ci-eco-layers-fault: ci-eco-final
ci-pin-table-fault: ci-eco

ci_chain = $(if $(word 2,$(1)),$(eval ci-$(word 2,$(1)): ci-$(word 1,$(1)))$(call ci_chain,$(wordlist 2,$(words $(1)),$(1))))
$(foreach lane,$(CI_LANES),$(call ci_chain,$(CI_LANE.$(lane))))

# RUN
# The checks judge the routed netlist in CI, and the lane's cores replace the
# fixed sets of the flow and the checks.
ci_pins = CPUS=$(CI_CPUS.$(1)) CHECK_CPUS=$(CI_CPUS.$(1)) CHECK_THREADS=$(CI_COUNT.$(1)) \
          SIGNOFF_JOBS=$(CI_COUNT.$(1)) CHECK_NETLIST=$(FINAL_NETLIST)

.PHONY: ci ci-steps $(addprefix ci-,$(CI_STEPS))

ci:
	@rm -f $(CI_TIMES)
	@mkdir -p $(CI_LOGS)
	@start=$$(date +%s); \
	lanes=$$($(PYTHON) scripts/ci_lanes.py $(CI_SHARES)); \
	echo "ci lanes:" $$lanes; \
	$(MAKE) --no-print-directory -O -j $(words $(CI_LANES)) ci-steps $$lanes && status=0 || status=$$?; \
	printf '%-22s %s s, exit %s\n' wall $$(( $$(date +%s) - start )) $$status >> $(CI_TIMES); \
	cat $(CI_TIMES); \
	exit $$status

ci-steps: $(addprefix ci-,$(CI_TARGETS) $(CI_STEPS))

# Each step's output goes to its log, which is printed whole when it ends.
$(addprefix ci-,$(CI_STEPS)): ci-%:
	@start=$$(date +%s); \
	taskset -c $(CI_CPUS.$(call ci_lane,$*)) $(MAKE) --no-print-directory $(or $(CI_GOAL.$*),$*) \
	    $(call ci_pins,$(call ci_lane,$*)) > $(CI_LOGS)/$*.log 2>&1 && status=0 || status=$$?; \
	echo $$status > $(CI_LOGS)/$*.exit; \
	printf '%-22s %-8s %s %s %5d %s\n' $* $(call ci_lane,$*) "$$(date -d @$$start +%T)" "$$(date +%T)" \
	    $$(( $$(date +%s) - start )) $$status >> $(CI_TIMES)
	@echo "== $* in lane $(call ci_lane,$*) on cores $(CI_CPUS.$(call ci_lane,$*)), exit $$(cat $(CI_LOGS)/$*.exit)"
	@cat $(CI_LOGS)/$*.log
	@exit $$(cat $(CI_LOGS)/$*.exit)
