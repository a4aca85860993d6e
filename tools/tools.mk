# Tool commands and options, by step of the flow

THREADS ?= 4
GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck
POPPY ?= poppy

# Synthesis
SYNTH_TOOL = $(GATESYN) tools/synth.tcl
SYNTH_VERSION = $(shell $(GATESYN) --version)
# The low-power grade: units with inferred clock gates, then the top
GATED_SYNTH_TOOL = env GATESYN="$(GATESYN)" tools/synth_gated.sh

# OpenROAD Tcl scripts: linking a netlist against the views, writing a layout's netlist
LINK_TOOL = $(LAYPNR) -exit -no_splash -threads 1
LAYOUT_TCL = $(LAYPNR) -exit -no_splash -threads $(THREADS)

# Equivalence of a netlist with the RTL: JOB_DIR NETLIST [HINTS_DIR]
EQUIVALENCE_JOB = GATESYN="$(GATESYN)" EQCHECK="$(EQCHECK)" tools/eqcheck_job.sh
EQUIVALENCE_VERSION = $(shell $(EQCHECK) --version)
# A layout's netlist against a synthesized one, register by register: JOB_DIR GOLDEN NETLIST
NETLIST_EQUIVALENCE_JOB = EQCHECK="$(EQCHECK)" tools/eqcheck_netlists.sh

# Simulation
SIM_TOOL = $(POPPY) sim
# One bench run: $(call SIM_RUN,TOP MODULES,SEED,THREADS[,TIMESCALE]) FILES PLUSARGS
# The compile is held to the same thread count as the run.
SIM_RUN = $(POPPY) sim --threads $(3) --build-threads $(3) --seed $(2) $(addprefix --top-module ,$(1)) \
	$(if $(4),--timescale $(4))
# A top module's parameter for such a run: $(call SIM_PARAMETER,NAME,VALUE)
SIM_PARAMETER = -G$(1)=$(2)
# A macro for such a run: $(call SIM_DEFINE,NAME,VALUE)
SIM_DEFINE = +define+$(1)=$(2)

# Four-state simulation of the RTL and of a netlist with the kit's cell models
FOUR_STATE_SIM = $(POPPY) sim --top four_state_tb --threads $(THREADS)
FOUR_STATE_NETLIST_SIM = $(POPPY) sim --top four_state_tb -DFUNCTIONAL -DUNIT_DELAY= -nospecify --threads $(THREADS)

# Scan shift through a stitched netlist
SCAN_SHIFT_SIM = $(POPPY) sim --top scan_shift_tb -DFUNCTIONAL -DUNIT_DELAY= -nospecify --threads $(THREADS)
# Load, capture and unload through clock gates of a stitched netlist
SCAN_CAPTURE_SIM = $(POPPY) sim --top scan_capture_tb -DFUNCTIONAL -DUNIT_DELAY= -nospecify --threads $(THREADS)

# Layout stages and checks on a layout database
LAYOUT_STAGE = $(LAYPNR) -exit
# The detailed route of a metal-only ECO (flow/eco2_scratch.tcl): laypnr's router cures
# antenna violations at the end of a route with diodes and repeaters unless told to use
# metal bridges alone
export METAL_ONLY_ROUTE_OPTIONS = -bridge_antennas

# The router's noise check of reset nets on a routed layout: $(RESET_NOISE_CHECK) LAYOUT_DIR STAGE
RESET_NOISE_CHECK = LAYPNR=$(LAYPNR) tools/reset_noise.sh
