# Layout from floorplan to global route. Each stage reads the checkpoint of the one before.
#   make -f flow/layout.mk groute           the whole run, into build/layout
#   make -f flow/layout.mk place LAYOUT_DIR=build/layout_dev/run NETLIST=...

include flow/settings.mk
-include tools/tools.mk

LAYPNR   ?= laypnr
OPENROAD ?= openroad
PYTHON   ?= python3

SHELL := /bin/bash
L := $(LAYOUT_DIR)
export OMP_NUM_THREADS := $(THREADS)

# laypnr runs a stage script and leaves its log beside the checkpoint.
define run_stage
	@mkdir -p $(L)
	@echo "layout: $(1) -> $(L)/$(1).log"
	@start=$$(date +%s); \
	$(LAYPNR) -exit flow/$(2) > $(L)/$(1).log 2>&1 || { tail -40 $(L)/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" >> $(L)/run_times.txt
endef

.PHONY: layout floorplan scan_swap pdn scan_stitch place groute picture check_floorplan crossings

layout: groute picture check_floorplan crossings

floorplan: $(L)/1_floorplan.odb
scan_swap: $(L)/2_scan_swap.odb
pdn: $(L)/3_pdn.odb
scan_stitch: $(L)/4_scan_stitch.odb
place: $(L)/5_place.odb
groute: $(L)/6_groute.odb
picture: $(L)/layout.png

$(L)/1_floorplan.odb: flow/floorplan.tcl flow/settings.mk $(NETLIST)
	$(call run_stage,1_floorplan,floorplan.tcl)

$(L)/2_scan_swap.odb: flow/scan_swap.tcl $(L)/1_floorplan.odb
	$(call run_stage,2_scan_swap,scan_swap.tcl)

$(L)/3_pdn.odb: flow/pdn.tcl $(L)/2_scan_swap.odb
	$(call run_stage,3_pdn,pdn.tcl)

$(L)/4_scan_stitch.odb: flow/scan_stitch.tcl $(L)/3_pdn.odb
	$(call run_stage,4_scan_stitch,scan_stitch.tcl)

$(L)/5_place.odb: flow/place.tcl $(L)/4_scan_stitch.odb $(SDC_FILE)
	$(call run_stage,5_place,place.tcl)

$(L)/6_groute.odb: flow/groute.tcl $(L)/5_place.odb
	$(call run_stage,6_groute,groute.tcl)

# openroad reads no laypnr database, so the picture comes from the DEF.
$(L)/layout.png: flow/picture.tcl $(L)/6_groute.odb
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init flow/picture.tcl > $(L)/picture.log 2>&1 \
		|| { tail -20 $(L)/picture.log; exit 1; }

check_floorplan: $(L)/5_place.odb
	$(LAYPNR) -exit scripts/check_floorplan.tcl 2>&1 | tee $(L)/check_floorplan.log; \
		grep -q '^check_floorplan: PASS' $(L)/check_floorplan.log

crossings: $(L)/crossings.rpt

$(L)/crossings.rpt: flow/crossings.tcl $(L)/5_place.odb
	$(LAYPNR) -exit flow/crossings.tcl > $(L)/crossings.log 2>&1 || { tail -20 $(L)/crossings.log; exit 1; }
