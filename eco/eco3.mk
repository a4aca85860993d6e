# ECO 3 (specification, section ECO 3): the write channel, the lanes' waiting row schedule and
# the reset-domain crossings, as eco/eco3.patch (RTL) and eco/eco3_tb.patch (bench), applied to
# copies of the ECO 2 sources under build/src/eco3, from which ECO 4 starts (eco/eco4.mk).

ECO3_PATCHES := eco/eco3.patch eco/eco3_tb.patch
ECO3_SOURCE_DIR := build/src/eco3

$(eval $(call patched_sources,eco3,$(ECO3_SOURCE_DIR),$(ECO2_SOURCE_DIR),$(STAMP_DIR)/eco2_sources.sha,$(ECO3_PATCHES)))

.PHONY: eco3-sources
eco3-sources: $(ECO3_SOURCE_DIR)/patched
