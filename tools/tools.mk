THREADS := 8

SYNTH = gatesyn
SYNTH_SCRIPT = tools/synth.tcl
PNR = laypnr -threads $(THREADS) -no_init -no_splash -exit
SIM = poppy sim
EQUIV = eqcheck

TOOL_VERSIONS := $(shell gatesyn --version; laypnr --version; poppy --version; eqcheck --version)

# Synthesis takes its settings as words of the form name=value.
synth_command = $(SYNTH) $(SYNTH_SCRIPT) out=$(1) threads=$(THREADS) "lags=$(LAGS)" effort=$(SYNTH_EFFORT) libs=$(LIB_DIR) \
	"vt=$(SYNTH_VT)" "rtl=$(RTL_FILES)" "units=$(UNITS)" sdc=$(SYNTH_SDC) \
	goal=$(SYNTH_GOAL) tries=$(SYNTH_TRIES) seed=$(SYNTH_SEED)

# The simulator takes a file list, a top, a seed and a thread count. Gate-level
# runs leave out the cells' timing.
sim_command = $(SIM) -f $(1) --top $(2) --seed $(3) --threads $(4) $(5)
SIM_GATE_OPTIONS = -nospecify

# Gate-level runs for the power estimate start their registers from a seeded
# random state, as the sign-off's own run does, and write the activity of the
# design under $(2) as SAIF to $(1).
sim_activity_options = -initreg random:1 --activity $(1) --activity-scope $(2)

# The simulator's report of a failed assertion, for checks that plant one.
SIM_ASSERT_FAILED = assertion failed
