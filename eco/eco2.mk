# ECO 2 (specification, section ECO 2): the START refusal without an error response, as
# eco/eco2.patch (RTL), eco/eco2_tb.patch (bench) and eco/eco2_bus_reset_tb.patch (reads with
# PWDATA set, a read held through the APB reset's fall and STARTs around CORE_READY's rise, in
# the runs start_refused and start_races), applied to copies of the memory clock gating
# revision's sources under build/src/eco2, from which ECO 3 starts (eco/eco3.mk).

ECO2_PATCHES := eco/eco2.patch eco/eco2_tb.patch eco/eco2_bus_reset_tb.patch
ECO2_SOURCE_DIR := build/src/eco2

# $(call patched_sources,NAME,DIR,START_DIR,START_STAMP,PATCHES): DIR/patched, copied from
# START_DIR's patched sources with PATCHES applied exactly (no fuzz), under a lock
define patched_sources
$(STAMP_DIR)/$(1)_sources.sha: FORCE $(4)
	$$(call content_stamp,$(4) $$(wildcard $(5)),)

$(2)/patched: $(STAMP_DIR)/$(1)_sources.sha $(3)/patched
	@mkdir -p $$(@D)
	flock $$(@D).lock $$(SHELL) -ec 'test $$@ -nt $$< && test $$@ -nt $(3)/patched && exit 0; \
		rm -rf $$(@D)/rtl $$(@D)/tb $$@; \
		mkdir -p $$(@D)/rtl $$(@D)/tb; \
		cp $(3)/rtl/*.v $$(@D)/rtl/; \
		cp $(3)/tb/* $$(@D)/tb/; \
		for patch in $(5); do \
			test -f $$$$patch || { echo "$(1): $$$$patch missing"; exit 1; }; \
			patch -p1 -F0 --no-backup-if-mismatch -s -d $$(@D) < $$$$patch || exit 1; \
		done; \
		touch $$@'
endef

$(eval $(call patched_sources,eco2,$(ECO2_SOURCE_DIR),$(MEMORY_GATING_SOURCE_DIR),$(STAMP_DIR)/memory_gating_sources.sha,$(ECO2_PATCHES)))

.PHONY: eco2-sources
eco2-sources: $(ECO2_SOURCE_DIR)/patched
