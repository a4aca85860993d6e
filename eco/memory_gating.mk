# Memory clock gating revision: copies of the ECO 1 sources with eco/memory_gating.patch
# applied, under build/lanes2_lp2/src (designs/gansu_fec_lanes2_lp2.json)

MEMORY_GATING_SOURCE_DIR := build/lanes2_lp2/src
MEMORY_GATING_PATCH := eco/memory_gating.patch
ifneq ($(MEMORY_GATING),)
ECO_SOURCES := $(MEMORY_GATING_SOURCE_DIR)/patched
endif

.PHONY: memory-gating-sources
memory-gating-sources: $(MEMORY_GATING_SOURCE_DIR)/patched

$(STAMP_DIR)/memory_gating_sources.sha: FORCE
	$(call content_stamp,$(ECO1_FROZEN_RTL) $(ECO1_FROZEN_TB) $(wildcard $(ECO1_PATCHES) $(MEMORY_GATING_PATCH)),)

$(MEMORY_GATING_SOURCE_DIR)/patched: $(STAMP_DIR)/memory_gating_sources.sha $(ECO1_SOURCE_DIR)/patched
	@mkdir -p $(@D)
	flock $(@D).lock $(SHELL) -ec 'test $@ -nt $< && test $@ -nt $(ECO1_SOURCE_DIR)/patched && exit 0; \
		test -f $(MEMORY_GATING_PATCH) || { echo "memory gating: $(MEMORY_GATING_PATCH) missing"; exit 1; }; \
		rm -rf $(@D)/rtl $(@D)/tb $@; \
		mkdir -p $(@D)/rtl $(@D)/tb; \
		cp $(ECO1_SOURCE_DIR)/rtl/*.v $(@D)/rtl/; \
		cp $(ECO1_SOURCE_DIR)/tb/* $(@D)/tb/; \
		patch -p1 -F0 --no-backup-if-mismatch -s -d $(@D) < $(MEMORY_GATING_PATCH); \
		touch $@'
