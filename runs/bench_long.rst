Long bench runs and tile checks
===============================

Sign-off's bench check runs the six listed runs of design.json, and together
they must stay within its 40 s guideline. They took 26 to 58 s in the
sign-off runs of this record, depending on the machine's load, so new
top-level runs are kept out of that list. ``make bench-long`` runs them instead, and ``make bench-tile`` runs the
listed runs once more with checks bound inside the tile and the syndrome unit.
This record gives both, the cases in which their checks were seen to fail, and
what the surviving mutant of the tile's write-back hazard does.

How the runs are made
---------------------

Both targets call ``tests/long/run_bench.py``. It takes the RTL and bench
files from design.json, the kit models from ``tb/models``, and any extra bench
files, and runs each plusargs entry with +period_ns=12.5 added, four runs at a
time. In the simulator every run compiles and runs at once as::

    $(SIM_TOOL) --threads 1 --timescale 1ns/1ps --top-module gansu_fec_tb \
        tb/models/*.v <RTL of design.json> tb/tile_checks.sv tb/gansu_fec_tb.sv \
        <plusargs> +period_ns=12.5

With ``--verilator`` the bench is built once with the options that sign-off's
bench check uses (``--timing``, ``--x-initial unique`` and the rest) and each
run is started as ``obj/bench +verilator+seed+1 <plusargs> +period_ns=12.5``.
Each run leaves its log and a ``.cmd`` file with its exact command beside it.
A run passes when it exits with 0, its last verdict is BENCH PASS, and its log
holds the line that the tile checks print at the end, so a run in which the
checks were not bound fails. Any failed run fails the target, and the table
goes to ``results.rst`` in the output folder (``build/bench_long``,
``build/bench_tile/verilator`` and ``build/bench_tile/simulator``).
``--rtl-dir`` puts a patched copy of the RTL in place of ``rtl/``, which is
how the failing cases below were run.

Tile checks
-----------

The specification (section Tile read) puts the sweep's word at the syndrome
input exactly four core_clk edges after the bank port register holds its
address. Until now only the assertion inside fec_tile followed this, and it
follows the valid pipeline, not the data. ``tb/tile_checks.sv`` binds three
monitors into the RTL:

.. list-table::
   :header-rows: 1

   * - monitor
     - bound into
     - what it checks
   * - tile_sweep_monitor
     - fec_tile
     - edge 0: when the sweep's address register is valid, the bank port register of column c mod 8 holds a read of {half, group, c[7:3]}, and columns come in order from 0 after each sweep_start. A shadow copy of every bank, kept from the port registers' writes and byte masks, gives the word that this read must return.
   * - syndrome_input_monitor
     - fec_syndrome
     - edge 3: sweep_valid and sweep_col from the tile's mux register. Edge 4: the syndrome input register holds that word (zero in padding columns), with its first and last flags.
   * - tile_writeback_monitor
     - fec_tile
     - write-back reads come right after the sweep in each bank's priority (specification, section Bank port scheduling). An engine with a word to read and a free word slot must put its read into the bank port register in the next cycle, unless the sweep or engine 0 holds the bank, or a correction of its half is in flight at the bank or waits on its column. The tile registers that hazard, so a wait is allowed one cycle after the hazard is seen.

Each failure is an $error with the core edge, which fails the run in either
simulator. Sign-off cannot run these monitors. With the bind statements in
the listed bench files, its design check failed with ``fail bench/inside: 3
places where the bench reaches inside the design``, so ``tb/tile_checks.sv``
stays out of design.json and sign-off's bench, gate-level and mutant runs go
without it. Those mutant and gate-level runs simulate a flattened netlist
anyway, in which fec_tile and fec_syndrome no longer exist.

``make bench-tile`` on commit 998bb27 (RTL of the freeze), both builds:

.. list-table::
   :header-rows: 1

   * - run
     - Verilator, wall
     - simulator, wall
     - core cycles
     - sweep words checked
     - write-back reads checked
   * - test=both_resets,seed=6,lanes=1
     - PASS, 9.9 s
     - PASS, 5.6 s
     - 300,174
     - 35,955
     - 23,692
   * - test=case,case=sizes_512
     - PASS, 7.7 s
     - PASS, 5.0 s
     - 264,814
     - 32,640
     - 24,448
   * - test=core_reset,seed=4
     - PASS, 4.6 s
     - PASS, 4.0 s
     - 164,260
     - 19,768
     - 11,862
   * - test=apb_reset,seed=5
     - PASS, 9.1 s
     - PASS, 4.9 s
     - 295,946
     - 35,955
     - 22,678
   * - test=workload,lanes=1
     - PASS, 3.7 s
     - PASS, 2.6 s
     - 133,662
     - 16,320
     - 10,944
   * - test=registers,seed=3
     - PASS, 0.4 s
     - PASS, 0.7 s
     - 11,936
     - 0
     - 0

Both builds gave the same counts. Every swept word had been written before it
was read (none of unwritten content). The registers run aborts every frame
before a sweep, so it checks nothing here.

Seen to fail
~~~~~~~~~~~~

Two copies of the RTL under the build folder each add one read stage. In the
first, the sweep path of fec_tile gets a register between stage 2 and the mux
register, valid, column and word alike, so the word reaches the syndrome input
at edge 5. In the second, fec_sram_256x32 gets a second register behind its
bank read register, so every read's data comes a cycle late while every valid
pipeline stays as it was. Each ran the listed run ``+test=case
+case=sizes_512`` (the one line of ``build/h1/one_run.txt``)::

    python3 tests/long/run_bench.py --runs build/h1/one_run.txt --rtl-dir build/h1/rtl_extra_stage \
        --verilator verilator --bench-file tb/tile_checks.sv --require 'tile checks:' \
        --out build/h1/demo_stage_verilator

and the same with ``--simulator "$(SIM_TOOL) --threads 1"`` and with
``build/h1/rtl_extra_bank_stage``. All four runs failed. With the extra sweep
stage, the simulator's first lines were ours, at the edges the table of the
specification names::

    tile check: column 0 of the sweep not in the sweep mux register 3 edges after its bank address (core edge 154)
    tile check: column 0 in the sweep mux register with no bank address 3 edges earlier (core edge 155)
    tile check: word in the syndrome input register with no sweep address 4 edges earlier (core edge 156)

and the tile's own assertion failed beside them. Verilator stops at the first
failure of a run, which there was the tile's assertion (``fec_tile.v:201``, at
1,944 ns). With the extra bank stage the tile's assertion stayed silent, and
both simulators failed on the data::

    %Error: tile_checks.sv:25: Assertion failed in tile_check.fail: tile check: column 0 at the syndrome input: a1c74a08, 244d3ea8 read from the bank (core edge 155)

The simulator printed the same line with xxxxxxxx, its four-state value of the
stale macro output.

The surviving mutant
--------------------

Sign-off's mutant 101 sets ``slot_valid[lane] && slot_half[lane] == half`` to 1
in the hazard of write-back engine 1, on the side of the column offered
(fec_tile, section Hazards). Its netlist (``mutated.v`` of the mutant check)
shows the forced term ANDed with ``slot_col == wb_req_col``, so engine 1 waits
one extra cycle whenever the column it accepts equals the last correction's
column, of either half and long finished. The same change was made to a copy
of the RTL::

    -    if (slot_valid[lane] && slot_half[lane] == half && slot_col[8*lane +: 8] == col)
    +    if (((e == 1 && side == 1 && lane == 0) || (slot_valid[lane] && slot_half[lane] == half)) && slot_col[8*lane +: 8] == col)

and the listed runs were made with the tile checks on it (``--listed --rtl-dir
build/h1/rtl_mutant_hazard``), in Verilator and in the simulator. Five runs
failed in both, each on the write-back check alone, with 8 to 17 waits a run
in the simulator. The first in both::

    tile check: write-back engine 1 waited with no sweep, engine or correction on bank 5 (column 141) (core edge 26964)

The registers run passed, as it writes nothing back. Without the tile checks
the same six runs pass on the copy, and the mover shows why. A probe bound into
fec_mover (``tests/long/mover_margin.sv``, run with ``--bench-file
tests/long/mover_margin.sv --require 'mover margin:'``) measures, for every
write-back slot, the cycles from its column's second beat entering the
mover's FIFO to the slot's launch:

.. list-table::
   :header-rows: 1

   * - listed run
     - launches
     - least margin, RTL
     - least margin, mutant copy
   * - test=both_resets,seed=6,lanes=1
     - 5,923
     - 3
     - 2
   * - test=case,case=sizes_512
     - 6,112
     - 3
     - 2
   * - test=core_reset,seed=4
     - 2,963
     - 3
     - 2
   * - test=apb_reset,seed=5
     - 5,667
     - 3
     - 2
   * - test=workload,lanes=1
     - 2,736
     - 3
     - 3

No launch waited for data in either, so the AXI port carries the same traffic
in the same cycles. The mover requests write-back columns only three ahead,
which leaves about 3 cycles, and the wait costs one of them. Besides the
sweep, which holds a bank for at most one of a column's four reads, only a
correction of the half being written back can delay a write-back read, and a
stripe is written back only after all its rows are done (specification,
section Row schedule).

Sign-off's mutant check cannot see the difference, so it still counts the
mutant as a survivor and its row stays in ``tb/pending`` with this reason.

Long runs
---------

``make bench-long`` on commit 998bb27, one simulator thread a run:

.. list-table::
   :header-rows: 1

   * - run (plusargs)
     - what it does
     - result
     - core cycles
     - simulated
     - wall
   * - +test=idle_resets +seed=7
     - small frame, core reset alone with DONE still set, workload frame, APB reset alone, small frame
     - PASS
     - 401,864
     - 5.023 ms
     - 5.7 s
   * - +test=start_in_drain +seed=8
     - small frame with read latency 256 and write latency 300, APB reset in the write-back of stripe 2, then the workload frame started during the drain
     - PASS
     - 175,951
     - 2.199 ms
     - 4.2 s
   * - +test=late_rows +seed=9
     - workload frame with the data read of stripe 3, column 0, held back 6,800 cycles
     - PASS
     - 134,020
     - 1.675 ms
     - 3.7 s
   * - +test=case +case=punc63
     - punc63 frame
     - PASS
     - 133,700
     - 1.671 ms
     - 3.4 s
   * - +test=case +case=axi_last_flag_error
     - SLVERR on a flag read of stripe 15
     - PASS
     - 132,958
     - 1.662 ms
     - 2.4 s

Every frame of these runs was checked byte for byte against frame_out, with
its counts, STATUS and traffic, and with the tile checks bound. The make
target took 6.5 s. After the idle APB reset the run then read five registers
back at zero. The registers' reset checks became one task, which reads all
seven, so idle_resets now also reads BITMAP_BASE and
ERR_ADDR there and takes 401,883 cycles (make bench-long after that change,
passing). The figures in their
logs:

- idle_resets: after the core reset STATUS read DONE and CORE_READY, CTRL,
  the descriptor and both counts kept their values, and irq_done stayed high
  with no new rise. After the APB reset every register read its reset value
  and irq_done was low. No AXI request was issued during either reset or in
  the 300 cycles after it.
- start_in_drain: START was written 59 core cycles after the APB reset, with
  10 reads and 5 writes of the abandoned frame outstanding, and was taken
  (BUSY). The drain ended 241 cycles after START and the next frame's first
  read came 248 cycles after START. The specification lets this read come
  later than the start latency, so only its order after the drain is checked.
- late_rows: the rows of stripe 3 started 359 cycles late, and every stripe
  interval from stripe 3 on kept its 8,192 cycles. Only the write-back of each
  stripe's last row is seen at the ports, so row starts inside a stripe are not
  checked. A stall of 4,000 cycles moved no row, which agrees with the fill
  margin of 6,268 cycles in the specification.

Each new check failed once on a spoiled input (``--runs`` with these lines):

.. list-table::
   :header-rows: 1

   * - plusargs
     - failing line
   * - +test=late_rows +seed=9 +inject=shift
     - FAIL late_rows: every stripe after stripe 3 moved by the same 359 cycles: 1 stripe intervals off
   * - +test=late_rows +seed=9 +stall=4000
     - FAIL late_rows: rows of stripe 3 start late: the stall moved no row
   * - +test=start_in_drain +seed=8 +inject=drain
     - FAIL no read of the next frame before the drain ends

Sign-off's function checks
--------------------------

``signoff run signoff/gansu_fec.toml --only lock,design,bench,coverage,mutants
--out build/h1/ci -j 4`` ran with the bench of commit 998bb27 and took 517 s.
Its verdict was SIGNOFF PARTIAL, with all five checks passed and every other
check not run, as ``--only`` asks:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design
     - PASS (2 and 14 items)
   * - bench
     - PASS, 10 items, 58 s at a load average of about 10 (41 s in a repeat of lock, design and bench alone)
   * - coverage
     - PASS, lines 100%, branches 99.65%
   * - mutants
     - PASS, 27 of 30 caught (90%), 16 of 20 in control logic (80%)

The survivors are the six rows argued in ``tb/pending`` and mutant 101 above.

Not run or not checked
----------------------

- The tile checks run in ``make bench-tile`` and ``make bench-long`` only,
  never in sign-off's bench, gate-level or mutant runs.
- The write-back check takes the engines' word slots and the correction
  pipeline's state from the tile's own registers. It checks the bank priority
  and the hazard rule against them, not an independent model of the engines.
- ``make bench-long`` runs in the simulator only. The listed runs are the only
  ones built by Verilator with the tile checks.
- Row starts inside a stripe after a stall are not seen at the ports.
