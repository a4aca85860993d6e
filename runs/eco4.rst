ECO 4 on both hand-offs
=======================

ECO 4 (specification, section ECO 4) queues the lanes' corrections in the
tile, and both hand-offs take new layouts. Every figure below names the run
that made it. Layouts are at four threads.

Fault
-----

At three lanes, on the ECO 3 RTL, a 256-row frame with 64 contiguous erased
columns in every row and a memory that keeps up broke the stripe period:

.. code-block:: none

   stripe 4 to 5: 2733 cycles, 2731 expected
   FAIL stage2_budget: stripe write-back period: 4 stripe intervals off

A lane offers its first correction at cycle 259 of its 512-cycle window and
shifts out 64 entries, so its corrections may wait 189 cycles in all. The
lane's single slot waited for its bank, and the bank ran one
read-modify-write at a time. Corrections in column order followed the
write-back engine from bank to bank, each waiting for the engine's four
reads. The bench's stall monitor (tb/tile_stalls.sv) measured rows of 255
cycles with 191 stalled in every frame that slipped.

Change and bench
----------------

Each lane's slot gets a skid entry and each bank a two-entry queue that reads
back to back. A first cut kept fill writes off a bank while its queue held
any entry. With corrections in every fourth column the refill then fell
behind and the period check failed (6 stripe intervals off by 265 cycles at
three lanes), so fills now yield only in the cycles a queue uses. A copy of
the RTL with the first cut's rule fails ``make bench-eco4`` on the two
frames with one bank's columns erased at PAD 0. A smaller change, two slot
entries that either go to an idle bank with ECO 3's one read-modify-write a
bank, failed the frame with bank 1's columns and 32 errors (9 stripe
intervals off), so the queues stay.

``make bench-eco4`` on gansu_fec_lp2's sources, 18 frames at each lane
count, both simulators alike (most stall cycles in one row, longest row from
first to last correction, in cycles):

.. list-table::
   :header-rows: 1

   * - RTL
     - 1 lane
     - 2 lanes
     - 3 lanes
   * - ECO 3 (the same frames, run once with the runner outside make)
     - 181, 245
     - 181, 245
     - 191, 255; 7 frames slip
   * - ECO 4
     - 42, 89; all pass
     - 45, 92; all pass
     - 48, 98; all pass

``make bench-eco4-bad`` sees its five contiguous frames fail the period check
on the ECO 3 RTL at three lanes in both simulators. ``make bench-tile`` and
``make bench-eco3`` passed on both hand-offs on intermediate versions of the
RTL (the four-entry queue and the first cut); on the final RTL sign-off's
bench passed the listed runs in both record runs, and the project's bench
targets passed in release 1.9's release run (run record Release 1.9).

Synthesis gives 43,758 cells at one lane (42,474 with ECO 3) and 63,908 at
two (62,555). The tile grows from 4,810 to 6,173 cells.

Layouts
-------

gansu_fec_lp2 took the grid of the run record One-lane via stacks on the met3
tracks, where the cause of its strap-column overflow and the trials are
given. On the ECO 4 netlist the overflow after repair has a median of 78
edges over placer seeds 1 to 15 (``runs/draws/eco4.tsv``), and seed 7 ends at
65 edges, 72 by the check, against 58. The miss stays listed, lower than
ECO 3's 89 but above release 1.8's 63.

gansu_fec_lanes2_lp2 keeps its grid. Over seeds 1 to 15 (two threads) the
median is 29 edges. Seed 14 gave 11 edges but a clock tree of 301 ps at ss,
and seed 7 gives 16 edges and 233 ps, so it takes seed 7. The layout at four
threads repeats the draw's 16 edges.

Sign-off
--------

Each layout passed a whole sign-off run with ``--record`` (30 checks):

.. code-block:: none

   SIGNOFF PASS gansu_fec_lp2: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS gansu_fec_lanes2_lp2: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - gansu_fec_lp2, ECO 3
     - gansu_fec_lp2, ECO 4
     - gansu_fec_lanes2_lp2, ECO 3
     - gansu_fec_lanes2_lp2, ECO 4
   * - setup at ss in func and shift, hold (ns)
     - +2.260, +3.964, +0.110
     - +2.057, +4.284, +0.112
     - +2.151, +3.878, +0.076
     - +1.362, +4.392, +0.101
   * - power on the workload run
     - 64.11 mW
     - 63.68 mW
     - 80.66 mW
     - 81.26 mW
   * - static IR drop
     - 0.231%
     - 0.231%
     - 0.339%
     - 0.342%
   * - core_clk skew at ss, tt, ff (clock tree report, 250 ps at ss)
     - 226, 149, 130 ps
     - 223, 157, 131 ps
     - 250, 150, 133 ps
     - 233, 167, 137 ps
   * - register clock slew at tt (150 ps)
     - 129 ps
     - 132 ps
     - 133 ps
     - 135 ps
   * - overflow after repair, router and check
     - 87, 89
     - 65, 72
     - 22, 22
     - 16, 16
   * - coverage, lines and branches
     - 99.78%, 99.33%
     - 99.68%, 99.24%
     - 99.78%, 99.55%
     - 99.68%, 99.46%
   * - mutants, all and control
     - 93.3%, 80%
     - 96.7%, 85%
     - 93.3%, 80%
     - 96.7%, 80%

The view check passes at every corner on both layouts, with the Liberty
views' timer settings of the run record Timing view hold figure.
Sign-off notes the listed runs' simulation time, 82 s at one lane and 47 s
at two, over its 40 s guide.

What failed or went unchecked
-----------------------------

- gansu_fec_lp2's overflow, 72 edges by the check against 58, listed.
- Sign-off's mutant check finds one new survivor on both hand-offs, the
  skid entry's half inverted in the write-back hazard, listed in
  ``tb/pending`` with its argument; no bench change kills it.
- ``make axi-trace`` compares the hand-offs' traffic with ECO 2's and was
  not run on the ECO 4 RTL; its expected differences are ECO 3's.
- ``make lanes`` ran in release 1.9's release run only, and passed.
