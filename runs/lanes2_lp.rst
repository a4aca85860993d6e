Low-power layout
================

The low-power implementation of the two-lane grade, gansu_fec_lanes2_lp
(specification, section Low-power revision), was laid out from its gated
netlist on the two-lane grade's floorplan rules, at four threads. Each layout
run here reached the stage that decided it; the last one is the layout that
sign-off judged. Setup is at the slow corner and hold at the fast one, both
in the functional mode, as each stage's timing report gives them; overflow
is the global router's.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - placement setup, hold
     - after the tree
     - after the global route's repair
     - what decided it
   * - 1
     - lane region made after global placement
     - -18.43, +0.15
     - not reached
     - not reached
     - Legalization pulled the 3,058 lane cells that the placer had left in the tile channel across the north row, and repair buffered the stretched nets: cell area grew from 838,652 to 1,162,211 um2, and the worst path crossed 40 buffers. Stopped.
   * - 2
     - region made before global placement and kept
     - +0.10, +0.28
     - +0.98, +0.10
     - not reached
     - The legalizer keeps cells of no group out of a region, so the tree's buffers for lane registers stood outside the north arm: the tree builder's own skew was 2,810 ps, and 8,097 lane cells had left the region by the end of the tree stage. Stopped.
   * - 3
     - region made with the chains' placement, held through global placement and a first legalization, then taken off
     - +0.92, +0.44
     - +1.75, +0.10
     - +0.83, +0.10
     - Routed with no DRC marker; sign-off's power check gave 109.33 mW. The clock tree report gave 393 ps at ss.
   * - 4
     - the mover's AXI port registers left ungated; the gates kept at their sizes once the tree is built and during downsizing
     - not recorded
     - not recorded
     - +1.46, +0.10
     - Sign-off's frozen check found 328 of the 346 pins moved against the two-lane layout: the pin placer orders pins by the netlist it sees.
   * - 5
     - the two-lane grade's pin shapes copied into the floorplan
     - +0.03, +0.41
     - +1.70, +0.10
     - +0.87, +0.11
     - The pin section of the floorplan DEF equals the two-lane grade's.
   * - 6
     - clock skew trim after the global route
     - +0.03, +0.41
     - +1.70, +0.10
     - +1.44, +0.11
     - The clock tree report gave 407 ps at ss, but sign-off's clocks check failed: the smaller leaf drivers left 1,621 register clock pins over the 150 ps slew limit at tt (495 ps at the worst). The trim was taken out.
   * - 7
     - run 5 again, from the same sources
     - +0.03, +0.41
     - +1.70, +0.10
     - +0.87, +0.11
     - SIGNOFF PASS with ``--record`` (109.63 mW). ``make check-irq-driver`` then failed on it: placement's repair had driven irq_done's route with an inverter pair (inv_2 and inv_8), where ECO 1 asks for buffers only.
   * - 8
     - after placement, each inverter on irq_done's route gives way to a buffer of the same drive, and the route's inner nets are kept (``flow/irq_path.tcl``)
     - +0.03, +0.41
     - +1.74, +0.10
     - +0.98, +0.11
     - The layout that sign-off judged (below). irq_done comes from u_regs.irq_q through three buffers; 10 gcell edges one track over at the global route, and no DRC marker.

Clock tree trials
-----------------

On run 3's placement the tree stage was run with other limits. The tree
builder's own skew estimate barely follows its limit once the gated
branches are in:

.. list-table::
   :header-rows: 1

   * - trial
     - skew limit, cluster span
     - builder's skew, and its routing reserve
     - setup, hold after the tree
   * - c1
     - 250 ps
     - 408, 169 ps
     - +1.74, +0.10
   * - c2
     - 150 ps
     - 188, 190 ps
     - +1.82, +0.10
   * - c3
     - 250 ps, 60 um
     - 353, 189 ps
     - +1.00, +0.10
   * - c4
     - 120 ps, 40 um
     - 237, 180 ps
     - +1.85, +0.10
   * - c5
     - 50 ps
     - 188, 190 ps
     - +1.82, +0.10
   * - c6
     - 80 ps, 30 um
     - 238, 149 ps
     - +1.00, +0.10

Taken to the end, c2 measured 401 ps at ss on the extracted layout, where c1
measured 393, so the limit stayed at 250 ps. The spread at ss comes from
whole groups: the latest sinks sit behind a weak gate and a large buffer
under it (lane 1's Berlekamp-Massey accumulators, 4.21 ns), and the earliest
are a bank's clock pin and the Chien-Forney buffer registers (3.81 ns).

A trim that sized the cells driving each group of sinks, and the clock gates,
one step towards a 150 ps window around the median arrival took the spread
on the global routes' estimates from 394 to 349 ps in four passes, and on the
extracted layout of run 6 to 407 ps (5th to 95th percentile 190 ps), against
455 ps (226 ps) without it in run 7. Its smaller leaf drivers broke the clock
slew limit, so it was taken out; a trim that keeps the slew limit was not
tried. Run on the extracted wires in the ECO stage, the same sizing made the
spread worse in each pass (368, 430, 446 ps).

Two placement trials on run 5's chains aimed at the overflow: a routability
target of 70% gave 188 tracks over on 128 gcell edges, and a density of 0.60
gave 15. Run 5's settings stayed, with 7 edges one track over.

Result
------

Run 8's whole sign-off run with ``--record`` gave SIGNOFF PASS (30 checks passed; rebuilt, levels, faults and record not applicable). Its figures
against the two-lane ECO 1 layout's recorded ones:

.. list-table::
   :header-rows: 1

   * - figure
     - gansu_fec_lanes2_eco1
     - gansu_fec_lanes2_lp, run 8
   * - power, workload run
     - 120.44 mW
     - 109.61 mW
   * - internal, switching, leakage
     - 63.44, 20.92, 0.09 mW
     - 54.65, 18.88, 0.09 mW
   * - clock, sequential, combinational, macro
     - 15.21, 28.73, 12.84, 63.66 mW
     - 13.88, 20.03, 12.04, 63.66 mW
   * - setup at ss, func and shift
     - +1.322, +4.560 ns
     - +1.052, +4.517 ns
   * - hold at ff
     - +0.097 ns
     - +0.096 ns
   * - sign-off's clock skew, and skew of the registers on port paths
     - 258, 149 ps
     - 401, 220 ps
   * - clock slew at the register pins (typical)
     - 134 ps
     - 136 ps
   * - static IR drop
     - 0.351%
     - 0.348%
   * - cell area (no fill, taps or macros)
     - 892,407 um2
     - 876,912 um2
   * - global route overflow
     - 23 gcell edges
     - 10 gcell edges
   * - DRC markers, LVS
     - 0, clean
     - 0, clean

The clock tree report on run 8, from the extracted views at each corner:

.. list-table::
   :header-rows: 1

   * - core_clk
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - arrival at the sinks
     - 3.592 to 4.038 ns
     - 1.949 to 2.178 ns
     - 1.286 to 1.452 ns
   * - skew (bound 250 ps at ss)
     - 446 ps
     - 229 ps
     - 165 ps
   * - levels, tree cells, clock gates with copies
     - 9 to 12, 1,235, 474
     - likewise
     - likewise
   * - clock power of the tree and clock nets, at the clocks' full rates
     - 14.51 mW
     - 17.78 mW
     - 20.25 mW

By unit, from ``scripts/power_breakdown.py`` on run 8 (mW, the SRAM
allowances included):

.. list-table::
   :header-rows: 1

   * - unit
     - gansu_fec_lanes2_eco1
     - gansu_fec_lanes2_lp
   * - banks and flag macro
     - 63.66
     - 63.66
   * - bank port and read registers
     - 2.32
     - 2.32
   * - tile
     - 3.66
     - 1.47
   * - flag store
     - 1.10
     - 0.18
   * - mover
     - 4.40
     - 1.47
   * - syndrome unit
     - 5.51
     - 5.50
   * - Berlekamp-Massey, lanes 0 and 1
     - 2.58, 2.56
     - 3.32, 3.32
   * - Chien-Forney, lanes 0 and 1
     - 3.25, 3.23
     - 3.24, 3.26
   * - syndrome buffer and control, lanes 0 and 1
     - 2.88, 2.91
     - 1.32, 1.26
   * - frame control
     - 1.29
     - 0.46
   * - APB registers and reset synchronizers
     - 0.31
     - 0.31
   * - clock tree
     - 15.85
     - 13.82
   * - port, repair and hold buffers
     - 4.92
     - 4.69

The Berlekamp-Massey rows grow because the inferred gates stand in that
unit and the charge of the gated clock nets behind them is counted there.
Of the 16,153 flops, 2,097 stay on a free clock (4,841 before), 866 of them
with an RTL enable, and they take 2.75 mW.

The gates took the flops from 28.73 to 20.03 mW, as the plan expected (10 mW).
The clock tree gave back only 1.3 mW of the 5 to 6 mW expected: the
tree has more cells than before (the gates and their copies, 474 against 66,
and 1,235 buffers against 1,106), each gate's clock pin toggles every
cycle, and the charge behind a gate is only part of a leaf net. Downsizing
and the other levers gave the rest.
