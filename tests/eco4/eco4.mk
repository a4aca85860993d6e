# ECO 4's bench runs on the grade's RTL with the tile checks and the stall figures bound, at
# one, two and three lanes in Verilator and the simulator, and seen to fail on the ECO 3 RTL

ECO4_RUNS := tests/eco4/runs.txt
ECO4_BAD_RUNS := tests/eco4/bad_runs.txt
ECO4_BAD_MESSAGE := stripe write-back period
ECO4_LANES := 1 2 3
ECO4_BAD_LANES := 3
ECO4_DIR = $(GRADE_DIR)/bench_eco4
ECO4_BAD_DIR = $(GRADE_DIR)/bench_eco4_bad

# The stall monitor comes with the bench in the grade's patched copies.
ECO4_BENCH_DIR = $(patsubst %/patched,%,$(ECO_SOURCES))
ECO4_RUNNER = $(PYTHON) tests/long/run_bench.py --bench-file tb/tile_checks.sv \
	--bench-file $(ECO4_BENCH_DIR)/tb/tile_stalls.sv $(addprefix --bench-file ,$(CELL_MODELS)) \
	--require 'tile checks:' --require 'tile stalls:' --jobs 4

# The DUT's lane count reaches Verilator through the design file's defines and the simulator
# through its command line: $(call eco4_design,DESIGN,LANES,OUT) and $(call eco4_sim,LANES)
eco4_design = $(PYTHON) -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	design.setdefault("defines", {})["GANSU_FEC_LANES"] = sys.argv[2]; \
	json.dump(design, open(sys.argv[3], "w"), indent=2)' $(1) $(2) $(3)
eco4_sim = --simulator "$(call SIM_RUN,gansu_fec_tb,1,1,1ns/1ps) $(call SIM_DEFINE,GANSU_FEC_LANES,$(1))"

.PHONY: bench-eco4 bench-eco4-bad

bench-eco4:
	@test -n "$(MEMORY_GATING)" || { echo "bench-eco4: $(GRADE) has no ECO 3 RTL"; exit 1; }
	@$(MAKE) --no-print-directory eco-sources
	@test -f $(ECO4_BENCH_DIR)/tb/tile_stalls.sv || { echo "bench-eco4: $(ECO4_BENCH_DIR) holds no ECO 4 bench"; exit 1; }
	@mkdir -p $(ECO4_DIR)
	@status=0; \
	for lanes in $(ECO4_LANES); do \
		$(call eco4_design,$(DESIGN_JSON),$$lanes,$(ECO4_DIR)/lanes$$lanes.json); \
		$(ECO4_RUNNER) --design $(ECO4_DIR)/lanes$$lanes.json --runs $(ECO4_RUNS) --append +lanes=$$lanes \
			--verilator verilator --out $(ECO4_DIR)/lanes$$lanes/verilator || status=1; \
		$(ECO4_RUNNER) --design $(ECO4_DIR)/lanes$$lanes.json --runs $(ECO4_RUNS) --append +lanes=$$lanes \
			$(call eco4_sim,$$lanes) --out $(ECO4_DIR)/lanes$$lanes/simulator || status=1; \
	done; \
	exit $$status

# $(call eco4_bad_runs,TOOL OPTIONS,FOLDER): every run of ECO4_BAD_RUNS on the ECO 3 RTL must
# fail with the period check's message
define eco4_bad_runs
	status=0; $(ECO4_RUNNER) --design $(ECO4_BAD_DIR)/design.json --runs $(ECO4_BAD_RUNS) --append +lanes=$(ECO4_BAD_LANES) \
		$(1) --out $(ECO4_BAD_DIR)/$(2) > $(ECO4_BAD_DIR)/$(2).log 2>&1 || status=$$?; \
	test $$status -ne 0 || { echo "bench-eco4-bad: every run passed on the ECO 3 RTL in $(2)"; exit 1; }
	grep -v '^ *#' $(ECO4_BAD_RUNS) | grep . | while read -r run; do \
		log=$(ECO4_BAD_DIR)/$(2)/$$(echo "$$run +lanes=$(ECO4_BAD_LANES)" | sed 's/^+//; s/ +/,/g').log; \
		grep -qx 'BENCH FAIL' $$log && grep '^FAIL ' $$log | grep -m 1 -F '$(ECO4_BAD_MESSAGE)' | cut -c1-150 | grep . \
			|| { echo "bench-eco4-bad: $$run did not fail with '$(ECO4_BAD_MESSAGE)' on the ECO 3 RTL in $(2)"; exit 1; }; \
	done

endef

bench-eco4-bad:
	@test -n "$(MEMORY_GATING)" || { echo "bench-eco4-bad: $(GRADE) has no ECO 3 RTL"; exit 1; }
	@$(MAKE) --no-print-directory eco-sources $(ECO3_SOURCE_DIR)/patched
	@test -f $(ECO4_BENCH_DIR)/tb/tile_stalls.sv || { echo "bench-eco4-bad: $(ECO4_BENCH_DIR) holds no ECO 4 bench"; exit 1; }
	@rm -rf $(ECO4_BAD_DIR) && mkdir -p $(ECO4_BAD_DIR)
	$(call design_from,$(ECO3_SOURCE_DIR),$(ECO4_BAD_DIR)/eco3_design.json)
	$(call eco4_design,$(ECO4_BAD_DIR)/eco3_design.json,$(ECO4_BAD_LANES),$(ECO4_BAD_DIR)/design.json)
	$(call eco4_bad_runs,--verilator verilator,verilator)
	$(call eco4_bad_runs,$(call eco4_sim,$(ECO4_BAD_LANES)),simulator)
	@echo "bench-eco4-bad: every run of $(ECO4_BAD_RUNS) failed on the ECO 3 RTL at $(ECO4_BAD_LANES) lanes with '$(ECO4_BAD_MESSAGE)' in both simulators"
