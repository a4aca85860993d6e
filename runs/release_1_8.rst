Release 1.8
===========

Release 1.8 holds every configuration to the block's 0.5% share of the
specification's static drop, gives the global route's overflow a project
check, and judges the one-lane hand-off's grid and placement settings on a
fixed set of fifteen draws (specification, section Power grid; run record
One-lane grid over the tile channel).

- Limits: every configuration's ir_drop_pct is 0.5. Each meets it (0.270% to
  0.351%).
- The groute stage writes the congestion after repair to a report of its
  own, and ``make check-groute-overflow`` counts its gcell edges against the
  specification's bound (58 for gansu_fec_lp2, 23 for gansu_fec_lanes2_lp2
  and its ECO) in ``make signoff``'s project checks. It fails on
  gansu_fec_lp2 (63 at its larger reading, 60 by the router's summary),
  which ``tb/pending`` lists, and passes on the two-lane configurations.
- gansu_fec_lp2's grid: the after-repair edges gather in every eighth gcell
  column of the router, not at the met4 straps, and no grid or placement
  trial brought the median over seeds 1 to 15 near 58 (83 at best, 99 for
  the hand-off's settings). The grid, both density boxes and seed 3 stay, so
  its layout is release 1.7's, signed off again with ``--record`` at the new
  limits before the release run (SIGNOFF PASS, every figure repeated).
- The grid's hand model was redone with the rails' two rows and the placed
  cells' currents (``scripts/grid_model.py``), with the electromigration
  estimates.

Release run
-----------

``make signoff`` on a clean checkout of commit 9a77344, with an empty build
folder, rebuilt the memory release, the frozen grades' layouts, both memory
clock gating revisions, the two-lane ECO and all five sets of hand-off views,
and ran the whole sign-off and every project check on all five, in 140
minutes. A CI dry run shared the machine for 17 minutes of it. Every final
DEF equals release 1.7's. Lines of its logs, and the two IR items of the
hand-offs' ``report.json``, shortened where a path or line number is given
as ``...`` (a leading number counts the configurations that printed the
line; the 251 ps lines and the 45, 103 and cut-report lines are the failing
copies of the skew and overflow checks):

.. code-block:: none

   5 PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS gansu_fec: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS gansu_fec_lanes2: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS gansu_fec_lp2: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS gansu_fec_lanes2_lp2: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS gansu_fec_lanes2_lp2_eco2: 31 passed; not applicable: rebuilt, levels, faults
   ir drop/VDD pass 0.27033 % (at most 0.5), 4.87 mV (gansu_fec_lp2)
   ir drop/VDD pass 0.34911 % (at most 0.5), 6.28 mV (gansu_fec_lanes2_lp2 and its ECO)
   5 check_clock_skew: FAIL core_clk skew 251 ps at ss_100C_1v60, bound 250 ps
   check_clock_skew: FAIL core_clk skew 262 ps at ss_100C_1v60, bound 250 ps
   check_clock_skew: FAIL core_clk skew 334 ps at ss_100C_1v60, bound 250 ps
   check_clock_skew: PASS core_clk skew 207 ps at ss_100C_1v60, bound 250 ps
   2 check_clock_skew: PASS core_clk skew 226 ps at ss_100C_1v60, bound 250 ps
   check_groute_overflow: FAIL: up to 126 gcell edges over capacity against a bound of 103
   2 check_groute_overflow: FAIL: up to 46 gcell edges over capacity against a bound of 45
   3 check_groute_overflow: FAIL: build/.../checks/groute_overflow/cut.rpt: line ...: entry cut short
   check_groute_overflow: FAIL: up to 63 gcell edges over capacity against a bound of 58
   2 check_groute_overflow: PASS: at most 23 gcell edges over capacity, bound 23
   3 check-lef-pins: 348 pins, equal to those of build/.../views/gansu_fec.lef
   3 check-memory-paths: PASS
   5 reset noise: PASS
   3 scan-capture: PASS at seeds 1 2 3 4 5
   signoff: gansu_fec: check-clock-skew failed, a known miss listed in tb/pending
   signoff: gansu_fec_lanes2: check-clock-skew failed, a known miss listed in tb/pending
   signoff: gansu_fec_lp2: check-groute-overflow failed, a known miss listed in tb/pending
   lanes: PASS (3 runs, 12.5 ns a cycle)
   status 0 minutes 140

Every configuration gave SIGNOFF PASS at the 0.5% IR limit, sign-off's lock
and record checks included, so each configuration's recorded figures
repeated. The project checks that failed are the listed misses alone: the
frozen grades' skew (262 ps at one lane, 334 ps at two) and gansu_fec_lp2's
overflow (63 at the check's larger reading, 60 by the router's summary,
against 58). make ended with status 0.

Commits after 9a77344 change documents only; the release run was not
repeated on them.

CI
--

``.ci/run`` from a clean clone with ``env -i`` (PATH, PDK_ROOT and
PYTHON_EXE only) and an empty HOME gave 25 passed, 0 failed, in 1,041 s on
commit 8a1affe (whose code is 9a77344's), beside the release run's sign-off
runs, with sign-off's lock check passing on every configuration. CI's steps
are release 1.7's; the overflow check needs a layout and runs in ``make
signoff``.
