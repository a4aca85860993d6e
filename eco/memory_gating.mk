# Memory clock gating revision: copies of the ECO 1 sources with eco/memory_gating.patch
# and then eco/reset_bypass.patch applied, under build/src/memory_gating, from which ECO 2
# starts (eco/eco2.mk)

MEMORY_GATING_SOURCE_DIR := build/src/memory_gating
MEMORY_GATING_PATCHES := eco/memory_gating.patch eco/reset_bypass.patch
ifneq ($(MEMORY_GATING),)
# Models of the kit cells that the revision's RTL instances, for the project's own RTL
# simulations
CELL_MODELS := tests/models/sky130_fd_sc_hd__mux2_1.v
endif

.PHONY: memory-gating-sources
memory-gating-sources: $(MEMORY_GATING_SOURCE_DIR)/patched

$(STAMP_DIR)/memory_gating_sources.sha: FORCE
	$(call content_stamp,$(ECO1_FROZEN_RTL) $(ECO1_FROZEN_TB) $(wildcard $(ECO1_PATCHES) $(MEMORY_GATING_PATCHES)),)

$(MEMORY_GATING_SOURCE_DIR)/patched: $(STAMP_DIR)/memory_gating_sources.sha $(ECO1_SOURCE_DIR)/patched
	@mkdir -p $(@D)
	flock $(@D).lock $(SHELL) -ec 'test $@ -nt $< && test $@ -nt $(ECO1_SOURCE_DIR)/patched && exit 0; \
		rm -rf $(@D)/rtl $(@D)/tb $@; \
		mkdir -p $(@D)/rtl $(@D)/tb; \
		cp $(ECO1_SOURCE_DIR)/rtl/*.v $(@D)/rtl/; \
		cp $(ECO1_SOURCE_DIR)/tb/* $(@D)/tb/; \
		for patch in $(MEMORY_GATING_PATCHES); do \
			test -f $$patch || { echo "memory gating: $$patch missing"; exit 1; }; \
			patch -p1 -F0 --no-backup-if-mismatch -s -d $(@D) < $$patch || exit 1; \
		done; \
		touch $@'
