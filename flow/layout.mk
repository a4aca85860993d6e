# Layout from floorplan to GDS. Each stage reads the checkpoint of the one before.
#   make -f flow/layout.mk layout           floorplan to global route, with its checks
#   make -f flow/layout.mk finish           clock tree to the final database and GDS
#   make -f flow/layout.mk place LAYOUT_DIR=build/layout_dev/run NETLIST=...

include flow/settings.mk
include tools/tools.mk

OPENROAD ?= openroad
PYTHON   ?= python3
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),/opt/eda/bin/python)

SHELL := /bin/bash
L := $(LAYOUT_DIR)
export OMP_NUM_THREADS := $(THREADS)

# The router runs a stage script and leaves its log beside the checkpoint.
define run_stage
	@mkdir -p $(L)
	@echo "layout: $(1) -> $(L)/$(1).log"
	@start=$$(date +%s); \
	$(LAYOUT_STAGE) flow/$(2) > $(L)/$(1).log 2>&1 || { tail -40 $(L)/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" >> $(L)/run_times.txt
endef

.PHONY: layout finish floorplan scan_swap pdn scan_stitch place cts groute route eco final gds picture \
	final_picture check_floorplan crossings check_floorplan_bad crossings_bad reset_bypass_bad reset_noise

layout: groute picture check_floorplan crossings check_floorplan_bad crossings_bad reset_bypass_bad
finish: gds final_picture

floorplan: $(L)/1_floorplan.odb
scan_swap: $(L)/2_scan_swap.odb
pdn: $(L)/3_pdn.odb
scan_stitch: $(L)/4_scan_stitch.odb
place: $(L)/5_place.odb
cts: $(L)/6_cts.odb
groute: $(L)/7_groute.odb
route: $(L)/8_route.odb
eco: $(L)/9_eco.odb
final: $(L)/10_final.odb
gds: $(L)/10_final.gds
picture: $(L)/layout.png
final_picture: $(L)/final.png

$(L)/1_floorplan.odb: flow/floorplan.tcl $(RESET_BYPASS_SCRIPT) flow/settings.mk $(NETLIST) $(PIN_PLACEMENT_DEF)
	$(call run_stage,1_floorplan,floorplan.tcl)

$(L)/2_scan_swap.odb: flow/scan_swap.tcl $(L)/1_floorplan.odb
	$(call run_stage,2_scan_swap,scan_swap.tcl)

$(L)/3_pdn.odb: flow/pdn.tcl $(L)/2_scan_swap.odb
	$(call run_stage,3_pdn,pdn.tcl)

$(L)/4_scan_stitch.odb: flow/scan_stitch.tcl flow/lane_region.tcl $(L)/3_pdn.odb
	$(call run_stage,4_scan_stitch,scan_stitch.tcl)

$(L)/5_place.odb: flow/place.tcl flow/spares.tcl flow/reset_ports.tcl flow/lane_region.tcl flow/irq_path.tcl $(L)/4_scan_stitch.odb $(SDC_FILE)
	$(call run_stage,5_place,place.tcl)

$(L)/6_cts.odb: flow/cts.tcl flow/corners.tcl flow/clock_tree.tcl flow/clock_trim.tcl $(L)/5_place.odb $(SDC_FILE)
	$(call run_stage,6_cts,cts.tcl)

$(L)/7_groute.odb: flow/groute.tcl flow/clock_tree.tcl $(L)/6_cts.odb
	$(call run_stage,7_groute,groute.tcl)

$(L)/8_route.odb: flow/routed.tcl flow/clock_tree.tcl $(L)/7_groute.odb
	$(call run_stage,8_route,routed.tcl)

$(L)/9_eco.odb: flow/eco.tcl flow/extract.tcl flow/clock_tree.tcl flow/clock_trim.tcl flow/irq_path.tcl $(L)/8_route.odb
	$(call run_stage,9_eco,eco.tcl)

$(L)/10_final.odb $(L)/10_final.def $(L)/10_final.v &: flow/final.tcl $(L)/9_eco.odb
	$(call run_stage,10_final,final.tcl)

$(L)/10_final.gds: flow/stream_gds.py $(L)/10_final.def
	$(KLAYOUT_PYTHON) flow/stream_gds.py --tech $(PLATFORM_DIR)/sky130hd.lyt --def $(L)/10_final.def \
		--top $(DESIGN_NAME) --lef $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS) --gds $(SC_GDS) $(MACRO_GDS) \
		--out $@ > $(L)/10_final_gds.log 2>&1 || { tail -20 $(L)/10_final_gds.log; exit 1; }

# openroad reads no database of the router's, so the pictures come from the DEF.
define picture
	PICTURE_DEF=$(1) PICTURE_PNG=$(2) QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init flow/picture.tcl \
		> $(2:.png=.log) 2>&1 || { tail -20 $(2:.png=.log); exit 1; }
endef

$(L)/layout.png: flow/picture.tcl $(L)/7_groute.odb
	$(call picture,$(L)/7_groute.def,$@)

$(L)/final.png: flow/picture.tcl $(L)/10_final.odb
	$(call picture,$(L)/10_final.def,$@)

ifeq ($(ECO),)
check_floorplan: $(L)/5_place.odb
	$(LAYOUT_STAGE) scripts/check_floorplan.tcl 2>&1 | tee $(L)/check_floorplan.log; \
		grep -q '^check_floorplan: PASS' $(L)/check_floorplan.log
else
# An ECO grade has no placement stage of its own: its routed layout is checked.
check_floorplan: $(L)/10_final.def $(L)/floorplan.env
	CHECK_DEF=$(L)/10_final.def $(LAYOUT_STAGE) scripts/check_floorplan.tcl 2>&1 | tee $(L)/check_floorplan.log; \
		grep -q '^check_floorplan: PASS' $(L)/check_floorplan.log
endif

# Spare groups at the end of the flow as the placement stage fixed them: the placed-design
# check on the final database
ifneq ($(SPARE_GROUPS),)
ifeq ($(ECO),)
.PHONY: spares_kept
finish: spares_kept
spares_kept: $(L)/10_final.odb scripts/check_placed.tcl
	CHECK_DB=$(L)/10_final.odb $(LAYOUT_STAGE) scripts/check_placed.tcl > $(L)/check_placed_final.log 2>&1; \
		grep -E '^check_placed: (fail|FAIL|PASS|[0-9]+ spare groups)' $(L)/check_placed_final.log; \
		grep -q '^check_placed: PASS' $(L)/check_placed_final.log
endif
endif

crossings: $(L)/crossings.rpt

$(L)/crossings.rpt: flow/crossings.tcl scripts/notch.tcl $(L)/5_place.odb
	$(LAYOUT_STAGE) flow/crossings.tcl > $(L)/crossings.log 2>&1 || { rm -f $@; tail -20 $(L)/crossings.log; exit 1; }

# Failing runs: each check on copies of the placed design with one fault put in, and the
# line it must report. The copies go once the check has failed on them.
BAD := $(L)/bad

define bad_copy
	@mkdir -p $(BAD)/$(1)/$(2)
	FAULT=$(2) BAD_DIR=$(BAD)/$(1)/$(2) $(LAYOUT_STAGE) scripts/break_floorplan.tcl > $(BAD)/$(1)/$(2)/break.log 2>&1 \
		|| { tail -20 $(BAD)/$(1)/$(2)/break.log; exit 1; }
endef

check_floorplan_bad: $(L)/5_place.odb scripts/check_floorplan.tcl scripts/notch.tcl scripts/break_floorplan.tcl
	$(call bad_copy,check_floorplan,bank_in_notch)
	! CHECK_DEF=$(BAD)/check_floorplan/bank_in_notch/5_place.def $(LAYOUT_STAGE) scripts/check_floorplan.tcl \
		> $(BAD)/check_floorplan/bank_in_notch/check_floorplan.log 2>&1
	grep -E '^check_floorplan: fail: \S*bank[0-9]\S* lies in the notch$$' $(BAD)/check_floorplan/bank_in_notch/check_floorplan.log
	$(call bad_copy,check_floorplan,notch_raised)
	! CHECK_DEF=$(BAD)/check_floorplan/notch_raised/5_place.def $(LAYOUT_STAGE) scripts/check_floorplan.tcl \
		> $(BAD)/check_floorplan/notch_raised/check_floorplan.log 2>&1
	grep -E '^check_floorplan: fail: notch_bottom is \S+ um in the database' $(BAD)/check_floorplan/notch_raised/check_floorplan.log
ifneq ($(SPARE_GROUPS),)
	$(call bad_copy,check_floorplan,flops_off_chains)
	! CHECK_DEF=$(BAD)/check_floorplan/flops_off_chains/5_place.def $(LAYOUT_STAGE) scripts/check_floorplan.tcl \
		> $(BAD)/check_floorplan/flops_off_chains/check_floorplan.log 2>&1
	grep -E "^check_floorplan: fail: spare_g00_ff0 is on no chain: it has a spare name, but its clock is on core_clk, not a tie cell's LO$$" \
		$(BAD)/check_floorplan/flops_off_chains/check_floorplan.log
	grep -E "^check_floorplan: fail: kept_g01_ff1 is on no chain: its clock is tied low, but it has no spare name$$" \
		$(BAD)/check_floorplan/flops_off_chains/check_floorplan.log
	name=$$(sed -n 's/^break_floorplan: \(.*\) taken off its chain$$/\1/p' $(BAD)/check_floorplan/flops_off_chains/break.log); \
		test -n "$$name" && grep -F -x "check_floorplan: fail: $$name is on no chain" \
		$(BAD)/check_floorplan/flops_off_chains/check_floorplan.log
	grep -E '^check_floorplan: fail: [0-9]+ of [0-9]+ scan flops are on the chains$$' \
		$(BAD)/check_floorplan/flops_off_chains/check_floorplan.log
endif
	rm -f $(BAD)/check_floorplan/*/5_place.odb $(BAD)/check_floorplan/*/5_place.def

# The reset bypass step must stop on a netlist in which a reset port reaches another gate.
reset_bypass_bad: $(RESET_BYPASS_SCRIPT) scripts/break_reset_bypass.tcl $(NETLIST)
	@mkdir -p $(BAD)/reset_bypass
	! $(LAYOUT_STAGE) scripts/break_reset_bypass.tcl > $(BAD)/reset_bypass/break.log 2>&1
	grep -E 'reset_bypass(_check)?: apb_rst_n reaches reset_bypass_fault' $(BAD)/reset_bypass/break.log

crossings_bad: $(L)/5_place.odb flow/crossings.tcl scripts/notch.tcl scripts/break_floorplan.tcl
	$(call bad_copy,crossings,bank_in_notch)
	! LAYOUT_DIR=$(BAD)/crossings/bank_in_notch $(LAYOUT_STAGE) flow/crossings.tcl > $(BAD)/crossings/bank_in_notch/crossings.log 2>&1
	grep -E '^crossings: fail: bank [0-9] reaches \S+ um into the notch$$' $(BAD)/crossings/bank_in_notch/crossings.log
	$(call bad_copy,crossings,narrow_gap)
	! LAYOUT_DIR=$(BAD)/crossings/narrow_gap $(LAYOUT_STAGE) flow/crossings.tcl > $(BAD)/crossings/narrow_gap/crossings.log 2>&1
	grep -E '^crossings: fail: north row, east of bank [0-9]: [0-9]+ nets on [0-9]+ derated tracks$$' $(BAD)/crossings/narrow_gap/crossings.log
	rm -f $(BAD)/crossings/*/5_place.odb $(BAD)/crossings/*/5_place.def

# Nets ahead of set or reset pins that switching neighbours could flip, on the extracted wires
reset_noise: $(L)/9_eco.odb
	$(RESET_NOISE_CHECK) $(L) 9_eco
