# Decoder lane unit test: make [SEED=1] [ROWS=40]

SEED ?= 1
ROWS ?= 40
HERE := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
include $(HERE)../../../tools/tools.mk
BUILD ?= $(HERE)../../../build/unit_lane

.PHONY: test clean

test: $(BUILD)/vectors.hex
	cd $(BUILD) && $(call SIM_RUN,tb_lane,$(SEED),$(THREADS)) -F $(HERE)files.f +vectors=$(BUILD)/vectors.hex

$(BUILD)/vectors.hex: $(HERE)gen_vectors.py
	mkdir -p $(BUILD)
	python3 $(HERE)gen_vectors.py --seed $(SEED) --random $(ROWS) --cross-check --out $@ --list $(BUILD)/rows.txt

clean:
	rm -f $(BUILD)/vectors.hex $(BUILD)/rows.txt
