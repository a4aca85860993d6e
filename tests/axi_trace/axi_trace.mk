# AXI traffic of both hand-offs' listed runs and ECO 3's runs, traced on the hand-offs' RTL and on
# the ECO 2 RTL in Verilator and compared run by run: a run fails when it differs where
# tests/axi_trace/expected_differences.txt names no cause, or not at the line it names. The file
# names ECO 3's causes, and the hand-offs' ECO 4 RTL fails it (run record Release 1.10).
# About ten minutes on three jobs; neither make signoff nor CI runs it.

AXI_TRACE_DIR := build/axi_trace

.PHONY: axi-trace
axi-trace:
	@$(MAKE) --no-print-directory handoff-sources
	$(PYTHON) tests/axi_trace/compare_traces.py --out $(AXI_TRACE_DIR) --runs $(ECO3_RUNS) --jobs 3
