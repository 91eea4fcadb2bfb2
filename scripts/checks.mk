# SETTINGS
CHECKS        := $(BUILD)/checks
CHECK_CPUS    ?= 8-11
CHECK_THREADS ?= 4
CHECK_PIN     ?= taskset -c $(CHECK_CPUS)
CHECK_PYTHON  ?= python3
SIM_TIMEOUT   ?= 900

# The routed netlist is checked once it exists, the placed one before that.
PLACED_NETLIST = $(BUILD)/flow/place/place.v
FINAL_NETLIST  = $(BUILD)/flow/final/final.v
CHECK_NETLIST  = $(firstword $(wildcard $(FINAL_NETLIST)) $(PLACED_NETLIST))

.PHONY: checks xcheck xcheck-fault slvt-share slvt-share-fault scan-shift scan-shift-fault equiv equiv-fault \
        sine-table sine-table-fault

checks: xcheck slvt-share scan-shift equiv sine-table

# SINE TABLE
SINE_FAULT = $(CHECKS)/sine_fault

sine-table:
	$(CHECK_PYTHON) scripts/sine_table.py --check rtl/rotator.sv

# Entry 517 of a copy is set to 0, which no entry of the table holds, and the
# check must name exactly that entry.
sine-table-fault:
	mkdir -p $(SINE_FAULT)
	sed "s/^\( *10'd517: return 11'd\)[0-9]*;/\10;/" rtl/rotator.sv > $(SINE_FAULT)/rotator.sv
	test "$$(diff rtl/rotator.sv $(SINE_FAULT)/rotator.sv | grep -c '^>')" = 1
	! $(CHECK_PYTHON) scripts/sine_table.py --check $(SINE_FAULT)/rotator.sv 2> $(SINE_FAULT)/check.txt
	cat $(SINE_FAULT)/check.txt
	grep -q "^sine FAIL: entry 517 is 0 " $(SINE_FAULT)/check.txt

# FOUR-STATE RESET CHECK
XCHECK_SEED  ?= 1
XCHECK_BENCH  = tb/xcheck_tb.sv tb/fakeram_256x64.sv tb/icg_model.sv rtl/models/tie_cells.sv

XCHECK_FAULT  = $(CHECKS)/xcheck_fault

xcheck:
	mkdir -p $(CHECKS)/xcheck
	printf '%s\n' $(XCHECK_BENCH) $(RTL_FILES) > $(CHECKS)/xcheck/files.f
	timeout $(SIM_TIMEOUT) $(CHECK_PIN) $(call sim_command,$(CHECKS)/xcheck/files.f,xcheck_tb,$(XCHECK_SEED),$(CHECK_THREADS)) \
	    > $(CHECKS)/xcheck/xcheck.log 2>&1 || { grep -m 10 "ERROR\|FAIL" $(CHECKS)/xcheck/xcheck.log; exit 1; }
	grep "^XCHECK PASS" $(CHECKS)/xcheck/xcheck.log

# The fault must stop the bench with an unknown out_valid.
xcheck-fault:
	rm -rf $(XCHECK_FAULT)
	$(CHECK_PYTHON) tests/faults/break_reset.py rtl $(XCHECK_FAULT)/rtl
	printf '%s\n' $(XCHECK_BENCH) $(addprefix $(XCHECK_FAULT)/,$(RTL_FILES)) > $(XCHECK_FAULT)/files.f
	! timeout $(SIM_TIMEOUT) $(CHECK_PIN) $(call sim_command,$(XCHECK_FAULT)/files.f,xcheck_tb,$(XCHECK_SEED),$(CHECK_THREADS)) \
	    > $(XCHECK_FAULT)/xcheck.log 2>&1
	grep -m 3 "out_valid is unknown" $(XCHECK_FAULT)/xcheck.log

# SLVT SHARE
SLVT_LIMIT ?= 35

slvt-share:
	$(CHECK_PIN) $(CHECK_PYTHON) scripts/slvt_share.py --limit $(SLVT_LIMIT) $(CHECK_NETLIST)

slvt-share-fault:
	mkdir -p $(CHECKS)/slvt_fault
	$(CHECK_PYTHON) tests/faults/break_slvt.py $(CHECK_NETLIST) $(CHECKS)/slvt_fault/netlist.v
	! $(CHECK_PYTHON) scripts/slvt_share.py --limit $(SLVT_LIMIT) $(CHECKS)/slvt_fault/netlist.v \
	    > $(CHECKS)/slvt_fault/check.txt
	cat $(CHECKS)/slvt_fault/check.txt
	grep -q "^slvt FAIL: .* SLVT, [0-9.]*% against" $(CHECKS)/slvt_fault/check.txt

# SCAN SHIFT
CELL_MODEL_DIR ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS     = $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*.v) $(CELL_MODEL_DIR)/empty.v
SCAN_FAULT      = $(CHECKS)/scan_fault
TRACE_CHAINS    = $(CHECK_PIN) $(CHECK_PYTHON) scripts/scan_chains.py --lef $(LEF_FILES)

# Writes the file list $(2) around the netlist $(1).
define scan_files
	$(CHECK_PYTHON) scripts/cell_flavours.py $(dir $(2))flavours.v $(CELL_MODELS)
	printf '%s\n' tb/scan_tb.sv $(1) tb/fakeram_256x64.sv $(CELL_MODELS) $(dir $(2))flavours.v > $(2)
endef

# Shifts the design of the file list $(1) with the chains of $(2).
scan_shift = timeout $(SIM_TIMEOUT) $(CHECK_PIN) \
	$(call sim_command,$(1),scan_tb,1,$(CHECK_THREADS),$(SIM_GATE_OPTIONS) +chains=$(2))

scan-shift:
	mkdir -p $(CHECKS)/scan
	$(TRACE_CHAINS) --out $(CHECKS)/scan/chains.txt $(CHECK_NETLIST)
	$(call scan_files,$(CHECK_NETLIST),$(CHECKS)/scan/files.f)
	$(call scan_shift,$(CHECKS)/scan/files.f,$(CHECKS)/scan/chains.txt) > $(CHECKS)/scan/scan.log 2>&1 \
	    || { grep -m 20 "ERROR\|FAIL" $(CHECKS)/scan/scan.log; exit 1; }
	grep "^SCAN PASS" $(CHECKS)/scan/scan.log

# The cut chain must fail both the tracing and the shift with the chains of
# the intact netlist, and only at its own scan output.
scan-shift-fault:
	rm -rf $(SCAN_FAULT)
	mkdir -p $(SCAN_FAULT)
	$(TRACE_CHAINS) --out $(SCAN_FAULT)/chains.txt --order $(SCAN_FAULT)/order.txt $(CHECK_NETLIST)
	$(CHECK_PYTHON) tests/faults/break_chain.py $(CHECK_NETLIST) $(SCAN_FAULT)/order.txt $(SCAN_FAULT)/broken.v
	! $(TRACE_CHAINS) --out $(SCAN_FAULT)/broken_chains.txt $(SCAN_FAULT)/broken.v
	$(call scan_files,$(SCAN_FAULT)/broken.v,$(SCAN_FAULT)/files.f)
	! $(call scan_shift,$(SCAN_FAULT)/files.f,$(SCAN_FAULT)/chains.txt) > $(SCAN_FAULT)/scan.log 2>&1
	grep "^SCAN chain\|^SCAN FAIL" $(SCAN_FAULT)/scan.log
	grep -q "scan_out\[5\] is" $(SCAN_FAULT)/scan.log
	! grep -q "scan_out\[\([0-46-9]\|1[0-5]\)\] is" $(SCAN_FAULT)/scan.log

# EQUIVALENCE
include tools/equiv.mk

EQUIV_FAULT = $(CHECKS)/equiv_fault

equiv: $(EQUIV_STAGES)/done
	$(call equiv_command,$(CHECK_NETLIST),$(CHECKS)/equiv)
	printf 'equiv %s: %s against the RTL, exit %s after %s s\n' \
	    "$$( [ "$$(cat $(CHECKS)/equiv/exit)" = 0 ] && echo PASS || echo FAIL )" $(CHECK_NETLIST) \
	    "$$(cat $(CHECKS)/equiv/exit)" "$$(cat $(CHECKS)/equiv/seconds)" | tee $(CHECKS)/equiv/equiv.txt
	grep -q "^equiv PASS" $(CHECKS)/equiv/equiv.txt

# The broken register must be found as a difference (exit 1), not left open.
equiv-fault: $(EQUIV_STAGES)/done
	rm -rf $(EQUIV_FAULT)
	mkdir -p $(EQUIV_FAULT)
	$(CHECK_PYTHON) tests/faults/break_gate.py $(CHECK_NETLIST) $(EQUIV_FAULT)/broken.v
	$(call equiv_command,$(EQUIV_FAULT)/broken.v,$(EQUIV_FAULT))
	test "$$(cat $(EQUIV_FAULT)/exit)" = 1

# SPEED GRADES
# The 1.6 GHz grade's SDC, design description and configuration differ from
# the 1.44 GHz grade's only in the period and what follows from it.
LEVEL_FAULT   = $(CHECKS)/levels_fault
CHECK_LEVELS  = $(CHECK_PYTHON) scripts/check_levels.py --period-ps 625 \
                --design design.json design_1600.json --config signoff/mendon.toml signoff/mendon_1600.toml

.PHONY: check-levels check-levels-fault

check-levels:
	$(CHECK_LEVELS) --sdc constraints/func.sdc constraints/func_1600.sdc

# A copy of the 1.6 GHz SDC with a packet budget of 340 ps must fail.
check-levels-fault:
	mkdir -p $(LEVEL_FAULT)
	sed 's/-max 350 $$packet_inputs/-max 340 $$packet_inputs/' constraints/func_1600.sdc > $(LEVEL_FAULT)/func_1600.sdc
	! cmp -s constraints/func_1600.sdc $(LEVEL_FAULT)/func_1600.sdc
	! $(CHECK_LEVELS) --sdc constraints/func.sdc $(LEVEL_FAULT)/func_1600.sdc > $(LEVEL_FAULT)/check.txt
	cat $(LEVEL_FAULT)/check.txt
	grep -q "^sdc .*FAIL" $(LEVEL_FAULT)/check.txt
