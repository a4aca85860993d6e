ECO 3 on both hand-offs
=======================

ECO 3 (specification, section ECO 3) goes into the RTL of both hand-offs,
gansu_fec_lp2 at one lane and gansu_fec_lanes2_lp2 at two, and both take new
layouts from the flow and floorplan settings of release 1.8. The metal-only
configuration gansu_fec_lanes2_lp2_eco2 is retired. Every figure below names
the run that made it. Layouts are at four threads.

Bench
-----

The three new runs of ``tests/eco3/runs.txt`` (``aw_waits_w``,
``stage2_budget``, ``start_held_reset``) pass on ECO 3's RTL at one and two
lanes in Verilator and the simulator (``make bench-eco3``), and ``make
bench-eco3-bad`` sees each fail on the ECO 2 RTL with its message.

On ECO 3's RTL two listed runs failed at first, ``registers +seed=3`` and
``start_races``, because their checks stated the ECO 2 timing of CORE_READY.
ECO 3 takes CORE_READY through a second synchronizer on apb_clk, so the
register block sees a core reset two apb_clk edges later:

.. code-block:: none

   FAIL irq_done 1 in APB cycle 913, 0 due from the cycle before (core cycle 2924)
   FAIL STATUS reads 00000008, START_REFUSED 0 where the transfers left 1 (core cycle 2930)

``eco/eco3_tb.patch`` now states the new edges. Every STATUS read checks
CORE_READY against the core reset's edges (low from A3 after a fall, high
from A5 after a release, with A1 the first apb_clk edge after the change).
The START model refuses a START after a fall before S - 2 or with its setup
edge S before A5, and loses one after a fall before S - 1. The core-reset
sweep of ``start_races`` runs 22 steps (8 refused, 3 lost, 11 aborted, each
with exactly one flag) and checks irq_done at A4, and the release sweep gives
5 refused, 3 refused with CORE_READY high at the completing edge, and 8
accepted. All 12 listed runs pass on both hand-offs in both simulators. Each
changed check fails on the ECO 2 RTL, on a copy whose CORE_READY
synchronizer has one flop more or one less, and on a copy whose irq_done
rises an edge late. The listed runs took 54 s of simulation in all at one
lane (the first record run), and 59.6 s at one lane and 47.8 s at two with
the test-mode section below, which sign-off notes against its 40 s figure.

ECO 2's spoiler ``+inject=held_start`` dropped the core reset, so the START
was held through the APB reset alone and accepted. ECO 3 refuses that START
as well, so the spoiler no longer spoiled anything, and it now keeps both
resets high. ``make bench-eco2-bad`` then sees every row fail again.

Test mode
---------

The registers run (``+test=registers +seed=3``) now ends in test mode, with
scan_mode high and scan_en low. A small frame is started in functional mode
and scan_mode is raised in a read burst. A core reset of 16 cycles must then
hold every AXI valid and ready output low, sampled every nanosecond while
core_rst_n is low, and leave the frame aborted. A whole small frame must then
decode with both resets released, and both resets bring the block back to
functional mode. The bench's check that the AXI outputs stay low for two
edges after a core reset's release does not apply in test mode, where the
port releases the core directly. The two mutants of the test-mode bypasses
that sign-off first counted as survivors (section Sign-off) fail the run at
one and two lanes in Verilator and the simulator:

.. code-block:: none

   FAIL test mode: every AXI valid and ready output low during the core reset: high in 200 of 200 samples
   FAIL small: irq_done: no done within 183840 core cycles

The run grows from 12,372 to 147,408 core cycles at one lane.

Layouts
-------

The ECO 3 netlists route worse at one lane than ECO 2's under the same
settings. Over placer seeds 1 to 15 (``tools/overflow_draws.sh eco3``,
``runs/draws/eco3.tsv``) the router's summary after repair has a median of
121 edges at one lane (87 to 175; release 1.8's ECO 2 netlist gave 99) and
47 at two lanes (13 to 115). One lane takes seed 4, the fewest. Two lanes first took
seed 9 (13 edges), whose clock tree could not meet the skew bound (below),
and now takes seed 8 (22 edges), one of the two other seeds under 23.

.. list-table:: Overflow after repair, router's summary and ``make check-groute-overflow``
   :header-rows: 1

   * - configuration
     - seed
     - edges (tracks)
     - check
     - bound
   * - gansu_fec_lp2
     - 4
     - 87 (90)
     - 79 gcells, 79 to 89 edges, FAIL
     - 58
   * - gansu_fec_lanes2_lp2
     - 8
     - 22 (22)
     - 22 edges, PASS
     - 23

The one-lane overflow stays a listed miss, now at 89 against 58 where release
1.8 had 63. The run record One-lane grid over the tile channel gives its
cause and the attempts, none of which was repeated on the ECO 3 netlist.
Detailed routing ends with no marker on both.

Clock trees
-----------

The first whole sign-off of gansu_fec_lanes2_lp2 (seed 9) failed register
clock slew at tt:

.. code-block:: none

   fail slew/func/tt_025C_1v80: 159.92 ps (at most 150), u_tile.writer_beats[0]$_DFFE_PN0P_/CLK; 8 of 16195 pins over

All eight pins hang on one leaf, a clkinv_8 behind a tile clock gate. The
flow's own extraction gave 0.148 ns there at tt and 0.260 ns at ss. The ECO
stage's skew trim tries a stronger cell for any tree cell whose sinks slew
past 0.2 ns at ss, but refuses it when it delays the net above by more than
5 ps, and clkinv_16 delayed the gate's net by 42 ps. Sign-off's extraction
reads register clock slews at tt up to 8% above the flow's.

The project's clock tree report then found gansu_fec_lp2's core_clk skew at
298 ps at ss, against the specification's 250 ps. Its latest registers sat
behind two tile clock gates fed by a clkbuf_1 at 0.60 ns, which the trim
had left alone for the same slip rule.

The ECO stage now runs a slew guard ahead of the trim
(``ECO_CLOCK_SINK_SLEW``, 0.22 ns at ss, about 0.14 ns at tt): a tree cell
whose own registers slew past it, or whose gates and buffers below slew past
0.4 ns (twice the tree's aim, the most the trim leaves a weaker cell's
output), is made stronger whatever the slip, and the trim balances the tree
after it. A guard run after the trim as well undid the trim's slowed
branches on trial layouts of seeds 4 and 8 at two lanes (skew at the stage
from 272 to 417 ps and 250 to 380 ps), so it runs only ahead of the trim.

.. code-block:: none

   slew guard: clkbuf_leaf_108_core_clk clkbuf_leaf_206_core_clk clkbuf_leaf_37_core_clk clkbuf_leaf_61_core_clk clone_1_lane_0__u_lane_u_bm_g_block_3__u_lam_gate_u_cell {u_frame_ctrl.clockgate$_16} made stronger, ...
   trim pass 4: 8 cells changed, 22 nets rerouted, core_clk 3.796 to 4.023 ns at the slow corner, ...

At two lanes seed 9's tree ended at 355 ps whatever the guard did. Its 290
latest registers hang on twelve clkinv_16 leaves behind one clkinv_16 after
a clock gate, at 0.49 ns. That cell is already the largest, and the tree
stage's net split leaves the cell right after a gate alone (splitting it
loads the gate). Seed 8's tree ends at 250 ps.

.. list-table:: core_clk at ss by the project's clock tree report
   :header-rows: 1

   * - layout
     - skew (bound 250 ps)
     - sign-off's register clock slew at tt (bound 150 ps)
   * - gansu_fec_lp2, seed 4, before the guard
     - 298 ps
     - 129.04 ps
   * - gansu_fec_lp2, seed 4, with the guard
     - 226 ps
     - 129.04 ps
   * - gansu_fec_lanes2_lp2, seed 9, before the guard
     - 355 ps
     - 159.92 ps
   * - gansu_fec_lanes2_lp2, seed 8, with the guard
     - 250 ps
     - 133.31 ps

irq_done path
-------------

``make check-irq-driver`` failed on gansu_fec_lp2's first ECO 3 layout: the
placement stage had made irq_done's path buffers only, but a later repair
put an inverter pair on the port's own net. The ECO stage now makes the path
buffers only again after its repair rounds, and routes the two cells. Both
hand-offs pass (8 buffers at one lane, 4 at two).

Reset-domain crossings
----------------------

Sign-off's crossings check passes on the ECO 2 RTL and on ECO 3's alike,
since it does not judge reset-domain crossings. ``make
check-reset-crossings`` stands in (specification, section ECO 3). On the
final netlists of this record:

.. list-table::
   :header-rows: 1

   * - configuration
     - registers checked
     - paths from cleared registers
     - accepted
     - result
   * - gansu_fec_lp2 (ECO 3)
     - 11,043
     - 51,472
     - 409
     - PASS
   * - gansu_fec_lanes2_lp2 (ECO 3)
     - 16,291
     - 68,174
     - 409
     - PASS
   * - gansu_fec (frozen RTL)
     - 10,942
     - 60,368
     - none listed
     - FAIL, 1,975 crossing paths
   * - gansu_fec_lanes2 (frozen RTL)
     - 16,152
     - 78,985
     - none listed
     - FAIL, 2,104 crossing paths

On release 1.8's ECO 2 layout of gansu_fec_lp2 the check found 1,133
crossing paths (commit 38f1735). The frozen grades keep their crossings,
which are listed in ``tb/pending``. Registers without an asynchronous reset
(6,462 at one lane, 11,241 at two) are counted and not checked.

AXI traffic against ECO 2
-------------------------

``make axi-trace`` binds a monitor into gansu_fec that prints every AXI
handshake, runs both hand-offs' listed runs and ECO 3's runs in Verilator on
ECO 3's RTL and on the ECO 2 RTL under the same bench, and compares the
traces run by run. All 38 runs (19 at each lane count) came out as
``tests/axi_trace/expected_differences.txt`` says, on the bench of this
record:

.. list-table::
   :header-rows: 1

   * - runs
     - traces
     - cause of the first difference
   * - case sizes_512, core_reset, workload, irq_frame, irq_apb_reset
     - identical
     -
   * - both_resets, aw_waits_w, stage2_budget
     - differ
     - W beat 0 offered while AWREADY is low (a back-pressured memory, or one that waits for WVALID)
   * - apb_reset, start_held_reset
     - differ
     - the abort reaches the mover through u_abort_sync two core_clk cycles later, so one more write burst goes out
   * - registers, start_refused, irq_core_reset, start_races
     - differ
     - STATUS polls see a core reset two apb_clk edges later, so the bench's next START moves
   * - refill_sweep
     - differ
     - the done toggle is loaded a cycle after the counts, which moved irq_done by one apb_clk cycle and the next START by 3 core_clk cycles

The long and lanes runs were not traced. Before the bench's timing update
start_races stopped on ECO 3's RTL before its first handshake; the
comparison then failed on it as soon as it had traffic, until its row named
the difference.

Sign-off
--------

Both hand-offs pass sign-off's whole run with ``--record`` on the layouts of
this record (seed 4 and seed 8, with the slew guard):

.. code-block:: none

   PASS  slack        45 of 45 items passed, 266 s
   PASS  clocks       16 of 16 items passed, 518 s
   PASS  ir           2 of 2 items passed, 854 s
   PASS  mutants      2 of 2 items passed, 1536 s
   SIGNOFF PASS gansu_fec_lp2: 30 passed; not applicable: rebuilt, levels, faults, record

   PASS  clocks       16 of 16 items passed, 501 s
   PASS  drc          3 of 3 items passed, 1626 s
   SIGNOFF PASS gansu_fec_lanes2_lp2: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table:: Release 1.8's hand-offs (ECO 2) against ECO 3's
   :header-rows: 1

   * - figure
     - gansu_fec_lp2, release 1.8
     - gansu_fec_lp2, ECO 3
     - gansu_fec_lanes2_lp2_eco2, release 1.8
     - gansu_fec_lanes2_lp2, ECO 3
   * - setup at ss in func and shift, hold at ff (ns)
     - +1.774, +3.830, +0.115
     - +2.260, +3.964, +0.110
     - +0.954, +4.122, +0.100
     - +2.151, +3.878, +0.076
   * - power, workload run
     - 63.71 mW
     - 64.11 mW
     - 80.83 mW
     - 80.66 mW
   * - static IR drop, VDD
     - 0.270%
     - 0.231%
     - 0.349%
     - 0.339%
   * - core_clk skew at ss, clock tree report
     - 207 ps
     - 226 ps
     - 226 ps
     - 250 ps
   * - overflow after repair, router and check
     - 60, 63
     - 87, 89
     - 23 (the base's)
     - 22, 22
   * - bench frame cycles
     - 133,536
     - 133,536
     - 68,256
     - 68,256
   * - mutants, all and control
     - 93.3%, 80%
     - 86.7%, 80%, then 93.3%, 80%
     - 93.3%, 80%
     - 86.7%, 80%, then 93.3%, 80%

The mutant figure fell because sign-off drew two mutants of the test-mode
reset bypasses, the core reset synchronizer's bypass input stuck at 1 and
u_abort_bypass's stuck at 0, which survived because no listed run raised
scan_mode (section Test mode above). With the test-mode section in the
registers run, a whole sign-off of each hand-off (record compared, 20 of 20
figures) passes again and counts neither as a survivor:

.. code-block:: none

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS gansu_fec_lp2: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS gansu_fec_lanes2_lp2: 31 passed; not applicable: rebuilt, levels, faults

``make axi-trace`` passed again on that bench (38 of 38 runs as expected). The frozen grades pass
sign-off with the new crossing entries (SIGNOFF PASS, 30 checks each), and
their layouts, rebuilt after the flow changes of this record, have the same
final DEF as the ones signed off. Every project check of the four
configurations (``make signoff-own``) passes but the listed misses:
gansu_fec_lp2's overflow and its timing view check (the ss Liberty view
states m_axi_arready's hold requirement 0.056 ns above the flat netlist's,
against the check's 0.05 ns; the run failed on it before the row was
listed), and the frozen grades' core_clk skew and reset-domain crossings.
gansu_fec_lanes2_lp2 passes every project check.

What failed or went unchecked
-----------------------------

- gansu_fec_lp2's global route overflow, 89 edges by the check against 58,
  listed in ``tb/pending``.
- gansu_fec_lanes2_lp2 meets the skew bound with no margin (250 ps).
- The frozen grades' reset-domain crossings, listed in ``tb/pending``.
- Sign-off's crossings check cannot judge reset-domain crossings, so its
  rows for both hand-offs are pending with a 'tool:' reason, and ``make
  check-reset-crossings`` stands in. That check exempts every synchronizer's
  first stage by its structure and does not look at registers without an
  asynchronous reset.
- The datapath's clear from u_abort_sync reaches the mover through
  asynchronous clear arcs, which static timing does not check as data.
- ``stage2_budget`` covers erasures only, and the bench's memory options for
  late data did not reproduce a held row_start at one or two lanes.
- The bench's DONE and irq_done checks still allow 5 apb_clk cycles, looser
  than the 3 core_clk and 4 apb_clk cycles that the interface document now
  gives. The APB reset's abort is checked as a quiet port from 8 core_clk
  cycles after the fall, not at its third edge.
- Sign-off's bench takes twelve runs at most, so ECO 3's runs run only in
  ``make bench-eco3`` and CI, not in sign-off's coverage and mutant checks.
