THREADS := 8

SYNTH = gatesyn
SYNTH_SCRIPT = tools/synth.tcl
PNR = laypnr -threads $(THREADS) -no_init -no_splash -exit
SIM = poppy sim
EQUIV = eqcheck --threads $(THREADS)

TOOL_VERSIONS := $(shell gatesyn --version; laypnr --version; poppy --version; eqcheck --version)

# Synthesis takes its settings as words of the form name=value.
synth_command = $(SYNTH) $(SYNTH_SCRIPT) out=$(1) threads=$(THREADS) "lags=$(LAGS)" effort=$(SYNTH_EFFORT) libs=$(LIB_DIR) \
	"vt=$(SYNTH_VT)" "rtl=$(RTL_FILES)" "units=$(UNITS)" sdc=$(SDC_FUNC)
