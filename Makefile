# Gansu-FEC build

include tools/tools.mk
-include flow/layout.mk
include tests/lanes/lanes.mk
include tests/memory_gating/memory_gating.mk
include tests/eco2/eco2.mk
include tests/eco3/eco3.mk
include tests/eco4/eco4.mk
include tests/reset_crossings/reset_crossings.mk
include tests/axi_trace/axi_trace.mk

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.NOTINTERMEDIATE:
.DEFAULT_GOAL := synth

export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
SIGNOFF ?= signoff
PYTHON ?= python3

# GRADE (flow/settings.mk) picks the lane count, the design file and the build folder.
SWEEP_LANES := 1 2 3

KIT_DIR := build/kit
MACRO_VIEWS_DIR := build/macro_views
# An ECO grade synthesizes its patched RTL in its own folder.
SYNTH_DIR := $(if $(ECO)$(LOW_POWER),$(GRADE_DIR)/synth,build/synth)
STAMP_DIR := build/stamps
SYNTH_STAMP_DIR := $(if $(ECO)$(LOW_POWER),$(GRADE_DIR)/stamps,$(STAMP_DIR))
include eco/eco1.mk
include eco/memory_gating.mk
include eco/eco2.mk
include eco/eco3.mk
include eco/eco4.mk
EQUIV_DIR := $(GRADE_DIR)/equiv
FUNC_SDC := constraints/func.sdc

RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
# Read when a recipe runs, since an ECO grade's patched copies are made by an earlier step
RTL_PRESENT = $(wildcard $(RTL_FILES))
RTL_MISSING = $(filter-out $(RTL_PRESENT),$(RTL_FILES))
# Modules kept as black boxes while their RTL is being written (each needs a declaration)
BLACKBOXES ?=

SRAM_MACROS := sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_1kbyte_1rw1r_8x1024_8
SRAM_SOURCES = $(shell find $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros -type f | LC_ALL=C sort)
SRAM_VIEW_SOURCES := $(foreach m,$(SRAM_MACROS),$(KIT_DIR)/lef/$(m).lef $(KIT_DIR)/lib/$(m)_TT_1p8V_25C.lib)

.PHONY: all kit macro-views test test-memory-release synth synth-sweep equiv equiv-placed early bench ci clean-synth FORCE

all: kit synth equiv early

# Content stamps
# A stamp holds the hashes of a step's inputs and settings, and is rewritten only when
# they change, so the step reruns on content and not on file dates.
# Each call writes its own temporary file and renames it, since make signoff runs two
# grades at once and both stamp the shared sources.
define content_stamp
	@mkdir -p $(@D)
	@tmp=$@.new.$$$$; { sha256sum $(1); printf '%s\n' $(2); } > $$tmp; \
	if cmp -s $$tmp $@; then rm -f $$tmp; else mv -f $$tmp $@; fi
endef

# Memory release
kit: $(KIT_DIR)/MANIFEST

$(STAMP_DIR)/kit.sha: FORCE
	$(call content_stamp,scripts/memory_release.sh $(SRAM_SOURCES),)

$(KIT_DIR)/MANIFEST: $(STAMP_DIR)/kit.sha
	scripts/memory_release.sh $(KIT_DIR)

# Run-time SRAM views, made from the release
macro-views: $(MACRO_VIEWS_DIR)/MANIFEST

$(STAMP_DIR)/macro_views.sha: FORCE | $(KIT_DIR)/MANIFEST
	$(call content_stamp,scripts/macro_views.sh $(SRAM_VIEW_SOURCES),"macros $(SRAM_MACROS)")

$(MACRO_VIEWS_DIR)/MANIFEST: $(STAMP_DIR)/macro_views.sha
	scripts/macro_views.sh $(KIT_DIR) $(MACRO_VIEWS_DIR) $(SRAM_MACROS)

test: test-memory-release

MEMORY_RELEASE_TEST_DIR := build/tests/memory_release

test-memory-release: kit macro-views
	LINK_TOOL="$(LINK_TOOL)" KIT_DIR=$(KIT_DIR) MACRO_VIEWS_DIR=$(MACRO_VIEWS_DIR) \
		WORK_DIR=$(MEMORY_RELEASE_TEST_DIR) tests/memory_release/run.sh

# Synthesis, one run at a time
synth: $(GRADE_NETLIST) $(SYNTH_DIR)/lanes$(LANES)/units.tsv

$(SYNTH_STAMP_DIR)/synth-lanes%.sha: FORCE | $(MACRO_VIEWS_DIR)/MANIFEST $(ECO_SOURCES)
	$(call content_stamp,$(RTL_PRESENT) tools/synth.tcl tools/synth_setup.tcl tools/tools.mk $(FUNC_SDC) \
		$(MACRO_VIEWS_DIR)/MANIFEST $(if $(LOW_POWER),tools/synth_gated.sh tools/synth_unit.tcl $(UNIT_SDC_FILE)),\
		"lanes $*" "blackboxes $(BLACKBOXES)" "$(SYNTH_VERSION)" \
		$(if $(LOW_POWER),"gates $(CLOCK_GATE_UNITS) $(CLOCK_GATE_CELL) $(CLOCK_GATE_MIN_BITS) $(CLOCK_GATE_MAX_BITS) $(CLOCK_GATE_EXCEPT)"))

# Missing RTL files are left out only while black boxes stand in for their modules.
$(SYNTH_DIR)/lanes%/gansu_fec.v: $(SYNTH_STAMP_DIR)/synth-lanes%.sha
	@if [ -n "$(RTL_MISSING)" ] && [ -z "$(BLACKBOXES)" ]; then \
		echo "synthesis: missing RTL files $(RTL_MISSING), and no BLACKBOXES"; exit 1; fi
	@mkdir -p $(@D)
	LANES=$* RTL_FILES="$(RTL_PRESENT)" BLACKBOXES="$(BLACKBOXES)" MACRO_VIEWS_DIR=$(MACRO_VIEWS_DIR) \
		SDC_FILE=$(FUNC_SDC) SYNTH_DIR=$(@D) THREADS=$(THREADS) \
		flock $(SYNTH_DIR)/.lock $(if $(LOW_POWER),$(GATED_SYNTH_TOOL),$(SYNTH_TOOL)) > $(@D)/synth.rpt 2> $(@D)/synth.log \
		|| { tail -30 $(@D)/synth.log; exit 1; }
	@test -s $@

$(SYNTH_DIR)/lanes%/units.tsv: $(SYNTH_DIR)/lanes%/gansu_fec.v scripts/unit_counts.py
	$(PYTHON) scripts/unit_counts.py $< > $@

# The one-lane grade's netlist keeps its release 1.0 path. Copies keep their date while
# the content is the same.
$(SYNTH_DIR)/gansu_fec.v: $(SYNTH_DIR)/lanes1/gansu_fec.v
	cmp -s $< $@ || cp $< $@

$(SYNTH_DIR)/units.tsv: $(SYNTH_DIR)/lanes1/units.tsv
	cmp -s $< $@ || cp $< $@

synth-sweep: $(foreach n,$(SWEEP_LANES),$(SYNTH_DIR)/lanes$(n)/units.tsv)
	$(PYTHON) scripts/unit_counts.py --table $(foreach n,$(SWEEP_LANES),"LANES = $(n)=$(SYNTH_DIR)/lanes$(n)/units.tsv") \
		| tee $(SYNTH_DIR)/sweep.rst

clean-synth:
	rm -rf $(SYNTH_DIR) $(STAMP_DIR)/synth-*

# Equivalence with the RTL
equiv: $(EQUIV_DIR)/synth/passed

$(EQUIV_DIR)/synth/passed: $(GRADE_NETLIST) $(SYNTH_STAMP_DIR)/synth-lanes$(LANES).sha
	@rm -f $@
	RTL_FILES="$(RTL_PRESENT)" LANES=$(LANES) MACRO_VIEWS_DIR=$(MACRO_VIEWS_DIR) THREADS=$(THREADS) \
		$(EQUIVALENCE_JOB) $(@D) $< $(SYNTH_DIR)/lanes$(LANES)/stages
	@echo "$(EQUIVALENCE_VERSION)" > $@

# The low-power grade: a copy of the netlist whose first inferred clock gate is held open
# must fail. Against the RTL that job reaches no verdict (after 10 minutes at eight
# threads, no relation between the registers), so it has one minute and must not pass,
# and against the netlist itself, register by register, it must differ at that gate alone.
GATED_BAD_NETLIST := $(EQUIV_DIR)/gate_open/gansu_fec.v
GATED_BAD_GATE := u_mover.clockgate$$_1
# $(call gate_open,NETLIST,COPY): the copy with GATED_BAD_GATE's enable tied high
gate_open = awk '$$2 == "\\$(GATED_BAD_GATE)" { open = 1 } \
	open && /\.GATE\(/ { sub(/\.GATE\([^)]*\)/, ".GATE(1'"'"'b1)"); open = 0 } { print }' $(1) > $(2)

.PHONY: equiv-gated
equiv-gated: equiv
	@test -n "$(LOW_POWER)" || { echo "equiv-gated: $(GRADE) has no inferred clock gates"; exit 1; }
	@mkdir -p $(dir $(GATED_BAD_NETLIST))
	$(call gate_open,$(GRADE_NETLIST),$(GATED_BAD_NETLIST))
	! cmp -s $(GRADE_NETLIST) $(GATED_BAD_NETLIST)
	status=0; RTL_FILES="$(RTL_PRESENT)" LANES=$(LANES) MACRO_VIEWS_DIR=$(MACRO_VIEWS_DIR) THREADS=$(THREADS) \
		EQUIV_WALL_S=60 $(EQUIVALENCE_JOB) $(EQUIV_DIR)/gate_open $(GATED_BAD_NETLIST) > $(EQUIV_DIR)/gate_open.log 2>&1 \
		|| status=$$?; tail -1 $(EQUIV_DIR)/gate_open.log | cut -c1-120; test $$status -ne 0
	status=0; MACRO_VIEWS_DIR=$(MACRO_VIEWS_DIR) THREADS=$(THREADS) $(NETLIST_EQUIVALENCE_JOB) $(EQUIV_DIR)/gate_open_self \
		$(GRADE_NETLIST) $(GATED_BAD_NETLIST) > $(EQUIV_DIR)/gate_open_self.log 2>&1 || status=$$?; \
		tail -1 $(EQUIV_DIR)/gate_open_self.log | cut -c1-120; test $$status -eq 1
	$(PYTHON) tools/check_equiv_difference.py $(EQUIV_DIR)/gate_open_self/report.json \
		'$(GATED_BAD_GATE):data' '$(GATED_BAD_GATE):input'

# The placed netlist has stitched chains: scan_en is held low and scan_out is not compared.
PLACED_DB ?= $(LAYOUT_DIR)/5_place.odb
PLACED_NETLIST := $(EQUIV_DIR)/placed_netlist/gansu_fec.v

$(PLACED_NETLIST): $(PLACED_DB) scripts/write_netlist.tcl
	@mkdir -p $(@D)
	DATABASE=$< NETLIST=$@ $(LAYOUT_TCL) scripts/write_netlist.tcl > $(@D)/write.log 2>&1 \
		|| { tail -20 $(@D)/write.log; exit 1; }

equiv-placed: $(PLACED_NETLIST) | $(MACRO_VIEWS_DIR)/MANIFEST
	RTL_FILES="$(RTL_PRESENT)" LANES=$(LANES) MACRO_VIEWS_DIR=$(MACRO_VIEWS_DIR) THREADS=$(THREADS) SCAN=1 \
		$(EQUIVALENCE_JOB) $(EQUIV_DIR)/placed $(PLACED_NETLIST)

# An ECO layout's or the low-power layout's netlist is proved equal to the patched RTL in two
# steps: the grade's synthesis against the RTL (equiv), then the layout's netlist against
# that synthesis. The second job must also fail on a copy with a fault planted (ECO 2: the
# refusal flop's input tied low; low-power: one inferred clock gate held open). On that copy
# it ends with no answer (exit 2, registers that no name pairs: the clock tree's copies of
# clock gates), and the register it names depends on the thread count, so a third job
# compares the copy with the layout's own netlist, where every register pairs by name: it
# must find them different (exit 1) at the planted fault and nowhere else.
FINAL_NETLIST := $(EQUIV_DIR)/final_netlist/gansu_fec.v
FINAL_BAD_NETLIST := $(EQUIV_DIR)/final_netlist/bad.v
final_bad_copy = $(call gate_open,$(1),$(2))
FINAL_BAD_POINTS := '$(GATED_BAD_GATE):data' '$(GATED_BAD_GATE):input'

$(FINAL_NETLIST): $(LAYOUT_DIR)/10_final.odb scripts/write_netlist.tcl
	@mkdir -p $(@D)
	DATABASE=$< NETLIST=$(@D)/layout.v $(LAYOUT_TCL) scripts/write_netlist.tcl > $(@D)/write.log 2>&1 \
		|| { tail -20 $(@D)/write.log; exit 1; }
	mv $(@D)/layout.v $@

.PHONY: equiv-final
equiv-final: equiv $(FINAL_NETLIST) | $(MACRO_VIEWS_DIR)/MANIFEST
	@test -n "$(ECO)$(LOW_POWER)" || { echo "equiv-final: $(GRADE) is neither an ECO grade nor the low-power grade"; exit 1; }
	MACRO_VIEWS_DIR=$(MACRO_VIEWS_DIR) THREADS=$(THREADS) $(NETLIST_EQUIVALENCE_JOB) $(EQUIV_DIR)/final \
		$(GRADE_NETLIST) $(FINAL_NETLIST)
	$(call final_bad_copy,$(FINAL_NETLIST),$(FINAL_BAD_NETLIST))
	! cmp -s $(FINAL_NETLIST) $(FINAL_BAD_NETLIST)
	status=0; MACRO_VIEWS_DIR=$(MACRO_VIEWS_DIR) THREADS=$(THREADS) $(NETLIST_EQUIVALENCE_JOB) $(EQUIV_DIR)/final_bad \
		$(GRADE_NETLIST) $(FINAL_BAD_NETLIST) > $(EQUIV_DIR)/final_bad.log 2>&1 || status=$$?; \
		tail -1 $(EQUIV_DIR)/final_bad.log; test $$status -ne 0
	status=0; MACRO_VIEWS_DIR=$(MACRO_VIEWS_DIR) THREADS=$(THREADS) $(NETLIST_EQUIVALENCE_JOB) $(EQUIV_DIR)/final_bad_self \
		$(FINAL_NETLIST) $(FINAL_BAD_NETLIST) > $(EQUIV_DIR)/final_bad_self.log 2>&1 || status=$$?; \
		tail -1 $(EQUIV_DIR)/final_bad_self.log; test $$status -eq 1
	$(PYTHON) tools/check_equiv_difference.py $(EQUIV_DIR)/final_bad_self/report.json $(FINAL_BAD_POINTS)

# Sign-off
early: $(GRADE_NETLIST)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $< --out $(GRADE_DIR)/signoff/early_synth -j $(THREADS)

bench: $(ECO_SOURCES)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(GRADE_DIR)/signoff/bench -j $(THREADS)

# Bench runs with the tile checks bound into the RTL (tb/tile_checks.sv). Sign-off's bench
# may not bind into the design, so these are run here, four at a time on one thread each.
BENCH_RUNNER = $(PYTHON) tests/long/run_bench.py --design $(DESIGN_JSON) --bench-file tb/tile_checks.sv \
	$(addprefix --bench-file ,$(CELL_MODELS)) --require 'tile checks:' --jobs 4
BENCH_SIM = --simulator "$(call SIM_RUN,gansu_fec_tb,1,1,1ns/1ps) $(call SIM_DEFINE,GANSU_FEC_LANES,$(LANES))"

.PHONY: bench-tile bench-long

# The listed runs, built by Verilator as sign-off builds them and in the simulator
bench-tile: $(ECO_SOURCES)
	@status=0; \
	$(BENCH_RUNNER) --listed --verilator verilator --out $(GRADE_DIR)/bench_tile/verilator || status=1; \
	$(BENCH_RUNNER) --listed $(BENCH_SIM) --out $(GRADE_DIR)/bench_tile/simulator || status=1; \
	exit $$status

# Runs too long for the listed ones, in the simulator (run record Long bench runs and tile checks),
# told the grade's lane count where it is not one
bench-long: $(ECO_SOURCES)
	$(BENCH_RUNNER) --runs tests/long/runs.txt $(if $(filter-out 1,$(LANES)),--append +lanes=$(LANES)) $(BENCH_SIM) \
		--out $(GRADE_DIR)/bench_long

# Continuous integration: each step in scripts/ci.sh, known misses listed in the pending files
ci:
	scripts/ci.sh

# Sign-off's function checks that CI runs (coverage since RTL freeze)
bench-ci: $(ECO_SOURCES)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(GRADE_DIR)/signoff/ci -j 8

# Constraints and taps of the placed design
early-placed: $(LAYOUT_DIR)/5_place.def
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $< --out $(GRADE_DIR)/signoff/early_placed -j $(THREADS)


# Placed design: legal macros and connected supplies (an ECO grade's routed layout)
CHECKED_DB := $(if $(ECO),$(LAYOUT_DIR)/10_final.odb,$(LAYOUT_DIR)/5_place.odb)
check-placed: $(CHECKED_DB)
	CHECK_DB=$(CHECKED_DB) $(if $(filter spares,$(ECO2_CELLS)),SPARES_USED=$(LAYOUT_DIR)/11_eco2_used.txt \
		SPARES_REPORT=$(FROZEN_LAYOUT_DIR)/spares.rpt) \
		$(LAYOUT_TCL) scripts/check_placed.tcl 2>&1 | tee $(LAYOUT_DIR)/check_placed.log; \
		grep -q '^check_placed: PASS' $(LAYOUT_DIR)/check_placed.log

# The memory gate part of that check must fail on a copy of the placement whose macros take
# the tree's clock on both ports, and the spare group part on six broken groups of that copy.
PLACED_BAD_DIR := $(LAYOUT_DIR)/bad/check_placed
.PHONY: check-placed-bad
check-placed-bad: $(LAYOUT_DIR)/5_place.odb scripts/break_placed.tcl scripts/check_placed.tcl
	@test -n "$(MEMORY_GATING)" || { echo "check-placed-bad: $(GRADE) has no memory gates"; exit 1; }
	@mkdir -p $(PLACED_BAD_DIR)
	BAD_DIR=$(PLACED_BAD_DIR) $(LAYOUT_TCL) scripts/break_placed.tcl > $(PLACED_BAD_DIR)/break.log 2>&1 \
		|| { tail -20 $(PLACED_BAD_DIR)/break.log; exit 1; }
	! CHECK_DB=$(PLACED_BAD_DIR)/5_place.odb $(LAYOUT_TCL) scripts/check_placed.tcl > $(LAYOUT_DIR)/check_placed_bad.log 2>&1
	grep -c 'is not tied high' $(LAYOUT_DIR)/check_placed_bad.log | grep -qx 9
	grep -c 'is not driven by a clock gate' $(LAYOUT_DIR)/check_placed_bad.log | grep -qx 9
ifneq ($(SPARE_GROUPS),)
	grep -E '^check_placed: fail: spare_g01 at \S+ \S+ um lies in the gap between banks 1 and 2$$' $(LAYOUT_DIR)/check_placed_bad.log
	grep -E '^check_placed: fail: spare_g02_xor0 is PLACED, not FIXED$$' $(LAYOUT_DIR)/check_placed_bad.log
	grep -E '^check_placed: fail: spare_g03 is incomplete: no dly0$$' $(LAYOUT_DIR)/check_placed_bad.log
	grep -E '^check_placed: fail: spare_g04_nand0/A is on spare_g04_used, not spare_g04_lo$$' $(LAYOUT_DIR)/check_placed_bad.log
	grep -E '^check_placed: fail: spare_g05 at \S+ \S+ um lies in the halo of u_tile.u_bank0.u_macro$$' $(LAYOUT_DIR)/check_placed_bad.log
	grep -E '^check_placed: fail: spare_g06_tie is not between its fill cells$$' $(LAYOUT_DIR)/check_placed_bad.log
endif
	rm -f $(PLACED_BAD_DIR)/5_place.odb
	@echo "check-placed-bad: the memory gate check fails on a copy of $(LAYOUT_DIR)/5_place.odb (9 clk1 pins, 9 clk0 pins)"

# ECO 1: irq_done comes from a flip-flop through buffers only, which the frozen layout's
# netlist must fail
.PHONY: check-irq-driver
# The reference is release 1.1's layout of the grade's lane count.
IRQ_REFERENCE_LAYOUT_DIR := $(if $(filter 1,$(LANES)),build/layout,build/lanes2/layout)
check-irq-driver: $(LAYOUT_DIR)/10_final.v scripts/check_irq_driver.py
	@test -n "$(ECO)$(LOW_POWER)" || { echo "check-irq-driver: $(GRADE) is built from the frozen RTL"; exit 1; }
	@mkdir -p $(GRADE_DIR)/checks
	$(PYTHON) scripts/check_irq_driver.py $(LAYOUT_DIR)/10_final.v | tee $(GRADE_DIR)/checks/irq_driver.log
	! $(PYTHON) scripts/check_irq_driver.py $(IRQ_REFERENCE_LAYOUT_DIR)/10_final.v > $(GRADE_DIR)/checks/irq_driver_frozen.log
	grep '^check_irq_driver: FAIL, irq_done comes from' $(GRADE_DIR)/checks/irq_driver_frozen.log

# Hand-off views of the final layout
VIEWS_DIR := $(GRADE_DIR)/views
VIEW_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEW_MODES := func shift
FINAL_DB := $(LAYOUT_DIR)/10_final.odb
SRAM_LIBS := $(foreach m,$(SRAM_MACROS),$(MACRO_VIEWS_DIR)/lib/$(m)_TT_1p8V_25C.lib)
VIEW_SPEFS := $(foreach c,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN_NAME)_$(c).spef)
VIEW_CHECKS := $(VIEWS_DIR)/checks
STA ?= sta
corner_libs = $(SC_LIB_DIR)/sky130_fd_sc_hd__$(1).lib $(SRAM_LIBS)

.PHONY: views check-views check-abstract check-sdc check-timing-views check-scan-description \
	check-clock-slew signoff

views: $(VIEWS_DIR)/$(DESIGN_NAME).gds $(VIEWS_DIR)/$(DESIGN_NAME).lef $(VIEWS_DIR)/$(DESIGN_NAME).v $(VIEW_SPEFS) \
	$(foreach c,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN_NAME)_$(c).lib) \
	$(foreach m,$(VIEW_MODES),$(VIEWS_DIR)/$(DESIGN_NAME)_$(m).sdc) $(VIEWS_DIR)/$(DESIGN_NAME)_scan.json

$(VIEWS_DIR)/$(DESIGN_NAME).gds: $(LAYOUT_DIR)/10_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/$(DESIGN_NAME).v: $(LAYOUT_DIR)/10_final.v
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/$(DESIGN_NAME).lef: flow/abstract.tcl $(FINAL_DB) $(LAYOUT_DIR)/floorplan.env
	@mkdir -p $(@D)
	VIEWS_DIR=$(VIEWS_DIR) $(LAYOUT_TCL) flow/abstract.tcl > $(VIEWS_DIR)/abstract.log 2>&1 \
		|| { tail -20 $(VIEWS_DIR)/abstract.log; exit 1; }

$(VIEW_SPEFS) &: flow/spef.tcl $(FINAL_DB)
	@mkdir -p $(VIEWS_DIR)
	VIEWS_DIR=$(VIEWS_DIR) SLOW_CORNER=$(word 1,$(VIEW_CORNERS)) TYPICAL_CORNER=$(word 2,$(VIEW_CORNERS)) \
		FAST_CORNER=$(word 3,$(VIEW_CORNERS)) RCX_RULES_NOM=$(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre \
		$(LAYOUT_TCL) flow/spef.tcl > $(VIEWS_DIR)/spef.log 2>&1 || { tail -20 $(VIEWS_DIR)/spef.log; exit 1; }

# The views' SDC leaves out set_driving_cell, which would count the port driver into every arc.
$(VIEWS_DIR)/view.sdc: $(FUNC_SDC)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

# Each corner in a session of its own: with several loaded, every model gets the slow clock-to-output.
# The router's timer settings for the views are kept in their own file, apart from tools.mk, whose
# every change reruns synthesis.
VIEW_TIMER_SETTINGS := tools/view_timer.tcl
$(VIEWS_DIR)/$(DESIGN_NAME)_%.lib: flow/timing_view.tcl $(VIEW_TIMER_SETTINGS) $(VIEWS_DIR)/view.sdc \
		$(VIEWS_DIR)/$(DESIGN_NAME)_%.spef
	VIEWS_DIR=$(VIEWS_DIR) VIEW_CORNER=$* VIEW_CELL_LIB=$(SC_LIB_DIR)/sky130_fd_sc_hd__$*.lib \
		VIEW_MACRO_LIBS="$(SRAM_LIBS)" VIEW_SDC=$(VIEWS_DIR)/view.sdc VIEW_TIMER_SETTINGS=$(VIEW_TIMER_SETTINGS) \
		$(LAYOUT_TCL) flow/timing_view.tcl > $(VIEWS_DIR)/view_$*.log 2>&1 || { tail -20 $(VIEWS_DIR)/view_$*.log; exit 1; }

# Stand-alone SDC of each mode, the reference pins of the port budgets resolved at the slow corner
VIEW_SDC_CORNER := $(word 1,$(VIEW_CORNERS))
$(VIEWS_DIR)/$(DESIGN_NAME)_%.sdc $(VIEW_CHECKS)/sdc_ports_%.original.rpt &: constraints/%.sdc scripts/write_sdc.tcl \
		scripts/sdc_ports.tcl $(VIEWS_DIR)/$(DESIGN_NAME).v $(VIEWS_DIR)/$(DESIGN_NAME)_$(VIEW_SDC_CORNER).spef
	@mkdir -p $(VIEW_CHECKS)
	MODE=$* MODE_SDC=$< VIEW_SDC=$(VIEWS_DIR)/$(DESIGN_NAME)_$*.sdc VIEW_CORNER=$(VIEW_SDC_CORNER) \
		VIEW_LEFS="$(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)" VIEW_LIBS="$(call corner_libs,$(VIEW_SDC_CORNER))" \
		VIEW_NETLIST=$(VIEWS_DIR)/$(DESIGN_NAME).v VIEW_SPEF=$(VIEWS_DIR)/$(DESIGN_NAME)_$(VIEW_SDC_CORNER).spef \
		PORT_REPORT=$(VIEW_CHECKS)/sdc_ports_$*.original.rpt \
		$(OPENROAD) -exit -no_init -threads $(THREADS) scripts/write_sdc.tcl > $(VIEW_CHECKS)/write_sdc_$*.log 2>&1 \
		|| { tail -20 $(VIEW_CHECKS)/write_sdc_$*.log; exit 1; }

$(VIEWS_DIR)/$(DESIGN_NAME)_scan.json: scripts/scan_description.tcl $(FINAL_DB)
	@mkdir -p $(@D)
	SCAN_DESCRIPTION=$@ $(LAYOUT_TCL) scripts/scan_description.tcl > $(VIEWS_DIR)/scan_description.log 2>&1 \
		|| { tail -20 $(VIEWS_DIR)/scan_description.log; exit 1; }

# Checks of the views against the routed layout. Each check is also run once on a broken copy
# of its input, which it must reject.
check-views: views check-abstract check-sdc check-scan-description $(if $(ECO)$(LOW_POWER),check-lef-pins) check-timing-views

# An ECO keeps every pin, and the low-power grade replaces the two-lane grade at the top:
# the LEF's pin shapes equal those of the grade it stands for, which the broken copy of
# check-abstract must fail. The antenna figures follow each layout's own wiring and are
# left out.
.PHONY: check-lef-pins
# each PIN block of a LEF, in the order of the pin names (a layout read back from DEF lists
# the supply pins first)
LEF_PINS = awk '/^  PIN /,/^  END /' $(1) | grep -v ' ANTENNA' \
	| awk '/^  PIN / { if (b != "") print b; b = $$0; next } { b = b "\001" $$0 } END { if (b != "") print b }' \
	| LC_ALL=C sort | tr '\001' '\n'
check-lef-pins: views check-abstract
	$(call LEF_PINS,$(or $(FROZEN_VIEWS_DIR),$(REFERENCE_VIEWS_DIR))/$(DESIGN_NAME).lef) > $(VIEW_CHECKS)/frozen_pins.lef
	$(call LEF_PINS,$(VIEWS_DIR)/$(DESIGN_NAME).lef) > $(VIEW_CHECKS)/pins.lef
	test -s $(VIEW_CHECKS)/pins.lef
	diff -q $(VIEW_CHECKS)/frozen_pins.lef $(VIEW_CHECKS)/pins.lef
	@echo "check-lef-pins: $$(grep -c '^  PIN ' $(VIEW_CHECKS)/pins.lef) pins, equal to those of $(or $(FROZEN_VIEWS_DIR),$(REFERENCE_VIEWS_DIR))/$(DESIGN_NAME).lef"
	$(call LEF_PINS,$(VIEW_CHECKS)/bad/$(DESIGN_NAME).lef) > $(VIEW_CHECKS)/bad/pins.lef
	! diff -q $(VIEW_CHECKS)/frozen_pins.lef $(VIEW_CHECKS)/bad/pins.lef > /dev/null

check-abstract: views scripts/check_lef.py scripts/read_abstract.tcl
	@mkdir -p $(VIEW_CHECKS)/bad
	ABSTRACT_LEF=$(VIEWS_DIR)/$(DESIGN_NAME).lef $(LAYOUT_TCL) scripts/read_abstract.tcl > $(VIEW_CHECKS)/read_abstract.log 2>&1; \
		tail -2 $(VIEW_CHECKS)/read_abstract.log; grep -q '^read_abstract: PASS' $(VIEW_CHECKS)/read_abstract.log
	$(KLAYOUT_PYTHON) scripts/check_lef.py --lef $(VIEWS_DIR)/$(DESIGN_NAME).lef --tech-lef $(TECH_LEF) \
		--gds $(VIEWS_DIR)/$(DESIGN_NAME).gds --top $(DESIGN_NAME) --floorplan $(LAYOUT_DIR)/floorplan.env \
		| tee $(VIEW_CHECKS)/check_lef.log
	awk '/^  PIN apb_paddr\[0\]$$/ { moving = 1 } moving && $$1 == "RECT" { $$2 += 0.46; $$4 += 0.46; moving = 0 } { print }' \
		$(VIEWS_DIR)/$(DESIGN_NAME).lef > $(VIEW_CHECKS)/bad/$(DESIGN_NAME).lef
	! $(KLAYOUT_PYTHON) scripts/check_lef.py --lef $(VIEW_CHECKS)/bad/$(DESIGN_NAME).lef --tech-lef $(TECH_LEF) \
		--gds $(VIEWS_DIR)/$(DESIGN_NAME).gds --top $(DESIGN_NAME) --floorplan $(LAYOUT_DIR)/floorplan.env \
		> $(VIEW_CHECKS)/check_lef_bad.log
	grep -F 'pin apb_paddr[0]' $(VIEW_CHECKS)/check_lef_bad.log

# Each SDC with the netlist and libraries alone, against the report of the original constraints
check-sdc: views scripts/check_sdc.tcl
	@mkdir -p $(VIEW_CHECKS)/bad
	@status=0; for mode in $(VIEW_MODES); do \
		MODE=$$mode VIEW_SDC=$(VIEWS_DIR)/$(DESIGN_NAME)_$$mode.sdc VIEW_LIBS="$(call corner_libs,$(VIEW_SDC_CORNER))" \
			VIEW_NETLIST=$(VIEWS_DIR)/$(DESIGN_NAME).v PORT_REPORT=$(VIEW_CHECKS)/sdc_ports_$$mode.delivered.rpt \
			ORIGINAL_REPORT=$(VIEW_CHECKS)/sdc_ports_$$mode.original.rpt \
			$(STA) -no_init -no_splash -exit scripts/check_sdc.tcl > $(VIEW_CHECKS)/check_sdc_$$mode.log 2>&1; \
		grep '^check_sdc:' $(VIEW_CHECKS)/check_sdc_$$mode.log | tail -3; \
		grep -q "^check_sdc: $$mode: PASS$$" $(VIEW_CHECKS)/check_sdc_$$mode.log || status=1; \
	done; exit $$status
	grep -v 'get_ports {m_axi_rvalid}' $(VIEWS_DIR)/$(DESIGN_NAME)_func.sdc > $(VIEW_CHECKS)/bad/$(DESIGN_NAME)_func.sdc
	! MODE=func VIEW_SDC=$(VIEW_CHECKS)/bad/$(DESIGN_NAME)_func.sdc VIEW_LIBS="$(call corner_libs,$(VIEW_SDC_CORNER))" \
		VIEW_NETLIST=$(VIEWS_DIR)/$(DESIGN_NAME).v PORT_REPORT=$(VIEW_CHECKS)/bad/sdc_ports_func.rpt \
		ORIGINAL_REPORT=$(VIEW_CHECKS)/sdc_ports_func.original.rpt \
		$(STA) -no_init -no_splash -exit scripts/check_sdc.tcl > $(VIEW_CHECKS)/check_sdc_bad.log 2>&1
	grep '^check_sdc: func: FAIL' $(VIEW_CHECKS)/check_sdc_bad.log

# Liberty models against flat timing of the routed block, at every corner. The
# constraints are the functional mode's, which the models describe, less the port delays.
TIMING_CHECK_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
TIMING_OPTIMISTIC := 0.010
TIMING_PESSIMISTIC := 0.050
CAPACITANCE_TOLERANCE := 0.05
# The models' clock pin loads exceed flat timing's by about 1 fF at every corner of both
# grades, which is 6% of the two-lane core_clk pin's 15 fF: a floor of 1.5 fF holds it.
CAPACITANCE_FLOOR := 0.0015

$(VIEW_CHECKS)/timing.sdc: $(VIEWS_DIR)/$(DESIGN_NAME)_func.sdc
	@mkdir -p $(@D)
	grep -v -e '^current_design' -e '^set_input_delay' -e '^set_output_delay' -e '^set_driving_cell' $< > $@

$(VIEW_CHECKS)/timing_%.flat.tsv: scripts/timing_figures.tcl $(VIEW_CHECKS)/timing.sdc $(VIEWS_DIR)/$(DESIGN_NAME)_%.spef
	FIGURES_SIDE=flat FIGURES_LIBS="$(call corner_libs,$*)" FIGURES_NETLIST=$(VIEWS_DIR)/$(DESIGN_NAME).v \
		FIGURES_SPEF=$(VIEWS_DIR)/$(DESIGN_NAME)_$*.spef FIGURES_SDC=$(VIEW_CHECKS)/timing.sdc FIGURES_REPORT=$@ \
		$(STA) -no_init -no_splash -exit scripts/timing_figures.tcl > $(@:.tsv=.log) 2>&1 || { tail -5 $(@:.tsv=.log); exit 1; }

$(VIEW_CHECKS)/timing_%.model.tsv: scripts/timing_figures.tcl $(VIEW_CHECKS)/timing.sdc $(VIEWS_DIR)/$(DESIGN_NAME)_%.lib
	FIGURES_SIDE=model FIGURES_LIBS="$(call corner_libs,$*)" FIGURES_NETLIST=$(VIEWS_DIR)/$(DESIGN_NAME).v \
		FIGURES_MODEL=$(VIEWS_DIR)/$(DESIGN_NAME)_$*.lib FIGURES_SDC=$(VIEW_CHECKS)/timing.sdc FIGURES_REPORT=$@ \
		$(STA) -no_init -no_splash -exit scripts/timing_figures.tcl > $(@:.tsv=.log) 2>&1 || { tail -5 $(@:.tsv=.log); exit 1; }

check-timing-views: views scripts/check_timing_view.py $(foreach c,$(TIMING_CHECK_CORNERS),$(VIEW_CHECKS)/timing_$(c).flat.tsv \
		$(VIEW_CHECKS)/timing_$(c).model.tsv)
	@status=0; for corner in $(TIMING_CHECK_CORNERS); do \
		$(PYTHON) scripts/check_timing_view.py --corner $$corner --flat $(VIEW_CHECKS)/timing_$$corner.flat.tsv \
			--model $(VIEW_CHECKS)/timing_$$corner.model.tsv --liberty $(VIEWS_DIR)/$(DESIGN_NAME)_$$corner.lib \
			--optimistic $(TIMING_OPTIMISTIC) --pessimistic $(TIMING_PESSIMISTIC) \
			--capacitance-tolerance $(CAPACITANCE_TOLERANCE) --capacitance-floor $(CAPACITANCE_FLOOR) \
			--report $(VIEW_CHECKS)/timing_$$corner.compared.tsv || status=1; \
	done; exit $$status
	! $(PYTHON) scripts/check_timing_view.py --corner fast-model-on-slow --flat $(VIEW_CHECKS)/timing_$(word 1,$(TIMING_CHECK_CORNERS)).flat.tsv \
		--model $(VIEW_CHECKS)/timing_$(lastword $(TIMING_CHECK_CORNERS)).model.tsv \
		--liberty $(VIEWS_DIR)/$(DESIGN_NAME)_$(lastword $(TIMING_CHECK_CORNERS)).lib \
		--optimistic $(TIMING_OPTIMISTIC) --pessimistic $(TIMING_PESSIMISTIC) --capacitance-tolerance $(CAPACITANCE_TOLERANCE) \
		--capacitance-floor $(CAPACITANCE_FLOOR) --report $(VIEW_CHECKS)/bad/timing_compared.tsv > $(VIEW_CHECKS)/check_timing_bad.log
	grep '^check_timing_view: fast-model-on-slow: FAIL' $(VIEW_CHECKS)/check_timing_bad.log

# Scan description against the delivered netlist
check-scan-description: views scripts/check_scan_description.py
	@mkdir -p $(VIEW_CHECKS)/bad
	$(PYTHON) scripts/check_scan_description.py --netlist $(VIEWS_DIR)/$(DESIGN_NAME).v \
		--description $(VIEWS_DIR)/$(DESIGN_NAME)_scan.json --top $(DESIGN_NAME) | tee $(VIEW_CHECKS)/check_scan.log
	$(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); c = d["chains"][3]["cells"]; \
		c[10], c[11] = c[11], c[10]; json.dump(d, open(sys.argv[2], "w"), indent=1)' \
		$(VIEWS_DIR)/$(DESIGN_NAME)_scan.json $(VIEW_CHECKS)/bad/$(DESIGN_NAME)_scan.json
	! $(PYTHON) scripts/check_scan_description.py --netlist $(VIEWS_DIR)/$(DESIGN_NAME).v \
		--description $(VIEW_CHECKS)/bad/$(DESIGN_NAME)_scan.json --top $(DESIGN_NAME) > $(VIEW_CHECKS)/check_scan_bad.log
	grep 'chain3: cell 10 ' $(VIEW_CHECKS)/check_scan_bad.log
ifneq ($(SPARE_GROUPS),)
	sed '/ spare_g00_ff0 (/,/;/ s/\.CLK(spare_g00_lo)/.CLK(core_clk)/; s/ spare_g01_ff1 (/ kept_g01_ff1 (/' \
		$(VIEWS_DIR)/$(DESIGN_NAME).v > $(VIEW_CHECKS)/bad/$(DESIGN_NAME)_spares.v
	! $(PYTHON) scripts/check_scan_description.py --netlist $(VIEW_CHECKS)/bad/$(DESIGN_NAME)_spares.v \
		--description $(VIEWS_DIR)/$(DESIGN_NAME)_scan.json --top $(DESIGN_NAME) > $(VIEW_CHECKS)/check_scan_spares_bad.log
	grep "scan cell spare_g00_ff0 is in no chain: it has a spare name, but its clock is not on a tie cell's LO" \
		$(VIEW_CHECKS)/check_scan_spares_bad.log
	grep "scan cell kept_g01_ff1 is in no chain: its clock is tied low, but it has no spare name" \
		$(VIEW_CHECKS)/check_scan_spares_bad.log
endif

# The project's clock tree report at every corner on the final layout, with each view's
# parasitics
CLOCK_TREE_DIR := $(GRADE_DIR)/checks/clock_tree

.PHONY: clock-tree-report check-clock-skew
clock-tree-report: scripts/clock_tree_report.tcl $(FINAL_DB) $(VIEW_SPEFS)
	@mkdir -p $(CLOCK_TREE_DIR)
	@for corner in $(VIEW_CORNERS); do \
		REPORT_CORNER=$$corner REPORT_LIBS="$(call corner_libs,$$corner)" REPORT_DB=$(FINAL_DB) \
			REPORT_SDC=$(FUNC_SDC) REPORT_SPEF=$(VIEWS_DIR)/$(DESIGN_NAME)_$$corner.spef \
			REPORT_OUT=$(CLOCK_TREE_DIR)/$$corner.rpt $(LAYOUT_TCL) scripts/clock_tree_report.tcl \
			> $(CLOCK_TREE_DIR)/$$corner.log 2>&1 || { tail -5 $(CLOCK_TREE_DIR)/$$corner.log; exit 1; }; \
		head -3 $(CLOCK_TREE_DIR)/$$corner.rpt; \
	done

# core_clk's skew at ss within the specification's 250 ps; the check must fail on a copy of
# the report with 1 ps more than the bound.
CLOCK_SKEW_BOUND := 0.250
check-clock-skew: clock-tree-report scripts/check_clock_skew.py
	awk '$$1 == "core_clk" && $$2 != "cells:" { $$7 = sprintf("%.3f", $(CLOCK_SKEW_BOUND) + 0.001) } { print }' \
		$(CLOCK_TREE_DIR)/$(word 1,$(VIEW_CORNERS)).rpt > $(CLOCK_TREE_DIR)/bad.rpt
	! $(PYTHON) scripts/check_clock_skew.py $(CLOCK_TREE_DIR)/bad.rpt core_clk $(CLOCK_SKEW_BOUND)
	$(PYTHON) scripts/check_clock_skew.py $(CLOCK_TREE_DIR)/$(word 1,$(VIEW_CORNERS)).rpt core_clk $(CLOCK_SKEW_BOUND)

# Memory wrapper paths (memory clock gating revision): setup at ss in func with the block's
# 0.5 ns margin and hold at ff, into each gate enable and macro input and out of each read
# data register. The same reports must fail against a bound over the largest setup slack.
MEMORY_PATHS_DIR := $(GRADE_DIR)/checks/memory_paths
MEMORY_SETUP_MARGIN := 0.5
# $(call memory_paths_verdict,REPORT,BOUND): fails on a slack under BOUND or a row with no path
memory_paths_verdict = awk -v bound=$(2) 'NR > 1 { rows++; if ($$4 == "-" || $$4 + 0 < bound) { print "memory paths: " $$0; bad++ } } \
	END { if (!rows || bad) exit 1 }' $(1)
.PHONY: check-memory-paths
check-memory-paths: scripts/memory_paths.tcl $(FINAL_DB) $(VIEW_SPEFS)
	@test -n "$(MEMORY_GATING)" || { echo "check-memory-paths: $(GRADE) has no memory clock gates"; exit 1; }
	@mkdir -p $(MEMORY_PATHS_DIR)
	@for run in $(word 1,$(VIEW_CORNERS)):max $(word 3,$(VIEW_CORNERS)):min; do \
		corner=$${run%%:*}; \
		REPORT_CHECK=$${run##*:} REPORT_LIBS="$(call corner_libs,$$corner)" REPORT_DB=$(FINAL_DB) REPORT_SDC=$(FUNC_SDC) \
			REPORT_SPEF=$(VIEWS_DIR)/$(DESIGN_NAME)_$$corner.spef REPORT_OUT=$(MEMORY_PATHS_DIR)/$$corner.rpt \
			$(LAYOUT_TCL) scripts/memory_paths.tcl > $(MEMORY_PATHS_DIR)/$$corner.log 2>&1 \
			|| { tail -5 $(MEMORY_PATHS_DIR)/$$corner.log; exit 1; }; \
	done
	! $(call memory_paths_verdict,$(MEMORY_PATHS_DIR)/$(word 1,$(VIEW_CORNERS)).rpt,20) > /dev/null
	$(call memory_paths_verdict,$(MEMORY_PATHS_DIR)/$(word 1,$(VIEW_CORNERS)).rpt,$(MEMORY_SETUP_MARGIN))
	$(call memory_paths_verdict,$(MEMORY_PATHS_DIR)/$(word 3,$(VIEW_CORNERS)).rpt,0)
	@echo "check-memory-paths: PASS"

# Feed points of the supply straps for sign-off's IR check, from the routed layout. The
# committed copy must equal what the layout gives.
FLOORPLAN_FIGURE = $$(sed -n 's/^$(1) //p' $(LAYOUT_DIR)/floorplan.env)

.PHONY: power-sources check-power-sources

power-sources:
	$(PYTHON) scripts/power_sources.py $(LAYOUT_DIR)/10_final.def --notch-left $(call FLOORPLAN_FIGURE,notch_left) \
		--notch-bottom $(call FLOORPLAN_FIGURE,notch_bottom) --out $(POWER_SOURCES)

check-power-sources:
	@mkdir -p $(GRADE_DIR)/checks
	$(PYTHON) scripts/power_sources.py $(LAYOUT_DIR)/10_final.def --notch-left $(call FLOORPLAN_FIGURE,notch_left) \
		--notch-bottom $(call FLOORPLAN_FIGURE,notch_bottom) --out $(GRADE_DIR)/checks/power_sources.toml
	diff $(POWER_SOURCES) $(GRADE_DIR)/checks/power_sources.toml

# Gcell edges over capacity after the global route's repair, against the specification's
# bound. The check must fail on a copy of the report with every entry doubled and on one cut
# off inside an entry.
GROUTE_REPORT = $(GROUTE_LAYOUT_DIR)/7_groute_congestion_repaired.rpt
.PHONY: check-groute-overflow
check-groute-overflow: scripts/check_groute_overflow.py
	@test -n "$(GROUTE_OVERFLOW_BOUND)" || { echo "check-groute-overflow: $(GRADE) has no overflow bound"; exit 1; }
	@mkdir -p $(GRADE_DIR)/checks/groute_overflow
	cat $(GROUTE_REPORT) $(GROUTE_REPORT) > $(GRADE_DIR)/checks/groute_overflow/doubled.rpt
	head -n -1 $(GROUTE_REPORT) > $(GRADE_DIR)/checks/groute_overflow/cut.rpt
	! $(PYTHON) scripts/check_groute_overflow.py $(GRADE_DIR)/checks/groute_overflow/doubled.rpt \
		$$(( $$(grep -c '^violation type' $(GROUTE_REPORT)) * 2 - 1 ))
	! $(PYTHON) scripts/check_groute_overflow.py $(GRADE_DIR)/checks/groute_overflow/cut.rpt 100000
	$(PYTHON) scripts/check_groute_overflow.py $(GROUTE_REPORT) $(GROUTE_OVERFLOW_BOUND)

# Clock-tree slew in each mode and corner, against the SDC's max transition
check-clock-slew: scripts/check_clock_slew.tcl $(FINAL_DB) $(VIEW_SPEFS)
	@mkdir -p $(VIEWS_DIR)/clock_slew
	@status=0; for mode in $(VIEW_MODES); do for corner in $(VIEW_CORNERS); do \
		log=$(VIEWS_DIR)/clock_slew/$${mode}_$${corner}.log; \
		CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_DB=$(FINAL_DB) CHECK_SDC=constraints/$$mode.sdc \
			CHECK_LIBS="$(SC_LIB_DIR)/sky130_fd_sc_hd__$$corner.lib $(SRAM_LIBS)" \
			CHECK_SPEF=$(VIEWS_DIR)/$(DESIGN_NAME)_$$corner.spef \
			$(LAYOUT_TCL) scripts/check_clock_slew.tcl > $$log 2>&1; \
		grep '^check_clock_slew:' $$log | tail -2; \
		grep -q "^check_clock_slew: $$mode $$corner: PASS$$" $$log || status=1; \
	done; done; exit $$status

# Everything from the memory release to GDS and views, then the whole sign-off and our own checks,
# for the five configurations. The project's own checks beside the sign-off run: clock slew and
# the clock tree report with its skew bound, scan shift, unknown outputs, floorplan and scan
# targets (with utilization after macros and halos), placed-design gate, hand-off views, the feed
# points, the reset nets' noise, the bench-side tile checks and the long runs, for each
# configuration, and the lane range once. The memory clock gating revisions and the ECO on the
# two-lane one also prove their netlists equal to the patched RTL (in two steps), check irq_done's
# driver, simulate a scan capture through their clock gates and add their memory gate and path
# checks, and the ECO 2 configurations their failing bench runs (and the ECO its stage's own), with
# ECO 3's and ECO 4's bench runs on the hand-offs and their failures on the RTL before each.
# Configurations are built in groups, each on the one before (the frozen grades, then the two
# memory clock gating revisions, then the ECO on the two-lane one), signed off two at a time on
# half the machine each, the last one while the project's own checks run.
GRADES := gansu_fec gansu_fec_lanes2
REVISION_GRADES := gansu_fec_lp2 gansu_fec_lanes2_lp2
ALL_GRADES := $(GRADES) $(REVISION_GRADES)
OWN_SIGNOFF_CHECKS = check-clock-slew clock-tree-report check-clock-skew scan-shift four-state check_floorplan \
	check-placed check-views check-power-sources reset_noise bench-tile bench-long \
	check-reset-crossings check-reset-crossings-bad \
	$(if $(GROUTE_OVERFLOW_BOUND),check-groute-overflow) \
	$(if $(ECO)$(LOW_POWER),equiv-final check-irq-driver) \
	$(if $(MEMORY_GATING),bench-eco2-bad bench-eco3 bench-eco3-bad bench-eco4 bench-eco4-bad) \
	$(if $(LOW_POWER),scan-capture scan-capture-bad) \
	$(if $(MEMORY_GATING),$(if $(ECO),,check-placed-bad) check-memory-paths bench-memory-gates memory-gate-checks-bad)
SIGNOFF_THREADS ?= 7

.PHONY: signoff-build signoff-run signoff-own

signoff:
	@status=0; \
	$(MAKE) --no-print-directory kit macro-views || status=1; \
	for grade in $(ALL_GRADES); do \
		$(MAKE) --no-print-directory synth eco-sources GRADE=$$grade || status=1; \
	done; \
	for group in "$(GRADES)" "$(REVISION_GRADES)"; do \
		pids=; \
		for grade in $$group; do $(MAKE) --no-print-directory signoff-build GRADE=$$grade & pids="$$pids $$!"; done; \
		for pid in $$pids; do wait $$pid || status=1; done; \
	done; \
	for grade in $(GRADES); do $(MAKE) --no-print-directory signoff-run GRADE=$$grade & done; \
	wait; \
	for grade in $(REVISION_GRADES); do \
		$(MAKE) --no-print-directory signoff-run GRADE=$$grade > build/signoff_run_$$grade.log 2>&1 & \
	done; \
	for grade in $(GRADES); do \
		$(MAKE) --no-print-directory signoff-own GRADE=$$grade > build/signoff_own_$$grade.log 2>&1 & \
	done; \
	wait; \
	for grade in $(REVISION_GRADES); do \
		$(MAKE) --no-print-directory signoff-own GRADE=$$grade > build/signoff_own_$$grade.log 2>&1 & \
	done; \
	wait; \
	for grade in $(REVISION_GRADES); do cat build/signoff_run_$$grade.log; done; \
	for grade in $(ALL_GRADES); do grep '^signoff: ' build/signoff_own_$$grade.log || true; done; \
	$(MAKE) --no-print-directory lanes || { echo "signoff: lanes failed"; status=1; }; \
	for grade in $(ALL_GRADES); do \
		dir=$$($(MAKE) --no-print-directory -s print-grade-dir GRADE=$$grade); \
		if [ -e $$dir/signoff/full.failed ]; then echo "signoff: $$grade: the sign-off run did not pass"; status=1; fi; \
		if [ -e $$dir/signoff/own.failed ]; then echo "signoff: $$grade: a project check failed"; status=1; fi; \
	done; \
	exit $$status

.PHONY: print-grade-dir
print-grade-dir:
	@echo $(GRADE_DIR)

signoff-build: layout finish views

signoff-run:
	@mkdir -p $(GRADE_DIR)/signoff && rm -f $(GRADE_DIR)/signoff/full.failed
	-$(SIGNOFF) run $(SIGNOFF_CONFIG) --out $(GRADE_DIR)/signoff/full -j $(SIGNOFF_THREADS) > $(GRADE_DIR)/signoff/full.log 2>&1 \
		|| touch $(GRADE_DIR)/signoff/full.failed
	@tail -3 $(GRADE_DIR)/signoff/full.log

signoff-own:
	@mkdir -p $(GRADE_DIR)/signoff && rm -f $(GRADE_DIR)/signoff/own.failed
	@for check in $(OWN_SIGNOFF_CHECKS); do \
		listed=$$(awk -v key="$$check:$(GRADE)" '$$1 == key' tb/pending 2>/dev/null); \
		if $(MAKE) --no-print-directory $$check; then \
			if [ -n "$$listed" ]; then echo "signoff: $(GRADE): $$check passes but is listed in tb/pending"; \
				touch $(GRADE_DIR)/signoff/own.failed; fi; \
		elif [ -n "$$listed" ]; then echo "signoff: $(GRADE): $$check failed, a known miss listed in tb/pending"; \
		else echo "signoff: $(GRADE): $$check failed"; touch $(GRADE_DIR)/signoff/own.failed; fi; \
	done

# README picture: the routed layout's picture, scaled down (ImageMagick); doc/layout.png is the
# two-lane hand-off's, doc/layout_lp2.png the one-lane hand-off's
README_PICTURE ?= doc/layout.png
readme-picture: $(LAYOUT_DIR)/final.png
	convert $< -resize 640x640 -colors 128 $(README_PICTURE)

# A spare-cell layout's picture with each spare group ringed (register block's in yellow):
# doc/spares.png for the two-lane base, doc/spares_lp2.png for the one-lane revision
SPARES_PICTURE ?= doc/spares.png
readme-spares-picture: $(LAYOUT_DIR)/final.png $(LAYOUT_DIR)/spares.rpt scripts/spares_picture.py
	$(PYTHON) scripts/spares_picture.py $< $(LAYOUT_DIR)/spares.rpt $(LAYOUT_DIR)/10_final.def $(SPARES_PICTURE)

# Map of the gcells over capacity after the global route's repair against the met4 straps,
# the density boxes and the areas whose straps feed no rails (doc/overflow_map_lp2.png for the
# one-lane revision)
OVERFLOW_MAP ?= doc/overflow_map_lp2.png
overflow-map: $(LAYOUT_DIR)/final.png scripts/overflow_map.py
	$(PYTHON) scripts/overflow_map.py $< $(LAYOUT_DIR)/3_pdn.def $(LAYOUT_DIR)/7_groute_congestion_repaired.rpt \
		$(OVERFLOW_MAP) --boxes "$$(echo $(PLACE_DENSITY_LIMITS) | awk '{ for (i = 1; i + 4 <= NF; i += 5) printf "%s %s %s %s ", $$i, $$(i + 1), $$(i + 2), $$(i + 3) }')" \
		--unfed "$$(sed -nE 's/^pdn: .* straps unfed in ([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ([-0-9.]+):.*/\1 \2 \3 \4/p' $(LAYOUT_DIR)/3_pdn.log | sort -u | tr '\n' ' ')"

# Scan shift through every chain of the placed netlist
scan-shift: $(PLACED_NETLIST)
	SCAN_SHIFT_SIM="$(SCAN_SHIFT_SIM)" scripts/scan_shift_sim.sh $(PLACED_NETLIST) \
		$(dir $(PLACED_DB))scan_chains.txt $(GRADE_DIR)/verif/scan_shift

# No unknown control output once both resets have acted, in the RTL and the synthesized netlist
four-state: $(GRADE_NETLIST) $(ECO_SOURCES)
	FOUR_STATE_SIM="$(FOUR_STATE_SIM) $(call SIM_DEFINE,GANSU_FEC_LANES,$(LANES))" \
		FOUR_STATE_NETLIST_SIM="$(FOUR_STATE_NETLIST_SIM)" \
		RTL_FILES="$(RTL_FILES) $(CELL_MODELS)" scripts/four_state_sim.sh $(GRADE_DIR)/verif/four_state $<

.PHONY: scan-shift four-state readme-picture readme-spares-picture overflow-map
