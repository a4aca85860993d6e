# Tool commands and options, by step of the flow

THREADS ?= 4
GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck
POPPY ?= poppy

# Synthesis
SYNTH_TOOL = $(GATESYN) tools/synth.tcl
SYNTH_VERSION = $(shell $(GATESYN) --version)

# OpenROAD Tcl scripts: linking a netlist against the views, writing a layout's netlist
LINK_TOOL = $(LAYPNR) -exit -no_splash -threads 1
LAYOUT_TCL = $(LAYPNR) -exit -no_splash -threads $(THREADS)

# Equivalence of a netlist with the RTL: JOB_DIR NETLIST [HINTS_DIR]
EQUIVALENCE_JOB = GATESYN="$(GATESYN)" EQCHECK="$(EQCHECK)" tools/eqcheck_job.sh
EQUIVALENCE_VERSION = $(shell $(EQCHECK) --version)

# Simulation
SIM_TOOL = $(POPPY) sim
