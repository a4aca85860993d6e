Power breakdown of the two-lane ECO layout
==========================================

The low-power revision (specification, section Low-power revision) starts
from the power of the two-lane grade's ECO 1 layout, as sign-off's power
check gave it on the workload run. The figures below come from the release
1.2 run of ``make signoff`` on commit 9a03a45 (gansu_fec_lanes2_eco1,
120.439 mW), read by ``scripts/power_breakdown.py --run
build/lanes2/eco1/signoff/full``. The script sums the check's table of
instance power by unit and reads each register's clock and output toggle
rates from the check's activity file. It stops when its sum differs from the
run's power by more than 0.01 mW, and it did on a wrong macro allowance
(``--macro-mw 3.0``: 111.439 against 120.439).

By class
--------

Sign-off's own split of the 120.44 mW:

.. list-table::
   :header-rows: 1

   * - class
     - mW
   * - internal
     - 63.44
   * - switching
     - 20.92
   * - leakage
     - 0.09
   * - macro allowance of the limits (9 x 4.0 mW)
     - 36.00
   * - clock (tree cells and clock gates)
     - 15.21
   * - sequential (flip-flops)
     - 28.73
   * - combinational
     - 12.84
   * - macro (Liberty power of the nine SRAMs and their allowance)
     - 63.66

The SRAMs' own Liberty power, 27.66 mW, is almost all internal power of
their clk0 pins: the kit's model charges 9.59 pJ on each edge of clk0
whatever csb0 and web0 are, 3.07 mW a macro at 80 MHz.

By unit
-------

.. list-table::
   :header-rows: 1

   * - unit
     - internal
     - switching
     - allowance
     - total mW
     - share
   * - banks (eight macros)
     - 24.55
     - 0.02
     - 32.0
     - 56.64
     - 47.0%
   * - flag macro
     - 3.01
     - 0.00
     - 4.0
     - 7.02
     - 5.8%
   * - bank port and read registers
     - 2.22
     - 0.10
     -
     - 2.32
     - 1.9%
   * - tile (scheduling, sweep and service paths)
     - 3.41
     - 0.25
     -
     - 3.66
     - 3.0%
   * - flag store
     - 1.09
     - 0.01
     -
     - 1.10
     - 0.9%
   * - mover
     - 4.26
     - 0.14
     -
     - 4.40
     - 3.7%
   * - syndrome unit
     - 3.97
     - 1.54
     -
     - 5.51
     - 4.6%
   * - lane 0 Berlekamp-Massey
     - 2.33
     - 0.25
     -
     - 2.58
     - 2.1%
   * - lane 0 Chien-Forney
     - 2.96
     - 0.29
     -
     - 3.25
     - 2.7%
   * - lane 0 syndrome buffer and control
     - 1.38
     - 1.50
     -
     - 2.88
     - 2.4%
   * - lane 1 Berlekamp-Massey
     - 2.33
     - 0.24
     -
     - 2.56
     - 2.1%
   * - lane 1 Chien-Forney
     - 2.95
     - 0.28
     -
     - 3.23
     - 2.7%
   * - lane 1 syndrome buffer and control
     - 1.38
     - 1.53
     -
     - 2.91
     - 2.4%
   * - frame control
     - 1.28
     - 0.01
     -
     - 1.29
     - 1.1%
   * - APB registers and reset synchronizers
     - 0.31
     - 0.00
     -
     - 0.31
     - 0.3%
   * - clock tree
     - 5.14
     - 10.72
     -
     - 15.85
     - 13.2%
   * - port, repair and hold buffers
     - 0.88
     - 4.05
     -
     - 4.92
     - 4.1%

Leakage is under 0.1 mW in all. The clock tree row holds the tree builder's
cells (their names begin with clkbuf or clkload) and the copies of clock
gates, so it is 0.64 mW above sign-off's clock class, which counts by cell
function. Its switching power is the charge of the clock nets, the flops'
clock pins among them. The leaf buffers that drive the ungated flops
(clkbuf_16 on core_clk) take 7.6 mW of the tree's 15.9.

Registers clocked without a change
----------------------------------

A register's clocked cycles are half its clock pin's toggle rate, and at
most as many of them change its value as its output toggles. The rest keep
the value:

.. list-table::
   :header-rows: 1

   * - unit
     - flops
     - on a free clock
     - cycles kept
     - with an RTL enable
     - their cycles kept
     - their power, mW
   * - bank port and read registers
     - 624
     - 624
     - 93.5%
     - 0
     -
     -
   * - tile
     - 953
     - 953
     - 98.0%
     - 764
     - 98.6%
     - 2.63
   * - flag store
     - 287
     - 287
     - 99.4%
     - 275
     - 99.6%
     - 1.04
   * - mover
     - 1,215
     - 1,215
     - 98.6%
     - 1,203
     - 98.6%
     - 4.19
   * - syndrome unit
     - 2,115
     - 67
     - 58.7%
     - 51
     - 90.2%
     - 0.21
   * - Berlekamp-Massey, each lane
     - 2,435
     - 371
     - 83.2%
     - 330
     - 94.4%
     - 1.31
   * - Chien-Forney, each lane
     - 2,218
     - 162
     - 81.3%
     - 62
     - 97.5%
     - 0.24
   * - syndrome buffer and control, each lane
     - 529
     - 17
     - 58.3%
     - 17
     - 87.3%
     - 0.07
   * - frame control
     - 337
     - 337
     - 99.2%
     - 286
     - 99.1%
     - 1.09
   * - APB registers
     - 250
     - 250
     - 100.0%
     - 213
     - 100.0%
     - 0.25
   * - all
     - 16,153
     - 4,841
     - 87.0%
     - 3,610
     - 97.7%
     - 12.67

Of all register cycles, 87.0% keep the value. The hand-instantiated gates
already hold the syndrome accumulators, the lanes' syndrome buffers and most
of each lane's datapath, so 11,312 flops clock less than every cycle. Of the
4,841 flops on a free clock, 3,610 have an enable in the RTL, which
synthesis can turn into a clock gate, and they keep their value in 97.7% of
their cycles. They take 12.67 mW of the 28.73 mW of flops. The other 1,231
load every cycle in the RTL: the banks' port and read registers (624), part
of the tile (189), the Chien-Forney units (200) and some control registers.
Only an RTL change can hold those.

An idle flop on a free clock costs 3.1 to 3.6 uW on its own (sdfxtp_1 3.1,
sdfrtp_1 3.4), and a clock gate about as much (sdlclkp_2 3.3 uW, sdlclkp_4
4.4 uW, on the gates already in the layout).

Levers and expected savings
---------------------------

.. list-table::
   :header-rows: 1

   * - lever
     - what it acts on
     - expected saving
   * - inferred clock gates in the mover, tile, frame control, flag store and
       both Berlekamp-Massey units
     - the enabled registers that synthesis can gate there (3,015 bits of
       the 3,610), less one idle flop's power for each of about 170 gates
     - 10 mW of flop power
   * - the same gates, on the tree
     - the clock pins and leaf wires behind the gates, about 7 fF a flop
       (1.8 uW at 80 MHz), and the leaf buffers that no longer drive free
       branches
     - 5 to 6 mW of clock power
   * - tree re-planned for the gated netlist
     - fewer and smaller leaf buffers, gates at their registers
     - up to 1 mW
   * - downsizing where setup slack at ss exceeds 0.5 ns
     - repair and port buffers (4.9 mW) and combinational cells
     - under 1 mW
   * - all four
     -
     - about 15 mW, which would take the block to about 105 mW

The goal of 110 mW asks for 10.4 mW, so the gates alone have to deliver most
of it. What the implementation cannot reach is listed in the specification's
section Low-power revision, with its figures.
