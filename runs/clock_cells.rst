Clock cells run record
======================

Layout run 7 (release 1.0) built its two clock trees from every buffer and
inverter in the library. Of its 763 tree cells, 268 were general-purpose
cells (buf_1 to buf_16, bufbuf_8, inv_2 to inv_16) beside clkbuf and clkinv,
and on the worst core_clk setup path (m_axi_wready to
u_mover.wfifo_count[2]) the launch clock passed an inv_8 and a buf_1 and the
capture clock the same inv_8, a buf_12 and a buf_8. A buf or inv cell has
unequal rise and fall delays (inv_8 at ss_100C_1v60 takes 0.18 ns rising and
0.12 ns falling into 50 fF at 0.15 ns input slew, clkinv_8 0.15 and 0.16 ns), and the
ratio changes from one corner to the other, so a tree that mixes the families
is balanced at one corner only and its pulse width drifts down each branch.

This record moves both trees, gated branches included, to the kit's clock
buffers and inverters and keeps them so up to the final layout. The RTL
(8df9cf5), the placement and the settings did not change. The trials in
``build/layout_dev`` started from run 7's placement (``5_place.odb``) unless
said otherwise.

Where the cells came from
-------------------------

We walked each tree from its port through buffers, inverters and clock gates
on run 7's checkpoints and counted the cells by kind (gates apart):

.. list-table::
   :header-rows: 1

   * - checkpoint of run 7
     - core_clk clkbuf and clkinv
     - core_clk general-purpose
     - apb_clk clkbuf and clkinv
     - apb_clk general-purpose
   * - ``6_cts``
     - 481
     - 264
     - 14
     - 4
   * - ``7_groute``
     - 481
     - 264
     - 14
     - 4
   * - ``9_eco``
     - 481
     - 267
     - 14
     - 4
   * - ``10_final``
     - 481
     - 267
     - 14
     - 4

The clock tree stage of run 7 was then run again (trial ``diag``, which gave
the same tree) with the count taken after each step. The general-purpose cells
were all there straight after the tree was built, and the slew repair, setup
repair and hold repair of that stage changed none of them. The tree builder
had been given no cell list, and without one it takes any buffer or inverter.
The root buffer insertion did not run, since each clock port drives a single
pin, and it would have used clkbuf_16 anyway. Repair at global route changed
nothing either, even on a near miss: global route on the new tree without the
dont_touch marks, with core_clk tightened to 11.2 ns (trial ``u1``, setup -0.36 ns before repair)
repaired to +0.44 ns without touching a tree cell.

The three cells that appear at ``9_eco`` are buf_1 load gates with open
outputs (``antload6``, ``antload39``, ``antload68``) that the detailed
router's antenna cure hung on the leaf nets of three SRAM clock pins. They
carry no clock but load the net, and the clock tree report counts them among
the 748 tree cells.

Fix
---

* The clock tree stage (``flow/cts.tcl``) gives the tree builder clkbuf_1 to
  clkbuf_16 and clkinv_1 to clkinv_16 as its cell list. The root stays
  clkbuf_16 and the gates stay sdlclkp.
* Once the tree and its trunk are built, its buffers and inverters and every
  clock net are marked dont_touch. The mark is kept in the database, so repair
  at the clock tree stage, at global route and in the ECO cannot resize a tree
  cell into another kind or buffer a clock net. The clock gates stay free to
  be sized.
* The detailed router cures no antenna on a dont_touch net, and the stage's
  own antenna repair passes such nets by. At global route and in each ECO
  round a second repair gives the clock nets diodes alone
  (``repair_clock_antennas`` in ``flow/clock_tree.tcl``). That call must see
  the clock nets only. Run on every net (trial ``t2b``), it put 646 diodes on
  the nets that the first call leaves to the detailed router's bridges, and
  seven slew faults followed. The clock nets now carry 20 diodes on 19 nets,
  against 2 diodes and 3 load gates in run 7.
* Each stage from the clock tree to the ECO walks both trees at its end and
  stops if a buffer, inverter or delay cell other than clkbuf and clkinv is
  found. On run 7's ``6_cts.odb`` the check stops with 268 cells, and on its
  ``9_eco.odb`` it names the three load gates as well.

The tree builder balanced the new core_clk tree to 177 ps of estimated skew
(92 ps in run 7), within the 250 ps bound. The clock cells are slower stage
for stage (clkbuf_16 drives about as hard as buf_16 but starts about 0.05 ns
later at ss), so with the same 9 to 11 levels the insertion delay grows by a
quarter.

To see the guard hold in an ECO, run ``u3`` took the routed layout of
``cc1`` through the ECO stage with core_clk at 11.2 ns. The routed layout
missed setup by 0.33 ns, one round changed 88 cells and closed it at
+0.18 ns, six diodes went onto clock nets, and the tree was the same cell for
cell, with no router marker and no antenna violation at the end.

Results
-------

Figures from ``scripts/clock_tree_report.tcl`` on ``9_eco.odb`` with its own
extracted parasitics, each corner in a session of its own. Before is layout
run 7 (``build/layout``), after is trial ``cc2``, made by the flow of commit
a1d04ac from run 7's placement to GDS (``build/layout_dev/cc2``; ``cc1``, from
the same flow before a tidy-up of the walk, gave the same final DEF). Cells
are those of the tree without the gates, and clock power is the report's
clock group, tree cells and clock nets of both clocks.

.. list-table::
   :header-rows: 1

   * - figure
     - run 7, ss
     - cc2, ss
     - run 7, ff
     - cc2, ff
   * - core_clk insertion delay (ns)
     - 3.015 to 3.225
     - 3.779 to 4.026
     - 1.084 to 1.201
     - 1.370 to 1.464
   * - core_clk skew (ps)
     - 210
     - 247
     - 118
     - 94
   * - core_clk levels
     - 9 to 11
     - 9 to 11
     - 9 to 11
     - 9 to 11
   * - core_clk cells: clkbuf, clkinv, general-purpose, gates
     - 278, 203, 267, 34
     - 430, 340, 0, 39
     - 278, 203, 267, 34
     - 430, 340, 0, 39
   * - apb_clk insertion delay (ns)
     - 1.425 to 1.437
     - 1.482 to 1.502
     - 0.530 to 0.534
     - 0.563 to 0.577
   * - apb_clk skew (ps)
     - 12
     - 20
     - 5
     - 14
   * - apb_clk levels
     - 4
     - 5
     - 4
     - 5
   * - apb_clk cells: clkbuf, clkinv, general-purpose
     - 1, 13, 4
     - 1, 12, 0
     - 1, 13, 4
     - 1, 12, 0
   * - clock power (mW)
     - 10.35
     - 10.50
     - 14.38
     - 14.59

The report's cell lines at ss::

   run 7:
   core_clk cells: buf_1 5 buf_2 7 buf_4 3 buf_6 20 buf_8 24 buf_12 22 buf_16 1 bufbuf_8 1 clkbuf_2 4 clkbuf_4 4 clkbuf_8 221 clkbuf_16 49 clkinv_4 12 clkinv_8 153 clkinv_16 38 inv_2 2 inv_4 6 inv_6 10 inv_8 82 inv_12 45 inv_16 39 sdlclkp_1 5 sdlclkp_2 5 sdlclkp_4 24
   apb_clk cells: buf_16 1 clkbuf_16 1 clkinv_8 13 inv_12 1 inv_16 2
   cc2:
   core_clk cells: clkbuf_1 7 clkbuf_2 10 clkbuf_4 20 clkbuf_8 303 clkbuf_16 90 clkinv_1 2 clkinv_2 8 clkinv_4 16 clkinv_8 203 clkinv_16 111 sdlclkp_1 7 sdlclkp_2 11 sdlclkp_4 21
   apb_clk cells: clkbuf_16 1 clkinv_8 2 clkinv_16 10

The skew at ff fell by a fifth, while at ss it rose to 247 ps, just inside
the 250 ps bound. The earliest sinks at ss are a gated branch of the syndrome
unit (row 1, 3.78 ns) and the latest the tile registers by bank 4 (4.03 ns).

Timing
------

Sign-off with ``--only slack,clocks,electrical`` passed on ``cc2``. Against
release 1.0's sign-off of run 7:

.. list-table::
   :header-rows: 1

   * - figure
     - run 7
     - cc2
   * - setup slack, ss (ns)
     - 2.109
     - 1.014
   * - hold slack, ff (ns)
     - 0.111
     - 0.098
   * - core_clk arrival at ss, tt, ff (ns)
     - 3.04, 1.70, 1.14
     - 3.78, 2.11, 1.41
   * - clock skew, port skew (ps)
     - 156, 81
     - 195, 99
   * - clock slew at register pins, tt (ps)
     - 124
     - 132

The setup loss sits on the AXI input m_axi_awready, and the tree costs it
little. Hold repair at the clock tree stage found u_mover.m_axi_awvalid and
u_mover.m_axi_wlast 0.01 and 0.08 ns short of the 0.10 ns margin (0.06 and
0.10 ns in run 7, whose port buffer setup repair had made a clkbuf_8). It
mended both by turning the shared port buffer into a dlygate4sd3_1, which adds
1.30 ns at ss to the setup path through the same input. Run 7 mended the same
endpoints with two clkbuf_1 behind the o21ai. The capture clock of
u_mover.m_axi_awvalid comes 0.14 ns after the port's reference at ff, against
0.13 ns in run 7, and without the delay cell the path would lose about 0.1 ns.
Hold repair with ``-match_cell_footprint`` (trial ``t4``) made the same
choice, since dlygate4sd3_1 shares the buf footprint.

The largest lead of a read register over its macro at the clock tree stage
rose from 78 ps (bank 3) to 175 ps (flag macro), against the 6.25 ns half
period.

Not checked
-----------

* Only the slack, clocks and electrical groups of sign-off ran. Antennas, DRC,
  LVS, power and IR did not. The final stage's own checks found no router
  marker, no wiring fault and no antenna violation.
* The tt corner was not run through the clock tree report, and clock power
  at tt (the sign-off power check) was not measured.
* The two-lane grade was not laid out with this flow.
* The specification (section Clock trees) and the integration notes still
  give run 7's insertion delays and the 0.28 to 0.30 ns per level at ss that
  they were derived from. They hold until a layout made with this flow is
  released.
