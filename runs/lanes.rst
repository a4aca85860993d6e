Throughput at two and three lanes
=================================

The block is built with one lane, and the bench runs of sign-off measure
throughput at one lane only. The specification (section Row schedule) starts a
row every 512/LANES cycles, which is 256 cycles at two lanes and 171 at
three, and the sign-off goals ask for a 1024-row frame in under 3.5 ms at two
lanes. We ran the top-level testbench on the frozen RTL at
LANES = 2 and 3 to see whether the RTL keeps those figures. It does, in all
three runs.

How the runs are made
---------------------

``make lanes`` runs the simulator once for each run in the table below, one
run after another, and then checks the figures. Its make fragment is
``tests/lanes/lanes.mk``, which the top Makefile includes. ``make lanes-check``
judges the run folders in ``build/lanes`` again without simulating, and a
single run can be made with its own target (``make lanes-workload-3``).

The testbench instantiates gansu_fec with its default of one lane, and its
+lanes plusarg only sets what the bench expects (the stripe write-back period
and the done allowance). The simulator overrides parameters of top-level
modules only, so a second top-level module, dut_lanes in
``tests/lanes/dut_lanes.sv``, sets the DUT's lane count with a defparam on
``gansu_fec_tb.dut.LANES``. Neither the RTL nor the bench is changed. At the
end of a run dut_lanes prints the DUT's LANES and the frame's rows as FIGURE
lines. Only the workload test prints row_cycles and frame_cycles itself, so
for the case test dut_lanes works them out from the same bench variables in
the same way.

row_cycles is the time between the last write-back beats of stripes 2 and 10,
divided by their 128 rows. frame_cycles runs from the end of the START write
to the rise of irq_done. The 1024-row frame time is measured on sizes_1024 and
projected from the 256-row workload frame as the sign-off goal does it, as
(frame_cycles + 768 x row_cycles) x 12.5 ns.

The check (``tests/lanes/figures.py``) fails a run when the simulator exits
with an error, when BENCH PASS is missing, when one of the five figure lines
(lanes, dut_lanes, rows, row_cycles, frame_cycles) is missing, doubled or
unreadable, or when the bench's or the DUT's lane count is not the run's. It
marks a miss when row_cycles is over 512/LANES rounded up (256 and 171), or,
at two lanes, when the 1024-row frame takes 3.5 ms or more. Both limits and
the core_clk period are read from the sign-off limits. Any failure or miss
fails ``make lanes``.

Results
-------

All three runs were made by ``make lanes`` on commit 0bb5b16, whose RTL is
that of the freeze (8df9cf5) and whose bench is that of 7ec7c69, in a clean
checkout. The simulator ran at one thread with seed 1, and the bench with its
default seed and a calm memory (read latency 64 cycles, no back-pressure).

.. list-table::
   :header-rows: 1

   * - run (command)
     - LANES
     - test
     - row_cycles
     - frame_cycles
     - 1024-row frame
     - architecture's figure
     - result
     - wall time
   * - ``make lanes-workload-2``
     - 2
     - ``+test=workload +lanes=2``
     - 256.00
     - 68,250
     - 3.311 ms, projected
     - 256 cycles a row, frame under 3.5 ms
     - met
     - 1.6 s
   * - ``make lanes-workload-3``
     - 3
     - ``+test=workload +lanes=3``
     - 170.66
     - 46,490
     - 2.219 ms, projected
     - 171 cycles a row (no frame time is set)
     - met
     - 1.8 s
   * - ``make lanes-sizes_1024-2``
     - 2
     - ``+test=case +case=sizes_1024 +lanes=2``
     - 256.00
     - 264,909
     - 3.311 ms, measured
     - 256 cycles a row, frame under 3.5 ms
     - met
     - 2.4 s

The whole ``make lanes`` took 6.3 s of wall time, and between 6 and 9 s in
earlier runs. Here are the lines of the three-lane run
and of the 1024-row frame, as the bench and dut_lanes printed them::

    test workload, core period 12.50 ns, APB period 40.0 ns, lanes 3, seed 1
    case workload: 256 rows, PAD 20, PUNC 8, 252 corrected and 4 failed expected
    FIGURE lanes 3
    FIGURE row_cycles 170.66
    FIGURE frame_cycles 46490
    checks: 15, failed: 0, core cycles: 46622
    BENCH PASS
    FIGURE dut_lanes 3
    FIGURE rows 256

    test case, core period 12.50 ns, APB period 40.0 ns, lanes 2, seed 1
    case sizes_1024: 1024 rows, PAD 7, PUNC 3, 960 corrected and 64 failed expected
    checks: 14, failed: 0, core cycles: 265041
    BENCH PASS
    FIGURE dut_lanes 2
    FIGURE rows 1024
    FIGURE lanes 2
    FIGURE row_cycles 256.00
    FIGURE frame_cycles 264909

Both workload runs also passed the bench's stripe write-back period check,
which compares every interval from stripe 2 on cycle for cycle (4096 cycles at
two lanes, 2730 or 2731 at three). At three lanes row_cycles is 21,845 cycles
over 128 rows, a little under 512/3 because 128 rows are no whole number of
three-row periods. The measured 1024-row frame is
only 51 cycles longer than the projection from the workload frame
(264,858 cycles), so the sign-off goal's projection holds here. The frame
takes 2,765 cycles more than its 1024 rows at 256 cycles, for the fill of the
first two stripes and the last write-back, and leaves 5.4% of the 3.5 ms.

Checks seen to fail
-------------------

Each bad input below was given to the check on commit 24c4d8e, and each made
its make target fail.

.. list-table::
   :header-rows: 1

   * - input
     - what the check reported
   * - ``make lanes LANES_PLUSARGS=+inject=period``, which adds a cycle to one measured stripe interval
     - workload-2 and workload-3 failed (the simulator exited 1, no BENCH PASS), sizes_1024-2 met
   * - the workload-2 log with its frame_cycles line removed (``make lanes-check``)
     - workload-2 failed, figure frame_cycles missing
   * - the sizes_1024-2 log with frame_cycles set to 280,001
     - missed, frame 3.500 ms not under 3.5 ms
   * - sizes_1024 with the DUT left at one lane (DUT_LANES = 1) under ``+lanes=2``
     - failed on the DUT's lane count, and missed with row_cycles 512.00 and a 6.585 ms frame

The last run passed the bench itself, because the case test has no stripe
period check, and only the lane count and the figures caught it. Its 6.585 ms
agrees with the specification's 6.6 ms for a 1024-row frame at one lane
(section Lane count), which also shows that the defparam is what gives the
DUT its lanes in the other runs.

Not checked
-----------

- Only one seed and a calm memory were run. The stress memory, the reset tests
  and the other cases were not run at two or three lanes.
- The case test has no stripe period check, so the 1024-row frame is judged
  by its figures alone, and its row_cycles covers stripes 2 to 10 only.
- No 1024-row frame was run at three lanes, where the specification sets no
  frame time.
- The runs used the simulator only. Sign-off runs the bench in Verilator, and
  dut_lanes was not tried there.
- These are RTL figures. Synthesis and the layout are of the one-lane build,
  and two or three lanes do not fit the frozen outline (section Lane count).
- The simulator's compile takes more cores than its thread option allows
  (about four at one thread). The runs here were held to three cores with
  taskset, and the make target itself does not bound the compile.
