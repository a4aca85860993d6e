# Unit tests of the tile, the syndrome unit and the flag store.
# Run from this folder or with make -C; outputs go to build/unit_tile.

VERILATOR ?= verilator
SEEDS ?= 1 2 3
PADS ?= 20 0 190

ROOT := $(abspath ../../..)
include $(ROOT)/tools/tools.mk
OUT := $(ROOT)/build/unit_tile
MODELS := $(ROOT)/tb/models

TILE_FILES := $(ROOT)/tests/unit/tile/tile_tb.sv \
	$(ROOT)/rtl/fec_tile.v $(ROOT)/rtl/fec_sram_256x32.v \
	$(ROOT)/rtl/fec_syndrome.v $(ROOT)/rtl/fec_clock_gate.v \
	$(MODELS)/sky130_sram_1kbyte_1rw1r_32x256_8.v $(MODELS)/sky130_fd_sc_hd__sdlclkp_4.v

FLAG_FILES := $(ROOT)/tests/unit/tile/flags_tb.sv \
	$(ROOT)/rtl/fec_flags.v $(ROOT)/rtl/fec_sram_1024x8.v \
	$(MODELS)/sky130_sram_1kbyte_1rw1r_8x1024_8.v

# The simulator's exit code is not enough: every run must end with BENCH PASS.
define run_checked
	$(1) > $(2) 2>&1; status=$$?; tail -n 3 $(2); \
	if [ $$status -ne 0 ] || ! grep -q '^BENCH PASS' $(2); then echo "FAILED: $(2)"; exit 1; fi
endef

.PHONY: all sim sim-tile sim-flags verilate verilate-tile verilate-flags clean

all: sim verilate

sim: sim-tile sim-flags

sim-tile: | $(OUT)
	@for seed in $(SEEDS); do for pad in $(PADS); do \
		$(call run_checked,$(call SIM_RUN,tile_tb,$$seed,4,1ns/1ps) +pad=$$pad $(TILE_FILES),$(OUT)/tile_$${seed}_$${pad}.log); \
	done; done

sim-flags: | $(OUT)
	@for seed in $(SEEDS); do \
		$(call run_checked,$(call SIM_RUN,flags_tb,$$seed,4,1ns/1ps) $(FLAG_FILES),$(OUT)/flags_$${seed}.log); \
	done

# Splitting the bench's large initial block breaks Verilator's fork code, so it is kept whole.
VERILATOR_OPTIONS := --binary --timing --timescale 1ns/1ps --assert -Wno-fatal -j 4 --output-split-cfuncs 0 --output-split 0

verilate: verilate-tile verilate-flags

verilate-tile: | $(OUT)
	$(VERILATOR) $(VERILATOR_OPTIONS) --Mdir $(OUT)/verilator_tile --top-module tile_tb -o tile_tb $(TILE_FILES) > $(OUT)/verilator_tile_build.log 2>&1 || (tail -n 20 $(OUT)/verilator_tile_build.log; exit 1)
	@for pad in $(PADS); do \
		$(call run_checked,$(OUT)/verilator_tile/tile_tb +pad=$$pad +verilator+seed+7,$(OUT)/verilator_tile_$${pad}.log); \
	done

verilate-flags: | $(OUT)
	$(VERILATOR) $(VERILATOR_OPTIONS) --Mdir $(OUT)/verilator_flags --top-module flags_tb -o flags_tb $(FLAG_FILES) > $(OUT)/verilator_flags_build.log 2>&1 || (tail -n 20 $(OUT)/verilator_flags_build.log; exit 1)
	@$(call run_checked,$(OUT)/verilator_flags/flags_tb +verilator+seed+7,$(OUT)/verilator_flags.log)

$(OUT):
	mkdir -p $@

clean:
	rm -rf $(OUT)/verilator_tile $(OUT)/verilator_flags $(OUT)/*.log
