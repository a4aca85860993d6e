Synthesis run record
====================

Gansu-FEC is synthesized at the slow corner (ss_100C_1v60) with the released
SRAM views, the cell and technology LEFs and the functional SDC. Registers keep
their names and polarity, and the units are kept apart so that cells can be
counted by unit. The tools and their settings are described in ``tools/``.

The figures below come from one run of ``make synth-sweep`` on the RTL of
commit 9cf1e43, which built the design at one, two and three lanes
(``build/synth/lanes1`` to ``lanes3``). All three read the same RTL text (the
RTL hashes in ``build/stamps/synth-lanes*.sha`` agree).

Cells by unit
-------------

Counts are cell instances of the flat netlist, taken by instance path
(``scripts/unit_counts.py``). The nine SRAM macros are not counted.

.. list-table::
   :header-rows: 1

   * - unit
     - LANES = 1
     - LANES = 2
     - LANES = 3
   * - u_regs
     - 701
     - 704
     - 684
   * - u_frame_ctrl
     - 1,109
     - 1,182
     - 1,219
   * - u_mover
     - 3,985
     - 4,098
     - 4,026
   * - u_tile
     - 5,474
     - 6,452
     - 6,084
   * - u_flags
     - 754
     - 860
     - 859
   * - u_syndrome
     - 12,950
     - 12,856
     - 12,816
   * - lane[0].u_lane
     - 18,399
     - 19,017
     - 18,678
   * - lane[1].u_lane
     -
     - 19,168
     - 18,762
   * - lane[2].u_lane
     -
     -
     - 18,744
   * - top
     - 70
     - 87
     - 85
   * - total
     - 43,442
     - 64,424
     - 81,957

A lane costs about 18,700 cells, and the rest of the block about 25,000, of
which the syndrome unit's 256 accumulators take half. The total nearest the
planned 38,000 cells is that of one lane (43,442, 14% over), so the plan's
LANES is 1. The locked limits set 76,000 cells, and sign-off lets the
synthesized netlist hold 1.5 times that, buffers and ties aside, so every lane
count passes its size check (at two lanes ``signoff run --only size`` counted
63,470 logic cells of 64,424 and passed). At the time of this run the
top's default was still LANES = 2; the top now gives LANES = 1, and the
Makefile follows it, so the change of plan took an
edit of the top.

.. list-table:: Totals
   :header-rows: 1

   * - figure
     - LANES = 1
     - LANES = 2
     - LANES = 3
   * - cells (with macros)
     - 43,451
     - 64,433
     - 81,966
   * - registers
     - 10,644
     - 15,662
     - 20,684
   * - area with macros (um2)
     - 2,209,234
     - 2,429,249
     - 2,630,494
   * - standard-cell area (um2)
     - 480,261
     - 700,275
     - 901,521
   * - slack by the layout estimate (ns)
     - +0.02
     - +0.03
     - +0.03
   * - WNS before repair (ns)
     - -2.47
     - -3.17
     - -2.68
   * - TNS before repair (ns)
     - -412
     - -2,799
     - -2,462

The standard-cell area leaves out 1,728,974 um2 of macros. At one lane it is
close to the floorplan's planned 470,000 um2.

Timing
------

Synthesis reports two slacks. The estimate of the layout (sizing, buffers,
wires and the clock tree) meets 12.5 ns with 20 to 30 ps to spare at every lane
count. The path report, with ideal clocks, wires by fan-out and no repair, misses
by 2.5 to 3.2 ns. Both show the same deep logic, all on core_clk:

.. list-table:: Deepest paths (LANES = 2 unless named)
   :header-rows: 1

   * - start
     - end
     - levels
     - estimate slack (ns)
     - what is deep
   * - ``lane[1].u_lane.u_bm.step[1]``
     - ``lane[1].u_lane.u_bm.deg[1]``
     - 27
     - +0.031
     - BM step decode fanning out to 64 slots, slot select, GF product, degree update
   * - ``lane[0].u_lane.u_bm.step[0]`` (LANES = 1)
     - ``lane[0].u_lane.u_bm.acc3_q[7]``, ``deg[4]``
     - 19
     - +0.025 to +0.042
     - the same step decode into the discrepancy accumulator
   * - ``u_tile.engine_col[1]``
     - ``u_tile.u_bank4.u_macro/addr0[0]``
     - 40
     - +0.035
     - bank grant of the write-back engines against the sweep, then the port address mux, unregistered into the macro
   * - ``u_tile.slot_col[21]`` (LANES = 3)
     - ``u_tile.u_bank3.u_macro/wmask0[3]``, ``din0``
     - 31
     - +0.031
     - correction slot select into the macro's mask and data pins
   * - ``lane[0].u_lane.u_cf.odd1[6]`` (LANES = 1)
     - ``lane[0].u_lane.u_cf.u_inv.a14_q[3]``
     - 25
     - -2.47 before repair
     - odd part of Lambda' into the first stage of the GF inverse

From the path report, at LANES = 2::

   Startpoint lane[0].u_lane/u_bm.step[2]$_DFFE_PN0P_/CLK, rising edge of core_clk
    2.4069     4.0920 ^      5 ...  (sky130_fd_sc_hd__nor3_1) lane[0].u_lane/_00226_
    1.3864     5.4784 ^     64 ...  (sky130_fd_sc_hd__clkbuf_16) lane[0].u_lane/_00231_
               14.7243   arrival at lane[0].u_lane/u_bm.g_block[0].g_slot[9].g_reg.b_q[4]$_DFF_P_/D
               -3.1714   slack (violated)

These paths have no margin left for the layout. The step decode of fec_bm and
the tile's port address mux would each gain most from a register stage: a
registered one-hot step select in the BM, and a registered bank address and
grant in the tile. In the mover, the earlier 32-bit address carry chain
(``u_frame_ctrl.cfg_rows_code[0]`` to ``u_mover.resp_flag_addr[31]``, 32
levels, -3.42 ns before repair on the first complete RTL) is gone since the
address accumulators were split.

Bank read registers
-------------------

The macros give read data after the falling edge of clk0, and their Liberty
models that with a ``falling_edge`` arc on dout0. Both synthesis and OpenSTA
time the bank read register from the falling edge, so it has half a period, as
the specification asks. OpenSTA, slow-corner cells with the macro's typical view
and the functional SDC, on ``build/synth/gansu_fec.v`` at LANES = 2::

   Startpoint: u_tile.u_bank0.u_macro (falling edge-triggered flip-flop clocked by core_clk)
   Endpoint: u_tile.u_bank0.read_data[5]$_DFF_PN0_ (rising edge-triggered flip-flop clocked by core_clk)
      6.250    6.250   clock core_clk (fall edge)
      0.374    6.624 v u_tile.u_bank0.u_macro/dout0[5] (sky130_sram_1kbyte_1rw1r_32x256_8)
     12.500   12.500   clock core_clk (rise edge)
      5.210   slack (MET)

The flag macro's read register has the same half period (slack 5.18 ns). No
exception touches these paths.

Equivalence and early sign-off
------------------------------

``make equiv`` proved the LANES = 2 netlist of this run equal to the RTL
(EQUIVALENT, exit 0, in 16 s, mode replace, nine macros compared at their
pins). To see the job fail, a netlist of the same RTL text had one xor2 of the
syndrome unit made an or2. It did not pass (exit 2, no answer after 9 minutes,
which the target counts as a failure). The placed
database of ``build/layout/5_place.odb``, with its chains stitched, was proved
equal to the RTL with scan_en held at 0 and scan_out left out (``make
equiv-placed``, EQUIVALENT, 22,055 tap cells dropped).

``make early`` (``signoff run signoff/gansu_fec.toml --early
build/synth/gansu_fec.v``) gave SIGNOFF PARTIAL: lock, sdc, constrained and
exceptions passed in both modes, and placement had no taps to judge.

The crossing entries were tried on the globally routed DEF of
``build/layout`` with ``--only crossings`` and a scratch configuration that
added that DEF: 10 of 10 items passed, with the reset bypass of shift mode
listed and not verified. The same configuration passed macros (11 of 11, the
LEF copies with their antenna areas among them) and, once apb_paddr[1:0] were
listed as unread inputs, structure (7 of 7, with the 23 constant AXI output
bits listed).

Not checked
-----------

Hold is not timed in synthesis. The slacks above are estimates before
placement. The placed netlist that was proved came from the layout run in
``build/layout`` at the time, whose netlist is not recorded with it.

Frozen RTL
----------

The RTL was frozen at commit c86fc94 with LANES = 1, after the random-start
reset fixes, the re-pipelined lane, the registered tile port scheduling and
the changes that let the mutant check's reader elaborate the design. ``make
synth`` on that commit gave:

.. list-table::
   :header-rows: 1

   * - unit
     - cells
   * - u_regs
     - 697
   * - u_frame_ctrl
     - 1,117
   * - u_mover
     - 3,926
   * - u_tile
     - 5,055
   * - u_flags
     - 753
   * - u_syndrome
     - 12,930
   * - lane[0].u_lane
     - 19,166
   * - top
     - 73
   * - total
     - 43,717

The standard cells cover 477,983 um2 (2,206,957 um2 with the nine macros),
and the synthesis timer's worst slack at the slow corner is +0.41 ns with no
negative endpoint. ``make equiv`` proved the netlist equal to the RTL. The
outline in ``flow/settings.mk`` follows from this area by the 45% rule and is
fixed from here on.

Two-lane grade
--------------

The two-lane grade (``make synth GRADE=gansu_fec_lanes2``) was synthesized
from the frozen RTL with LANES = 2 at commit dcecf41, at the slow corner with
the functional constraints, as for the one-lane block. In the same run the
one-lane netlist came out byte for byte equal to release 1.0's, so the macro
that sets the lane count changed nothing at one lane.

.. list-table:: Cells by unit (``build/synth/lanes2/units.tsv``)
   :header-rows: 1

   * - unit
     - cells
     - of which buffers and ties
   * - u_regs
     - 701
     - 8
   * - u_frame_ctrl
     - 1,140
     - 8
   * - u_mover
     - 4,026
     - 86
   * - u_tile
     - 5,611
     - 133
   * - u_flags
     - 772
     - 7
   * - u_syndrome
     - 12,846
     - 209
   * - lane[0].u_lane
     - 19,229
     - 112
   * - lane[1].u_lane
     - 19,253
     - 134
   * - top
     - 76
     - 39
   * - total
     - 63,654
     - 736

.. list-table:: Totals
   :header-rows: 1

   * - figure
     - two-lane grade
   * - cells, with the nine macros
     - 63,663
   * - registers
     - 16,152
   * - area with macros (um2)
     - 2,420,146
   * - standard-cell area (um2)
     - 691,173 (less 1,728,974 of macros)
   * - worst slack, synthesis timer (ns)
     - +0.22, no negative endpoint

The deepest paths are inside the lanes' Berlekamp-Massey units, from the
discrepancy register (delta_q) through a GF(256) multiply into the B
registers, with +0.22 ns, then AXI write data from m_axi_wready (+0.88 ns)
and a correction write into a bank's port address register (+0.99 ns). Every
lane path has the same depth as at one lane, so the second lane adds cells
and no new critical path.

The 63,654 cells are 67% over the plan's estimate of 38,000 and within the
locked ceiling of 76,000. The specification now gives this measured figure as
the grade's planned size. ``make equiv GRADE=gansu_fec_lanes2`` proved the
netlist equal to the RTL at LANES = 2. The outline of the grade follows from
the 691,173 um2 by the 45% rule (specification, section Two-lane grade) and
is fixed from here on.
