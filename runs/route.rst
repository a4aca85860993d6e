Route run record
================

Gansu-FEC goes from the placed database to GDS in five more stages, each a
script in ``flow/`` with its own checkpoint in ``build/layout``
(``make -f flow/layout.mk finish``, or ``make signoff`` for everything from
the memory release on). The floorplan run record covers the outline, grid,
scan and placement that these stages start from.

.. list-table::
   :header-rows: 1

   * - stage
     - script
     - checkpoint
     - what it does
   * - clock tree
     - ``cts.tcl``
     - ``6_cts``
     - port buffers, trees for core_clk and apb_clk, SDC read again with the
       tree built, setup and hold repair at both corners
   * - global route
     - ``groute.tcl``
     - ``7_groute``
     - routes on met1 to met4, repair on the routes, antenna repair
   * - detailed route
     - ``routed.tcl``
     - ``8_route``
     - routes on the tracks until no marker is left
   * - ECO
     - ``eco.tcl``
     - ``9_eco``
     - extraction at both corners, repair rounds while anything misses
   * - final
     - ``final.tcl``
     - ``10_final``
     - fill, supply connections, checks, database, DEF and netlist

The GDS (``10_final.gds``) is the final DEF with the cells' and macros'
layouts merged in, and the hand-off views go to ``build/views`` (``make
views``). Every stage ran in under 25 s on eight threads.

Five runs were made, each on the netlist that synthesis gave at the time,
while the RTL changed under the layout. Unless a line says otherwise, the
figures come from run 5, on the frozen RTL (commit c86fc94, 43,717 cells) in
the outline that the floorplan sets from its synthesized area (2,145.44 x
1,785.74 um).

.. list-table::
   :header-rows: 1

   * - run
     - netlist
     - what changed in the flow before it
   * - 1
     - RTL of commit 87ba4b4 (43,442 cells)
     - first run to GDS, with the notch obstruction set back on met1
   * - 2
     - RTL with the bank port registers and the internal resets taken from
       the ports (commits 74308f7 and 3243ae2)
     - port buffers
   * - 3
     - RTL of commit 67015b0 (43,778 cells)
     - scan_mode net repaired for slew, and2_0 swapped for and2_1
   * - 4
     - RTL of commit c86fc94 (43,717 cells)
     - none (clock slew check mended)
   * - 5
     - the same, in the frozen RTL's outline
     - none

Clock trees
-----------

Both trees are built with a skew bound of 150 ps and a slew aim of 200 ps at
the slow corner, which comes to about 120 ps at the typical one, inside the
150 ps that sign-off allows there. The clock gates of the RTL (sdlclkp_4) are
kept as they are. The SRAM clock pins are sinks of the core_clk tree like the
registers.

.. list-table::
   :header-rows: 1

   * - clock
     - sinks
     - buffers
     - latency (ps, slow)
     - skew (ps)
     - largest sink slew (ps)
   * - core_clk
     - 10,707
     - 734
     - 3,691 to 3,735
     - 44
     - 205
   * - apb_clk
     - 253
     - 14
     - 1,332 to 1,337
     - 4.5
     - 161

The latency is large because the tree spans the whole L (2.1 by 1.8 mm, with
bank 7 in the far north-west corner) in 12 to 15 levels, but the port budgets
count from the mean arrival, so it costs nothing there.

A bank's read register captures dout0 half a period after the macro's falling
edge. The setup of that path is 6.25 ns less the register's clock lead over
the macro's, so we keep the two close. ``6_cts_macros.rpt`` lists each macro's
clock arrival against its read registers (a minus sign is a register that is
clocked earlier):

.. code-block:: none

   macro                            clk0 arrival  earliest    latest
   u_flags.u_memory.u_macro               10.138    -0.008    -0.008
   u_tile.u_bank0.u_macro                 10.157    +0.031    +0.036
   u_tile.u_bank6.u_macro                 10.169    -0.103    -0.082
   u_tile.u_bank7.u_macro                 10.172    -0.094    +0.010

The worst lead is 103 ps, at bank 6, against a half period of 6.25 ns (158 ps
at bank 7 in run 3). The arrivals are the latest of either edge, at the slow
corner, on placement estimates.

After the tree the SDC is read again with ``clock_tree_built`` set, so that the
port delays follow the tree, and setup and hold are repaired at the slow
corner (ss_100C_1v60) and the fast one (ff_n40C_1v95) together. The SRAMs have
only their typical view, which serves both corners under the SDC's 10% macro
derates. Setup is repaired to a margin of 0.1 ns and hold to 0.1 ns. The
functional SDC holds scan_en at 0, which would leave the shift paths (Q to SCD
of the next flop) without hold repair, so the flow frees it after reading the
SDC. scan_mode stays held, but repair frees it for the slew of its own net,
which sign-off checks even though the net never switches in a mode (run 2 had
three pins at 0.81 ns against 0.75 ns).

Sign-off also wants a buffer between each switching port and the logic. Run 1
had 78 bare ports, so the clock tree stage now begins with ``buffer_ports``,
and repair keeps those buffers.

Global route
------------

The global router keeps back 45%, 35%, 15% and 10% of met1 to met4 for the
detailed router. Its final report in run 5 (the first route, before repair):

.. code-block:: none

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   met1            256044        100255           39.16%             3 /  0 / 68
   met2            284642        133141           46.77%             0 /  1 / 11
   met3            254166        107752           42.39%             1 /  0 / 56
   met4            200450         46598           23.25%             0 /  1 /  1
   Total           995302        387746           38.96%             4 /  2 / 136

The router named the area from (690.0, 552.0) to (717.6, 579.6) um as the
tightest, at 101% of what detailed routing can fill, with none of the die
above 100%.

After repair, 91 gcell edges were over by 95 tracks. Every overflow is
against the adjusted capacity only ("all have free tracks"), and no gcell
edge is short of real tracks, so we went on to detailed routing, which
reached no marker in the sixth iteration (1,491, 441, 115, 26, 5, 0). The
overflow is mostly met1 and met3, in the tile channel above bank 1 and in the
lane logic of the north arm. Timing at the global route was 1.89 ns of setup
and 0.11 ns of hold after repair, on estimates at both corners. The other runs
ended global routing with 127 (run 1), 187 (run 2), 836 (run 3) and 76 (run
4) tracks over the adjusted capacity, and all routed clean.

``repair_antennas`` with a 30% ratio margin runs after the global route. In run
5 it found 181 violations and inserted 78 diodes, and repeaters for the rest.
The SRAM input pins carry ANTENNAGATEAREA 0.06 in the kit's LEF copies, so the
nets into them count too.

Detailed route and the notch
----------------------------

Routing is on met1 to met4. met5 carries only the power grid, and sign-off's
routing check found no signal on it.

The floorplan blocks every routing layer over the notch. On met1 that
obstruction is wide metal to the router's checker, which then asks 0.28 um
between it and the met1 rails that end at its west edge, where there were
0.14 um. A first routed database, a scratch run on run 1's netlist in the
larger outline of the two-lane area, had 271 markers, one for each row under
the notch edge:

.. code-block:: none

   violation type: Metal Spacing
   	srcs: net:VDD obstruction:
   	bbox = (1491.1800, 1177.5200) - (1491.3200, 1178.0000) on Layer met1

The global route stage now moves the west edge of the met1 obstruction one
site (0.46 um) east, and every later run ended with no marker.

ECO
---

``eco.tcl`` extracts the routed layout with the kit's calibre-based rules (max
RC for the slow corner, min RC for the fast one, and sky130's via resistances,
which the rules leave out), as sign-off does. While setup, hold, slew or load
still miss, it runs a round: repair on the extracted figures, legalization of
the new and resized cells with the rest locked, new wires for the nets of the
changed cells, antenna repair and detailed routing, then extraction again. It
stops after two rounds, or once a round gains nothing. In run 5 nothing
missed after routing (setup 1.920 ns, hold 0.123 ns), so it ran no round. On
run 2's design, whose reset-to-pready path no repair could mend (below), a
scratch run of the present scripts in ``build/layout_m2`` ran both rounds: the
first changed 44 cells and rerouted 7 nets that had wires, and the second 15
cells and 8 nets. Each ended with no router marker, and the second gained
nothing, so the loop stopped there.

GDS and views
-------------

``flow/stream_gds.py`` reads the final DEF with the platform's KLayout
technology, with the LEFs named in full, because the technology file names
them relative to the DEF's folder and reads any other LEF found there. It
clears the LEF abstracts of the cells, reads the layouts of the cells and
macros into them, and fails on a cell left empty or placed nowhere. The top
cell's pin shapes (datatype 16) are copied to drawing (datatype 20), 410 of
them, so that the top's wires reach them.

The LEF abstract of runs 1 to 6 kept the block's real occupancy and added the
notch as an obstruction. From run 7 it obstructs the whole L from li1 to met4
apart from pin access, obstructs met5 outside the supply straps and leaves the
notch open, and ``make check-views`` reads it back (integration notes, section
Hand-off views). Liberty for each corner is written
from the SDC without set_driving_cell, each in a session with that corner alone.
SPEF comes from the same rules as sign-off's extraction. ``make
check-clock-slew`` measures the slew at every pin of both clock trees in each
mode and corner against the SDC's 0.75 ns. Its worst pin in run 5 was 0.388 ns
at the slow corner (0.253 ns at the typical one), at an upper-level buffer of
the core_clk tree. On run 4's layout, with the limit lowered to 0.30 ns in a
copy of the SDC, it failed, as it should:

.. code-block:: none

   check_clock_slew: func ss_100C_1v60: 12476 clock pins, worst 0.355 ns at clkbuf_2_1__f_lane_0__u_lane__00009_/A, limit 0.300 ns
   check_clock_slew: FAIL: 44 clock pins over the limit

A copy without set_max_transition failed with "sets no design-wide max
transition". Until run 4 the check stopped at the tree's bufinv and bufbuf
cells and at the clock gates, and saw only part of the tree (1,368 pins on
run 4's layout).

Sign-off
--------

``signoff run signoff/gansu_fec.toml --only timing,layout`` ran on run 1, and
the whole run (``--out build/signoff/full -j 8``) on runs 2 to 5, the last two
with ``--record``, which wrote ``runs/signoff.csv``. A whole run took 20 to 23
minutes. Run 5 ended:

.. code-block:: none

   OPEN  crossings    9 of 10 items passed, 172 s
           fail reset/core_rst_n: core_rst_n to lane[0].u_lane.synd_count[0]: stage 1 of 2 (lane[0].u_lane.synd_count[0]) must feed one flip-flop of its own clock and nothing else, ... and 4211 more [open: ...]
   PASS  drc          3 of 3 items passed, 1266 s
   SIGNOFF OPEN gansu_fec (not signed off): 28 passed; open: crossings; not applicable: frozen, rebuilt, levels, faults, record

Every layout, timing and deck check passed on run 5:

.. list-table::
   :header-rows: 1

   * - figure (run 5)
     - value
   * - setup, slow corner, functional and shift
     - 2.091 ns, 4.347 ns
   * - hold, fast corner, both modes
     - 0.122 ns
   * - clock skew, latency, largest clock-pin slew at typical
     - 0.237 ns, 3.722 ns, 129 ps
   * - worst port register off the mean arrival
     - 0.155 ns
   * - router markers, DRC markers, LVS
     - 0, 0, clean
   * - power, static drop
     - 102.3 mW, 0.08%
   * - cell area, utilization with taps and macros
     - 615,878 um2, 82.5%

The one open item is not the layout's. The crossing check counts each register
that the top resets straight from core_rst_n (ANDed into the synchronized
reset since the internal resets were asserted from the ports) as an
unsynchronized first stage. It is an RTL matter, and a row in ``tb/pending``
names it. That file is the project's one list of open items, because sign-off
stops with an error when ``signoff/pending`` stands beside it (the first try
of the last run ended so). Run 4 also failed mutants, on a pending row that
said the check could not run; its owners removed that row once it ran (commit
baecd08), and run 5 passed it.

The RTL owners then took the internal core resets from the synchronizers
alone (commit 8df9cf5) and removed the row. Run 6 rebuilt the layout from that
netlist with the same scripts, and ``--only timing,layout`` passed all 15 of
its checks (setup 2.056 ns, hold 0.116 ns, cell area 625,430 um2). The whole
run on run 6 (``signoff run signoff/gansu_fec.toml --out build/signoff/full
-j 12 --record``) then ended:

.. code-block:: none

   PASS  crossings    10 of 10 items passed, 160 s
   PASS  slack        45 of 45 items passed, 164 s
   PASS  lvs          11 of 11 items passed, 901 s
   PASS  drc          3 of 3 items passed, 1398 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS gansu_fec: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and wrote its figures to ``runs/signoff.csv`` in place of run 5's.

Earlier runs failed on other items, each mended before run 5:

.. list-table::
   :header-rows: 1

   * - run
     - class
     - item
     - first cause
     - fix
   * - 1
     - electrical
     - port_buffers (78 ports)
     - no buffer between the ports and the logic
     - ``buffer_ports`` in the clock tree stage
   * - 1, 2
     - setup (shift)
     - setup/shift, -19.1 and -17.2 ns at 253 endpoints
     - scan_en was timed on core_clk only, so the 12.5 ns core_clk to apb_clk
       crossing bound held it into the apb_clk chain
     - shift SDC, by its owners (923cdd8, b557ed3)
   * - 2
     - setup
     - output_setup/func, apb_rst_n to apb_pready, -6.64 ns
     - pready took the raw APB reset through a gate, against the 12.5 ns reset
       bound and the 18 ns output budget
     - RTL, by its owners (9ccf5ac)
   * - 2
     - electrical
     - slew, 3 pins at 0.81 ns
     - the scan_mode net, which case analysis hid from repair
     - repair with scan_mode freed
   * - 2
     - drc
     - npc.2, 4 markers
     - and2_0 (from timing repair) abutting o21ai_0 or buf_1
     - and2_0 swapped for and2_1 and kept out of repair
   * - 2, 3
     - rtl
     - run
     - the tile RTL held an SVA property block that the RTL reader rejects
     - RTL, by its owners
   * - 2
     - equiv
     - outputs, registers, resets
     - a new netlist was synthesized during the run, after the layout was made
     - whole run started again on a layout of the current netlist
   * - 2, 3
     - mutants
     - run
     - the RTL reader had not finished the GF(256) inverse after 15 minutes
     - RTL, by its owners (6cd05f3)
   * - 4
     - mutants
     - pending row
     - a pending row stood for a check that ran
     - row removed by its owners (baecd08)

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - item
     - run 1
     - run 2
     - run 3
     - run 4
     - run 5
   * - ports without a buffer
     - 78
     - 0
     - 0
     - 0
     - 0
   * - router markers at the notch edge
     - 0 (271 before the setback)
     - 0
     - 0
     - 0
     - 0
   * - scan_mode net slew, slow corner
     - not seen
     - 0.81 ns (3 pins)
     - under 0.75 ns
     - under 0.75 ns
     - under 0.75 ns
   * - npc.2 markers
     - not run
     - 4
     - 0
     - 0
     - 0
   * - setup, slow corner, functional (shift)
     - 1.749 (-19.121) ns
     - -6.639 (-17.200) ns
     - 1.988 (3.504) ns
     - 1.161 (4.296) ns
     - 2.091 (4.347) ns
   * - hold, fast corner
     - 0.078 ns
     - 0.107 ns
     - 0.088 ns
     - 0.095 ns
     - 0.122 ns
   * - sign-off verdict
     - partial
     - FAIL
     - FAIL
     - FAIL
     - OPEN

Not checked
-----------

Runs 1 to 6 were made in parts: ``make layout finish views check-clock-slew``
rebuilt each run from the netlist up (from synthesis where the RTL had
changed), and the sign-off run followed by hand. After run 6, ``make signoff``
ran in one piece on a clean checkout of commit 1e60454 (29 minutes): SIGNOFF
PASS with all 20 recorded figures within their bounds of ``runs/signoff.csv``,
then the clock-slew check, the scan shift through all eight chains, the
four-state simulations, the floorplan check and the placed-design gate, all
passing. The global router's overflow against its adjusted capacity
was never zero, although no edge lacked real tracks. The ECO extracts the
layout itself with sign-off's rules instead of reading sign-off's own SPEF. The
static drop of runs 1 to 6 was judged with the supplies fed over all 32 met5
pin shapes of each net, not at the top's real feed points, and their Liberty
views were not read back against the layout. Run 7 and what changed for it
(clock trees, placement, feed points, view checks) are in the closure run
record. Each run took the netlist that synthesis gave at the time, so a later
``make synth`` moves every figure here.
