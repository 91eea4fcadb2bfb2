# HANDOVER DONE IN A GAP
# The handover run must fail when control drops a done pulse that falls in an
# enable gap: STATUS keeps handover busy and the fade back to A is refused.
BENCH_FAULT = $(BUILD)/checks/bench_fault
BENCH_FILES = tb/mendon_tb.sv tb/fakeram_256x64.sv tb/icg_model.sv rtl/models/tie_cells.sv

.PHONY: handover-gap-fault

# The simulator ends a failing bench with exit 0, so the verdict is read from the log.
handover-gap-fault:
	rm -rf $(BENCH_FAULT)
	python3 tests/faults/break_handover_done.py rtl $(BENCH_FAULT)/rtl
	printf '%s\n' $(BENCH_FILES) $(addprefix $(BENCH_FAULT)/,$(RTL_FILES)) > $(BENCH_FAULT)/files.f
	timeout 300 $(CHECK_PIN) $(call sim_command,$(BENCH_FAULT)/files.f,mendon_tb,1,1,+test=handover) \
	    > $(BENCH_FAULT)/handover.log 2>&1 || true
	grep -m 3 "^BENCH ERROR handover .*read response" $(BENCH_FAULT)/handover.log
	grep "^BENCH FAIL handover" $(BENCH_FAULT)/handover.log
	! grep -q "^BENCH PASS" $(BENCH_FAULT)/handover.log

# DUMP WINDOW
# The correlator's assertion must stop the workload run when the dump gates
# close before the last shift that the estimator waits for.
WINDOW_FAULT = $(BUILD)/checks/window_fault

.PHONY: dump-window-fault

dump-window-fault:
	rm -rf $(WINDOW_FAULT)
	python3 tests/faults/break_dump_window.py rtl $(WINDOW_FAULT)/rtl
	printf '%s\n' $(BENCH_FILES) $(addprefix $(WINDOW_FAULT)/,$(RTL_FILES)) > $(WINDOW_FAULT)/files.f
	! timeout 300 $(CHECK_PIN) $(call sim_command,$(WINDOW_FAULT)/files.f,mendon_tb,1,1,+test=workload) \
	    > $(WINDOW_FAULT)/workload.log 2>&1
	grep -m 3 "correlator.sv:[0-9]*: .*$(SIM_ASSERT_FAILED)" $(WINDOW_FAULT)/workload.log

# DONE PULSES IN THE GAPS
# The handover run with a trace of the combiner's done pulses: each must
# stand in a cycle in which control's enable is low, as the run's stimulus
# intends (design review, R17). With the pulse a clock late, as a stage more
# ahead of the combiner's take would put it, a pulse falls in an enabled
# cycle and the check must fail.
DONE_TRACE       = $(BUILD)/checks/done_trace
DONE_TRACE_FAULT = $(BUILD)/checks/done_trace_fault
DONE_TRACE_FILES = tests/trace/done_trace.sv

.PHONY: handover-gap-trace handover-gap-trace-fault

handover-gap-trace:
	mkdir -p $(DONE_TRACE)
	printf '%s\n' $(BENCH_FILES) $(DONE_TRACE_FILES) $(RTL_FILES) > $(DONE_TRACE)/files.f
	timeout 300 $(CHECK_PIN) $(call sim_command,$(DONE_TRACE)/files.f,mendon_tb --top done_trace,1,1,+test=handover) \
	    > $(DONE_TRACE)/handover.log 2>&1 || true
	$(CHECK_PYTHON) scripts/done_trace.py $(DONE_TRACE)/handover.log

handover-gap-trace-fault:
	rm -rf $(DONE_TRACE_FAULT)
	$(CHECK_PYTHON) tests/faults/delay_done_pulse.py rtl $(DONE_TRACE_FAULT)/rtl
	printf '%s\n' $(BENCH_FILES) $(DONE_TRACE_FILES) $(addprefix $(DONE_TRACE_FAULT)/,$(RTL_FILES)) \
	    > $(DONE_TRACE_FAULT)/files.f
	timeout 300 $(CHECK_PIN) $(call sim_command,$(DONE_TRACE_FAULT)/files.f,mendon_tb --top done_trace,1,1,+test=handover) \
	    > $(DONE_TRACE_FAULT)/handover.log 2>&1 || true
	! $(CHECK_PYTHON) scripts/done_trace.py $(DONE_TRACE_FAULT)/handover.log > $(DONE_TRACE_FAULT)/check.txt
	cat $(DONE_TRACE_FAULT)/check.txt
	grep -q "not in an enable gap" $(DONE_TRACE_FAULT)/check.txt

# READ HELD AGAINST A LATER WRITE
# A READ that the output queue cannot take whole, followed at once by a WRITE
# to the register that it reads last: the response must carry the value from
# before the WRITE. The fault is the mutant that survived the locked bench in
# sign-off (the parser leaving the READ before its last word is queued).
READ_HOLD       = $(BUILD)/checks/read_hold
READ_HOLD_FAULT = $(BUILD)/checks/read_hold_fault
READ_HOLD_FILES = tests/own/read_hold_tb.sv tb/fakeram_256x64.sv tb/icg_model.sv rtl/models/tie_cells.sv

.PHONY: read-hold read-hold-fault

read-hold:
	mkdir -p $(READ_HOLD)
	printf '%s\n' $(READ_HOLD_FILES) $(RTL_FILES) > $(READ_HOLD)/files.f
	timeout 300 $(CHECK_PIN) $(call sim_command,$(READ_HOLD)/files.f,read_hold_tb,1,1,) > $(READ_HOLD)/run.log 2>&1 || true
	grep "^READ HOLD" $(READ_HOLD)/run.log
	grep -q "^READ HOLD PASS" $(READ_HOLD)/run.log

read-hold-fault:
	rm -rf $(READ_HOLD_FAULT)
	$(CHECK_PYTHON) tests/faults/read_exit_early.py rtl $(READ_HOLD_FAULT)/rtl
	printf '%s\n' $(READ_HOLD_FILES) $(addprefix $(READ_HOLD_FAULT)/,$(RTL_FILES)) > $(READ_HOLD_FAULT)/files.f
	timeout 300 $(CHECK_PIN) $(call sim_command,$(READ_HOLD_FAULT)/files.f,read_hold_tb,1,1,) \
	    > $(READ_HOLD_FAULT)/run.log 2>&1 || true
	grep "^READ HOLD" $(READ_HOLD_FAULT)/run.log
	grep -q "^READ HOLD ERROR: " $(READ_HOLD_FAULT)/run.log
	grep -q "^READ HOLD FAIL" $(READ_HOLD_FAULT)/run.log
