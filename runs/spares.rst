Spare cells
===========

The memory clock gating revision, gansu_fec_lanes2_lp2, now carries 48
groups of spare cells for metal-only fixes (specification, section Spare
cells). The groups are placed by ``flow/spares.tcl`` after global placement,
and the other five configurations have none. Layouts are at four threads on
release 1.5's netlist and settings. Setup and hold are the ECO stage's at ss
and ff in func (``9_eco_rounds.txt``), overflow is the global route's gcell
edges over the adjusted capacity, first pass and after repair
(``7_groute.log``), and skew is core_clk's at ss after the ECO stage's trim,
or by the project's clock tree report where a row says so.

Runs
----

.. list-table::
   :header-rows: 1

   * - layout
     - groups kept out of (beside the halos and the gap between banks 1 and 2)
     - groups in the north arm, south of it
     - overflow
     - core_clk at ss after the ECO stage's trim
     - setup, hold
   * - release 1.5, memory gating run 8
     - no groups
     - none
     - 10 and 23 edges (24 tracks)
     - 3.476 to 3.707 ns, 231 ps
     - +1.214, +0.053 ns
   * - spare run 1
     - nothing else
     - 31, 17
     - 15 and 25 edges
     - 3.569 to 3.830 ns, 261 ps
     - +1.857, +0.122 ns
   * - spare run 2
     - the tile channel from x 300 to 1,100 um
     - 32, 16
     - 4 and 16 edges
     - 3.911 to 4.168 ns, 257 ps
     - +1.990, +0.093 ns
   * - spare run 3
     - the tile channel from x 300 to 1,700 um
     - 38, 10
     - 3 and 23 edges
     - 4.135 to 4.364 ns, 229 ps
     - +0.855, +0.127 ns
   * - spare run 4
     - the tile channel from x 0 to 1,700 um
     - 39, 9
     - 8 and 25 edges
     - 3.643 to 3.882 ns, 239 ps
     - +1.144, +0.111 ns
   * - spare run 5 (run 3, ECO stage's slew repair 15% under the limit)
     - as run 3
     - 38, 10
     - 3 and 23 edges
     - 4.135 to 4.364 ns, 229 ps
     - +0.855, +0.127 ns

Run 3 is kept (``SPARE_KEEP_OUT = 300 400 1700 750``). Its first sign-off
failed on one data pin's slew at ss (0.839 ns at
``lane[1].u_lane.u_bm.acc3_q[0]``'s D pin, from an xor2_1), where the ECO
stage's own extraction had read it under 0.75 ns, so run 5 repeats run 3 with
that stage's slew repair taken 15% under the limit (``ECO_SLEW_MARGIN``): its
one repair round changed 494 cells against run 3's 490, and every figure of
the table stayed. Run 5 is the spare-cell base, signed off with ``--record``
(SIGNOFF PASS, 30 passed: 80.83 mW, setup +0.954 ns at ss in func and
+4.121 ns in shift, hold +0.100 ns at ff, IR drop 0.349%, DRC and LVS
clean). Built again from the
floorplan in the grade's own folder, it repeated every figure of the table.
Every run ended with no router marker, wiring fault or antenna violation.

Overflow
--------

In run 1 two of the register block's groups stood in the tile channel over
bank 0 (x 441 to 506 um), where its own cells sit, and seven more groups
stood in the channel over banks 1 and 2. After repair 13 of the 25 edges
were in the column at x 380 um over bank 0, against 5 in release 1.5, and
three more at x 476 to 490 um beside those two groups. A group adds little
wire, but its tie net reaches 35 pins in three rows, and the cells it pushes
aside stay in the crowded channel.

With the channel over banks 0 and 1 kept clear (run 2), the register block's
groups moved into the gap between banks 0 and 1, beside the APB pins, and
the overflow fell to 16 edges. The tree of that run missed the skew bound,
though. With the channel kept clear over bank 2 as well (run 3), 20 of the
23 edges are in the channel, where no group stands, and 3 in the north arm,
each over by one track. Run 4 keeps the channel's west end clear too and
ends with 25 edges, 20 of them in the channel again, so the figure after
repair moves by a few edges with the tree and its repair as much as with
the groups.

Clock tree
----------

The tree builder's result changes with the spare cells even where they do
not move another cell. On run 2's placement, the tree stage gave 1,287 tree
buffers and 3.53 to 3.80 ns of latency at ss with the groups, 981 buffers
and 3.11 to 3.36 ns with every spare cell deleted, and 1,008 buffers and
3.37 to 3.64 ns with only the 96 spare flip-flops deleted (Tools, section
Spare cells). A group's place therefore moves skew as a new netlist would,
and no rule of placement can aim the skew. The groups were moved only out of
the congested channel, and run 3 is the first of those layouts within the
bound.

Run 3's tree is deeper than release 1.5's (11 to 13 levels against 8 to 11)
with fewer cells (1,342 buffers and 349 gates with their copies, against
1,948 and 564), and core_clk comes 0.66 ns later at ss. Setup at ss drops by
0.36 ns to +0.855 ns, still over the 0.5 ns that the specification asks.

Checks
------

The floorplan gate, the placed-design gate and its failing copy, scan shift,
the views and their checks, the clock tree report and skew bound, clock
slew, the memory paths, equiv-final, the reset noise check, scan capture and
its failing copies, the irq_done driver and the feed points all pass on
run 3. The floorplan gate and the scan description check report the spare
flops apart::

   check_floorplan: 96 unused spare flops, not on chains: spare_g00_ff0 spare_g00_ff1 ...
   check_scan_description: 8 chains, 16161 cells described, 16161 scan cells and 96 unused spare flops in the netlist of 102031 cells

The placed-design check passes on the final database as on the placed one,
so no stage after placement moved, resized, removed or tied again a spare
cell. Each check was seen to fail on a broken copy, with the lines that
make asks for:

.. code-block:: none

   check_floorplan: fail: spare_g00_ff0 is on no chain: it has a spare name, but its clock is on core_clk, not a tie cell's LO
   check_floorplan: fail: kept_g01_ff1 is on no chain: its clock is tied low, but it has no spare name
   check_floorplan: fail: lane\[0\].u_lane.g_synd\[0\].entry_q\[0\]$_DFF_P_ is on no chain
   check_floorplan: fail: 16160 of 16163 scan flops are on the chains
   check_scan_description: FAIL scan cell spare_g00_ff0 is in no chain: it has a spare name, but its clock is not on a tie cell's LO
   check_scan_description: FAIL scan cell kept_g01_ff1 is in no chain: its clock is tied low, but it has no spare name
   check_placed: fail: spare_g01 at 1148.4 208.1 um lies in the gap between banks 1 and 2
   check_placed: fail: spare_g02_xor0 is PLACED, not FIXED
   check_placed: fail: spare_g03 is incomplete: no dly0
   check_placed: fail: spare_g04_nand0/A is on spare_g04_used, not spare_g04_lo
   check_placed: fail: spare_g05 at 117.5 420.2 um lies in the halo of u_tile.u_bank0.u_macro
   check_placed: fail: spare_g06_tie is not between its fill cells

The copy for the placed-design check is now made from the revision's own
placement by ``scripts/break_placed.tcl``, which puts every macro's clk0 and
clk1 on core_clk, and the check still reports 9 clk1 pins not tied high and
9 clk0 pins not driven by a clock gate. ``make equiv-final`` proves the
final netlist, spare cells and all, equal to the synthesized one register
by register (EQUIVALENT, exit 0). Its broken copy ends with no answer, as
before, and against the layout's own netlist it differs at the planted gate
alone.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5, run 8
     - spare runs 3 and 5
   * - cells, taps and fill left out
     - not recorded
     - 79,986, of them 816 spare cells (1.0%)
   * - overflow, first pass and after repair
     - 10 and 23 edges
     - 3 and 23 edges
   * - setup at ss, hold at ff (ECO stage)
     - +1.214, +0.053 ns
     - +0.855, +0.127 ns
   * - core_clk skew at ss, tt and ff (clock tree report)
     - 231, 172, 150 ps
     - 226, 127, 95 ps
   * - core_clk latency at ss and ff
     - 3.476 to 3.707, 1.252 to 1.402 ns
     - 4.138 to 4.364, 1.506 to 1.601 ns
   * - tree buffers, gates
     - 1,948, 564
     - 1,342, 349
   * - clock power at tt (clock tree report)
     - 17.81 mW
     - 16.35 mW
   * - worst clock pin slew, func and shift (project's check)
     - 0.607 ns at ss, 0.396 ns at tt
     - 0.407 ns at ss, 0.231 ns at tt
   * - memory paths at ss: flag gate enable, bank gate enables, read data
     - 5.16, 9.45 to 10.30, 7.48 to 7.68 ns
     - 5.26, 9.41 to 10.26, 7.19 to 7.68 ns
   * - router markers, antenna violations
     - 0, 0
     - 0, 0

What failed or went unchecked
-----------------------------

- Sign-off of run 3 failed on one slew (above); run 5 passed and its
  figures replaced the revision's row of ``runs/signoff.csv``.
- core_clk's insertion delay at ss is 0.66 ns later than release 1.5's, and
  the integration notes' insertion figures for the models are those of
  release 1.5.
- The skew bound is met with 24 ps to spare on one of four placements. Any
  later change to the netlist or the groups draws a new tree.
- The other five configurations were not rebuilt. The placement and tree
  stages of gansu_fec, run on its release 1.5 database, wrote the same DEF
  files byte for byte, and its floorplan and placed-design gates pass.
- The placed-design check does not hold the groups to ``SPARE_KEEP_OUT``,
  which is a setting of the flow and not a rule of the layout.
- A dont_touch spare flip-flop did not stop the tree builder in a trial, so
  the order that marks them after the tree is kept on the tool's record
  alone (Tools, section Spare cells).
