Runs
====

Every run of the flow has a row here, with the stage it reached. Slacks are
setup at the slow corner in ns, hold at the fast corner, overflow is the global
router's, and area is the standard-cell area in um2 without the macros. Each
run's own record gives its details.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC count
     - area
   * - synthesis, LANES = 1, RTL 9cf1e43
     - synthesis
     - -2.47 (estimate +0.02)
     - -412
     - not timed
     - n/a
     - n/a
     - 480,261
   * - synthesis, LANES = 2, RTL 9cf1e43
     - synthesis
     - -3.17 (estimate +0.03)
     - -2,799
     - not timed
     - n/a
     - n/a
     - 700,275
   * - synthesis, LANES = 3, RTL 9cf1e43
     - synthesis
     - -2.68 (estimate +0.03)
     - -2,462
     - not timed
     - n/a
     - n/a
     - 901,521

Synthesis slacks are by ideal clocks and fan-out wires before repair, and the
estimate is synthesis's own estimate of the layout (see the synthesis run
record).
