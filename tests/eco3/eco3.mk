# ECO 3's bench runs on the grade's RTL with the tile checks bound, at its lane count, in
# Verilator and the simulator, and seen to fail on the ECO 2 RTL that ECO 3 starts from

ECO3_RUNS := tests/eco3/runs.txt
ECO3_BAD_DIR = $(GRADE_DIR)/bench_eco3_bad
ECO3_BAD_RUNS := tests/eco3/bad_runs.txt

.PHONY: bench-eco3 bench-eco3-bad

bench-eco3: $(ECO_SOURCES)
	@test -n "$(MEMORY_GATING)" || { echo "bench-eco3: $(GRADE) has no ECO 3 RTL"; exit 1; }
	@status=0; \
	$(BENCH_RUNNER) --runs $(ECO3_RUNS) $(if $(filter-out 1,$(LANES)),--append +lanes=$(LANES)) --verilator verilator \
		--out $(GRADE_DIR)/bench_eco3/verilator || status=1; \
	$(BENCH_RUNNER) --runs $(ECO3_RUNS) $(if $(filter-out 1,$(LANES)),--append +lanes=$(LANES)) $(BENCH_SIM) \
		--out $(GRADE_DIR)/bench_eco3/simulator || status=1; \
	exit $$status

bench-eco3-bad:
	@test -n "$(MEMORY_GATING)" || { echo "bench-eco3-bad: $(GRADE) has no ECO 3 RTL"; exit 1; }
	@$(MAKE) --no-print-directory eco-sources eco2-sources
	@rm -rf $(ECO3_BAD_DIR) && mkdir -p $(ECO3_BAD_DIR)/start
	$(call design_from,$(ECO2_SOURCE_DIR),$(ECO3_BAD_DIR)/start_design.json)
	$(call bad_runs,$(ECO3_BAD_RUNS),$(ECO3_BAD_DIR),start,$(ECO3_BAD_DIR)/start_design.json,--verilator verilator,verilator,bench-eco3-bad)
	$(call bad_runs,$(ECO3_BAD_RUNS),$(ECO3_BAD_DIR),start,$(ECO3_BAD_DIR)/start_design.json,$(BENCH_SIM),simulator,bench-eco3-bad)
	@echo "bench-eco3-bad: every run of $(ECO3_BAD_RUNS) failed on the ECO 2 RTL with its message in both simulators"
