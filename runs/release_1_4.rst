Release 1.4
===========

Release 1.4 adds the memory clock gating revision of the two-lane grade,
gansu_fec_lanes2_lp2, which becomes the two-lane hand-off (specification,
section Memory clock gating revision; run record Memory clock gating layout;
the design review's section on the revision; integration notes, section
Memory clock gating revision). It also adds the scan capture simulation
through clock gates on both low-power grades. Release 1.1's, 1.2's and 1.3's
layouts stay buildable and signed off, and their recorded figures are
unchanged.

Before the release run, the revision gave SIGNOFF PASS with ``--record`` on
memory gating layout run 6, with 30 checks passed, the frozen check on
ports, pins, pin order and outline and the 90 mW power goal among them. The
project's own checks passed on it: scan shift and the scan capture through
an inferred, an RTL and a memory gate, four-state simulation, clock slew,
the floorplan and placed-design gates with the memory gates' distances and
port 1's tie, the memory paths, the memory gate checks in every listed run
with their failing copies, the bench-side tile checks and the long runs, the
feed points, the reset noise check, the two-step equivalence proof, the
irq_done driver and the clock tree report. Two known misses listed in
``tb/pending`` remain, the 250 ps skew bound (264 ps) and one figure of the
ss timing view.

Release run
-----------

``make signoff`` on a clean checkout of commit e892ec1, with an empty build
folder, rebuilt the memory release, both grades' frozen layouts, their ECO 1
layouts, the low-power layout, the memory clock gating layout and all six sets
of hand-off views, and ran the whole sign-off and every project check on all
six configurations, in 101 minutes. Every configuration gave SIGNOFF PASS,
sign-off's lock and record checks included. A CI run of commit 2535af4 (the
same code for every CI step) shared the machine for its first 19 minutes. Each
configuration's 18 recorded figures repeated to the digits that
``runs/signoff.csv`` keeps: the five earlier configurations' against their
earlier records, and the memory clock gating layout's against its ``--record``
run on layout run 6. Lines of its logs:

.. code-block:: none

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS gansu_fec: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS gansu_fec_lanes2: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS gansu_fec_eco1: 31 passed; not applicable: rebuilt, levels, faults
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS gansu_fec_lanes2_eco1: 31 passed; not applicable: rebuilt, levels, faults
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS gansu_fec_lanes2_lp: 31 passed; not applicable: rebuilt, levels, faults
   PASS  slack        45 of 45 items passed, 288 s
   PASS  frozen       4 of 4 items passed, 500 s
   PASS  power        4 of 4 items passed, 759 s
   PASS  drc          3 of 3 items passed, 1627 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS gansu_fec_lanes2_lp2: 31 passed; not applicable: rebuilt, levels, faults
   check-placed-bad: the memory gate check fails on build/lanes2_lp/layout/5_place.odb (9 clk1 pins, 9 clk0 pins)
   check-memory-paths: PASS
   scan capture: PASS
   check-lef-pins: 348 pins, equal to those of build/lanes2/views/gansu_fec.lef
   check_equiv_difference: PASS the netlists differ at u_mover.clockgate$_1:data, u_mover.clockgate$_1:input alone
   check_irq_driver: PASS, irq_done comes from flip-flop \u_regs.irq_q$_DFF_PN0_ through 7 buffers
   check_clock_skew: FAIL core_clk skew 251 ps at ss_100C_1v60, bound 250 ps
   check_clock_skew: FAIL core_clk skew 264 ps at ss_100C_1v60, bound 250 ps
   signoff: gansu_fec_lanes2_lp: check-clock-skew failed, a known miss listed in tb/pending
   signoff: gansu_fec_lanes2_lp2: check-views failed, a known miss listed in tb/pending
   signoff: gansu_fec_lanes2_lp2: check-clock-skew failed, a known miss listed in tb/pending
   lanes: PASS (3 runs, 12.5 ns a cycle)
   rc=0
   real	101m19.059s

The last two lines are the exit status and the time of ``make signoff``. The
check lines above them are the memory clock gating grade's, but for the
``signoff:`` lines of both low-power grades; the first
check_clock_skew line is the check's own failing copy (1 ps over the bound),
the second the layout's known miss. The memory gate checks passed in every
listed run in both simulators and failed, with their own messages, on each
of the three broken copies, and the scan capture's three broken netlists
failed. No other project check wrote a failure to
``build/signoff_own_GRADE.log``, and make ended with status 0. The known
misses are the low-power grade's and the revision's skew bound (446 and 264
ps) and one figure of the revision's ss timing view. The lane range passed
once.

CI
--

``.ci/run`` on a clean clone of commit 2535af4 with an empty HOME and a bare
PATH, beside the first 19 minutes of the release run: 26 passed, 0 failed,
1,157 s. On commit fe089ee, the release's documents added, on a quiet
machine: 26 passed, 0 failed, 1,029 s.
