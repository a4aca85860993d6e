Release 1.9
===========

Release 1.9 carries ECO 4 (specification, section ECO 4) in the RTL of both
hand-offs, on new layouts of both (run record ECO 4 on both hand-offs), and
the one-lane hand-off's via stacks on the met3 tracks (run record One-lane
via stacks on the met3 tracks).

- At three lanes, rows whose corrections crowd the tile banks no longer hold
  the row schedule: ``make bench-eco4`` passes its 18 frames at one, two and
  three lanes, and its failing copy on the ECO 3 RTL slips at three lanes.
- gansu_fec_lp2's global route ends 65 edges over its adjusted capacity by
  the router's summary and 72 by ``make check-groute-overflow``, against
  the specification's 58 and release 1.8's 63: a listed miss.
- gansu_fec_lp2's timing views pass the view check at every corner.
  m_axi_arready's hold requirement against core_clk at ss_100C_1v60 is
  2.6711 ns in the view and 2.6698 ns by flat timing (rise), 0.0013 ns
  apart.

Release run
-----------

``make signoff`` on a clean checkout of commit 3ace74f, with an empty build
folder on a new machine, rebuilt the memory release, the two frozen grades'
layouts, both hand-offs' layouts and all four sets of hand-off views, and
ran the whole sign-off and every project check on all four, in 102 minutes
(14:26 to 16:08 UTC). A CI dry run shared the machine for 37 minutes of it.
Lines of its logs, shortened where a path or line number is given as
``...`` (a leading number counts the lines; the 251 ps lines, the 31 and 129
bounds, the cut-report lines and the fast-model-on-slow lines are the
failing copies of the checks):

.. code-block:: none

   SIGNOFF PASS gansu_fec: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS gansu_fec_lanes2: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS gansu_fec_lp2: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS gansu_fec_lanes2_lp2: 31 passed; not applicable: rebuilt, levels, faults
   figures (gansu_fec_lp2): synth_cells=43758 power_mw=63.682 setup_slack_ns=2.0569 hold_slack_ns=0.11159
   figures (gansu_fec_lanes2_lp2): synth_cells=63908 power_mw=81.264 setup_slack_ns=1.3623 hold_slack_ns=0.10087
   ir_drop_pct 0.2311, ir_drop_mv 4.16 (gansu_fec_lp2, report.json)
   ir_drop_pct 0.3418, ir_drop_mv 6.15 (gansu_fec_lanes2_lp2, report.json)
   4 check_clock_skew: FAIL core_clk skew 251 ps at ss_100C_1v60, bound 250 ps
   check_clock_skew: FAIL core_clk skew 262 ps at ss_100C_1v60, bound 250 ps
   check_clock_skew: FAIL core_clk skew 334 ps at ss_100C_1v60, bound 250 ps
   check_clock_skew: PASS core_clk skew 223 ps at ss_100C_1v60, bound 250 ps
   check_clock_skew: PASS core_clk skew 233 ps at ss_100C_1v60, bound 250 ps
   2 check_groute_overflow: FAIL: build/.../checks/groute_overflow/cut.rpt: line ...: entry cut short
   check_groute_overflow: FAIL: up to 144 gcell edges over capacity against a bound of 129
   check_groute_overflow: FAIL: up to 32 gcell edges over capacity against a bound of 31
   check_groute_overflow: FAIL: up to 72 gcell edges over capacity against a bound of 58
   check_groute_overflow: PASS: at most 16 gcell edges over capacity, bound 23
   check_timing_view: ss_100C_1v60: PASS (and tt_025C_1v80, ff_n40C_1v95; both hand-offs)
   check_timing_view: fast-model-on-slow: FAIL, 1259 figures missing or beyond tolerance (1257 at two lanes)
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
   signoff: gansu_fec_lp2: check-groute-overflow failed, a known miss listed in tb/pending
   lanes: PASS (3 runs, 12.5 ns a cycle)
   status 0 end Mon Dec 28 16:08:48 UTC 2026

Every configuration gave SIGNOFF PASS, sign-off's lock and record checks
included, so each configuration's recorded figures repeated: the hand-offs'
are those of their ECO 4 record runs. The project checks that failed are the
listed misses alone: the frozen grades' skew (262 ps at one lane, 334 ps at
two) and reset-domain crossings, which ECO 3 mends in the hand-offs' RTL
only, and gansu_fec_lp2's overflow (72 at the check's larger reading, 65 by
the router's summary, against 58). make ended with status 0, which counts a
listed miss as known. Sign-off's crossings check does not judge
reset-domain crossings; its rows for both hand-offs stay pending with a
'tool:' reason, and ``make check-reset-crossings`` passes on both in its
place.

The design is not signed off: gansu_fec_lp2's ``make
check-groute-overflow`` fails, and the reset-domain crossings rest on the
project's own check alone.

CI
--

``.ci/run`` from a clean clone of commit 3ace74f with ``env -i`` (PATH,
PDK_ROOT and PYTHON_EXE only) and an empty HOME gave 30 passed, 0 failed, in
2,216 s, beside the release run. ECO 4's two steps took 492 s
(``lp2_bench_eco4``) and 151 s (``lp2_bench_eco4_bad``).

Commits after 3ace74f change documents, and the name of the variable that
sets the equivalence job's wall budget (Makefile and ``tools/``). With that
change ``make equiv-gated GRADE=gansu_fec_lp2`` passed on the release run's
build, its held-open gate's job with the 60 s budget, and a second CI dry run
of commit e71b7b7, alone on the machine, gave 30 passed, 0 failed, in
2,327 s. The release run was not repeated on these commits.
