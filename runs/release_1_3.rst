Release 1.3
===========

Release 1.3 adds the low-power implementation of the two-lane grade,
gansu_fec_lanes2_lp, which becomes the two-lane hand-off (specification,
section Low-power revision; run records Power breakdown of the two-lane ECO
layout and Low-power layout; the design review's section on the revision;
integration notes, section Low-power grade). Release 1.1's and 1.2's layouts
stay buildable and signed off, and their recorded figures are unchanged.

The ECO stage now finds chain 7's flops by the clock they trace back to, and
its leaf trace has been seen to fail on a gated and on a core_clk leaf
(``make eco1_leaf_bad``). Both ECO layouts rebuild unchanged.

Release run
-----------

``make signoff`` on a clean checkout of commit c2ad093, with an empty build
folder, rebuilt the memory release, both grades' frozen layouts, their ECO 1
layouts, the low-power layout and all five sets of hand-off views, and ran
the whole sign-off and every project check on all five configurations, in
157 minutes. A CI run of the same commit shared the machine for its
first 49 minutes. Each of the four earlier configurations' 18 recorded
figures repeated to the digits that ``runs/signoff.csv`` keeps, and so did
the low-power layout's 18, against its ``--record`` run on layout run 8. Lines of its logs:

.. code-block:: none

   PASS  slack        45 of 45 items passed, 734 s
   PASS  drc          3 of 3 items passed, 2640 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS gansu_fec: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  slack        45 of 45 items passed, 1080 s
   PASS  drc          3 of 3 items passed, 3019 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS gansu_fec_lanes2: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  frozen       6 of 6 items passed, 666 s
   PASS  drc          3 of 3 items passed, 2229 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS gansu_fec_eco1: 31 passed; not applicable: rebuilt, levels, faults
   PASS  frozen       6 of 6 items passed, 931 s
   PASS  drc          3 of 3 items passed, 2896 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS gansu_fec_lanes2_eco1: 31 passed; not applicable: rebuilt, levels, faults
   PASS  frozen       4 of 4 items passed, 433 s
   PASS  power        4 of 4 items passed, 840 s
   PASS  drc          3 of 3 items passed, 1612 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS gansu_fec_lanes2_lp: 31 passed; not applicable: rebuilt, levels, faults
   check-lef-pins: 348 pins, equal to those of build/lanes2/views/gansu_fec.lef
   check_equiv_difference: PASS the netlists differ at u_mover.clockgate$_1:data, u_mover.clockgate$_1:input alone
   check_irq_driver: PASS, irq_done comes from flip-flop \u_regs.irq_q$_DFF_PN0_ through 3 buffers
   check_clock_skew: FAIL core_clk skew 251 ps at ss_100C_1v60, bound 250 ps
   check_clock_skew: FAIL core_clk skew 446 ps at ss_100C_1v60, bound 250 ps
   signoff: gansu_fec_lanes2_lp: check-clock-skew failed, a known miss listed in tb/pending
   Error: eco1.tcl, 134 clknet_leaf_6_lane_0__u_lane__00009_ passes through clone_1_lane_0__u_lane_u_synd_gate_u_cell (sky130_fd_sc_hd__sdlclkp_4)
   Error: eco1.tcl, 137 clknet_leaf_112_core_clk comes from core_clk, not apb_clk
   lanes: PASS (3 runs, 12.5 ns a cycle)
   make: rc 0 after 9,395 s

The check lines are the low-power grade's; the first check_clock_skew line
is the check's own failing copy (1 ps over the bound), the second the layout's
known miss. The two ``Error:`` lines are the two-lane ECO grade's failing leaf
traces (``make eco1_leaf_bad``), which the one-lane grade's log repeats with
its own nets. The ECO grades' irq_done driver and equivalence lines are
those of release 1.2. No other project check wrote a failure to
``build/signoff_own_GRADE.log``, and make ended with status 0.

Every configuration gave SIGNOFF PASS, sign-off's lock and record checks
included: gansu_fec and gansu_fec_lanes2 with 30 checks passed (frozen,
rebuilt, levels and faults not applicable), gansu_fec_eco1 and
gansu_fec_lanes2_eco1 with 31 (the frozen check among them), and
gansu_fec_lanes2_lp with 31 (the frozen check on ports, pins, pin order and
outline, and the power goal, among them). The project's own checks passed on
all five: scan shift through all eight chains, four-state simulation of the
RTL and the synthesized netlist, clock slew at every tree pin at each corner
and mode, the floorplan and placed-design gates, the view checks, the feed
points, the reset noise check, the bench-side tile checks and the long bench
runs. On the ECO layouts they also include the two-step equivalence proof,
the irq_done driver check and the ECO stage's failing leaf traces, and on
the low-power layout the two-step equivalence proof, the irq_done driver
check and the clock tree report. The one exception is the low-power grade's
clock skew bound, a known miss listed in ``tb/pending``. The lane range
passed once.

CI
--

``.ci/run`` on a clean clone of commit c1d4b95 with an empty HOME and a bare
PATH, while a sign-off run of the low-power layout shared the machine: 24
passed, 0 failed, 1,079 s. On commit c2ad093, beside the release run: 24
passed, 0 failed, 2,961 s. No CI run was timed on a quiet machine at this
release.
