# Reset-domain crossings of the grade's final netlist, and a copy with one planted crossing

RESET_CROSSINGS_DIR = $(GRADE_DIR)/checks/reset_crossings
# the hand-offs' RTL (ECO 3) and the frozen RTL have their own lists
RESET_CROSSINGS_ALLOWED = tests/reset_crossings/$(if $(MEMORY_GATING),allowed.txt,allowed_frozen.txt)
RESET_CROSSINGS_LIBERTY = $(SC_LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib \
	$(MACRO_VIEWS_DIR)/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib \
	$(MACRO_VIEWS_DIR)/lib/sky130_sram_1kbyte_1rw1r_8x1024_8_TT_1p8V_25C.lib
reset_crossings = $(PYTHON) scripts/check_reset_crossings.py --top $(DESIGN_NAME) \
	$(addprefix --liberty ,$(RESET_CROSSINGS_LIBERTY)) --netlist $(1)

# Planted fault, as register and source pairs of which the first found is taken: the second
# stage of the APB-side core reset synchronizer samples the APB reset synchronizer's output.
# Both RTLs have it. A register without an asynchronous reset, such as the core-ready
# synchronizer, would not do, since the check does not look at those.
RESET_CROSSINGS_FAULTS := u_core_rst_apb.stage2*:u_apb_rst_apb.stage2*

.PHONY: check-reset-crossings check-reset-crossings-bad

check-reset-crossings: $(LAYOUT_DIR)/10_final.v scripts/check_reset_crossings.py $(RESET_CROSSINGS_ALLOWED) \
		| $(MACRO_VIEWS_DIR)/MANIFEST
	@mkdir -p $(RESET_CROSSINGS_DIR)
	$(call reset_crossings,$<) --allowed $(RESET_CROSSINGS_ALLOWED) --report $(RESET_CROSSINGS_DIR)/crossings.tsv \
		| tee $(RESET_CROSSINGS_DIR)/check.log

# The copy is checked against an empty list, and so is the netlist itself, so that no row
# hides the planted crossing and the crossing is new on the copy.
check-reset-crossings-bad: $(LAYOUT_DIR)/10_final.v scripts/check_reset_crossings.py | $(MACRO_VIEWS_DIR)/MANIFEST
	@rm -rf $(RESET_CROSSINGS_DIR)/bad && mkdir -p $(RESET_CROSSINGS_DIR)/bad
	echo "# none" > $(RESET_CROSSINGS_DIR)/bad/allowed.txt
	$(call reset_crossings,$<) $(foreach f,$(RESET_CROSSINGS_FAULTS),--plant '$(subst :,' ',$(f))') \
		--plant-out $(RESET_CROSSINGS_DIR)/bad/10_final.v \
		| tee $(RESET_CROSSINGS_DIR)/bad/plant.log
	@status=0; $(call reset_crossings,$<) --allowed $(RESET_CROSSINGS_DIR)/bad/allowed.txt \
		--report $(RESET_CROSSINGS_DIR)/bad/netlist.tsv > $(RESET_CROSSINGS_DIR)/bad/netlist.log || status=$$?; \
	test $$status -le 1 || { tail -n 3 $(RESET_CROSSINGS_DIR)/bad/netlist.log; exit 1; }
	@status=0; $(call reset_crossings,$(RESET_CROSSINGS_DIR)/bad/10_final.v) --allowed $(RESET_CROSSINGS_DIR)/bad/allowed.txt \
		--report $(RESET_CROSSINGS_DIR)/bad/copy.tsv > $(RESET_CROSSINGS_DIR)/bad/copy.log || status=$$?; \
	test $$status = 1 || { echo "check-reset-crossings-bad: the check exited $$status on the copy, not 1"; exit 1; }
	@register=$$(sed -n 's/^check_reset_crossings: planted: [A-Z_]* of \(.*\) now on .*/\1/p' \
		$(RESET_CROSSINGS_DIR)/bad/plant.log); \
	test -n "$$register" || { echo "check-reset-crossings-bad: no planted register in plant.log"; exit 1; }; \
	crossing() { awk -F'\t' -v register="$$register" '$$1 == "FAIL" && $$4 == register' $$1; }; \
	test -z "$$(crossing $(RESET_CROSSINGS_DIR)/bad/netlist.tsv)" \
		|| { echo "check-reset-crossings-bad: $$register fails on the netlist already"; exit 1; }; \
	test -n "$$(crossing $(RESET_CROSSINGS_DIR)/bad/copy.tsv)" \
		|| { echo "check-reset-crossings-bad: no crossing into $$register on the copy"; exit 1; }; \
	grep -F -- "-> $$register (" $(RESET_CROSSINGS_DIR)/bad/copy.log; \
	echo "check-reset-crossings-bad: the check fails on a copy of $< with a crossing into $$register"
