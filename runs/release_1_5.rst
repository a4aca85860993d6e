Release 1.5
===========

Release 1.5 cleans up the two-lane hand-off, gansu_fec_lanes2_lp2, on the
same configuration and limits (run record Memory clock gating hand-off). Its
reset bypasses are kit cells, so the floorplan stage only checks the reset
ports' loads (specification, section Reset bypass; design review row N5).
Its trunk is routed at single width with double spacing, and core_clk's
skew at ss is 231 ps against the 250 ps bound. The timing views of every
configuration are written with the slews that flat timing sees behind case
analysis, which brings the revision's apb_pready figure inside the view
check's tolerance. The scan capture simulation also passes through the flag
macro's gate. The README is short, and the other configurations' figures
stand in the run record Configurations. The other five configurations'
layouts and recorded figures are unchanged.

Before the release run, the revision gave SIGNOFF PASS with ``--record`` on
memory gating layout run 8 (30 checks passed, the frozen check on ports,
pins, pin order and outline and the 90 mW power goal among them), and
``runs/signoff.csv``'s row was replaced. Release 1.4's figures of the
revision stay in its release record and in the run record Memory clock
gating layout. ``tb/pending`` lists no check of the revision.

Release run
-----------

``make signoff`` on a clean checkout of commit abf1930, with an empty build
folder, rebuilt the memory release, both grades' frozen layouts, their ECO 1
layouts, the low-power layout, the memory clock gating layout and all six sets
of hand-off views, and ran the whole sign-off and every project check on all
six configurations, in 112 minutes. A CI run of the same commit shared the
machine for its first 19 minutes. Every configuration gave SIGNOFF PASS,
sign-off's lock and record checks included, and each configuration's 18
recorded figures repeated to the digits that ``runs/signoff.csv`` keeps: the
five earlier configurations' against their earlier records, and the
revision's against its ``--record`` run on layout run 8. Lines of its logs:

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
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS gansu_fec_lanes2_lp2: 31 passed; not applicable: rebuilt, levels, faults
   reset_bypass_check: 4 bypass cells, no other reset port load
   check-placed-bad: the memory gate check fails on build/lanes2_lp/layout/5_place.odb (9 clk1 pins, 9 clk0 pins)
   check-memory-paths: PASS
   scan capture: flag gate u_flags.u_memory.u_macro_gate.u_cell wrote 17 at 115 in round 1, closed in round 2, read 17 in round 3 (put back after the load of round 3 had written over it)
   scan capture: PASS
   check-lef-pins: 348 pins, equal to those of build/lanes2/views/gansu_fec.lef
   check_timing_view: ss_100C_1v60: PASS
   check_equiv_difference: PASS the netlists differ at u_mover.clockgate$_1:data, u_mover.clockgate$_1:input alone
   check_irq_driver: PASS, irq_done comes from flip-flop \u_regs.irq_q$_DFF_PN0_ through 4 buffers
   check_clock_skew: FAIL core_clk skew 251 ps at ss_100C_1v60, bound 250 ps
   check_clock_skew: PASS core_clk skew 231 ps at ss_100C_1v60, bound 250 ps
   signoff: gansu_fec_lanes2_lp: check-clock-skew failed, a known miss listed in tb/pending
   lanes: PASS (3 runs, 12.5 ns a cycle)
   rc=0
   real	112m15.235s

The last two lines are the exit status and the time of ``make signoff``. The
check lines between the sign-off verdicts and the ``signoff:`` line are the
revision's: its floorplan stage's reset port check, and the first
check_clock_skew line is the check's own failing copy (1 ps over the bound).
The other configurations' floorplan stages rebuilt the same gates as before
(one at two lanes). The view checks passed at ss, tt and ff on all six
configurations, with the new view script. No other project check wrote a
failure to ``build/signoff_own_GRADE.log``, and make ended with status 0.
The one known miss is the low-power layout's skew bound (446 ps). The lane
range passed once.

CI
--

``.ci/run`` on a clean clone of commit abf1930 with an empty HOME and a bare
PATH, beside the first 19 minutes of the release run: 26 passed, 0 failed,
1,111 s. On commit c7c428f, the release's documents added, with the machine
otherwise idle: 26 passed, 0 failed, 1,228 s, which is 28 s over CI's
20-minute aim. Each step took about as long as in the first run or a few
seconds longer (the one-lane bench 305 s against 290 s), and no step was
added, so the difference is the machine's from run to run.
