# Control unit benches: make [SEED=1] [test | verilate | mutants | smoke]

VERILATOR ?= verilator
PYTHON ?= python3
SEED ?= 1
THREADS ?= 4
HERE := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
ROOT := $(abspath $(HERE)../../..)
include $(ROOT)/tools/tools.mk
BUILD ?= $(ROOT)/build/unit_ctrl
PASS_LINE := 1 passed, 0 failed

BENCHES := apb_regs mover

apb_regs_TOP := apb_regs_tb
apb_regs_FILES := $(HERE)apb_regs_tb.sv $(ROOT)/rtl/fec_apb_regs.v $(ROOT)/rtl/fec_sync.v $(ROOT)/rtl/fec_reset_sync.v

mover_TOP := mover_tb
mover_FILES := $(HERE)mover_tb.sv $(ROOT)/rtl/fec_mover.v $(ROOT)/rtl/fec_reset_sync.v

DESIGN_FILES := $(addprefix $(ROOT)/,$(shell cd $(ROOT) && $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
top_smoke_TOP := top_smoke_tb
top_smoke_FILES := $(wildcard $(ROOT)/tb/models/*.v) $(DESIGN_FILES) $(HERE)top_smoke_tb.sv
SMOKE_LANES := 1 2 3

.PHONY: test verilate mutants smoke all clean FORCE

test: $(foreach b,$(BENCHES),$(BUILD)/$(b).sim.log)
verilate: $(foreach b,$(BENCHES),$(BUILD)/$(b).vl.log)
smoke: $(foreach n,$(SMOKE_LANES),$(BUILD)/top_smoke_lanes$(n).sim.log)
all: test verilate mutants smoke

# A bench passes when the simulator exits 0 and the bench prints its pass line.
$(BUILD)/%.sim.log: FORCE
	@mkdir -p $(BUILD)
	cd $(BUILD) && $(call SIM_RUN,$($*_TOP),$(SEED),$(THREADS)) $($*_FILES) > $@ 2>&1 \
		|| { tail -20 $@; exit 1; }
	@grep -qx '$(PASS_LINE)' $@ || { tail -20 $@; echo "$*: no pass line"; exit 1; }
	@grep 'checks' $@

$(BUILD)/top_smoke_lanes%.sim.log: FORCE
	@mkdir -p $(BUILD)
	cd $(BUILD) && $(call SIM_RUN,top_smoke_tb,$(SEED),$(THREADS)) $(call SIM_PARAMETER,LANES,$*) $(top_smoke_FILES) > $@ 2>&1 \
		|| { tail -20 $@; exit 1; }
	@grep -qx '$(PASS_LINE)' $@ || { tail -20 $@; echo "top smoke, $* lanes: no pass line"; exit 1; }
	@grep 'frame took\|checks' $@

$(BUILD)/%.vl.log: FORCE
	@mkdir -p $(BUILD)
	$(VERILATOR) --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style --top-module $($*_TOP) \
		-Mdir $(BUILD)/$*_vl $($*_FILES) > $(BUILD)/$*.vl.build.log 2>&1 || { tail -20 $(BUILD)/$*.vl.build.log; exit 1; }
	$(BUILD)/$*_vl/V$($*_TOP) > $@ 2>&1 || { tail -20 $@; exit 1; }
	@grep -qx '$(PASS_LINE)' $@ || { tail -20 $@; echo "$*: no pass line"; exit 1; }
	@grep 'checks' $@

# Mutants: each puts one known bug into a copy of a unit, and its bench must
# fail on it. A mutant whose text is no longer found fails too.
MUTANTS := apb_busy apb_pad mover_lane mover_cadence mover_abort mover_upper

apb_busy_FILE := fec_apb_regs.v
apb_busy_BENCH := apb_regs
apb_busy_FROM := (busy | ~core_ready)
apb_busy_TO := (~core_ready)

apb_pad_FILE := fec_apb_regs.v
apb_pad_BENCH := apb_regs
apb_pad_FROM := > 8'd190) ? 8'd190
apb_pad_TO := > 8'd191) ? 8'd191

mover_lane_FILE := fec_mover.v
mover_lane_BENCH := mover
mover_lane_FROM := {fill_stripe[1:0], 4'd0}
mover_lane_TO := {fill_stripe[1:0], 4'd8}

mover_cadence_FILE := fec_mover.v
mover_cadence_BENCH := mover
mover_cadence_FROM := slot_wait <= 5'd3;
mover_cadence_TO := slot_wait <= 5'd4;

mover_abort_FILE := fec_mover.v
mover_abort_BENCH := mover
mover_abort_FROM := wire        deliver = rfifo_any & ~discard;
mover_abort_TO := wire        deliver = rfifo_any;

mover_upper_FILE := fec_mover.v
mover_upper_BENCH := mover
mover_upper_FROM := data_upper_next <= cfg_frame_base[31:18] + 14'd1;
mover_upper_TO := data_upper_next <= cfg_frame_base[31:18];

mutants: $(foreach m,$(MUTANTS),$(BUILD)/mutants/$(m)/killed)

$(BUILD)/mutants/%/killed: FORCE
	@rm -rf $(@D)
	@mkdir -p $(@D)
	$(PYTHON) -c 'import sys; t = open(sys.argv[1]).read(); assert t.count(sys.argv[3]) == 1, "mutant text not found"; open(sys.argv[2], "w").write(t.replace(sys.argv[3], sys.argv[4]))' \
		$(ROOT)/rtl/$($*_FILE) $(@D)/$($*_FILE) "$($*_FROM)" "$($*_TO)"
	cd $(@D) && if $(call SIM_RUN,$($($*_BENCH)_TOP),$(SEED),$(THREADS)) \
		$(subst $(ROOT)/rtl/$($*_FILE),$(@D)/$($*_FILE),$($($*_BENCH)_FILES)) > run.log 2>&1 \
		&& grep -qx '$(PASS_LINE)' run.log; then echo "mutant $* survived"; exit 1; fi
	@echo "mutant $*: $$(grep -c FAIL $(@D)/run.log) failed checks" | tee $@

clean:
	rm -rf $(BUILD)
