# ECO 3 (specification, section ECO 3): the write channel, the lanes' waiting row schedule and
# the reset-domain crossings, as eco/eco3.patch (RTL) and eco/eco3_tb.patch (bench), applied to
# copies of the ECO 2 sources, one folder for each hand-off: build/lp2/src for gansu_fec_lp2 and
# build/lanes2_lp2/src for gansu_fec_lanes2_lp2 (designs/*.json).

ECO3_PATCHES := eco/eco3.patch eco/eco3_tb.patch

$(eval $(call patched_sources,eco3_lp2,build/lp2/src,$(ECO2_SOURCE_DIR),$(STAMP_DIR)/eco2_sources.sha,$(ECO3_PATCHES)))
$(eval $(call patched_sources,eco3_lanes2_lp2,build/lanes2_lp2/src,$(ECO2_SOURCE_DIR),$(STAMP_DIR)/eco2_sources.sha,$(ECO3_PATCHES)))

ifneq ($(MEMORY_GATING),)
ECO_SOURCES := $(GRADE_DIR)/src/patched
endif

eco-sources: $(ECO_SOURCES)

.PHONY: eco3-sources
eco3-sources: build/lp2/src/patched build/lanes2_lp2/src/patched
