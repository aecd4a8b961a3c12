# Tool commands for the Makefile and mk/*.mk. Nothing outside tools/ names
# the tools themselves.

THREADS ?= 8

# synthesis: $(SYNTH) top=NAME out=DIR sdc=FILE sources=LIST [blackbox=NAMES] [views=LIBS]
SYNTH = gatesyn tools/synth.tcl threads=$(THREADS)
# the summary line of a synthesis log
SYNTH_SUMMARY = grep -h "FLOW-040"

# place and route: $(PNR) SCRIPT, with FLOW_BLOCK and FLOW_OUT in the environment
PNR = laypnr -threads $(THREADS) -no_splash -exit

# simulation: $(SIM) -f FILES.f --top TOP --seed N
SIM = poppy sim

# the same with pinned threads, and for netlists from X with the cells'
# timing off and a time unit for files that give none
SIM_THREADS ?= 4
SIM_PINNED = $(SIM) --threads $(SIM_THREADS)
SIM_NETLIST = $(SIM_PINNED) -nospecify --timescale 1ns/1ps

# equivalence: $(EQUIV_REF) writes the RTL reference, $(EQUIV) runs a job file,
# $(EQUIV_NETLIST) TOP NETLIST STAGES SOURCES OUT proves a netlist equal to the RTL
EQUIV_REF = gatesyn ref
EQUIV = eqcheck --config
EQUIV_NETLIST = THREADS=$(THREADS) tools/equiv.sh

TOOL_VERSIONS = gatesyn --version; laypnr -version; poppy --version; eqcheck --version
