ECO 1 on both grades
====================

ECO 1 makes irq_done a registered level that also covers an abandoned frame
(specification, section ECO 1). It was made by ``flow/eco1.tcl`` on the
routed layouts of release 1.1, one-lane layout run 8 and two-lane layout
run 1, which make rebuilt at commit 390a578 from release 1.1's scripts, and
both ECO layouts were signed off there with ``--record`` as
``gansu_fec_eco1`` and ``gansu_fec_lanes2_eco1`` (the figures below are those
runs', unless a row says otherwise). The one-lane ECO had been signed off
with ``--record`` once before, on an earlier build of the same scripts, and
the second run recorded the same 18 figures. The stage takes 14 s at one
lane and about 20 s at two.

What the stage did
------------------

At both grades release 1.1's irq_done came from a two-input gate beside the
registers and reached the port over a route of two inverters and three
buffers. The gate and the two inverters were taken out, because the port
may be reached through buffers only. The flip-flop and its AND-OR gate went
into the nearest free run of sites beside the registers, and each inverter
gave way to a buffer of the same drive where it stood, so every segment of
the route keeps its signed-off drive. Fill cells were taken out only where a
new cell went, and the gaps were filled again.

.. list-table::
   :header-rows: 1

   * - item
     - one lane
     - two lanes
   * - removed
     - remap14894 (and2b_1), rebuffer6719 (inv_2), rebuffer6720 (inv_8)
     - u_regs._0455_ (nor2b_1), rebuffer7713 (inv_8), rebuffer7714 (inv_2)
   * - flip-flop u_regs.irq_q$_DFF_PN0_ (sdfrtp_4)
     - (280.60, 514.08) um, 31 um from the old gate
     - (560.28, 266.56) um, 56 um from the old gate
   * - gate eco1_irq_next (o21a_1)
     - (293.48, 514.08) um
     - (573.16, 266.56) um
   * - buffers for the inverters
     - eco1_rebuffer6719 (buf_2) and eco1_rebuffer6720 (buf_8), 0 and 1.4 um from the inverters' places
     - eco1_rebuffer7713 (buf_8) and eco1_rebuffer7714 (buf_2), 1.4 and 0 um from them
   * - fill cells taken out
     - 8
     - 8
   * - chain 7 link
     - between u_regs.pad[5] and u_regs.punc[0]
     - between u_regs.u_done_sync.stage2 and u_regs.rows_code[0]
   * - apb_clk leaf (clock buffers only back to apb_clk)
     - clknet_leaf_8_apb_clk
     - clknet_leaf_6_apb_clk

Placement moved no start cell: every one was locked while the four new
cells were legalized, and the detailed placer reported zero displacement.
Incremental global routing of the touched nets stored no new congestion
marker (the 55 that it lists are release 1.1's own). Nets that lost a pin
were routed again whole, and nets that only gained one kept their wires,
which the router extended (its log: "5 nets go on from parts of the wires
that an incremental global route took off"). Detailed routing closed in two
iterations (4 markers, then none), with no antenna violation and no wiring
fault, and the clock tree check found clock cells only.

The sign-off's frozen check counts the nets whose wires differ from release
1.1's DEF. At one lane they are 18: the 7 routed again whole, the new input
net, the 5 that gained a branch (u_regs.done, u_regs.aborted, the clock
leaf, the APB reset net and the scan enable net), the removed gate's output
net, and 4 neighbours that the router moved aside (net11100, net13115,
net1356, net15275). At two lanes they are 15, with no neighbour moved. The
list comes from comparing the NETS sections of the two DEFs.

Timing
------

The worst paths are elsewhere, so sign-off's worst slacks are release
1.1's to the picosecond but for two, and the new paths keep a wide margin.
The figures are sign-off's per corner and mode: setup includes output
paths, and hold includes removal. The release 1.1 columns are the one-lane
grade's recorded run and a ``--only slack`` run of sign-off on the two-lane
frozen layout of the same rebuild.

.. list-table::
   :header-rows: 1

   * - sign-off worst slack (ns)
     - one lane, 1.1
     - one lane, ECO 1
     - two lanes, 1.1
     - two lanes, ECO 1
   * - setup, func, ss / tt / ff
     - 1.769 / 4.204 / 4.646
     - 1.769 / 4.204 / 4.646
     - 1.322 / 4.148 / 4.804
     - 1.322 / 4.148 / 4.804
   * - setup, shift, ss / tt / ff
     - 3.787 / 5.261 / 5.897
     - 3.786 / 5.261 / 5.897
     - 4.560 / 5.669 / 6.158
     - 4.560 / 5.669 / 6.158
   * - hold, func, ss / tt / ff
     - 0.472 / 0.212 / 0.107
     - 0.472 / 0.212 / 0.107
     - 0.351 / 0.195 / 0.097
     - 0.351 / 0.189 / 0.097
   * - hold, shift, ss / tt / ff
     - 0.472 / 0.212 / 0.107
     - 0.472 / 0.212 / 0.107
     - 0.351 / 0.195 / 0.097
     - 0.351 / 0.195 / 0.097

The two that moved: one-lane shift setup at ss lost 1 ps on the output path
from apb_rst_n to apb_pready, and two-lane functional hold at tt fell from
0.195 to 0.189 ns, which is the removal check from the APB reset
synchronizer to u_regs.err_addr[27]. The APB reset net gained the new
flip-flop's reset pin and a branch of wire, so its removal slack fell by 18,
10 and 7 ps at ss, tt and ff (0.404, 0.199, 0.118 ns to 0.386, 0.189, 0.111
ns); at tt that check became the worst hold item.

The paths of the change, from the stage's own extraction (``report_checks``
at the slow corner for setup and the fast one for hold):

.. list-table::
   :header-rows: 1

   * - path (ns)
     - one lane, 1.1
     - one lane, ECO 1
     - two lanes, 1.1
     - two lanes, ECO 1
   * - to irq_done, setup slack against the 22 ns budget
     - 12.270 (from u_regs.busy)
     - 13.901 (from the flip-flop)
     - 13.568 (from the done synchronizer)
     - 14.297
   * - to irq_done, hold slack
     - 0.848
     - 0.788
     - 0.712
     - 0.704
   * - into the flip-flop, setup / hold slack
     - none
     - 36.889 / 0.359
     - none
     - 36.926 / 0.311
   * - from the flip-flop to its chain neighbour's SCD, hold slack
     - none
     - 0.326
     - none
     - 0.308

The first ECO run used the smallest flip-flop, sdfrtp_1. It met timing, but
its output slew on the route's first wire (about 300 um) was 1.26 ns against
the 0.75 ns limit, and the router counted three slew violations. The stage
now places sdfrtp_4 (0.42 ns there). A two-lane trial that dropped the
inverters without buffers in their place left buf_2 driving the inverter's
long segment at a slew of 0.96 ns, which is why each inverter gives way to a
buffer of its own drive.

Sign-off
--------

.. code-block:: none

   SIGNOFF PASS gansu_fec_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
   PASS  frozen       6 of 6 items passed
   figures: cells_added=4 cells_removed=3 cells_resized=0 cells_moved=0 nets_rerouted=18
   SIGNOFF PASS gansu_fec_lanes2_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
   PASS  frozen       6 of 6 items passed
   figures: cells_added=4 cells_removed=3 cells_resized=0 cells_moved=0 nets_rerouted=15

.. list-table::
   :header-rows: 1

   * - figure
     - one lane, 1.1
     - one lane, ECO 1
     - two lanes, 1.1
     - two lanes, ECO 1
   * - bench frame cycles (workload run)
     - 133,530
     - 133,536
     - 68,250
     - 68,256
   * - synthesized cells
     - 43,737
     - 43,904
     - 63,654
     - 63,511
   * - cell area (um2)
     - 622,663
     - 622,703
     - 892,366
     - 892,407
   * - wire length (um)
     - 2,768,263
     - 2,768,523
     - 3.6007 million (the record's five digits)
     - 3,601,218
   * - power (mW), IR drop (%)
     - 102.2, 0.280
     - 102.2, 0.280
     - 120.4, 0.35
     - 120.4, 0.351
   * - mutants caught, all and control (%)
     - 90, 80
     - 90, 85
     - 90, 80
     - 90, 80

The bench's frame figure grows by 6 core cycles at either grade, because
irq_done, from whose rise the bench measures the frame, now rises one
apb_clk cycle after DONE is set. The patched RTL's synthesis has 167 more
cells than release 1.1's at one lane and 143 fewer at two, which is
synthesis run again on a changed RTL and not the layout: each layout adds
four cells and removes three.

Leaf trace and chain 7 by clock (release 1.3)
---------------------------------------------

The stage's trace of the new flop's clock leaf back to apb_clk is now a
procedure that also decides which flops are chain 7's: a scan flop belongs
to the apb_clk chain when its clock traces back to the apb_clk port through
clock buffers, inverters and clock gates, where the stage matched "apb_clk"
in the clock net's name before. In both frozen layouts the two rules pick the
same 253 flops, none of them gated. Both ECO layouts were rebuilt with the
change and came out the same: the final DEF, netlist, chain report and the
stage's report equal the earlier ones byte for byte, and the GDS differ only
in their date records (KLayout's strmcmp finds no difference).

``make eco1_leaf_bad`` runs the stage with the leaf of another register in
place of irq_en's, once a gated core_clk register's (lane 0's syndrome
entry) and once a free one's (u_flags.drain_half), each into a folder of its
own, and passes only when the stage stops with the trace's error. It did at
both grades:

.. code-block:: none

   one lane:   clknet_leaf_12_lane_0__u_lane__00009_ passes through
               clone_1_lane_0__u_lane_u_synd_gate_u_cell (sky130_fd_sc_hd__sdlclkp_4)
               clknet_leaf_150_core_clk comes from core_clk, not apb_clk
   two lanes:  clknet_leaf_6_lane_0__u_lane__00009_ passes through
               clone_1_lane_0__u_lane_u_synd_gate_u_cell (sky130_fd_sc_hd__sdlclkp_4)
               clknet_leaf_112_core_clk comes from core_clk, not apb_clk

Not checked
-----------

The metastable case that the design review found (E1) cannot be simulated;
the fix rests on the flip-flop reading flip-flops only, which the
equivalence proofs show.
