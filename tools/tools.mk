TOOLS_MK := 1

THREADS ?= 8

# SYNTHESIS
SYNTH ?= gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN = $(SYNTH) $(SYNTH_SCRIPT)

# ROUTER
PNR ?= laypnr
PNR_RUN = $(PNR) -no_splash -threads $(THREADS) -exit
# $(call PNR_THREADS_RUN,N) runs the router on N threads, for stages that share the machine
PNR_THREADS_RUN = $(PNR) -no_splash -threads $(1) -exit
# Procs around the router's own commands, for the layout scripts
ROUTER_HOOKS := tools/router.tcl
export ROUTER_HOOKS

# SIMULATOR
SIM ?= poppy
SIM_RUN = $(SIM) sim
SIM_VERILATE = $(SIM) verilate

# SIMULATOR ON NETLISTS
# $(call SIM_NETLIST_RUN,TOP,FILES,ARGUMENT_FILE) compiles and runs a bench on a netlist in four
# states, with the kit's functional cell models and no specify blocks. Files that set no timescale
# take the cells' one. The seed and thread count are pinned, so that runs repeat.
SIM_CHECK_THREADS ?= 2
SIM_NETLIST_RUN = $(SIM_RUN) -DFUNCTIONAL -DUNIT_DELAY= -nospecify --timescale 1ns/1ps \
  --threads $(SIM_CHECK_THREADS) --build-threads $(SIM_CHECK_THREADS) --seed 1 --top $(1) $(if $(3),-f $(3)) $(2)

# SIMULATOR ON RTL
# $(call SIM_RTL_RUN,TOP,FILES,DEFINES) compiles and runs a bench on RTL in four states, with the
# kit's functional cell models for the wrapped cells. The seed and thread count are pinned.
SIM_RTL_RUN = $(SIM_RUN) -DFUNCTIONAL -DUNIT_DELAY= $(addprefix -D,$(3)) --timescale 1ns/1ps \
  --threads 1 --build-threads $(SIM_CHECK_THREADS) --seed 1 --top $(1) $(2)

# EQUIVALENCE CHECKER
EQUIV ?= eqcheck
EQUIV_RUN = THREADS=$(THREADS) SYNTH=$(SYNTH) EQUIV=$(EQUIV) tools/equiv.sh

# VERSIONS
TOOL_VERSIONS = $(SYNTH) --version; $(PNR) --version; $(SIM) --version; $(EQUIV) --version
