One-lane channel box over the junction
======================================

gansu_fec_lp2's ECO 4 layout (placer seed 7, with the grid of the run record
One-lane via stacks on the met3 tracks) ended its global route 65 gcell
edges over the adjusted capacity after repair, 72 by ``make
check-groute-overflow``, against the specification's bound of 58 and the 63
that release 1.8 reached. This record finds where those edges gather on the
ECO 4 netlist, tries three placement changes on placer seeds 1 to 15 and
takes one. All draws are at four threads, from the floorplan to the global
route, with ``tools/overflow_draws.sh``; the tables are in
``runs/draws/junction.tsv``. "Edges" is the router's summary after repair and
"check" the larger count of the check on the after-repair report.

Where the edges gather
----------------------

The draws of the hand-off's own settings repeat ``runs/draws/eco4.tsv`` draw
for draw (median 78 edges, 64 to 118; check 89, 68 to 129). Their 15
after-repair reports hold 1,176 gcells over capacity, 808 of them in the
junction, where the west arm opens into the tile channel (x 484 to 620 um,
y 408 to 676 um), between bank 0, bank 1 and bank 4:

- 278 of the 940 horizontal entries lie in the two gcell columns at bank 1's
  and bank 4's west edge (x 545 to 559 um), from y 503 to 669 um;
- 211 of the 236 vertical entries lie just west of bank 4's south-west
  corner (x 497 to 559 um, y 600 to 676 um), where the routes that leave the
  channel northwards pass the macro.

No via stack stands there (the junction lies in area K1 of that record), and
the one met4 strap in the two columns (VDD, x = 547.3 um) has its vias to
met5 only. On seed 7's route guides about 560 horizontal routes cross each
gcell column boundary from x = 552 to 660 um inside the channel, as many as
over bank 1, against 490 to 540 further west. The 40% density box over the
channel began at x = 560 um, so the two columns kept their cells: 46% of the
area of x 530 to 560 um (y 438 to 636 um) is cells and taps on seed 7,
against 23% in the box beside it, and the gcells there have 14 to 17
horizontal tracks left against 19 where no cells stand. What crosses there
(seed 7, nets with a horizontal route segment through x 497 to 607 um, y
607 to 662 um, followed through buffers): 73 of the tile's own nets, 25 of
bank 7's read data on their way to its read register in the channel, 29
between bank 4's port registers and its pins, the syndrome unit's chain,
and clock nets. The tile's logic stands on both sides of the junction, in
the west arm (x 330 to 500 um) and in the channel.

Trials
------

Each on the hand-off's grid and seeds 1 to 15:

.. list-table::
   :header-rows: 1

   * - trial
     - reason
     - edges after repair, median (range)
     - check's median (range)
   * - hand-off's settings
     - the base
     - 78 (64 to 118)
     - 89 (68 to 129)
   * - each bank's port and read registers held at its pins (eight cell
       regions, 79 cells each, for global placement and the first
       legalization)
     - the bank registers of banks 4 and 7 cross the junction, and the bank
       wrapper stands for registers at the macro's pins
     - 139 (96 to 450)
     - 156 (108 to 512)
   * - the tile's logic and its write-back engines held in the channel (x
       560 to 1,300 um) without the channel box
     - the tile's own nets cross the junction
     - no summary: the router fell back to off-track routes (GRT-9013)
     - about 7,300 (6,746 to 7,918)
   * - the channel box from x = 530 um
     - the two columns carry the channel's traffic at the west arm's density
     - 73 (49 to 95)
     - 78 (53 to 104)
   * - as the last, with a second 40% box west of bank 4's corner (x 484 to
       556 um, y 636 to 720 um)
     - the vertical entries stand there
     - 78 (44 to 106)
     - 83 (48 to 114)

The bank registers at their pins move the edges east into the columns over
the registers of banks 1 and 4 (x 552 to 662 um, over the whole height of
the channel): the tile's traffic to those registers now crosses there. The
tile held east fills the whole channel over banks 1 and 2, since its nets to
the west arm (the mover, the register block, banks 0 and 7) then run the
length of the channel. Both trials were dropped.

The channel box from x = 530 um lowers the median by 5 edges (11 by the
check) and takes the two columns' horizontal entries from 278 to 86 over the
fifteen draws; the junction's count falls from 808 to 583 of 1,048. The
vertical entries at bank 4's corner stay (198). The second box does not
lower the median further and was not taken.

Change
------

``PLACE_DENSITY_LIMITS`` of the one-lane revision now starts the channel box
at x = 530 um. The seed stays 7, the draw with the fewest edges of the
fifteen (49, and 53 by the check; seed 12 of the second-box trial gave 44
but that box was not taken). ``flow/place.tcl`` takes a list of name
patterns for each trial cell region, with exclusions, so that the tile's
logic can be named apart from its banks and queues, and stops when a region
holds no cell (seen on a region for the pattern ``nothing*``);
``PLACE_CELL_REGIONS`` stays empty for every grade.

Layout
------

Seed 7 laid out to the end repeats the draw: 49 edges after repair by the
router, 48 to 53 by the check, against 58 (``doc/overflow_map_lp2.png``).
Detailed routing ends with no violation and no antenna violation. The ECO
stage ends with setup +1.697 ns at ss, hold +0.120 ns, and core_clk's sink
window at ss from 3.810 to 4.041 ns (231 ps).

Sign-off
--------

The layout passed a whole sign-off run with ``--record`` (30 checks),
which renewed gansu_fec_lp2's rows of ``runs/signoff.csv``:

.. code-block:: none

   SIGNOFF PASS gansu_fec_lp2: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - ECO 4 layout, channel box from x = 560 um
     - ECO 4 layout, channel box from x = 530 um
   * - setup at ss in func and shift, hold (ns)
     - +2.057, +4.284, +0.112
     - +1.762, +3.982, +0.108
   * - power on the workload run (75 mW)
     - 63.68 mW
     - 64.80 mW
   * - static IR drop, VDD and VSS (0.5%)
     - 0.231%
     - 0.260% (4.68 mV), 0.242% (4.35 mV)
   * - core_clk skew at ss, tt, ff (clock tree report, 250 ps at ss)
     - 223, 157, 131 ps
     - 232, 179, 158 ps
   * - register clock slew at tt (150 ps)
     - 132 ps
     - 133 ps
   * - overflow after repair, router and check (58)
     - 65, 72
     - 49, 53
   * - cell area (um2, without fill, taps and macros)
     - 631,912
     - 634,531
   * - coverage, lines and branches; mutants, all and control
     - 99.68%, 99.24%; 96.7%, 85%
     - 99.68%, 99.24%; 96.7%, 85%

The worst setup path still runs from m_axi_wready into the mover's write
FIFO count. The IR drop's worst points moved to core_clk leaf buffers on the
north arm's south edge just west of the notch, (1,383, 1,102) um on VDD and
(1,293, 1,099) um on VSS; the block's share is 0.5%. Sign-off's mutant
check leaves four survivors, each listed in ``tb/pending``.

``make signoff-own GRADE=gansu_fec_lp2`` on this layout: every project
check passed and none of the configuration's rows in ``tb/pending`` stood
under a passing check, the overflow row having left it. Among them: ``make
check-groute-overflow`` (at most 53 edges, bound 58), the clock tree report
(core_clk skew 232 ps at ss, bound 250 ps), and the view check at ss, tt and
ff (1,270 figures a corner, the largest difference 0.0089 ns at ss, on a
scan_out clock-to-output; m_axi_arready's hold at ss 2.6263 ns in the view
against 2.6259 ns flat; the four reset-port figures under set_max_delay are
not compared, as before).

What failed or went unchecked
-----------------------------

- The median over the fifteen draws, 73 edges (78 by the check), is still
  above the bound; only the chosen draw meets it.
- The vertical entries at bank 4's south-west corner remain; the box tried
  against them did not lower the median.
- The trials stopped at the global route; only seed 7 of the box from
  x = 530 um was laid out to the end.

Commands
--------

From the project's root (``PLACE_DENSITY_LIMITS`` as before this change for
the first and second, the tables under
``build/lp2/layout_dev/draws``):

.. code-block:: none

   JOBS=3 tools/overflow_draws.sh base "1 2 ... 15" GRADE=gansu_fec_lp2 THREADS=4
   JOBS=2 tools/overflow_draws.sh bankregs "1 2 ... 15" GRADE=gansu_fec_lp2 THREADS=4 \
       "PLACE_CELL_REGIONS=b0 {u_tile.u_bank0.port* u_tile.u_bank0.read*} 100 438.4 350 480 ..."
   JOBS=2 tools/overflow_draws.sh tileeast "1 2 ... 15" GRADE=gansu_fec_lp2 THREADS=4 \
       "PLACE_CELL_REGIONS=tile {u_tile.* !u_tile.u_bank* !u_tile.g_queue*} 560 438.4 1300 636.2" \
       "PLACE_DENSITY_LIMITS=880 1099 1120 1350 40"
   JOBS=2 tools/overflow_draws.sh box530 "1 2 ... 15" GRADE=gansu_fec_lp2 THREADS=4 \
       "PLACE_DENSITY_LIMITS=530 438.4 1040 636.2 40 880 1099 1120 1350 40"
   JOBS=2 tools/overflow_draws.sh box530c "1 2 ... 15" GRADE=gansu_fec_lp2 THREADS=4 \
       "PLACE_DENSITY_LIMITS=530 438.4 1040 636.2 40 484 636.2 556 720 40 880 1099 1120 1350 40"

The bank register regions, one a bank, each ``{u_tile.u_bankN.port*
u_tile.u_bankN.read*}``: banks 0 to 3 at x 100 to 350, 650 to 900, 1,200 to
1,450 and 1,755 to 2,000 um, y 438.4 to 480 um; banks 4 to 6 at the same x,
y 590 to 636.2 um; bank 7 at x 100 to 350 um, y 1,308 to 1,354 um. The
tileeast trial's table has no rows, since the script reads the router's
summary and that route printed none; its figures are the check's counts on
each draw's after-repair report.
