# Top-level bench with the DUT at two and three lanes: make lanes

LANES_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
ifndef SIM_TOOL
include $(LANES_ROOT)/tools/tools.mk
endif

LANES_PYTHON ?= $(or $(PYTHON),python3)
LANES_DIR ?= $(LANES_ROOT)/build/lanes
LANES_THREADS ?= 1
LANES_SEED ?= 1
LANES_PLUSARGS ?=

# Runs are named TEST-LANES, where TEST is workload or a folder of tests/cases.
LANES_RUNS ?= workload-2 workload-3 sizes_1024-2
LANES_TARGETS := $(addprefix lanes-,$(LANES_RUNS))

# RTL and bench files as sign-off takes them, the bench's last
LANES_DESIGN_FILES := $(shell cd $(LANES_ROOT) && $(LANES_PYTHON) -c \
	'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))')
ifeq ($(filter tb/gansu_fec_tb.sv,$(LANES_DESIGN_FILES)),)
$(error lanes: design.json names no tb/gansu_fec_tb.sv)
endif
LANES_FILES := $(wildcard $(LANES_ROOT)/tb/models/*.v) $(addprefix $(LANES_ROOT)/,$(LANES_DESIGN_FILES)) \
	$(LANES_ROOT)/tests/lanes/dut_lanes.sv

lanes_test = $(firstword $(subst -, ,$(1)))
lanes_count = $(lastword $(subst -, ,$(1)))
lanes_plusargs = $(if $(filter workload,$(call lanes_test,$(1))),+test=workload,+test=case +case=$(call lanes_test,$(1)))

# The bench's +lanes sets only what it expects. The DUT's LANES comes from the defparam in dut_lanes.sv.
lanes_command = $(call SIM_RUN,gansu_fec_tb dut_lanes,$(LANES_SEED),$(LANES_THREADS)) +define+DUT_LANES=$(call lanes_count,$(1)) $(LANES_FILES) \
	$(call lanes_plusargs,$(1)) +lanes=$(call lanes_count,$(1)) +case_dir=$(LANES_ROOT)/tests/cases/ $(LANES_PLUSARGS)

LANES_CHECK = $(LANES_PYTHON) $(LANES_ROOT)/tests/lanes/figures.py --out $(LANES_DIR)/figures.txt \
	$(addprefix $(LANES_DIR)/,$(LANES_RUNS))

.PHONY: lanes lanes-check $(LANES_TARGETS)

# The runs go one at a time, each compile on its own thread count.
.NOTPARALLEL: lanes

lanes: $(LANES_TARGETS)
	$(LANES_CHECK)

# Judges the run folders as they stand, without running anything
lanes-check:
	$(LANES_CHECK)

# A run keeps its exit status and leaves the verdict to the check, so that
# every run is reported even when an earlier one fails.
$(LANES_TARGETS): SHELL := /bin/bash
$(LANES_TARGETS): lanes-%:
	@rm -rf $(LANES_DIR)/$* && mkdir -p $(LANES_DIR)/$*
	@echo '$(strip $(call lanes_command,$*))' > $(LANES_DIR)/$*/command
	@{ git -C $(LANES_ROOT) rev-parse --short HEAD 2>/dev/null || echo unknown; \
		git -C $(LANES_ROOT) status --porcelain -- rtl tb tests/cases tests/lanes design.json 2>/dev/null \
		| sed 's/^/modified /'; } > $(LANES_DIR)/$*/commit
	cd $(LANES_DIR)/$* && TIMEFORMAT=%R && status=0 && \
		{ time $(call lanes_command,$*) > sim.log 2>&1; } 2> wall || status=$$?; \
		echo $$status > $(LANES_DIR)/$*/status
	@grep '^FIGURE\|^BENCH\|^checks' $(LANES_DIR)/$*/sim.log || true
