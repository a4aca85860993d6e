Release 1.2
===========

Release 1.2 hands off the ECO 1 layouts of both grades (run record ECO 1 on
both grades) and keeps release 1.1's layouts buildable and signed off.

Release run
-----------

``make signoff`` on a clean checkout of commit 9a03a45, with an empty build
folder, rebuilt the memory release, both grades' frozen layouts, their ECO 1
layouts and all four sets of hand-off views, and ran the whole sign-off and
every project check on all four configurations, two at a time (each sign-off
run on seven threads), in 98 minutes. Two CI runs shared the machine for
about 37 of them. Every configuration's recorded figures repeated within the
record's bounds, and the ECO layouts' 99 figures each equalled those of
their ``--record`` runs on the rebuild of 390a578. Lines of its logs:

.. code-block:: none

   PASS  slack        45 of 45 items passed, 242 s
   PASS  ir           2 of 2 items passed, 721 s
   PASS  drc          3 of 3 items passed, 1248 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS gansu_fec: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  slack        45 of 45 items passed, 324 s
   PASS  ir           2 of 2 items passed, 960 s
   PASS  drc          3 of 3 items passed, 1839 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS gansu_fec_lanes2: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  slack        45 of 45 items passed, 215 s
   PASS  frozen       6 of 6 items passed, 327 s
   PASS  ir           2 of 2 items passed, 649 s
   PASS  drc          3 of 3 items passed, 1374 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS gansu_fec_eco1: 31 passed; not applicable: rebuilt, levels, faults
   PASS  slack        45 of 45 items passed, 380 s
   PASS  frozen       6 of 6 items passed, 459 s
   PASS  ir           2 of 2 items passed, 932 s
   PASS  drc          3 of 3 items passed, 1889 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS gansu_fec_lanes2_eco1: 31 passed; not applicable: rebuilt, levels, faults
   check_irq_driver: PASS, irq_done comes from flip-flop \u_regs.irq_q$_DFF_PN0_ through 5 buffers
   check_equiv_difference: PASS the netlists differ at u_regs.irq_q$_DFF_PN0_:data alone
   lanes: PASS (3 runs, 12.5 ns a cycle)

The last two check lines appear once for each ECO layout. No project check
wrote a failure to ``build/signoff_own_GRADE.log``, and make ended with
status 0.

With release 1.2's bench, sign-off's mutant check catches 90% of all
mutants and 80% of the control mutants on gansu_fec_lanes2, against 90% and
75% with release 1.1's bench. Both ECO layouts' figures are in the record
Configurations.

The two-lane grade's goals now include the locked die area (4,382,000 to
4,401,300 um2), which its frozen layout, 4,396,912 um2, meets.
