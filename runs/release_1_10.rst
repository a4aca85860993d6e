Release 1.10
============

Release 1.10 carries gansu_fec_lp2's layout with the channel's density box
from x = 530 um (run record One-lane channel box over the junction) on the
same ECO 4 netlist as release 1.9. The other three configurations are
unchanged.

- gansu_fec_lp2's global route ends 49 edges over its adjusted capacity
  after repair by the router's summary and 53 by ``make
  check-groute-overflow``, within the specification's 58 (release 1.9: 65
  and 72; release 1.8: 60 and 63).
- Its timing views pass the view check at every corner; m_axi_arready's
  hold requirement against core_clk at ss_100C_1v60 is 2.6263 ns in the view
  and 2.6259 ns by flat timing (fall).

Release run
-----------

``make signoff`` on a clean checkout of commit 5b505ee, with an empty build
folder, rebuilt the memory release, all four layouts and sets of views, and
ran the whole sign-off and every project check on all four, in 116 minutes
(19:40 to 21:36 UTC). A CI dry run shared the machine for 44 minutes of it,
and ``make axi-trace`` in another checkout for about 15. Lines of its logs,
shortened where a path or line number is given as ``...`` (a leading number
counts the lines; the 251 ps lines, the 31 and 95 bounds, the cut-report
lines and the fast-model-on-slow lines are the failing copies of the
checks):

.. code-block:: none

   SIGNOFF PASS gansu_fec: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS gansu_fec_lanes2: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS gansu_fec_lp2: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS gansu_fec_lanes2_lp2: 31 passed; not applicable: rebuilt, levels, faults
   figures (gansu_fec_lp2): synth_cells=43758 power_mw=64.805 setup_slack_ns=1.7622 hold_slack_ns=0.10823
   figures (gansu_fec_lanes2_lp2): synth_cells=63908 power_mw=81.264 setup_slack_ns=1.3623 hold_slack_ns=0.10087
   ir_drop_pct 0.2602, ir_drop_mv 4.68 (gansu_fec_lp2, report.json)
   ir_drop_pct 0.3418, ir_drop_mv 6.15 (gansu_fec_lanes2_lp2, report.json)
   4 check_clock_skew: FAIL core_clk skew 251 ps at ss_100C_1v60, bound 250 ps
   check_clock_skew: FAIL core_clk skew 262 ps at ss_100C_1v60, bound 250 ps
   check_clock_skew: FAIL core_clk skew 334 ps at ss_100C_1v60, bound 250 ps
   check_clock_skew: PASS core_clk skew 232 ps at ss_100C_1v60, bound 250 ps
   check_clock_skew: PASS core_clk skew 233 ps at ss_100C_1v60, bound 250 ps
   2 check_groute_overflow: FAIL: build/.../checks/groute_overflow/cut.rpt: line ...: entry cut short
   check_groute_overflow: FAIL: up to 106 gcell edges over capacity against a bound of 95
   check_groute_overflow: FAIL: up to 32 gcell edges over capacity against a bound of 31
   check_groute_overflow: PASS: at most 53 gcell edges over capacity, bound 58
   check_groute_overflow: PASS: at most 16 gcell edges over capacity, bound 23
   4 check_timing_view: ss_100C_1v60: PASS (and tt_025C_1v80, ff_n40C_1v95)
   check_timing_view: fast-model-on-slow: FAIL, 1262 figures missing or beyond tolerance (1252 to 1257 on the others)
   check_reset_crossings: PASS: 11297 registers, 52699 data paths from asynchronously cleared registers checked, 409 allowed
   check_reset_crossings: PASS: 16567 registers, 67986 data paths from asynchronously cleared registers checked, 409 allowed
   check_reset_crossings: FAIL: 1975 data paths cross reset domains (10942 registers, 60368 data paths from asynchronously cleared registers, 0 allowed)
   check_reset_crossings: FAIL: 2104 data paths cross reset domains (16152 registers, 78985 data paths from asynchronously cleared registers, 0 allowed)
   2 check-memory-paths: PASS
   4 reset noise: PASS
   2 scan-capture: PASS at seeds 1 2 3 4 5
   signoff: gansu_fec: check-clock-skew failed, a known miss listed in tb/pending
   signoff: gansu_fec: check-reset-crossings failed, a known miss listed in tb/pending
   signoff: gansu_fec_lanes2: check-clock-skew failed, a known miss listed in tb/pending
   signoff: gansu_fec_lanes2: check-reset-crossings failed, a known miss listed in tb/pending
   lanes: PASS (3 runs, 12.5 ns a cycle)
   make status 0

Every configuration gave SIGNOFF PASS, sign-off's lock and record checks
included, so each configuration's recorded figures repeated: gansu_fec_lp2's
are those of its record run in the run record One-lane channel box over the
junction, the others' those of release 1.9. Every project check passed on
both hand-offs. The project checks that failed are the frozen grades' listed
misses alone: their core_clk skew (262 ps at one lane, 334 ps at two) and
their reset-domain crossings, which ECO 3 mends in the hand-offs' RTL only.
Sign-off's crossings check does not judge reset-domain crossings; its rows
for both hand-offs stay pending with a 'tool:' reason, and ``make
check-reset-crossings`` passes on both in its place.

The design is not signed off while the frozen grades' misses stay listed.

CI
--

``.ci/run`` from a clean clone of commit 5b505ee with ``env -i`` (PATH,
PDK_ROOT and PYTHON_EXE only) and an empty HOME gave 30 passed, 0 failed, in
2,630 s, beside the release run. ECO 4's two steps took 494 s
(``lp2_bench_eco4``) and 178 s (``lp2_bench_eco4_bad``).

AXI traces
----------

``make axi-trace`` ran on the ECO 4 RTL for the first time, at commit
5b505ee, and failed: 13 of its 38 runs came out as
``tests/axi_trace/expected_differences.txt`` says, 15 differ from the ECO 2
RTL before the line that the file names, and 10 differ where it names none.
The first differences that were read lie mostly at the refill reads' R and
AR handshakes, one core_clk cycle apart, and in some runs at an AW
handshake traced in the cycle of an R; the integration notes' section ECO 4
hand-offs says that the refill reads can move by a few cycles. The file
still names ECO 3's causes alone, and no run was read further than its
first difference. Neither make signoff nor
CI runs this target.

Commits after 5b505ee change documents and a comment of the trace target's
make include only.
