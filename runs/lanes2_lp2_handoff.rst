Memory clock gating hand-off
============================

Release 1.5 cleans up the hand-off of the memory clock gating revision,
gansu_fec_lanes2_lp2, on the same configuration and limits as release 1.4
(run record Memory clock gating layout). The reset bypasses become kit cells,
the tree's trunk gets a new routing rule, the timing views are written with
the slews that flat timing sees behind case analysis, and the scan capture
simulation also passes through the flag macro's gate. Layouts are at four
threads. Setup is at ss and hold at ff in the functional mode, and skew is
core_clk's at ss after routing by the project's clock tree report (``make
clock-tree-report``), bounded at 250 ps.

.. image:: ../doc/layout.png
   :width: 480
   :alt: routed layout of gansu_fec_lanes2_lp2, layout run 8

Netlist
-------

``eco/reset_bypass.patch`` holds each reset synchronizer's scan bypass as a
sky130_fd_sc_hd__mux2_1 (specification, section Reset bypass; design review
row N5). Synthesis keeps the four cells as they are, and the floorplan
stage's check finds each port on a synchronizer flip-flop's reset and on the
A1 pin of its two bypass cells, and nothing else::

   reset_bypass_check: apb_rst_n bypass u_apb_rst_apb.u_bypass (sky130_fd_sc_hd__mux2_1)
   reset_bypass_check: 4 bypass cells, no other reset port load

The synthesized netlist has 62,685 cells by sign-off's count (62,525 in
release 1.4), with the same 180 inferred and 47 RTL clock gates. The extra
cells are spread over the units, since the top's synthesis differs. ``make
equiv`` proves the netlist equal to the patched RTL. ``make four-state``
passes on the RTL and the netlist, and ``make scan-shift`` through all eight
chains. Sign-off's crossing check (10 of 10 items) and bench (14 of 14, the
reset runs among them) pass on the new layouts. The bypass check stops the
flow on a netlist with an AND gate added on apb_rst_n (``make
reset_bypass_bad``).

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - skew at ss, tt, ff
     - setup, hold (ECO stage)
     - global route overflow, first pass and after repair
     - what decided it
   * - 7
     - the new netlist with release 1.4's method
     - 246, 178, 151 ps
     - +2.103, +0.115 ns
     - 11 and 14 edges
     - ``make check-clock-slew`` failed at 11 pins in func at ss (0.969 ns at the output of row 3's syndrome gate, limit 0.75 ns).
   * - 8
     - the trunk at single width and double spacing down to level 3, no split under a clock gate, clock sinks held in the ECO stage
     - 231, 172, 150 ps
     - +1.214, +0.053 ns
     - 10 and 23 edges (24 tracks)
     - The layout that sign-off judged (below).

Clock tree
----------

In run 7 the tree stage's split step had given the clkinv_16 behind row 3's
syndrome gate four copies in three passes, all loads of the gate, so the
gate's output slewed 0.97 ns at ss and its 512 registers came up to 0.28 ns
after the trim's window. The split step now leaves a net alone where the net
above it comes from a clock gate. That alone gave 285 ps, because the late
groups were then those behind the trunk, as in release 1.4.

We read each level's arrival and slew from the root at ss, on the tree
stage's database with the placement estimate and on the routed database
extracted before the ECO stage. With the trunk at twice the width and
spacing, every trunk level routed slower than the estimate: the level-3
cells' inputs came 73 to 102 ps late, and the trunk alone spread the level-4
inputs by 77 ps. On nets of 400 to 1,400 um driven by clkbuf_16 and
clkinv_16, the double width adds more capacitance than its lower resistance
saves. At single width with double spacing the same inputs came 16 to 32 ps
early and the level-4 inputs spread by 46 ps, so the trim on the estimate
holds after routing. The rule now covers the trunk down to level 3, found by
a walk from the port, since the builder names two of the four level-3 nets
as leaves (``clknet_leaf_0_core_clk`` and ``clknet_leaf_1_core_clk``, 1,377
and 800 um of half-perimeter).

That layout met the bound at 228 ps, but the ECO stage's legalization had
moved one of bank 5's read registers 59 um aside, and its gate's net grew
from 98 to 149 um, which took the clock slew of its eight registers at tt to
150.7 ps against sign-off's 150 ps. The ECO stage now leaves cells on a
dont_touch net in place, as it does the tree cells, so the clock sinks stay
where the tree was built for them. Its trim then settled in five passes
(813, 163, 10, 5 and 1 cells changed).

.. list-table:: Trials on run 7's placement
   :header-rows: 1

   * - trial
     - change
     - skew at ss, tt, ff
     - setup, hold (ECO stage)
   * - 1
     - no split under a clock gate
     - 285, 210, 184 ps
     - +2.236, +0.115 ns
   * - 2
     - as 1, the trunk down to level 3 at double width
     - 252, 178, 162 ps
     - +1.349, +0.108 ns
   * - 3
     - as 1, single width and double spacing, levels 0 to 2
     - 243, 165, 144 ps
     - +1.257, +0.116 ns
   * - 4
     - as 3, down to level 3
     - 228, 167, 148 ps (register clock slew at tt 151 ps)
     - +1.218, +0.108 ns
   * - 5 (run 8)
     - as 4, clock sinks held in the ECO stage
     - 231, 172, 150 ps
     - +1.214, +0.053 ns
   * - 6
     - as 1, clock sinks held in the ECO stage
     - 347, 240, 205 ps
     - +2.238, +0.067 ns
   * - 7
     - as 3, clock sinks held in the ECO stage
     - 238, 159, 139 ps
     - +1.262, +0.063 ns

Trials 6 and 7 separate the two changes: holding the sinks does not mend the
wide trunk, and the four single-width trials lie between 228 and 243 ps.
Splitting or sizing the trunk cells whose loads slewed past 0.26 or 0.22 ns
on the estimate was tried too and dropped. With the wide rule the skew was
277 ps, because the tree stage's trim made the split cells weaker again to
slow early branches, and with the trunk cells held at their size it was 268
and 289 ps (281 ps with the narrow rule).

In run 8 the latest sinks are u_tile.writer_data behind an inferred tile
gate, then tile, mover and lane 0 Berlekamp-Massey groups. The earliest are
free leaves (u_tile.stage2_valid) and frame control and flag read registers.
Both lie behind all four level-3 nets, so what remains of the skew is below
the trunk. The builder made 1,817 clock buffers on the new netlist (1,080 on
release 1.4's), and the clock power at ss rose by 0.37 mW.

.. list-table:: Clock tree report on run 8 (extracted final layout)
   :header-rows: 1

   * - core_clk
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - arrival at the sinks
     - 3.476 to 3.707 ns
     - 1.899 to 2.071 ns
     - 1.252 to 1.402 ns
   * - skew (bound 250 ps at ss)
     - 231 ps
     - 172 ps
     - 150 ps
   * - levels, tree buffers and inverters, clock gates with copies
     - 8 to 11, 1,948, 564
     - likewise
     - likewise
   * - worst slew at a tree pin, both modes (``make check-clock-slew``, limit 0.75 ns)
     - 0.607 ns
     - 0.396 ns
     - 0.303 ns
   * - worst slew at a register clock pin
     - 0.234 ns
     - 0.141 ns (sign-off: 136 ps, limit 150)
     - 0.105 ns
   * - clock power of the tree and clock nets
     - 14.51 mW
     - 17.81 mW
     - 20.32 mW

The worst tree pin is the input of a leaf inverter behind row 3's syndrome
gate, whose net of 13 loads the split step now leaves alone. apb_clk shares
the trunk rule, and its skew went from 34 to 20 ps at ss.

Global route overflow
---------------------

Release 1.4's run 6 left 152 gcell edges over the adjusted capacity by 183
tracks in the global route's first pass (154 after repair), against 14 edges
on its run 1. We rebuilt run 1 (commit f938058 with port 1's clock tied low
in a copy of the patch) and run 2 (the same commit as it stands); both
repeat their recorded figures, and run 2's placement is run 6's byte for
byte.

.. list-table:: First pass of the global route
   :header-rows: 1

   * - layout
     - edges, tracks over
     - met1, met2, met3, met4 edges
     - where
   * - release 1.4, run 6
     - 152, 183
     - 41, 111, 29, 2
     - 107 tracks vertical in the top 60 um of the gap between banks 1 and 2, 57 horizontal in the channel from x 800 to 1,250 um
   * - release 1.4, run 1, rebuilt
     - 14, 14
     - 9, 0, 5, 0
     - channel, horizontal
   * - release 1.4, run 2, rebuilt
     - 152, 178
     - 30, 107, 30, 11
     - as run 6
   * - release 1.3, low-power layout
     - 10, 10
     - 3, 0, 7, 0
     - channel, horizontal
   * - run 7
     - 11, 11
     - 8, 0, 3, 0
     - channel, horizontal, none in the gap
   * - run 8
     - 10, 10
     - 7, 0, 3, 0
     - channel, horizontal, none in the gap

The gap between banks 1 and 2 is a dead end: every wire of a cell placed
there leaves through its 122 um mouth, which offers 15 to 16 vertical tracks
a gcell. At the global route run 6 has 606 cells in the gap (35% of its
rows), where run 1 has 169 (9%), release 1.3 311 and the new netlist 282.
Run 6's extra cells are syndrome cells (116), both tile engines (92), tile
logic, 30 clock gates and 209 repair buffers, and 282 nets cross the mouth
against 125 in run 1. The cells that the gap must hold are the same in runs
1 and 2: the core_clk root buffer at its foot with a trunk of four or five
nets, 6 or 7 tie cells, three reset port buffers and the memory gates at
the same places. Run 2 has no trim buffers and still reaches 178 tracks.

The difference is where global placement puts the tile's shared logic. In
run 1, release 1.3 and the new netlist its median stands over bank 1 (x 882
to 930 um) and the syndrome unit keeps east of x 1,230 um. In runs 2 to 6
the tile stands over the gap and bank 2 (x 1,258 um) and pushes the
syndrome's west part to x 812 um, so both units spill into the gap and their
wires to the west banks cross the channel. Port 1's clock plays no part by
itself: tying it high or low changes the synthesized tile and flag store and
with them hundreds of cells, and placement lands in either arrangement. The
netlist decides it more than the seed (run 2's netlist gave 94 and 59 edges
with seeds 2 and 3, the new netlist 18 and run 1's 11 with seed 2).

No placement setting held the tile west on run 2's netlist, and none was
kept: a density limit of 20% over the gap emptied it and left 75 edges in
the channel (98 over all three south gaps), a region for the syndrome unit
sent the tile into the gap (786 edges), a region for the tile's shared logic
kept every other cell out of its box (7,335 edges), earlier routability
checks in the placer gave 36 edges (but 26 on the new netlist), and
stronger swelling of crowded cells 60. The new netlist lands in the good
arrangement, and runs 7 and 8 leave 10 or 11 edges in the channel after the
first pass, release 1.3's figure. After the repair that follows the global
route, run 8 has 23 edges over by 24 tracks, against run 7's 14 on the same
placement, so the trunk's spacing rule costs about nine edges of one track
in the channel. Detailed routing reached no marker in either run.

Timing views
------------

Release 1.4's ss view gave apb_pready's falling clock-to-output 10.7 ps
optimistic. Both sides read the same output load (10 fF and 4.15 fF of port
wire), the same zero slew at the apb_clk port, the same clock latency within
0.2 ps, and the model's table read at 14.15 fF matches the writer's own
timing within 0.1 ps. The difference sits at the APB reset's bypass
multiplexer (then a mux2i_1 that synthesis had chosen), whose output slew
flat timing took as 0.348 ns and the model writer's timer as 0.327 ns. With
scan_mode held at 0 by case analysis, the arcs from the reset port and from
scan_mode are disabled. Flat timing still lets them set the slew at the
output, and the writer's timer drops them. The next two inverters then
differ by 9.4 and 1.6 ps, and the port by 10.8 ps.

The views are now written after the loads of every gate with such arcs are
timed once more without the case settings and given the slews found
(``flow/timing_view.tcl``). On release 1.4's layout the figure went from 10.7
ps optimistic to 0.4 ps pessimistic, and no other figure of the 1,270 a
corner moved. On run 8 six of eleven such loads are held at each corner, and
``make check-views`` passes at ss, tt and ff with its tolerances unchanged
(at ss the largest differences are +11.2 ps on a maximum and -5.4 ps on a
minimum clock-to-output). The bypass there is
a mux2_2 after repair, and its slews differ by only 2.3 ps between the two
timers. The other configurations' views change in the same way at their
next build.

Scan capture
------------

``make scan-capture`` now also passes through the flag macro's gate. Its
enable is the flag macro's select, decoded from 29 flip-flops of the lanes'
request logic and the flag store's drain state, so the loads are found by a
search of the netlist: round 1 opens the gate with a write of 0x17 at
address 115, round 2 closes it and the macro sees no edge, and round 3 reads
the word back into the read data register, which is unloaded and compared.
Copies of the netlist with that gate held open and with its test enable tied
low fail with wrong edge counts::

   scan capture: flag gate u_flags.u_memory.u_macro_gate.u_cell wrote 17 at 115 in round 1, closed in round 2, read 17 in round 3 (put back after the load of round 3 had written over it)
   scan capture: round 2: 1 clock edges at the flag macro with u_flags.u_memory.u_macro_gate.u_cell closed

Result
------

Run 8's whole sign-off run with ``--record`` gave SIGNOFF PASS (30 checks
passed; rebuilt, levels, faults and record not applicable), and the
project's own checks all passed on it.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4, run 6
     - release 1.5, run 8
   * - power, workload run (goal 90 mW)
     - 81.42 mW
     - 82.43 mW
   * - clock, sequential, combinational, macro
     - 13.18, 18.12, 12.45, 37.67 mW
     - 14.37, 18.07, 12.32, 37.67 mW
   * - setup at ss, func and shift
     - +1.353, +4.871 ns
     - +1.432, +4.130 ns
   * - hold at ff
     - +0.101 ns
     - +0.044 ns
   * - core_clk skew at ss, clock tree report (bound 250 ps)
     - 264 ps
     - 231 ps
   * - sign-off's clock skew, and skew of the registers on port paths
     - 265, 136 ps
     - 258, 130 ps
   * - clock slew at the register pins (typical)
     - 135 ps
     - 136 ps
   * - static IR drop
     - 0.338%
     - 0.343%
   * - cell area (no fill, taps or macros)
     - 887,923 um2
     - 887,115 um2
   * - synthesized cells
     - 62,525
     - 62,685
   * - coverage, lines and branches
     - 100% and 99.88%
     - 100% and 100%
   * - mutants caught, all and control
     - 93% and 80%
     - 93% and 80%
   * - DRC markers, LVS
     - 0, clean
     - 0, clean

The power rose by 1.01 mW, all of it in the clock tree (14.17 mW in the
power breakdown against 13.06), whose builder made more buffers on the new
netlist. The worst shift path is now apb_rst_n through the bypass cell to
apb_pready (4.130 ns). Hold at ff is lower than in run 6 because the ECO
stage ended clean after its trim and ran no repair round. The worst hold
path is a scan path inside lane 0's Chien-Forney unit. The memory gates
stand 34 to 40 um from the banks' clk0 pins and 82 um from the flag macro's
(``make check-placed``). ``make check-memory-paths`` gives, at ss in func,
5.16 ns of setup slack into the flag gate's enable, 9.45 to 10.30 ns into
the bank gates' and 7.48 to 7.68 ns out of the bank read data registers,
and at ff every path meets hold by 0.12 ns or more.

What failed or went unchecked
-----------------------------

- The global route's overflow is not zero: 10 edges after the first pass and
  23 after repair in run 8, in the tile channel, and no placement setting
  holds the tile's shared logic west of the gap on every netlist. A later
  netlist can land in run 6's arrangement again.
- Hold at ff keeps 44 ps, against 101 ps in release 1.4.
- The held slews of the timing views are the model writer's own at the
  sampled point and do not follow the model's slew axes, and constants from
  tie cells are not freed by lifting case analysis (a nand2 behind a tie
  cell in the tile differs by 7 ps of slew, far from any port figure).
- The scan capture simulation still exercises one gate of each kind. Its
  flag word (0x17) does not catch a swap of two read data bits that hold
  equal values. At seeds 3 and 5, which ``make scan-capture`` does not use,
  the check of bank 0's word fails because the load of round 3 leaves
  unknown bits in the word that is read back.
- All trials of the trunk rule used one placement.
