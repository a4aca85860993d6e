# ECO 4 (specification, section ECO 4): the tile's correction queues, as eco/eco4.patch (RTL)
# and eco/eco4_tb.patch (bench), applied to copies of the ECO 3 sources, one folder for each
# hand-off: build/lp2/src for gansu_fec_lp2 and build/lanes2_lp2/src for gansu_fec_lanes2_lp2
# (designs/*.json).

ECO4_PATCHES := eco/eco4.patch eco/eco4_tb.patch

$(eval $(call patched_sources,eco4_lp2,build/lp2/src,$(ECO3_SOURCE_DIR),$(STAMP_DIR)/eco3_sources.sha,$(ECO4_PATCHES)))
$(eval $(call patched_sources,eco4_lanes2_lp2,build/lanes2_lp2/src,$(ECO3_SOURCE_DIR),$(STAMP_DIR)/eco3_sources.sha,$(ECO4_PATCHES)))

ifneq ($(MEMORY_GATING),)
ECO_SOURCES := $(GRADE_DIR)/src/patched
endif

eco-sources: $(ECO_SOURCES)

.PHONY: handoff-sources
handoff-sources: build/lp2/src/patched build/lanes2_lp2/src/patched
