TOOLS_MK := 1

THREADS ?= 8

# SYNTHESIS
SYNTH ?= gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN = $(SYNTH) $(SYNTH_SCRIPT)

# ROUTER
PNR ?= laypnr
PNR_RUN = $(PNR) -no_splash -threads $(THREADS) -exit

# SIMULATOR
SIM ?= poppy
SIM_RUN = $(SIM) sim
SIM_VERILATE = $(SIM) verilate

# EQUIVALENCE CHECKER
EQUIV ?= eqcheck
EQUIV_RUN = THREADS=$(THREADS) SYNTH=$(SYNTH) EQUIV=$(EQUIV) tools/equiv.sh

# VERSIONS
TOOL_VERSIONS = $(SYNTH) --version; $(PNR) --version; $(SIM) --version; $(EQUIV) --version
