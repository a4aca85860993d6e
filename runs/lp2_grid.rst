One-lane grid over the tile channel
===================================

Release 1.7's one-lane hand-off, gansu_fec_lp2, ends its global route 60
gcell edges over the adjusted capacity after repair, against the
specification's bound of 58, and gets there on the placer's seed 3, the best
of fifteen draws (median 99). The plan for release 1.8 was to change the
met4 pattern where those edges are, since the run record One-lane memory
clock gating hand-off put nine in ten congested places beside a met4 strap.
We mapped the edges, redid the grid's hand model, and judged five grid
candidates and four other settings over the same fifteen seeds. None of them
brings the median near 58. The via stacks do not enter the router's
capacity at all, and the edges sit on a period of eight gcells that follows
the router's grid, not the straps. The grid and the layout therefore stay
as release 1.7 built them, and the miss stays listed.

All layouts here are at four threads, from the floorplan to the global
route, with ``tools/overflow_draws.sh`` (the command lines are below).
"Edges" is the router's summary after repair (``7_groute.log``), and
"check" is the larger count of ``make check-groute-overflow`` on the
after-repair report.

Overflow check
--------------

The groute stage now writes the congestion after repair to
``7_groute_congestion_repaired.rpt`` and keeps the first pass's report as it
was (before, the router wrote both under one name, so only the last
survived). Each entry of the report names one gcell and one direction, with
the tracks over capacity summed over that direction's layers (``on Layer
-``). An entry is therefore at least one edge over capacity, and at most one
on each of the direction's two layers (met1 and met3 horizontal, met2 and
met4 vertical), so the check counts both ways and judges at the larger.
Run 4 (release 1.7's layout, rebuilt with the new stage):

.. code-block:: none

   check_groute_overflow: .../7_groute_congestion.rpt: 127 gcells over capacity (119 horizontal, 8 vertical), 149 tracks over, 127 to 145 gcell edges
   check_groute_overflow: FAIL: up to 145 gcell edges over capacity against a bound of 58
   check_groute_overflow: .../7_groute_congestion_repaired.rpt: 52 gcells over capacity (49 horizontal, 3 vertical), 64 tracks over, 52 to 63 gcell edges
   check_groute_overflow: FAIL: up to 63 gcell edges over capacity against a bound of 58

The router's own summary lies inside the check's range in every draw below
(run 4: 143 and 60 edges). The make target also fails the check on a copy
of the report with every entry doubled and on one cut inside an entry, and
the script exits 2 on a missing or empty report. The two-lane base and its
ECO read 23 gcells, 23 edges, and pass their bound of 23.

Map of the edges
----------------

.. image:: ../doc/overflow_map_lp2_run4.png
   :width: 640
   :alt: run 4's gcells over capacity after repair (red) against the met4 straps (blue) and the density boxes (yellow)

Of run 4's 52 gcells over capacity after repair, 51 lie within one gcell of a
met4 strap, while 117 of the 310 gcell columns across the channel (38%) do.
By area, 29 lie in the 72 um gap column west of bank 1, bank 4 and the flag
macro (21 in the tile channel, 8 at the north arm's junction), 13 in the
channel over bank 1, 5 elsewhere in the north arm, 4 in the channel over
banks 2 and 3 and one elsewhere. Of the 565 nets that cross x = 548 um in
the channel, 369 join tile cells on both sides (through buffers), 66 join
the tile and the mover and 31 carry the register block's read data, and 631
of the 9,574 buffers that global placement added for timing and the route
keeps sit on them.

The strap count does not survive a closer look. Over all fifteen draws of
release 1.7's settings, 1,240 of the 1,265 horizontal entries after repair
sit in gcell columns 5, 6, 7 and 0 of every eight, counted from the die's
west edge (157, 674, 334 and 75, against 25 in columns 1 to 4), whatever
the grid, and so do those of the project's other layouts (gansu_fec 54 of
54, gansu_fec_lanes2_lp2 21 of 21, gansu_fec_lanes2 15 of 20). Eight gcells are 55.2 um and the straps of
either net stand 54.4 um apart, so over the channel the two drift by only a
gcell, and a strap lies next to nearly every such column. The trials below
take the straps' stacks or the straps themselves away and leave the edges in
the same columns. The run record's "nine in ten" was counted on run 2's
first pass and is the same alias.

Trials
------

Each trial changes one thing on release 1.7's settings (70% routability aim,
two sites of room, both 40% boxes) and is laid out at seeds 1 to 15:

.. list-table::
   :header-rows: 1

   * - name
     - change
     - edges after repair, seeds 1 to 15
     - median (range)
     - check's median
   * - K0
     - none (release 1.7's settings; seed 3 is run 4)
     - 68, 100, 60, 62, 93, 112, 99, 130, 115, 90, 86, 126, 84, 112, 112
     - 99 (60 to 130)
     - 102
   * - K1
     - no via stacks in the gap column and the channel over bank 1 (x 484 to 1,036 um, y 408 to 666 um)
     - 64, 118, 60, 57, 91, 130, 78, 123, 127, 88, 91, 115, 83, 110, 122
     - 91 (57 to 130)
     - 99
   * - K3
     - no via stacks in the gap column, stacks on every other strap of each net over bank 1
     - 68, 100, 60, 71, 93, 112, 99, 130, 115, 100, 86, 126, 77, 112, 112
     - 100 (60 to 130)
     - 102
   * - K2
     - K1 and no via stacks at the north arm's junction (x 484 to 1,036 um, y 1,064 to 1,335 um)
     - 68, 110, 55, 87, 102, 120, 90, 118, 118, 88, 101, 159, 100, 125, 136
     - 102 (55 to 159)
     - 106
   * - K4
     - no met4 straps over bank 1's channel (x 557 to 1,036 um); the gap column's straps stay
     - 73, 112, 78, 83, 79, 80, 90, 78, 113, 113, 73, 97, 73, 124, 95
     - 83 (73 to 124)
     - 84
   * - K5
     - K4 and no met4 straps at the junction between bank 4 and the flag macro
     - 61, 129, 102, 104, 94, 98, 99, 85, 74, 94, 75, 78, 105, 72, 131
     - 94 (61 to 131)
     - 96
   * - KB1
     - the channel box only (no box at the north arm's junction)
     - 165, 129, 83, 101, 85, 127, 110, 125, 119, 131, 105, 166, 140, 125, 154
     - 125 (83 to 166)
     - 129
   * - KB2
     - the junction box only (no box over bank 1's channel)
     - 139, 158, 193, 133, 154, 147, 189, 133, 181, 96, 140, 114, 189, 115, 198
     - 147 (96 to 198)
     - 150
   * - KC
     - K0's placements routed with no net weighted by slack (``GROUTE_CRITICAL_NETS_PERCENTAGE = 0``)
     - 83, 94, 78, 59, 68, 105, 76, 99, 124, 71, 84, 113, 87, 104, 140
     - 87 (59 to 140)
     - not counted
   * - KR0
     - global placement keeps none of its timing repair (``PLACE_KEEP_RESIZE_BELOW_OVERFLOW = 0``), screened on six draws
     - 389, 546, 366, 928, 554, 502
     - stopped
     - not counted

What the trials show:

- The via stacks are not in the router's capacity. K1 takes 366 of the
  3,824 stacks away (1,098 vias), and the router's derated resources of met2
  and met3 stay the same to the track (284,642 and 254,166), met1's within
  3 of 255,094. K3's draws repeat K0's on
  twelve of the fifteen seeds, and the others differ only as far as a changed
  placement does.
- The strap metal is not what limits the horizontal edges either. K4's
  gcells over capacity in the channel stay in the same columns (593.4,
  648.6, 703.8, 814.2 um), with the same capacity as in K0 at the same gcell
  (12 tracks at (593.4, 538.2) um in both). K4 lowers the median by 16 edges,
  but its best draw (73) is worse than K0's, and seed by seed it is better on
  nine and worse on six, which is within the spread of a draw.
- Both density boxes lower the median (125 and 147 without one of them,
  against 99), so both stay.
- Timing buffers help routing here: without global placement's repair, the
  later repair buffers the same long nets in worse places (KR0).

Grid hand model
---------------

``scripts/grid_model.py`` redoes the floorplan run record's hand model on run
4 and its sign-off analysis. Sign-off's power is 63.71 mW at tt (26.81 mW
logic, 14.90 mA at 1.8 V, and 36.90 mW for the macros). The rows cover
1,141,094 um2 of the L's 3,292,767, so the logic draws 1.31e-8 A/um2 over
the rows, and a rail, which feeds the rows on both sides of it (5.44 um),
carries 7.1e-8 A per um. The channel over bank 1 is lighter, not denser
(6.9e-9 A/um2, cells on 23% of its rows under the 40% box), and the junction
is heavier (1.66e-8 A/um2).

.. list-table::
   :header-rows: 1

   * - item
     - old model
     - corrected model
     - sign-off analysis (run 4)
   * - rail drop between stacks 108.8 um apart, even current
     - 0.018 mV
     - 0.027 mV (0.014 mV in the channel)
     - largest met1 current 57.3 uA
   * - worst rail, with the placed cells' currents
     - not modelled
     - 0.80 mV (VDD), set by a clock buffer near mid-span
     - 
   * - via stack current
     - 5.0 uA
     - 7.7 uA on average, 68.4 uA at the largest clock inverter
     - 69.0 uA largest
   * - met4 strap next to a via4
     - 50.7 uA
     - 39.2 uA
     - 543 uA on a full-height strap at the junction
   * - met5, north arm fed from the west
     - 8.08 mV
     - 5.14 mV
     - 4.87 mV (VDD), 4.43 mV (VSS), 5 um from the notch

The worst rail is set by the clock buffers (20 to 56 uA each against under
3 uA for a flop), each of which adds I R L / 4 at mid-span. The candidates'
own drops, on run 4's placement:

.. list-table::
   :header-rows: 1

   * - candidate
     - rails fed every
     - worst in its area, VDD / VSS
     - block's worst
   * - release 1.7
     - 108.8 um
     - 2.08 / 1.89 mV (channel)
     - 4.87 mV (0.27%)
   * - K1
     - 652.8 um over the channel
     - 3.67 / 3.46 mV
     - 4.87 mV
   * - K3
     - 217.6 um over the channel
     - 2.57 / 2.25 mV
     - 4.87 mV
   * - K2
     - 652.8 um over the channel and the junction
     - 7.53 / 7.84 mV (junction)
     - 7.84 mV (0.44%), about 9.6 mV with the junction's two top clock inverters at mid-span
   * - K4
     - 544 um over bank 1's channel
     - 3.27 / 3.05 mV
     - 4.87 mV

Against the kit's techlef limits (average current at 90 C), the rails carry
at most 4.3% (57.3 uA on 0.48 um against 2.8 mA/um), a via1 cut 4.8%, a core
strap 5.0%, a met5 strap 5.7% and a via4 cut at a core strap 7.4%. The highest shares are at the macros: bank
7's via4 at 79% of a cut's limit and bank 3's vssd1 strip at 21%, both from
the analysis putting a macro's whole current on one node, so they are upper
bounds. No candidate changes them. These are hand estimates, since no check
measures electromigration, and the via limits are read per cut as the
techlef's comment gives them.

Decision
--------

No candidate meets the median bound, and none lowers the median by more
than a draw's spread. Two draws come under 58 by the router's summary, K1's
seed 4 (57 edges, 62 by the check) and K2's seed 3 (55, and 57 by the
check, the only draw within the check's bound). K2's setting has a median of
102, though, and puts the junction's drop at 7.8 mV of the block's 9 mV
share, for a change that the router does not see, so taking it would be
taking a lucky draw. We
therefore keep release 1.7's grid, both density boxes and seed 3. Seed 3 is
draw 3 of the fifteen and their fewest edges, and it is kept because it is
the best layout that signs off. The three attempts that missed were the via
stacks (K1, K3, K2), the strap metal (K4, K5) and the placement's repair
(KR0), and the router's timing weight (KC) also stayed far over.

The check fails on the hand-off (63 at the larger reading, 60 by the
router's summary), so ``tb/pending`` lists ``check-groute-overflow`` for
gansu_fec_lp2 with these figures. Detailed routing ends with no marker, as
in release 1.7.

Before and after
----------------

Release 1.8 rebuilds gansu_fec_lp2 from the same settings, and its final DEF
equals release 1.7's. Its whole sign-off with ``--record`` at the new limits
gave SIGNOFF PASS (30 checks passed; record, rebuilt, levels and faults not
applicable) and wrote the same figures to ``runs/signoff.csv``:

.. code-block:: none

   ir drop/VDD pass 0.27033 % (at most 0.5), 4.87 mV at lane[0].u_lane.u_cf.g_buf[62].entry_q[2]$_DFF_P_ (1389.43, 1101.6)
   ir drop/VSS pass 0.24594 % (at most 0.5), 4.43 mV at clkbuf_3_2_0_core_clk (1382.3, 1098.88)
   SIGNOFF PASS gansu_fec_lp2: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.7 (run 4)
     - release 1.8
   * - overflow, first pass and after repair (router's summary)
     - 143 and 60 edges
     - 143 and 60 edges
   * - the same by the check's larger reading
     - not counted
     - 145 and 63 edges
   * - after repair over seeds 1 to 15, median (range)
     - 99 (60 to 130)
     - 99 (60 to 130), the check's reading 102 (63 to 133)
   * - static IR drop, VDD and VSS
     - 0.270% and 0.246% (limit 3%)
     - 0.270% and 0.246% (limit 0.5%)
   * - setup at ss, func and shift
     - +1.774, +3.830 ns
     - +1.774, +3.830 ns
   * - hold at ff
     - +0.115 ns
     - +0.115 ns
   * - core_clk skew at ss (clock tree report)
     - 207 ps
     - 207 ps
   * - power, workload run
     - 63.71 mW
     - 63.71 mW
   * - wire length
     - 2,976,980 um
     - 2,976,980 um
   * - synthesized cells, cell area
     - 42,564, 625,821 um2
     - 42,564, 625,821 um2

Commands
--------

The trials, from the project's root (each a folder of fifteen layouts under
``build/lp2/layout_dev/draws``):

.. code-block:: none

   tools/overflow_draws.sh K0 "1 2 3 4 5 6 7 8 9 10 11 12 13 14 15" GRADE=gansu_fec_lp2 THREADS=4
   tools/overflow_draws.sh K1 "..." GRADE=gansu_fec_lp2 THREADS=4 STRAP4_UNFED="{all u_tile.u_bank0.u_macro:right u_tile.u_bank1.u_macro:top u_tile.u_bank1.u_macro:right u_tile.u_bank4.u_macro:bottom}"
   tools/overflow_draws.sh K3 "..." GRADE=gansu_fec_lp2 THREADS=4 STRAP4_UNFED="{all u_tile.u_bank0.u_macro:right u_tile.u_bank1.u_macro:top u_tile.u_bank1.u_macro:left u_tile.u_bank4.u_macro:bottom} {alternate u_tile.u_bank1.u_macro:left u_tile.u_bank1.u_macro:top u_tile.u_bank1.u_macro:right u_tile.u_bank4.u_macro:bottom}"
   tools/overflow_draws.sh K2 "..." GRADE=gansu_fec_lp2 THREADS=4 STRAP4_UNFED="{all u_tile.u_bank0.u_macro:right u_tile.u_bank1.u_macro:top u_tile.u_bank1.u_macro:right u_tile.u_bank4.u_macro:bottom} {all u_tile.u_bank0.u_macro:right u_tile.u_bank4.u_macro:top u_tile.u_bank4.u_macro:right u_flags.u_memory.u_macro:bottom}"
   tools/overflow_draws.sh K4 "..." GRADE=gansu_fec_lp2 THREADS=4 STRAP4_UNFED="{removed u_tile.u_bank1.u_macro:left u_tile.u_bank1.u_macro:top u_tile.u_bank1.u_macro:right u_tile.u_bank4.u_macro:bottom}"
   tools/overflow_draws.sh K5 "..." GRADE=gansu_fec_lp2 THREADS=4 STRAP4_UNFED="{removed u_tile.u_bank1.u_macro:left u_tile.u_bank1.u_macro:top u_tile.u_bank1.u_macro:right u_tile.u_bank4.u_macro:bottom} {removed u_tile.u_bank4.u_macro:left u_tile.u_bank4.u_macro:top u_tile.u_bank4.u_macro:right u_flags.u_memory.u_macro:bottom}"
   tools/overflow_draws.sh KB1 "..." GRADE=gansu_fec_lp2 THREADS=4 PLACE_DENSITY_LIMITS="560 438.4 1040 636.2 40"
   tools/overflow_draws.sh KB2 "..." GRADE=gansu_fec_lp2 THREADS=4 PLACE_DENSITY_LIMITS="880 1099 1120 1350 40"
   tools/overflow_draws.sh KR0 "1 2 3 4 5 6" GRADE=gansu_fec_lp2 THREADS=4 PLACE_KEEP_RESIZE_BELOW_OVERFLOW=0

KC reran only the groute stage of K0's fifteen draws with
``GROUTE_CRITICAL_NETS_PERCENTAGE=0``. The hand model is
``scripts/grid_model.py --def build/lp2/layout/10_final.def --signoff
build/lp2/signoff/full`` with each candidate's ``3_pdn.def`` given as
``--candidate NAME=FILE`` and the areas as ``--area``.

What failed or was not checked
------------------------------

- The median bound (58) is missed by every setting: 83 at best (K4), 99 for
  the hand-off's settings. The hand-off's own layout misses the bound by two
  edges (60) by the router's summary, and by five at the check's larger
  reading (63).
- Why the horizontal edges gather in every eighth gcell column was not
  found. Neither the capacity at those gcells, nor the cells' density by
  column, nor the thread count (one, four and eight threads route seed 3 the
  same) shows the period.
- No candidate was taken to sign-off, so the candidates' drops are the hand
  model's, on run 4's placement.
- The via limits' unit is the techlef comment's (per via), not confirmed
  against the LEF language's definition, under which via1 would allow
  6.5 uA a cut, below the largest stack's 13.8 uA a cut.
- KR0 was screened on six draws and stopped, and KC reuses K0's placements.
