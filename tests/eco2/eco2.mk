# ECO 2: the bench's new and changed checks seen to fail, in Verilator and the simulator
#
# The recipes read the Makefile's variables when they run, so this file may be included
# anywhere after flow/settings.mk.

ECO2_BAD_DIR = $(GRADE_DIR)/bench_eco2_bad
ECO2_BAD_RUNS := tests/eco2/bad_runs.txt
BAD_RUNNER = $(PYTHON) tests/long/run_bench.py $(addprefix --bench-file ,$(CELL_MODELS)) --jobs 4 \
	$(if $(filter-out 1,$(LANES)),--append +lanes=$(LANES))
# The grade's design file with its RTL taken from another folder of patched sources (the bench
# stays the grade's): $(call design_from,FOLDER,OUT)
design_from = $(PYTHON) -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	design["files"] = [sys.argv[2] + "/rtl/" + name.split("/")[-1] for name in design["files"]]; \
	json.dump(design, open(sys.argv[3], "w"), indent=2)' $(DESIGN_JSON) $(1) $(2)

.PHONY: bench-eco2-bad

# $(call bad_runs,TABLE,DIR,RTL,DESIGN,TOOL OPTIONS,FOLDER,TARGET): the rows of TABLE for RTL
# run under DIR, and each must fail with its row's message
define bad_runs
	awk -F' *[|] *' '$$1 == "$(3)" { print $$2 }' $(1) > $(2)/$(3)_runs.txt
	test -s $(2)/$(3)_runs.txt
	status=0; $(BAD_RUNNER) --design $(4) --runs $(2)/$(3)_runs.txt $(5) \
		--out $(2)/$(3)/$(6) > $(2)/$(3)/$(6).log 2>&1 || status=$$?; \
	test $$status -ne 0 || { echo "$(7): every $(3) run passed in $(6)"; exit 1; }
	awk -F' *[|] *' '$$1 == "$(3)" { print $$2 "|" $$3 }' $(1) | while IFS='|' read -r run message; do \
		name=$$(echo "$$run$(if $(filter-out 1,$(LANES)), +lanes=$(LANES))" | sed 's/^+//; s/ +/,/g'); \
		log=$(2)/$(3)/$(6)/$$name.log; \
		grep -qx 'BENCH FAIL' $$log && grep '^FAIL ' $$log | grep -m 1 -F "$$message" | cut -c1-150 | grep . \
			|| { echo "$(7): $$run on the $(3) RTL did not fail with '$$message' in $(6)"; exit 1; }; \
	done

endef

bench-eco2-bad:
	@test -n "$(MEMORY_GATING)" || { echo "bench-eco2-bad: $(GRADE) has no ECO 2 RTL"; exit 1; }
	@$(MAKE) --no-print-directory eco-sources memory-gating-sources
	@mkdir -p $(ECO2_BAD_DIR)/own $(ECO2_BAD_DIR)/start
	$(call design_from,$(MEMORY_GATING_SOURCE_DIR),$(ECO2_BAD_DIR)/start_design.json)
	$(call bad_runs,$(ECO2_BAD_RUNS),$(ECO2_BAD_DIR),own,$(DESIGN_JSON),--verilator verilator,verilator,bench-eco2-bad)
	$(call bad_runs,$(ECO2_BAD_RUNS),$(ECO2_BAD_DIR),own,$(DESIGN_JSON),$(BENCH_SIM),simulator,bench-eco2-bad)
	$(call bad_runs,$(ECO2_BAD_RUNS),$(ECO2_BAD_DIR),start,$(ECO2_BAD_DIR)/start_design.json,--verilator verilator,verilator,bench-eco2-bad)
	$(call bad_runs,$(ECO2_BAD_RUNS),$(ECO2_BAD_DIR),start,$(ECO2_BAD_DIR)/start_design.json,$(BENCH_SIM),simulator,bench-eco2-bad)
	@echo "bench-eco2-bad: every run of $(ECO2_BAD_RUNS) failed with its message in both simulators"

# Hand-made mutants of ECO 2's logic in fec_apb_regs.v (tests/eco2/mutants.tsv), each run
# through every listed run in Verilator and the simulator. A survivor fails the target unless
# tests/eco2/mutant_survivors.txt gives its argument. The sources come from the grade's own
# patched copies, so any grade that carries ECO 2's RTL can take it.
ECO2_MUTANTS_DIR = $(GRADE_DIR)/eco2_mutants
ECO2_MUTANT_TABLE := tests/eco2/mutants.tsv
ECO2_MUTANT_SURVIVORS := tests/eco2/mutant_survivors.txt
ECO2_MUTANT_SOURCES = $(patsubst %/patched,%,$(ECO_SOURCES))
# four mutants at once, each built and run on one thread
ECO2_MUTANT_RUNNER = $(PYTHON) tests/long/run_bench.py $(addprefix --bench-file ,$(CELL_MODELS)) \
	$(if $(filter-out 1,$(LANES)),--append +lanes=$(LANES))
ECO2_MUTANTS = $(PYTHON) tests/eco2/mutants.py --sources $(ECO2_MUTANT_SOURCES) --design $(DESIGN_JSON) \
	--runner '$(ECO2_MUTANT_RUNNER)' --verilator verilator $(BENCH_SIM) --jobs 4

.PHONY: eco2-mutants eco2-mutants-bad eco2-mutant-sources

eco2-mutant-sources:
	@test -n "$(ECO_SOURCES)" || { echo "eco2-mutants: $(GRADE) builds the frozen RTL, which has no ECO 2 logic"; exit 1; }
	@$(MAKE) --no-print-directory eco-sources
	@grep -q 'start_refused' $(ECO2_MUTANT_SOURCES)/rtl/fec_apb_regs.v \
		|| { echo "eco2-mutants: $(GRADE)'s patched fec_apb_regs.v has no ECO 2 logic"; exit 1; }

eco2-mutants: eco2-mutant-sources
	$(ECO2_MUTANTS) --table $(ECO2_MUTANT_TABLE) --survivors $(ECO2_MUTANT_SURVIVORS) --out $(ECO2_MUTANTS_DIR)

# The check seen to fail: the unmutated file given as a mutant must survive, and a mutant
# whose text the file does not hold must stop the run before any simulation. No survivor is
# accepted here, since the list names the mutants of the real table.
ECO2_MUTANTS_BAD_TABLE := tests/eco2/mutants_bad.tsv

eco2-mutants-bad: eco2-mutant-sources
	@rm -rf $(ECO2_MUTANTS_DIR)_bad && mkdir -p $(ECO2_MUTANTS_DIR)_bad
	status=0; $(ECO2_MUTANTS) --table $(ECO2_MUTANTS_BAD_TABLE) --survivors /dev/null --only unmutated --out $(ECO2_MUTANTS_DIR)_bad/unmutated \
		> $(ECO2_MUTANTS_DIR)_bad/unmutated.log 2>&1 || status=$$?; \
	test $$status -ne 0 || { echo "eco2-mutants-bad: the unmutated copy passed the check"; exit 1; }; \
	grep -x 'FAIL unmutated survives and is not an accepted survivor' $(ECO2_MUTANTS_DIR)_bad/unmutated.log \
		|| { echo "eco2-mutants-bad: the unmutated copy was not reported as a survivor"; exit 1; }
	status=0; $(ECO2_MUTANTS) --table $(ECO2_MUTANTS_BAD_TABLE) --survivors /dev/null --only missing --out $(ECO2_MUTANTS_DIR)_bad/missing \
		> $(ECO2_MUTANTS_DIR)_bad/missing.log 2>&1 || status=$$?; \
	test $$status -ne 0 || { echo "eco2-mutants-bad: a mutant without its text passed the check"; exit 1; }; \
	grep 'missing: original text found 0 times' $(ECO2_MUTANTS_DIR)_bad/missing.log \
		|| { echo "eco2-mutants-bad: a mutant without its text was not reported"; exit 1; }; \
	! test -e $(ECO2_MUTANTS_DIR)_bad/missing/control \
		|| { echo "eco2-mutants-bad: a mutant without its text was simulated"; exit 1; }
	@echo "eco2-mutants-bad: the unmutated copy survives and a missing text stops the run"
